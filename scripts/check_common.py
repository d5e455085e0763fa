"""Readers and the item counter of the project's own layout and simulation checks."""

import gzip
import pathlib
import re
import shlex
import shutil
import subprocess


class CheckError(Exception):
    """An input that is missing or can't be read; the check fails on it."""


class Checks:
    def __init__(self):
        self.passed = 0
        self.failed = 0
        self.skipped = 0

    def check(self, ok, what, detail=""):
        if ok:
            self.passed += 1
            print(f"PASS {what}")
        else:
            self.failed += 1
            print(f"FAIL {what}: {detail}" if detail else f"FAIL {what}")

    def fail(self, what, detail=""):
        self.check(False, what, detail)

    def not_judged(self, what, reason):
        self.skipped += 1
        print(f"N/A {what}: {reason}")

    def finish(self):
        if self.passed + self.failed + self.skipped == 0:
            self.fail("checks run", "no item was judged")
        summary = f"{self.passed} passed, {self.failed} failed"
        if self.skipped:
            summary += f", {self.skipped} not judged"
        print(summary)
        return 1 if self.failed else 0


def run_checks(body):
    """Runs body(checks); a missing or unreadable input is one more failed item."""
    checks = Checks()
    try:
        body(checks)
    except CheckError as error:
        checks.fail("inputs", str(error))
    except OSError as error:
        checks.fail("inputs", f"{error.filename}: {error.strerror}")
    return checks.finish()


def open_text(path):
    try:
        return gzip.open(path, "rt") if str(path).endswith(".gz") else open(path)
    except OSError as error:
        raise CheckError(f"{path}: {error.strerror}")


