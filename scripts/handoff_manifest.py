#!/usr/bin/env python3
import argparse
import csv
import hashlib
import os
import re
import shutil
import sys
import tomllib
from pathlib import Path

LEDGER_FIELDS = ["file", "target", "step", "source", "note"]
MANIFEST_FIELDS = ["design", "file", "bytes", "sha256", "target", "step", "source", "note"]

MODE_SELECT = re.compile(
    r"^set mode \w+\n"
    r"if \{\[info exists ::env\(SIGNOFF_MODE\)\]\} \{\n"
    r"\s*set mode \$::env\(SIGNOFF_MODE\)\n"
    r"\}\n",
    re.MULTILINE,
)


def fail(message):
    print(f"handoff: {message}", file=sys.stderr)
    sys.exit(1)


def ledger_path(handoff, design):
    return Path(handoff) / ".work" / f"{design}.tsv"


def relative(path):
    if os.path.isabs(path) and path.startswith(os.getcwd() + os.sep):
        return os.path.relpath(path)
    return path


def record(args, dest, step, source, note=""):
    dest = Path(dest)
    if not dest.is_file() or dest.stat().st_size == 0:
        fail(f"{dest} was not written or is empty")
    ledger = ledger_path(args.handoff, args.design)
    ledger.parent.mkdir(parents=True, exist_ok=True)
    new = not ledger.exists()
    with open(ledger, "a", newline="") as out:
        writer = csv.DictWriter(out, LEDGER_FIELDS, delimiter="\t")
        if new:
            writer.writeheader()
        writer.writerow({
            "file": os.path.relpath(dest, args.handoff),
            "target": args.target,
            "step": step,
            "source": " ".join(relative(part) for part in source.split()),
            "note": note,
        })


# COPY
def copy(args):
    source = Path(args.source)
    if not source.is_file():
        fail(f"missing input {source} for {args.design}")
    if source.stat().st_size == 0:
        fail(f"empty input {source} for {args.design}")
    Path(args.dest).parent.mkdir(parents=True, exist_ok=True)
    shutil.copyfile(source, args.dest)
    record(args, args.dest, "copy", args.source, args.note)
    print(f"{os.path.relpath(args.dest, args.handoff)} <- {source}")


# RECORD
def made(args):
    for source in args.inputs:
        if not Path(source).is_file():
            fail(f"missing input {source} for {args.design}")
    record(args, args.dest, args.step, " ".join(args.inputs), args.note)
    print(f"{os.path.relpath(args.dest, args.handoff)} <- {args.step}")


# MODE SDC
def parse_holds(text):
    holds = {}
    for item in text.split():
        port, _, value = item.partition("=")
        if value not in ("0", "1"):
            fail(f"hold '{item}' is not PORT=0 or PORT=1")
        holds[port] = int(value)
    return holds


def mode_sdc(args):
    for path in (args.config, args.sdc):
        if not Path(path).is_file():
            fail(f"missing input {path} for {args.design}")
    with open(args.config, "rb") as stream:
        config = tomllib.load(stream)

    modes = config.get("mode", [])
    names = [mode["name"] for mode in modes]
    if args.mode not in names:
        fail(f"{args.config} has no mode {args.mode} (modes: {', '.join(names) or 'none'})")
    mode = modes[names.index(args.mode)]
    if args.sdc not in mode.get("sdc", []):
        fail(f"mode {args.mode} of {args.config} does not read {args.sdc}")

    # The inserted scan is held off in the main mode, the first one listed.
    # Holds on partition pins are left to the partition's own constraints.
    holds = parse_holds(args.hold)
    if args.mode == names[0]:
        for inserted in config.get("inserted", []):
            for port, value in inserted.get("hold", {}).items():
                if "/" in port:
                    continue
                if holds.get(port) != value:
                    fail(f"{args.config} holds {port} at {value} in the inserted logic, "
                         f"but mode {args.mode} holds it at {holds.get(port, 'nothing')}")

    text = Path(args.sdc).read_text()
    found = len(MODE_SELECT.findall(text))
    if found != 1:
        fail(f"{args.sdc} selects its mode {found} times where once is expected")
    text = MODE_SELECT.sub(f"set mode {args.mode}\n", text)

    inputs = len(re.findall(r"^\s*set_input_delay\b", text, re.MULTILINE))
    outputs = len(re.findall(r"^\s*set_output_delay\b", text, re.MULTILINE))
    if not inputs or not outputs:
        fail(f"{args.sdc} sets no port budgets ({inputs} input, {outputs} output delays)")

    lines = [f"# Mode {args.mode} of {args.sdc}", text.rstrip("\n"), "", "# MODE HOLDS"]
    lines += [f"set_case_analysis {value} [get_ports {port}]" for port, value in holds.items()]
    Path(args.dest).parent.mkdir(parents=True, exist_ok=True)
    Path(args.dest).write_text("\n".join(lines) + "\n")

    held = ", ".join(f"{port}={value}" for port, value in holds.items())
    note = (f"mode {args.mode}: {held}; port budgets carried in this SDC "
            f"({inputs} set_input_delay and {outputs} set_output_delay lines)")
    if "at_mean_arrival" in text:
        note += ", counted from the mean clock arrival by at_mean_arrival of /opt/signoff/sdc.tcl"
    record(args, args.dest, f"mode SDC ({args.config})", args.sdc, note)
    print(f"{os.path.relpath(args.dest, args.handoff)} <- {args.sdc}, {held}")


