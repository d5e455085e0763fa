#!/usr/bin/env python3
import argparse
import csv
import hashlib
import os
import re
import shutil
import subprocess
import sys
import tomllib
from concurrent.futures import ThreadPoolExecutor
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
    name = os.path.relpath(dest, args.handoff)

    # A file written again replaces its earlier entry.
    entries = []
    if ledger.exists():
        with open(ledger, newline="") as stream:
            entries = [entry for entry in csv.DictReader(stream, delimiter="\t") if entry["file"] != name]
    entries.append({
        "file": name,
        "target": args.target,
        "step": step,
        "source": " ".join(relative(part) for part in source.split()),
        "note": note,
    })
    with open(ledger, "w", newline="") as out:
        writer = csv.DictWriter(out, LEDGER_FIELDS, delimiter="\t")
        writer.writeheader()
        writer.writerows(entries)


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
SIGNOFF_WORDS = re.compile(r"^\s*source\b|at_mean_arrival|mean_clock_arrival|/opt/signoff", re.MULTILINE)
BUDGET = re.compile(r"^(set_input_delay|set_output_delay|set_driving_cell|set_load) (.*) \[get_ports \{([^{}]+)\}\]$")
BANNER = re.compile(r"^#{20,}\n# (.*)\n#{20,}\n", re.MULTILINE)
CASE = re.compile(r"^set_case_analysis ([01]) \[get_ports \{(\S+)\}\]$", re.MULTILINE)
REFERENCE = re.compile(r"-clock \[get_clocks \{(\S+)\}\].* -reference_pin \[get_pins \{([^}]+)\}\]")


def parse_holds(text):
    holds = {}
    for item in text.split():
        port, _, value = item.partition("=")
        if value not in ("0", "1"):
            fail(f"hold '{item}' is not PORT=0 or PORT=1")
        holds[port] = int(value)
    return holds


def mode_config(args):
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
    return holds


# The level's SDC with its mode fixed and without the sign-off tool's SDC
# procedures, whose at_mean_arrival scripts/handoff_sdc.tcl defines in its own
# way.
def level_copy(args, work):
    text = Path(args.sdc).read_text()
    found = len(MODE_SELECT.findall(text))
    if found != 1:
        fail(f"{args.sdc} selects its mode {found} times where once is expected")
    text = MODE_SELECT.sub(f"set mode {args.mode}\n", text)
    text = re.sub(r"^source /opt/signoff/sdc\.tcl\n", "", text, flags=re.MULTILINE)
    if re.search(r"^\s*source\b", text, re.MULTILINE):
        fail(f"{args.sdc} sources a file other than the sign-off tool's SDC procedures")
    copy = work / "level.sdc"
    copy.write_text(text)
    return copy


def run_corner(args, work, level, corner, final, others):
    name, spef, libs, macros = corner
    env = dict(os.environ,
               HANDOFF_WORK=str(work), HANDOFF_CORNER=name, HANDOFF_LIBS=libs,
               HANDOFF_MACRO_LIBS=macros, HANDOFF_NETLIST=args.netlist,
               HANDOFF_TOP=args.top, HANDOFF_SPEF=spef, HANDOFF_SDC=str(level))
    if final:
        env["HANDOFF_OUT"] = str(work / "resolved.sdc")
        env["HANDOFF_OTHER_CORNERS"] = " ".join(others)
    log = work / f"{name}.log"
    with open(log, "w") as stream:
        status = subprocess.run(args.sta.split() + ["-no_splash", "-exit", args.script],
                                env=env, stdout=stream, stderr=subprocess.STDOUT).returncode
    if status:
        tail = "".join(log.read_text().splitlines(keepends=True)[-10:])
        fail(f"{args.design} {args.mode} {name}: sta stopped with {status}, see {log}\n{tail}")


def signoff_pins(run, mode, corners):
    found = {}
    for corner in corners:
        path = Path(run) / "timing" / mode / corner / "effective.sdc"
        if not path.is_file():
            fail(f"missing {path}")
        for clock, pin in sorted(set(REFERENCE.findall(path.read_text()))):
            found.setdefault(clock, []).append(f"{pin} at {corner}")
    return found


def compact(text):
    lines = []
    groups = {}
    for line in text.splitlines():
        match = BUDGET.match(line)
        if not match:
            lines.append(line)
            continue
        key = f"{match.group(1)} {match.group(2)}"
        if key not in groups:
            groups[key] = []
            lines.append(key)
        groups[key].append(match.group(3))
    out = []
    for line in lines:
        if line not in groups:
            out.append(line)
            continue
        names = groups[line]
        if len(names) == 1:
            out.append(f"{line} [get_ports {{{names[0]}}}]")
            continue
        out.append(f"{line} [get_ports {{")
        row = " "
        for name in names:
            if len(row) + len(name) > 100:
                out.append(row)
                row = " "
            row += f" {name}"
        out.append(row + "}]")
    return "\n".join(out)


