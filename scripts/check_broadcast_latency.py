#!/usr/bin/env python3
"""Run the top's unit bench, which holds the broadcast to five cycles at all eight partitions."""

import argparse
import pathlib
import re
import shlex
import sys

from check_common import open_text, patched_sources, require, run_checks, run_simulator

BENCH = "tb_top"


def bench_sources(script):
    """The top bench's sources, as the unit bench script lists them, with the package as committed."""
    with open_text(script) as handle:
        text = handle.read()
    rtl = re.search(r'^rtl="([^"]*)"', text, flags=re.M)
    model = re.search(r"^model=(\S+)", text, flags=re.M)
    require(rtl and model, f"{script}: no rtl or model list")
    return ["rtl/common/prach_pkg.sv"] + shlex.split(rtl.group(1)) + [model.group(1), f"tests/unit/top/{BENCH}.sv"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--bench-script", default="tests/unit/top/run.sh")
    parser.add_argument("--patch", help="a patch applied to a copy of the RTL")
    parser.add_argument("--simulator", required=True, help="command template with {files}, {top} and {args}")
    parser.add_argument("--work", required=True)
    parser.add_argument("--timeout", type=int, default=900)
    arguments = parser.parse_args()

    def body(checks):
        work = pathlib.Path(arguments.work).resolve()
        work.mkdir(parents=True, exist_ok=True)
        sources = bench_sources(arguments.bench_script)
        for name in sources:
            require(pathlib.Path(name).exists(), f"{name}: missing")
        if arguments.patch:
            sources = patched_sources(sources, arguments.patch, work)
            print(f"{BENCH} with {arguments.patch}")
        files_list = work / "files.f"
        files_list.write_text("\n".join(str(pathlib.Path(name).resolve()) for name in sources) + "\n")
        status, output = run_simulator(arguments.simulator, files_list, BENCH, [], work / "sim.log", arguments.timeout)

        summary = re.search(r"^tb_top: (\d+) pairs checked, (\d+) short and (\d+) long transforms, (\d+) errors", output, flags=re.M)
        broadcast = [line for line in output.splitlines()
                     if re.search(r"sees a different broadcast|five cycles|pair at address|off schedule", line)]
        if not summary:
            checks.fail(f"{BENCH} ran to the end", f"exit {status}, see {work / 'sim.log'}")
        pairs = int(summary.group(1)) if summary else 0
        checks.check(status == 0 and pairs > 0 and not broadcast,
                     f"broadcast five cycles from the address register at all eight partitions ({pairs} pairs checked)",
                     f"{len(broadcast)} broadcast errors, first: {broadcast[0].strip() if broadcast else 'none'}")
        others = re.findall(r"^.*(?:error|Error).*$", output, flags=re.M)
        others = [line for line in others if line not in broadcast and not line.startswith(f"{BENCH}: ")]
        checks.check((status == 0 or broadcast) and not others, f"{BENCH}: no other error",
                     f"exit {status}, {len(others)} other errors, first: {others[0].strip() if others else 'none'}")

    return run_checks(body)


if __name__ == "__main__":
    sys.exit(main())
