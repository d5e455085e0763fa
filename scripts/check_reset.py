#!/usr/bin/env python3
"""Simulate a level from an unknown state through its resets and hold its outputs to known values after them."""

import argparse
import json
import os
import pathlib
import re
import sys

from check_common import cell_models, open_text, patched_sources, require, run_checks, run_simulator

HARNESS = {"prach_part": "tb/checks/reset_part_tb.sv", "prach_top": "tb/checks/reset_top_tb.sv"}
RESETS = {"prach_part": ["rst_n"], "prach_top": ["rst_n", "hresetn"]}

# CONTROL OUTPUTS
# An output counts as control where a receiver acts on it in every cycle with
# no other signal to qualify it. res_last and res_data are read only with
# res_valid, and hrdata only when a read's data phase ends, so they are data.
# scan_out is left out: in functional mode it shows the last flop of a chain,
# and the top's handshake data registers are never reset by design.
CONTROL = {
    "prach_part": {
        "res_valid": "the top's buffer takes a word whenever it is high",
        "sts_flags": "the top's status read and interrupt follow them in every cycle",
    },
    "prach_top": {
        "res_valid": "the framer takes a word whenever it is high",
        "hreadyout": "the AHB master ends or extends a data phase on it",
        "hresp": "the AHB master reads an ERROR from it",
        "irq": "the interrupt controller acts on it at any time",
    },
}
DATA = {
    "prach_part": {"res_data res_last": "res_valid"},
    "prach_top": {"res_data res_last": "res_valid", "hrdata": "the end of a read"},
}


def minimum_lengths(path):
    """Minimum length of each reset, in cycles of its clock, from the interface's table."""
    with open_text(path) as handle:
        text = handle.read()
    section = re.search(r"Minimum reset lengths.*?\n\n(.*?)(?:\n\S|\Z)", text, flags=re.S)
    require(section, f"{path}: no table of minimum reset lengths")
    found = {}
    for name, cycles, clock in re.findall(r"\*\s+-\s+``(\w+)``\s*\n\s+-\s+(\d+)\s+``(\w+)``\s+cycles", section.group(1)):
        found[name] = (int(cycles), clock)
    require(found, f"{path}: can't read the minimum reset lengths")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True, choices=sorted(HARNESS))
    parser.add_argument("--design", help="the level's design.json, for its RTL")
    parser.add_argument("--netlist", help="a netlist in place of the RTL")
    parser.add_argument("--patch", help="a patch applied to a copy of the RTL")
    parser.add_argument("--interface", default="doc/interface.rst")
    parser.add_argument("--cells-dir", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                            "platforms/asap7/verilog/stdcell"))
    parser.add_argument("--models", nargs="+", default=["tb/models/ICGx1_ASAP7_75t_L.sv", "tb/models/fakeram_256x128.sv",
                                                         "tb/models/fakeregfile_128x64.sv", "tb/models/fakeram7_2048x39.sv"])
    parser.add_argument("--run-cycles", type=int, default=300)
    parser.add_argument("--simulator", required=True, help="command template with {files}, {top} and {args}")
    parser.add_argument("--work", required=True)
    parser.add_argument("--timeout", type=int, default=600)
    arguments = parser.parse_args()

    def body(checks):
        work = pathlib.Path(arguments.work).resolve()
        work.mkdir(parents=True, exist_ok=True)
        lengths = minimum_lengths(arguments.interface)
        for name in RESETS[arguments.top]:
            require(name in lengths, f"{arguments.interface}: no minimum length of {name}")

        if arguments.netlist:
            require(os.path.exists(arguments.netlist), f"{arguments.netlist}: missing")
            with open_text(arguments.netlist) as handle:
                suffixes = sorted(set(re.findall(r"_ASAP7_75t_([A-Z]+)\b", handle.read())))
            models = work / "cells.v"
            cell_models(arguments.cells_dir, models, suffixes, re.compile(r"ICG"))
            sources = [str(models), arguments.netlist]
            source = f"netlist {arguments.netlist}"
        else:
            require(arguments.design, "--design or --netlist is needed")
            with open_text(arguments.design) as handle:
                sources = json.load(handle)["files"]
            source = f"RTL of {arguments.design}"
            if arguments.patch:
                sources = patched_sources(sources, arguments.patch, work)
                source += f" with {arguments.patch}"
        files = [str(pathlib.Path(name).resolve()) for name in sources + arguments.models + [HARNESS[arguments.top]]]
        for path in files:
            require(os.path.exists(path), f"{path}: missing")
        files_list = work / "files.f"
        files_list.write_text("\n".join(files) + "\n")

        plusargs = [f"+run_cycles={arguments.run_cycles}"]
        applied = []
        for name in RESETS[arguments.top]:
            cycles, clock = lengths[name]
            plusargs.append(f"+{name}_cycles={cycles}")
            applied.append(f"{name} {cycles} {clock} cycles")
        print(f"{arguments.top}: {source}, from an unknown state, {', '.join(applied)}, then {arguments.run_cycles} clk cycles")
        top = pathlib.Path(HARNESS[arguments.top]).stem
        status, output = run_simulator(arguments.simulator, files_list, top, plusargs, work / "sim.log", arguments.timeout)
        if status != 0 or "reset check: done" not in output:
            checks.fail("reset simulation ran to the end", f"exit {status}, see {work / 'sim.log'}")
            return
        first = re.search(r"^first unknown (.*)$", output, flags=re.M)
        first = first.group(1) if first else ""

        for name, why in CONTROL[arguments.top].items():
            match = re.search(rf"^control {name}: (\d+) cycles checked, (\d+) unknown", output, flags=re.M)
            if not match:
                checks.fail(f"control {name}", "no result line")
                continue
            cycles, unknown = int(match.group(1)), int(match.group(2))
            checks.check(cycles > 0 and unknown == 0, f"control {name} known in all {cycles} cycles after reset ({why})",
                         f"unknown in {unknown}, first {first}")
        for names, qualifier in DATA[arguments.top].items():
            match = re.search(rf"^data {names}: (\d+) (valid cycles|reads) checked, (\d+) unknown", output, flags=re.M)
            if not match:
                checks.fail(f"data {names}", "no result line")
                continue
            count, unit, unknown = int(match.group(1)), match.group(2), int(match.group(3))
            if count == 0:
                checks.not_judged(f"data {names}", f"no {unit} with {qualifier} in the run")
                continue
            checks.check(unknown == 0, f"data {names} known in all {count} {unit} with {qualifier}",
                         f"unknown in {unknown}, first {first}")

    return run_checks(body)


if __name__ == "__main__":
    sys.exit(main())
