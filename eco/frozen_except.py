#!/usr/bin/env python3
"""Writes the rounding ECO's [frozen] exceptions from the records of its layout stages."""

import argparse
import pathlib


def names(path):
    """Instance names as sign-off prints them, without escapes."""
    if not path.exists():
        return []
    return [line.strip().replace("\\", "") for line in path.read_text().splitlines() if line.strip()]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("results", type=pathlib.Path, help="the ECO layout's results folder")
    parser.add_argument("out", type=pathlib.Path)
    parser.add_argument("--reason", default="the rounding change adds registers to the lane's clock tree, sweeps the gates of "
                        "the replaced cones that nothing reads any more, and may move a cell that its repair resizes")
    args = parser.parse_args()

    # New registers join the clock tree, swept gates leave the placement,
    # and a cell that the repair resized may have moved. Cells that the ECO
    # added itself are not in the frozen layout, so they need no entry.
    added = set(names(args.results / "eco_added.txt"))
    moved = [name for name in names(args.results / "eco_moved.txt") if name not in added]
    listed = names(args.results / "eco_registers.txt") + names(args.results / "eco_swept.txt") + moved
    lines = ["[frozen]", "except = ["] + [f"  '{name}'," for name in listed] + ["]"]
    lines.append(f'reason = "{args.reason}"')
    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