def mode_sdc(args):
    holds = mode_config(args)
    work = Path(args.handoff) / ".work" / "sdc" / f"{args.design}.{args.mode}"
    shutil.rmtree(work, ignore_errors=True)
    work.mkdir(parents=True)
    level = level_copy(args, work)

    # Every corner but the first writes its clock arrivals, --threads sessions at a time;
    # the first then picks the reference pins and writes the SDC.
    corners = args.corner
    others = [corner[0] for corner in corners[1:]]
    with ThreadPoolExecutor(max_workers=max(1, args.threads)) as pool:
        for job in [pool.submit(run_corner, args, work, level, corner, False, others) for corner in corners[1:]]:
            job.result()
    run_corner(args, work, level, corners[0], True, others)

    text = (work / "resolved.sdc").read_text()
    if SIGNOFF_WORDS.search(text):
        fail(f"{work / 'resolved.sdc'} still names the sign-off tool's SDC procedures")
    cases = {port: int(value) for value, port in CASE.findall(text)}
    if cases != holds:
        fail(f"{args.sdc} in mode {args.mode} sets case analysis {cases}, where the hand-off holds {holds}")
    inputs = len(re.findall(r"^set_input_delay\b", text, re.MULTILINE))
    outputs = len(re.findall(r"^set_output_delay\b", text, re.MULTILINE))
    if not inputs or not outputs:
        fail(f"{args.sdc} sets no port budgets ({inputs} input, {outputs} output delays)")

    text = re.sub(r"^current_design .*\n", "", BANNER.sub(lambda match: f"\n# {match.group(1).upper()}\n", text),
                  flags=re.MULTILINE)
    text = re.sub(r"\n# CREATED BY WRITE_SDC\n", "", text)
    text = re.sub(r"\n# [A-Z ]+\n+$", "\n", text.rstrip("\n") + "\n")

    names = [corner[0] for corner in corners]
    listed = f"{', '.join(names[:-1])} and {names[-1]}" if len(names) > 1 else names[0]
    header = [
        f"# Mode {args.mode} of {args.design} from {args.sdc}, in ps and fF",
        f"# Values resolved in sta on this hand-off's netlist, Liberty and parasitics at {listed}",
    ]
    references = {}
    for path in sorted(work.glob("*.pin")):
        pin, *times = path.read_text().strip().split("\t")
        references[path.stem] = pin
        arrivals = [f"{float(at):.2f} at {corner} (mean {float(mean):.2f})"
                    for corner, at, mean in (time.split() for time in times)]
        arrivals = f"{', '.join(arrivals[:-1])} and {arrivals[-1]}" if len(arrivals) > 1 else arrivals[0]
        header.append(f"# Port delays on {path.stem} count from {pin}, whose clock arrives at {arrivals}")
    if args.signoff_run:
        for clock, pins in signoff_pins(args.signoff_run, args.mode, names).items():
            pins = f"{', '.join(pins[:-1])} and {pins[-1]}" if len(pins) > 1 else pins[0]
            header.append(f"# Sign-off run {relative(args.signoff_run)} counted those on {clock} from {pins}")
    missing = [clock for clock in re.findall(r"^create_clock -name (\S+)", text, re.MULTILINE) if clock not in references]
    if missing and "-reference_pin" in text:
        fail(f"no reference pin recorded for {', '.join(missing)}")

    analysis = [
        "",
        "# ANALYSIS",
        "# The early and late derates hold only under on-chip variation, which sign-off times.",
        "set_operating_conditions -analysis_type on_chip_variation",
    ]
    body = compact(text.strip("\n"))
    Path(args.dest).parent.mkdir(parents=True, exist_ok=True)
    Path(args.dest).write_text("\n".join(header) + "\n\n" + body + "\n" + "\n".join(analysis) + "\n")

    held = ", ".join(f"{port}={value}" for port, value in holds.items())
    note = (f"mode {args.mode}: {held}; {inputs} input and {outputs} output delays (a port and side each), "
            f"counted from {', '.join(references.values()) or 'the clock edge'}")
    sources = [args.sdc, args.config, args.netlist] + [corner[1] for corner in corners]
    record(args, args.dest, "mode SDC resolved in sta (scripts/handoff_sdc.tcl)", " ".join(sources), note)
    print(f"{os.path.relpath(args.dest, args.handoff)} <- {args.sdc}, {held}, {note.split('; ')[1]}")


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
    command.add_argument("--netlist", required=True)
    command.add_argument("--top", required=True)
    command.add_argument("--corner", nargs=4, action="append", required=True,
                         metavar=("NAME", "SPEF", "LIBS", "MACRO_LIBS"))
    command.add_argument("--signoff-run")
    command.add_argument("--sta", default="sta")
    command.add_argument("--script", default="scripts/handoff_sdc.tcl")
    command.add_argument("--threads", type=int, default=2)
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