# MANIFEST
def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def manifest(args):
    handoff = Path(args.handoff)
    rows = []
    problems = []
    for design in args.designs:
        ledger = ledger_path(handoff, design)
        if not ledger.is_file():
            problems.append(f"{design}: nothing recorded ({ledger} missing)")
            continue
        with open(ledger, newline="") as stream:
            entries = list(csv.DictReader(stream, delimiter="\t"))
        listed = set()
        for entry in entries:
            path = handoff / entry["file"]
            listed.add(entry["file"])
            if not path.is_file():
                problems.append(f"{design}: {entry['file']} is recorded but missing")
                continue
            if path.stat().st_size == 0:
                problems.append(f"{design}: {entry['file']} is empty")
                continue
            rows.append({"design": design, "bytes": path.stat().st_size, "sha256": digest(path), **entry})
        for path in sorted((handoff / design).rglob("*")):
            name = str(path.relative_to(handoff))
            if path.is_file() and name not in listed:
                problems.append(f"{design}: {name} is in the hand-off but not recorded")
        for kind in args.require:
            pattern = kind.replace("DESIGN", design)
            if not any(Path(row["file"]).match(pattern) for row in rows if row["design"] == design):
                problems.append(f"{design}: no file matches {pattern}")

    for problem in problems:
        print(f"handoff: {problem}", file=sys.stderr)
    out = handoff / "MANIFEST.csv"
    if problems:
        out.unlink(missing_ok=True)
        fail(f"{len(problems)} problem(s), no manifest written")

    with open(out, "w", newline="") as stream:
        writer = csv.DictWriter(stream, MANIFEST_FIELDS)
        writer.writeheader()
        writer.writerows(rows)

    print(f"{'design':<15} {'file':<44} {'bytes':>11}  sha256")
    for row in rows:
        print(f"{row['design']:<15} {row['file']:<44} {row['bytes']:>11}  {row['sha256'][:16]}")
    total = sum(row["bytes"] for row in rows)
    print(f"{len(rows)} files, {total / 1e9:.2f} GB, listed in {out}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--handoff", default="build/handoff")
    commands = parser.add_subparsers(dest="command", required=True)

    def design_options(command):
        command.add_argument("--design", required=True)
        command.add_argument("--target", required=True)
        command.add_argument("--note", default="")

    command = commands.add_parser("copy")
    design_options(command)
    command.add_argument("source")
    command.add_argument("dest")
    command.set_defaults(run=copy)

    command = commands.add_parser("record")
    design_options(command)
    command.add_argument("--step", required=True)
    command.add_argument("dest")
    command.add_argument("inputs", nargs="+")
    command.set_defaults(run=made)

    command = commands.add_parser("mode-sdc")
    design_options(command)
    command.add_argument("--config", required=True)
    command.add_argument("--mode", required=True)
    command.add_argument("--hold", required=True)
    command.add_argument("sdc")
    command.add_argument("dest")
    command.set_defaults(run=mode_sdc)

    command = commands.add_parser("manifest")
    command.add_argument("--require", action="append", default=[])
    command.add_argument("designs", nargs="+")
    command.set_defaults(run=manifest)

    args = parser.parse_args()
    args.run(args)


if __name__ == "__main__":
    main()
