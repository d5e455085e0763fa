#!/usr/bin/env python3
"""Cells by unit from a synthesis run that kept every module (report by module)."""
import argparse
import collections
import re
import sys

HEADER = re.compile(r"^=== (.+) ===$")
CELLS = re.compile(r"^\s+(\d+)\s+[\d.]+ cells$")
SUBMODULES = re.compile(r"^\s+(\d+)\s+-\s+submodules$")
SUBMODULE = re.compile(r"^\s+(\d+)\s+-\s+(\S+)$")
CELL_TYPE = re.compile(r"^\s+(\d+)\s+[\d.]+\s+(\S+)$")
REGISTER = re.compile(r"^(DFF|SDF|DHL|DLL)")


def read_report(path):
    modules = {}
    name = None
    in_submodules = False
    with open(path) as report:
        for line in report:
            line = line.rstrip("\n")
            header = HEADER.match(line)
            if header:
                name = header.group(1)
                in_submodules = False
                if name != "design hierarchy":
                    modules[name] = {"cells": None, "registers": 0, "children": collections.Counter()}
                continue
            if name is None or name == "design hierarchy":
                continue
            cells = CELLS.match(line)
            if cells and modules[name]["cells"] is None:
                modules[name]["cells"] = int(cells.group(1))
                continue
            cell_type = CELL_TYPE.match(line)
            if cell_type and REGISTER.match(cell_type.group(2)):
                modules[name]["registers"] += int(cell_type.group(1))
                continue
            if SUBMODULES.match(line):
                in_submodules = True
                continue
            child = SUBMODULE.match(line) if in_submodules else None
            if child:
                modules[name]["children"][child.group(2)] += int(child.group(1))
            elif in_submodules and line.strip():
                in_submodules = False
    return modules


def base(name):
    return re.sub(r"(\$\d+|__[0-9a-f]+)$", "", name.lstrip("\\"))


def totals(modules, key="cells"):
    result = {}

    def total(name):
        if name not in result:
            module = modules[name]
            own = module[key] - (sum(module["children"].values()) if key == "cells" else 0)
            result[name] = own + sum(count * total(child) for child, count in module["children"].items())
        return result[name]

    for name in modules:
        total(name)
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report")
    parser.add_argument("--top", required=True)
    args = parser.parse_args()
    modules = read_report(args.report)
    if args.top not in modules or any(m["cells"] is None for m in modules.values()):
        sys.exit(f"{args.report}: no module {args.top} or a module without its cell count")
    total = totals(modules)
    registers = totals(modules, "registers")
    top = modules[args.top]
    units = collections.Counter()
    unit_registers = collections.Counter()
    for child, count in top["children"].items():
        units[base(child)] += count * total[child]
        unit_registers[base(child)] += count * registers[child]
    glue = "(glue at the top of the level)"
    units[glue] = top["cells"] - sum(top["children"].values())
    unit_registers[glue] = top["registers"]
    print(f"{'unit':34} {'cells':>7} {'registers':>9} {'share':>6}")
    for unit, cells in sorted(units.items(), key=lambda item: -item[1]):
        print(f"{unit:34} {cells:7d} {unit_registers[unit]:9d} {100.0 * cells / total[args.top]:5.1f}%")
    print(f"{'total':34} {total[args.top]:7d} {registers[args.top]:9d}")


if __name__ == "__main__":
    main()
