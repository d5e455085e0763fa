#!/usr/bin/env python3
"""Trace every scan chain of a netlist and shift a flush and a random pattern through it in simulation."""

import argparse
import os
import pathlib
import re
import sys

from check_common import (CheckError, cell_models, open_text, read_netlist, read_port_directions, require, run_checks,
                          run_simulator)

SUFFIX = re.compile(r"_ASAP7_75t_[A-Z]+$")
HARNESS = {"prach_part": "tb/checks/scan_shift_part.sv", "prach_top": "tb/checks/scan_shift_top.sv"}
PARTITION = "prach_part"
class Netlist:
    def __init__(self, path, top, directions):
        modules = read_netlist(path)
        require(top in modules, f"{path}: no module {top}")
        self.module = modules[top]
        self.cells = {}
        self.driver = {}
        for cell, name, pins in self.module["instances"]:
            self.cells[name] = (cell, pins)
            base = SUFFIX.sub("", cell)
            known = directions.get(cell) or directions.get(base + "_ASAP7_75t_R")
            if known is None:
                raise CheckError(f"{path}: no model of {cell}")
            for pin, nets in pins.items():
                if pin not in known:
                    raise CheckError(f"{path}: {cell} has no pin {pin}")
                if known[pin] != "output":
                    continue
                for index, net in enumerate(nets):
                    bit = None if len(nets) == 1 else len(nets) - 1 - index
                    if net in self.driver:
                        raise CheckError(f"{path}: net {net} has two drivers")
                    self.driver[net] = (name, pin, bit)
        for target, source in self.module["assigns"]:
            self.driver[target] = ("assign", source, None)

    def flops(self):
        return sum(1 for cell, _ in self.cells.values() if cell.startswith("SDFH"))


def trace(netlist, chain, partition_chains):
    """Flops and polarity from scan_in[chain] to scan_out[chain], walking back from the output."""
    net = f"scan_out[{chain}]"
    own = 0
    below = 0
    inverted = False
    seen = set()
    while net != f"scan_in[{chain}]":
        if net in seen:
            raise CheckError(f"chain {chain} loops at {net}")
        seen.add(net)
        if net not in netlist.driver:
            return None, f"net {net} has no driver"
        name, pin, bit = netlist.driver[net]
        if name == "assign":
            net = pin
            continue
        cell, pins = netlist.cells[name]
        base = SUFFIX.sub("", cell)
        if re.match(r"(BUF|HB\d)", base):
            net = pins["A"][0]
        elif re.match(r"(INV|CKINV)", base):
            inverted = not inverted
            net = pins["A"][0]
        elif base.startswith("SDFH") and pin == "QN":
            own += 1
            inverted = not inverted
            if "SI" not in pins:
                return None, f"{name} has no scan input"
            net = pins["SI"][0]
        elif cell == PARTITION and pin == "scan_out" and partition_chains is not None:
            length, flips, _ = partition_chains[bit]
            below += length
            inverted ^= flips
            net = pins["scan_in"][len(pins["scan_in"]) - 1 - bit]
        else:
            return None, f"passes {cell} {name} at pin {pin}"
    return (own, below, inverted), ""