# DEF
# Only the units, the outline and the components are read here.
def read_def(path):
    design = {"dbu": None, "die": None, "components": {}}
    in_components = False
    statement = []
    with open_text(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if not in_components:
                if words[0] == "UNITS":
                    design["dbu"] = float(words[3])
                elif words[0] == "DIEAREA":
                    points = [float(n) for n in re.findall(r"-?\d+", line)]
                    if len(points) != 4:
                        raise CheckError(f"{path}:{number}: DIEAREA is not a rectangle")
                    design["die"] = points
                elif words[0] == "COMPONENTS" and words[-1] == ";":
                    in_components = True
                continue
            if words[0] == "END" and words[1:2] == ["COMPONENTS"]:
                break
            statement.append(line.strip())
            if not line.rstrip().endswith(";"):
                continue
            text = " ".join(statement)
            statement = []
            match = re.match(r"- (\S+) (\S+) .*?\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", text)
            if not match:
                raise CheckError(f"{path}:{number}: component not placed or not readable: {text[:80]}")
            name, master, _, x, y, orient = match.groups()
            design["components"][name] = (master, int(x), int(y), orient)
    if design["dbu"] is None or design["die"] is None:
        raise CheckError(f"{path}: no UNITS or DIEAREA")
    if not design["components"]:
        raise CheckError(f"{path}: no components")
    return design


# LEF
def read_lef_sizes(paths):
    sizes = {}
    name = None
    for path in paths:
        with open_text(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                elif words[0] == "SIZE" and name:
                    sizes[name] = (float(words[1]), float(words[3]))
                elif words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
    return sizes


# STRUCTURAL VERILOG
# The router's netlist: one module with instances that connect pins by name,
# buses of macros as concatenations, most significant bit first.
IDENTIFIER = r"(?:\\\S+|[A-Za-z_][A-Za-z0-9_$]*)"


def read_netlist(path):
    with open_text(path) as handle:
        text = handle.read()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    modules = {}
    for match in re.finditer(r"\bmodule\s+(" + IDENTIFIER + r")\s*(.*?)\bendmodule\b", text, flags=re.S):
        modules[clean(match.group(1))] = read_module(match.group(2), path)
    if not modules:
        raise CheckError(f"{path}: no module")
    return modules


def clean(name):
    return name[1:] if name.startswith("\\") else name


def read_module(body, path):
    module = {"ports": {}, "instances": [], "assigns": []}
    statements = body.split(";")
    for statement in statements[1:]:
        statement = statement.strip()
        if not statement:
            continue
        words = statement.split()
        if words[0] in ("input", "output", "inout"):
            match = re.match(r"(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?(.*)", statement, flags=re.S)
            direction, msb, lsb, names = match.groups()
            for name in names.split(","):
                module["ports"][clean(name.strip())] = (direction, msb and int(msb), lsb and int(lsb))
            continue
        if words[0] in ("wire", "reg", "supply0", "supply1", "tri"):
            continue
        if words[0] == "assign":
            match = re.match(r"assign\s+(" + IDENTIFIER + r"(?:\s*\[\d+\])?)\s*=\s*(" + IDENTIFIER +
                             r"(?:\s*\[\d+\])?|\d+'b[01])\s*$", statement)
            if not match:
                raise CheckError(f"{path}: can't read {statement[:80]}")
            module["assigns"].append((net_name(match.group(1)), net_name(match.group(2))))
            continue
        match = re.match(r"(" + IDENTIFIER + r")\s+(" + IDENTIFIER + r")\s*\((.*)\)\s*$", statement, flags=re.S)
        if not match:
            raise CheckError(f"{path}: can't read {statement[:80]}")
        cell, name, connections = match.groups()
        pins = {}
        for pin, value in re.findall(r"\.(" + IDENTIFIER + r")\s*\(((?:[^()]|\{[^}]*\})*)\)", connections):
            value = value.strip()
            if not value:
                continue
            if value.startswith("{"):
                bits = [net_name(bit) for bit in value.strip("{} \n").split(",")]
            else:
                bits = [net_name(value)]
            pins[clean(pin)] = bits
        module["instances"].append((cell, clean(name), pins))
    return module


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text[1:].split()[0] + ("" if len(text.split()) == 1 else "".join(text.split()[1:]))
    return re.sub(r"\s+", "", text)


def read_port_directions(paths):
    """Pin directions of every module in Verilog models, ANSI or not."""
    directions = {}
    for path in paths:
        with open_text(path) as handle:
            text = re.sub(r"//[^\n]*", "", handle.read())
        for match in re.finditer(r"\bmodule\s+(\w+)\s*(?:#\s*\(.*?\)\s*)?\((.*?)\);(.*?)\bendmodule", text, flags=re.S):
            name, header, body = match.groups()
            pins = {}
            for direction, names in re.findall(r"\b(input|output|inout)\b([^;]*?)(?=[;)]|\b(?:input|output|inout)\b)",
                                               header + ";" + body):
                names = re.sub(r"\[[^\]]*\]", " ", names)
                for word in re.split(r"[\s,]+", names):
                    if word and word not in ("logic", "wire", "reg", "signed"):
                        pins[word] = direction
            directions[name] = pins
    return directions


# SIMULATOR
# The command comes from the make include as a template with {files},
# {top}, {args} and {log}; nothing here names the tool or its options.
def run_simulator(template, files_list, top, plusargs, log_path, timeout):
    command = template.format(files=shlex.quote(str(files_list)), top=top,
                              args=" ".join(shlex.quote(a) for a in plusargs), log=shlex.quote(str(log_path)))
    try:
        with open(log_path, "w") as log:
            result = subprocess.run(command, shell=True, stdout=log, stderr=subprocess.STDOUT, timeout=timeout)
    except subprocess.TimeoutExpired:
        raise CheckError(f"the simulator ran over {timeout} s (log {log_path})")
    with open(log_path) as log:
        output = log.read()
    return result.returncode, output


def patched_sources(files, patch, work):
    """Copies of the sources with a patch applied, for the bad cases."""
    copy = work / "patched"
    if copy.exists():
        shutil.rmtree(copy)
    for name in files:
        target = copy / name
        target.parent.mkdir(parents=True, exist_ok=True)
        shutil.copy(name, target)
    result = subprocess.run(["patch", "-p1", "-s", "-d", str(copy), "-i", str(pathlib.Path(patch).resolve())],
                            capture_output=True, text=True)
    require(result.returncode == 0, f"{patch} does not apply: {result.stdout.strip()} {result.stderr.strip()}")
    return [str(copy / name) for name in files]


# CELL MODELS
# A flop's output gets this delay (ns) in the simulation copy of the cells,
# so that no capture depends on the order in which the zero-delay buffers of
# the clock tree settle.
FLOP_DELAY_NS = 0.01


def cell_models(cells_dir, out_path, suffixes, skip):
    """The kit's cell models under every Vt suffix of the netlist, primitives once."""
    modules = []
    primitives = {}
    for path in sorted(pathlib.Path(cells_dir).glob("asap7sc7p5t_*.v")):
        text = path.read_text()
        for match in re.finditer(r"^primitive\s+(\w+).*?^endprimitive\b", text, flags=re.S | re.M):
            primitives.setdefault(match.group(1), match.group(0))
        for match in re.finditer(r"^module\s+(\w+)_ASAP7_75t_R\b.*?^endmodule\b", text, flags=re.S | re.M):
            if not skip.match(match.group(1)):
                modules.append(match.group(0))
    require(modules and primitives, f"{cells_dir}: no cell models")
    lines = ["`timescale 1ns/10ps", "`celldefine"]
    for suffix in suffixes:
        for module in modules:
            module = re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{suffix}", module)
            module = re.sub(r"\bbuf \((QN?), (int_fwire_IQN?)\);", rf"buf #({FLOP_DELAY_NS}) (\1, \2);", module)
            lines.append(module)
    lines.append("`endcelldefine")
    lines += primitives.values()
    out_path.write_text("\n".join(lines) + "\n")


def require(condition, message):
    if not condition:
        raise CheckError(message)
