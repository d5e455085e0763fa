#!/usr/bin/env python3
"""Run each of the project's own checks on its bad case and pass only where it fails for the expected reason."""

import argparse
import pathlib
import re
import subprocess
import sys
import time

CASES = "tests/cases/checks"


def cases(arguments):
    work = arguments.work
    return [
        ("scan shift: a flop's scan enable tied low",
         ["scripts/check_scan_shift.py", "--netlist", f"{CASES}/scan/scan_enable_tied_low.v", "--top", "prach_part",
          "--stitch-log", f"{CASES}/scan/stitch.log", "--simulator", arguments.simulator, "--work", f"{work}/scan"],
         [r"^FAIL chain 2 flush: .* 2 wrong", r"^FAIL chain 2 random: "]),
        ("reset: status flags without their reset",
         ["scripts/check_reset.py", "--top", "prach_part", "--design", "designs/prach_part.json",
          "--patch", f"{CASES}/reset/flags_without_reset.patch", "--simulator", arguments.simulator, "--work", f"{work}/reset"],
         [r"^FAIL control sts_flags .*first sts_flags 0000xxxx"]),
        ("Vt mix: 3 of 8 cells SLVT",
         ["scripts/check_vt_mix.py", "--def", f"{CASES}/vt_mix/slvt_heavy.def", "--level", "prach_part"],
         [r"^FAIL prach_part: SLVT on 37\.5% of 8 cells"]),
        ("utilization: a memory fills 70% of the core",
         ["scripts/check_utilization.py", "--placed", f"{CASES}/utilization/placed.def",
          "--routed", f"{CASES}/utilization/routed.def", "--config", f"{CASES}/utilization/config.mk"],
         [r"^FAIL placed: 70\.3% .*outside the band"]),
        ("clock slew: a 20 ps limit on the placed partition, whose clock has no tree",
         ["scripts/check_clock_slew.py", "--sdc", f"{CASES}/clock_slew/tight_limit.sdc", "--limits", "signoff/prach_part.limits.toml",
          "--layout", arguments.placed_layout, "--corner", "slow", arguments.slow_libs, "--modes", "func",
          "--router", arguments.router, "--work", f"{work}/clock_slew"],
         [r"^FAIL slow func: \d+ clock tree pins at most 20 .*over"]),
        ("M6 tracks: a signal wire and a supply via on reserved tracks",
         ["scripts/check_m6_tracks.py", "--def", f"{CASES}/m6_tracks/on_reserved_tracks.def"],
         [r"^FAIL signal nets: .*crossing at y 0\.592 um", r"^FAIL supply nets: .*VDD at y 0\.208 um", r"^PASS 52 reserved"]),
        ("broadcast latency: pair 3 skips the centre spine register",
         ["scripts/check_broadcast_latency.py", "--patch", f"{CASES}/broadcast/pair3_skips_centre.patch",
          "--simulator", arguments.simulator, "--work", f"{work}/broadcast"],
         [r"^FAIL broadcast five cycles .*partition 6 sees a different broadcast", r"^PASS tb_top: no other error"]),
    ]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--simulator", required=True)
    parser.add_argument("--router", required=True)
    parser.add_argument("--slow-libs", required=True)
    parser.add_argument("--placed-layout", required=True)
    parser.add_argument("--work", default="build/checks/selftest")
    arguments = parser.parse_args()

    passed = 0
    failed = 0
    pathlib.Path(arguments.work).mkdir(parents=True, exist_ok=True)
    for index, (name, command, expected) in enumerate(cases(arguments)):
        start = time.time()
        log = pathlib.Path(arguments.work) / f"case{index}.log"
        result = subprocess.run([sys.executable] + command, capture_output=True, text=True)
        log.write_text(result.stdout + result.stderr)
        missing = [pattern for pattern in expected if not re.search(pattern, result.stdout, flags=re.M)]
        seconds = time.time() - start
        if result.returncode != 0 and not missing:
            passed += 1
            print(f"PASS {name} ({seconds:.0f} s)")
        else:
            failed += 1
            print(f"FAIL {name} ({seconds:.0f} s): exit {result.returncode}, "
                  f"{'missing ' + repr(missing[0]) if missing else 'no failure'}; see {log}")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
