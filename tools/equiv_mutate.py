import argparse
import re

# Same pins, drive and Vt
SWAPS = {"AND2": "OR2", "OR2": "AND2", "NAND2": "NOR2", "NOR2": "NAND2"}

parser = argparse.ArgumentParser()
parser.add_argument("source")
parser.add_argument("target")
parser.add_argument("--instance", help="the gate to change; by default the first two-input AND")
args = parser.parse_args()

text = open(args.source).read()
cell = re.compile(r"^(\s*)(AND2|OR2|NAND2|NOR2)(x\w+_ASAP7_75t_\w+)\s+(\S+)", re.M)
for match in cell.finditer(text):
    if args.instance is None and match.group(2) != "AND2":
        continue
    if args.instance is not None and match.group(4).lstrip("\\") != args.instance:
        continue
    indent, function, rest, name = match.groups()
    changed = indent + SWAPS[function] + rest + " " + name
    text = text[:match.start()] + changed + text[match.end():]
    print(f"{name}: {function}{rest} -> {SWAPS[function]}{rest}")
    break
else:
    raise SystemExit("equiv_mutate: no gate to change")
open(args.target, "w").write(text)
