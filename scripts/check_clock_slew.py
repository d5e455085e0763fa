#!/usr/bin/env python3
"""Measure the slew at every clock tree pin where an SDC limits it, at each corner and mode."""

import argparse
import os
import pathlib
import re
import subprocess
import sys
import tomllib

from check_common import CheckError, open_text, require, run_checks

# Sign-off's clocks check holds the clock pins of registers to this slew at
# the typical corner on ASAP7, unless a limits file lowers it.
SIGNOFF_CLOCK_SLEW_PS = 60


def sdc_limits(paths):
    """Clock path transition limits of each SDC, in its time unit, and the SDC's other slew settings."""
    limits = {}
    others = []
    for path in paths:
        with open_text(path) as handle:
            for number, line in enumerate(handle, 1):
                line = line.split("#")[0].strip()
                if not re.search(r"\b(set_max_transition|set_clock_transition)\b", line):
                    continue
                if line.startswith("set_clock_transition"):
                    others.append(f"{path}:{number} sets an ideal clock slew, which is no limit")
                    continue
                match = re.fullmatch(r"set_max_transition\s+(?:-\w+\s+)*?([0-9.]+)\s*(.*)", line)
                if not match:
                    raise CheckError(f"{path}:{number}: can't read '{line}'")
                value, rest = float(match.group(1)), match.group(2)
                if "-clock_path" in line or "get_clocks" in rest:
                    limits.setdefault(path, []).append((value, f"{path}:{number}"))
                else:
                    others.append(f"{path}:{number} limits data pins to {value}")
    return limits, others


def signoff_limits(paths):
    found = []
    for path in paths:
        with open(path, "rb") as handle:
            try:
                settings = tomllib.load(handle)
            except tomllib.TOMLDecodeError as error:
                raise CheckError(f"{path}: {error}")
        clock = settings.get("limits", {}).get("clock_slew_ps")
        slew = settings.get("timing", {}).get("max_slew_ns")
        if clock is not None:
            found.append(f"clock_slew_ps = {clock} in {path}")
        if slew is not None:
            found.append(f"timing.max_slew_ns = {slew} in {path}")
    return found


def measure(template, script, layout, spef, libs, sdc, mode, log):
    environment = dict(os.environ, ODB_FILE=layout, LIBS=libs, SDC_FILE=sdc, SPEF_FILE=spef or "", SIGNOFF_MODE=mode)
    with open(log, "w") as handle:
        result = subprocess.run(template.format(script=script), shell=True, env=environment,
                                stdout=handle, stderr=subprocess.STDOUT, timeout=900)
    text = pathlib.Path(log).read_text()
    slews = {name: float(value) for name, value in re.findall(r"^slew (\S+) (-?[0-9.eE+-]+)$", text, flags=re.M)}
    count = re.search(r"^clock pins (\d+)$", text, flags=re.M)
    require(result.returncode == 0 and count and int(count.group(1)) == len(slews) and slews,
            f"the timer gave no clock slews (exit {result.returncode}, see {log})")
    return slews


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--sdc", nargs="+", required=True)
    parser.add_argument("--limits", nargs="+", required=True, help="the sign-off limits files")
    parser.add_argument("--layout", help="the final database of the level whose SDC is given first")
    parser.add_argument("--spef")
    parser.add_argument("--corner", nargs=2, action="append", metavar=("NAME", "LIBS"), default=[])
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--router", help="command template with {script}")
    parser.add_argument("--work", default="build/checks/clock_slew")
    arguments = parser.parse_args()

    def body(checks):
        limits, others = sdc_limits(arguments.sdc)
        applied = signoff_limits(arguments.limits)
        for note in others:
            print(note)
        if not limits:
            instead = "; ".join(applied) if applied else (f"sign-off's clocks check holds the clock pins of registers to "
                                                         f"{SIGNOFF_CLOCK_SLEW_PS} ps at the typical corner, its ASAP7 default, "
                                                         f"which no limits file lowers, and its electrical check holds every pin "
                                                         f"to Liberty's max_transition")
            checks.not_judged(f"clock slew at every clock tree pin of {', '.join(arguments.sdc)}",
                              f"no SDC sets set_max_transition on the clock paths, so nothing is measured here; {instead}")
            return

        # MEASUREMENT
        sdc = arguments.sdc[0]
        require(sdc in limits, f"{sdc} sets no clock limit; the layout given is of its level")
        require(arguments.layout and arguments.router and arguments.corner, "a clock limit needs --layout, --router and --corner")
        require(os.path.exists(arguments.layout), f"{arguments.layout}: missing")
        limit, where = min(limits[sdc])
        work = pathlib.Path(arguments.work).resolve()
        work.mkdir(parents=True, exist_ok=True)
        script = pathlib.Path(__file__).with_name("clock_slew.tcl")
        for corner, libs in arguments.corner:
            for mode in arguments.modes:
                slews = measure(arguments.router, script, arguments.layout, arguments.spef, libs, sdc, mode,
                                work / f"{corner}_{mode}.log")
                over = sorted((value, name) for name, value in slews.items() if value > limit)
                worst_name, worst = max(slews.items(), key=lambda item: item[1])
                checks.check(not over, f"{corner} {mode}: {len(slews)} clock tree pins at most {limit:g} ({where}), "
                             f"worst {worst:.1f} at {worst_name}",
                             f"{len(over)} over, such as {', '.join(f'{name} {value:.1f}' for value, name in over[-3:])}")

    return run_checks(body)


if __name__ == "__main__":
    sys.exit(main())