def stitched_lengths(path):
    with open_text(path) as handle:
        found = {int(k): int(n) for k, n in re.findall(r"Scan chain\s+(\d+)(?: on \S+)?: (\d+) (?:top )?flops", handle.read())}
    require(found, f"{path}: no 'Scan chain N: M flops' line")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True, choices=sorted(HARNESS))
    parser.add_argument("--stitch-log", required=True)
    parser.add_argument("--part-netlist", help="the partition's netlist, for the top")
    parser.add_argument("--cells-dir", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                            "platforms/asap7/verilog/stdcell"))
    parser.add_argument("--models", nargs="+", default=["tb/models/ICGx1_ASAP7_75t_L.sv", "tb/models/fakeram_256x128.sv",
                                                         "tb/models/fakeregfile_128x64.sv", "tb/models/fakeram7_2048x39.sv"])
    parser.add_argument("--simulator", required=True, help="command template with {files}, {top} and {args}")
    parser.add_argument("--work", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=1200)
    arguments = parser.parse_args()

    def body(checks):
        work = pathlib.Path(arguments.work).resolve()
        work.mkdir(parents=True, exist_ok=True)
        kit_files = sorted(str(p) for p in pathlib.Path(arguments.cells_dir).glob("asap7sc7p5t_*.v"))
        require(kit_files, f"{arguments.cells_dir}: no cell models")
        directions = read_port_directions(kit_files + arguments.models)

        # CHAINS
        partition_chains = None
        netlists = [arguments.netlist]
        if arguments.top != PARTITION:
            require(arguments.part_netlist, "the top needs --part-netlist")
            part = Netlist(arguments.part_netlist, PARTITION, directions)
            partition_chains = {}
            for chain in range(len(range(*slice_of(part.module["ports"], "scan_out")))):
                found, why = trace(part, chain, None)
                require(found, f"partition chain {chain}: {why}")
                partition_chains[chain] = (found[0], found[2], why)
            directions[PARTITION] = {name: spec[0] for name, spec in part.module["ports"].items()}
            netlists.insert(0, arguments.part_netlist)
        netlist = Netlist(arguments.netlist, arguments.top, directions)
        stitched = stitched_lengths(arguments.stitch_log)
        chain_count = len(range(*slice_of(netlist.module["ports"], "scan_out")))
        checks.check(sorted(stitched) == list(range(chain_count)),
                     f"{arguments.top}: {chain_count} scan outputs, {len(stitched)} chains stitched", f"stitched {sorted(stitched)}")

        lengths = {}
        on_chains = 0
        for chain in range(chain_count):
            found, why = trace(netlist, chain, partition_chains)
            if not found:
                checks.fail(f"chain {chain}: traced from scan_out to scan_in", why)
                continue
            own, below, inverted = found
            on_chains += own
            lengths[chain] = (own + below, inverted)
            through = f" and {below} in the partitions" if below else ""
            checks.check(stitched.get(chain) == own,
                         f"chain {chain}: {own} flops{through}, as stitched, {'inverting' if inverted else 'not inverting'}",
                         f"stitched {stitched.get(chain)}")
        flops = netlist.flops()
        checks.check(on_chains == flops, f"every scan flop on a chain ({on_chains} of {flops})", f"{flops - on_chains} off the chains")
        if len(lengths) != chain_count:
            checks.fail("shift simulation", "not every chain could be traced")
            return

        # SIMULATION
        suffixes = sorted({m.group(1) for cell, _ in netlist.cells.values() for m in [re.search(r"_ASAP7_75t_([A-Z]+)$", cell)] if m}
                          | ({"L", "SL"} if partition_chains is not None else set()))
        models = work / "cells.v"
        cell_models(arguments.cells_dir, models, suffixes, re.compile(r"ICG"))
        files = [str(models)] + [str(pathlib.Path(m).resolve()) for m in arguments.models] + \
                [str(pathlib.Path(n).resolve()) for n in netlists] + \
                [str(pathlib.Path("tb/checks/scan_shifter.sv").resolve()), str(pathlib.Path(HARNESS[arguments.top]).resolve())]
        for path in files:
            require(os.path.exists(path), f"{path}: missing")
        files_list = work / "files.f"
        files_list.write_text("\n".join(files) + "\n")
        plusargs = [f"+seed={arguments.seed}"]
        for chain, (length, inverted) in lengths.items():
            plusargs += [f"+length{chain}={length}", f"+invert{chain}={int(inverted)}"]
        top = pathlib.Path(HARNESS[arguments.top]).stem
        status, output = run_simulator(arguments.simulator, files_list, top, plusargs, work / "sim.log", arguments.timeout)
        if status != 0 or "scan_shifter: done" not in output:
            checks.fail("shift simulation ran to the end", f"exit {status}, see {work / 'sim.log'}")
            return
        for chain in range(chain_count):
            for phase in ("flush", "random"):
                match = re.search(rf"^chain {chain} {phase}: (\d+) bits checked, (\d+) wrong", output, flags=re.M)
                if not match:
                    checks.fail(f"chain {chain} {phase}", "no result line")
                    continue
                count, wrong = int(match.group(1)), int(match.group(2))
                first = re.search(rf"^chain {chain} first wrong (.*)$", output, flags=re.M)
                checks.check(count > 0 and wrong == 0,
                             f"chain {chain} {phase}: {count} bits out of scan_out as shifted in",
                             f"{wrong} wrong, first {first.group(1) if first else '?'}")

    return run_checks(body)


def slice_of(ports, name):
    require(name in ports, f"no port {name}")
    _, msb, lsb = ports[name]
    require(msb is not None, f"port {name} is not a bus")
    return (min(msb, lsb), max(msb, lsb) + 1)


if __name__ == "__main__":
    sys.exit(main())
