#!/usr/bin/env python3
"""Writes the rounding ECO's design file: the partition's, on the patched copy of the sources."""

import argparse
import json
import pathlib


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design", type=pathlib.Path, help="the frozen design file")
    parser.add_argument("source", help="the patched copy, relative to the project's root")
    parser.add_argument("out", type=pathlib.Path)
    args = parser.parse_args()
    design = json.loads(args.design.read_text())

    def moved(path):
        return f"{args.source}/{path}"

    # Sources, bench and model come from the copy. The flow and its
    # constraints stay the frozen ones.
    design["files"] = [moved(f) for f in design["files"]]
    design["inc"] = [moved(f) for f in design["inc"]]
    design["spec"] = moved(design["spec"])
    design["model"] = moved(design["model"])
    bench = design["bench"]
    bench["files"] = [moved(f) for f in bench["files"]]
    bench["inc"] = [moved(f) for f in bench["inc"]]
    bench["data"] = [moved(f) for f in bench["data"]]
    cases = moved("tests/cases")
    bench["plusargs"] = [f"{p} +cases={cases}" if "+case=" in p else p for p in bench["plusargs"]]
    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text(json.dumps(design, indent=2) + "\n")


if __name__ == "__main__":
    main()
