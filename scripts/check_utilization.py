#!/usr/bin/env python3
"""Hold the partition's utilization to its floorplan target, placed and routed."""

import argparse
import os
import re
import sys

from check_common import CheckError, read_def, read_lef_sizes, require, run_checks

TARGET_PCT = 52.0
# The outline was sized for 52% from the first synthesis. Two points either
# side is about 4% of the cell area, the most that RTL rework and timing
# repair have moved it by, and beyond that the outline has to be derived
# again. The floorplan check holds placement to the same band.
TOLERANCE_PCT = 2.0
FILL = re.compile(r"^(FILLER|DECAP)")


def read_core(config):
    for line in open(config):
        match = re.match(r"\s*(?:export\s+)?CORE_AREA\s*[?:]?=\s*(.*?)\s*$", line)
        if match:
            values = [float(v) for v in match.group(1).split()]
            require(len(values) == 4, f"{config}: CORE_AREA is not four numbers")
            return values
    raise CheckError(f"{config}: no CORE_AREA")


def utilization(def_file, sizes, core_area):
    design = read_def(def_file)
    used = {"cells": 0.0, "taps": 0.0, "macros": 0.0}
    fill = 0.0
    for master, _, _, _ in design["components"].values():
        if master not in sizes:
            raise CheckError(f"{def_file}: no LEF size for {master}")
        width, height = sizes[master]
        if FILL.match(master):
            fill += width * height
        elif master.startswith("TAPCELL"):
            used["taps"] += width * height
        elif "_ASAP7_75t_" in master:
            used["cells"] += width * height
        else:
            used["macros"] += width * height
    return used, fill


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--placed", default="build/part/3_place.def")
    parser.add_argument("--routed", default="build/part/6_final.def")
    parser.add_argument("--config", default="flow/part/config.mk")
    parser.add_argument("--lef-dir", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef"))
    arguments = parser.parse_args()

    def body(checks):
        core = read_core(arguments.config)
        core_area = (core[2] - core[0]) * (core[3] - core[1])
        lefs = [os.path.join(arguments.lef_dir, name) for name in sorted(os.listdir(arguments.lef_dir))
                if name.endswith(".lef") and "tech" not in name]
        sizes = read_lef_sizes(lefs)
        low, high = TARGET_PCT - TOLERANCE_PCT, TARGET_PCT + TOLERANCE_PCT

        placed, placed_fill = utilization(arguments.placed, sizes, core_area)
        placed_pct = 100.0 * sum(placed.values()) / core_area
        parts = ", ".join(f"{kind} {100.0 * area / core_area:.1f}%" for kind, area in placed.items())
        checks.check(placed_fill == 0.0 and low <= placed_pct <= high,
                     f"placed: {placed_pct:.1f}% of the {core_area:.0f} um2 core ({parts}), {low:.0f} to {high:.0f}%",
                     "fill cells before routing" if placed_fill else "outside the band")

        routed, routed_fill = utilization(arguments.routed, sizes, core_area)
        routed_pct = 100.0 * sum(routed.values()) / core_area
        parts = ", ".join(f"{kind} {100.0 * area / core_area:.1f}%" for kind, area in routed.items())
        growth = routed_pct - placed_pct
        # After routing the clock tree and hold buffers have been added, so
        # only the macros and taps must be those that were placed.
        same_frame = abs(routed["macros"] - placed["macros"]) < 1e-3 and abs(routed["taps"] - placed["taps"]) < 1e-3
        checks.check(same_frame and routed_fill > 0.0,
                     f"routed: {routed_pct:.1f}% without fill ({parts}), {growth:+.1f} points from placement, "
                     f"fill {100.0 * routed_fill / core_area:.1f}%",
                     "no fill cells" if routed_fill == 0.0 else "macros or taps differ from the placed layout")

    return run_checks(body)


if __name__ == "__main__":
    sys.exit(main())
