#!/usr/bin/env python3
"""Hold the share of SLVT cells in a layout to the Vt mix target."""

import argparse
import re
import sys

from check_common import CheckError, read_def, run_checks

MAX_SLVT_PCT = 28.0
VT_OF_SUFFIX = {"SL": "SLVT", "L": "LVT", "R": "RVT"}
PHYSICAL = re.compile(r"^(FILLER|FILLERxp5|DECAP|TAPCELL)")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--level", required=True)
    parser.add_argument("--max-pct", type=float, default=MAX_SLVT_PCT)
    arguments = parser.parse_args()

    def body(checks):
        design = read_def(arguments.def_file)
        counts = {}
        physical = {}
        others = {}
        for master, _, _, _ in design["components"].values():
            match = re.fullmatch(r"(\w+?)_ASAP7_75t_([A-Z]+)", master)
            if not match:
                others[master] = others.get(master, 0) + 1
                continue
            if PHYSICAL.match(match.group(1)):
                kind = PHYSICAL.match(match.group(1)).group(1).replace("xp5", "")
                physical[kind] = physical.get(kind, 0) + 1
                continue
            vt = VT_OF_SUFFIX.get(match.group(2))
            if vt is None:
                raise CheckError(f"{master}: unknown threshold voltage {match.group(2)}")
            counts[vt] = counts.get(vt, 0) + 1

        total = sum(counts.values())
        if not total:
            raise CheckError(f"{arguments.def_file}: no standard cell")
        share = 100.0 * counts.get("SLVT", 0) / total
        left_out = ", ".join(f"{count} {kind}" for kind, count in sorted(physical.items())) or "none"
        blocks = ", ".join(f"{count} {name}" for name, count in sorted(others.items())) or "none"
        mix = ", ".join(f"{counts.get(vt, 0)} {vt}" for vt in ("SLVT", "LVT", "RVT"))
        print(f"{arguments.level}: {total} standard cells ({mix}); left out: {left_out}; macros and blocks: {blocks}")
        checks.check(share <= arguments.max_pct,
                     f"{arguments.level}: SLVT on {share:.1f}% of {total} cells, at most {arguments.max_pct:.0f}%",
                     f"{counts.get('SLVT', 0)} SLVT cells")

    return run_checks(body)


if __name__ == "__main__":
    sys.exit(main())
