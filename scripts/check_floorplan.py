#!/usr/bin/env python3
"""Hold the placed partition and its flow settings to the floorplan and scan targets."""

import argparse
import gzip
import os
import re
import sys

UTILIZATION = (50.0, 54.0)
EAST_BAND_UM = 38.0
MIN_CHANNEL_UM = 12.0
READ_REGISTER_UM = 10.0
EDGE_TOLERANCE_UM = 0.5
TRACK_OFFSET_UM = 0.016
RESERVED_PITCH_UM = 0.192
WIRE_WIDTH_UM = 0.032
BANK = "fakeram_256x128"
HISTORY = "fakeregfile_128x64"
DEF_ORIENT = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX"}


def read_settings(path):
    settings = {}
    for line in open(path):
        match = re.match(r"\s*(?:export\s+)?(\w+)\s*[?:]?=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def read_lef(paths):
    masters = {}
    name = None
    pin = None
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    masters[name] = {"size": (0.0, 0.0), "outputs": set(), "inputs": set(), "pins": {}}
                elif words[0] == "SIZE" and name:
                    masters[name]["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN" and name:
                    pin = words[1]
                elif words[0] == "RECT" and name and pin and pin not in masters[name]["pins"]:
                    x1, y1, x2, y2 = (float(word) for word in words[1:5])
                    masters[name]["pins"][pin] = ((x1 + x2) / 2, (y1 + y2) / 2)
                elif words[0] == "DIRECTION" and name and pin:
                    if words[1] in ("INPUT", "OUTPUT"):
                        masters[name][words[1].lower() + "s"].add(pin)
                elif words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
    return masters


def read_def(path):
    design = {"components": {}, "pins": {}, "blockages": [], "supply_m6": [], "nets": {}}
    section = None
    statement = ""
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] in ("COMPONENTS", "PINS", "BLOCKAGES", "SPECIALNETS", "NETS") and words[-1] == ";":
            section = words[0]
            continue
        if words[0] == "END" and len(words) > 1 and words[1] == section:
            section = None
            continue
        if words[0] == "UNITS":
            design["dbu"] = float(words[3])
        elif words[0] == "DIEAREA":
            numbers = [float(n) for n in re.findall(r"-?\d+", line)]
            design["die"] = numbers
        if section is None:
            continue
        statement += " " + line.strip()
        if section != "SPECIALNETS" and not statement.rstrip().endswith(";"):
            continue
        if section == "SPECIALNETS":
            for match in re.finditer(r"M6 (\d+) \+ SHAPE \w+ \( (-?\d+) (-?\d+) \) \( (-?\d+|\*) (-?\d+|\*) \)", line):
                design["supply_m6"].append([match.group(i) for i in range(1, 6)])
            statement = ""
            continue
        text = statement
        statement = ""
        if section == "COMPONENTS":
            match = re.match(r"\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", text)
            if match:
                name, master, x, y, orient = match.groups()
                design["components"][name] = (master, float(x), float(y), orient)
        elif section == "PINS":
            name = text.split()[1]
            use = re.search(r"\+ USE (\w+)", text)
            shapes = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s+\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)", text)
            design["pins"][name] = {"use": use.group(1) if use else "SIGNAL", "shapes": shapes}
        elif section == "BLOCKAGES":
            match = re.search(r"LAYER (\S+).*RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
            if match:
                design["blockages"].append((match.group(1),) + tuple(float(n) for n in match.groups()[1:]))
        elif section == "NETS":
            name = text.split()[1]
            design["nets"][name] = re.findall(r"\( (\S+) (\S+) \)", text)
    return design


class Checks:
    def __init__(self):
        self.failed = 0
        self.passed = 0

    def check(self, ok, what, detail=""):
        if ok:
            self.passed += 1
            print(f"PASS {what}")
        else:
            self.failed += 1
            print(f"FAIL {what}: {detail}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", default="build/part/3_place.def")
    parser.add_argument("--config", default="flow/part/config.mk")
    parser.add_argument("--lef-dir", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef"))
    arguments = parser.parse_args()

    settings = read_settings(arguments.config)
    lef_files = [os.path.join(arguments.lef_dir, name) for name in os.listdir(arguments.lef_dir)
                 if name.startswith("asap7sc7p5t_28_") or name.startswith(BANK) or name.startswith(HISTORY)]
    masters = read_lef(lef_files)
    design = read_def(arguments.def_file)
    dbu = design["dbu"]
    die = [v / dbu for v in design["die"]]
    core = [float(v) for v in settings["CORE_AREA"].split()]
    checks = Checks()

    # ROUTING LAYERS
    checks.check(settings.get("MIN_ROUTING_LAYER") == "M2" and settings.get("MAX_ROUTING_LAYER") == "M6",
                 "signal routing on M2 to M6",
                 f"{settings.get('MIN_ROUTING_LAYER')} to {settings.get('MAX_ROUTING_LAYER')}")

    # UTILIZATION
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    used = 0.0
    for master, _, _, _ in design["components"].values():
        width, height = masters[master]["size"]
        used += width * height
    utilization = 100.0 * used / core_area
    checks.check(UTILIZATION[0] <= utilization <= UTILIZATION[1],
                 f"utilization {utilization:.1f}% of the core within {UTILIZATION[0]:.0f} to {UTILIZATION[1]:.0f}%",
                 "outside the range")

    # OUTLINE
    width = die[2] - die[0]
    height = die[3] - die[1]
    checks.check(abs(height / width - 5.0 / 3.0) < 0.05, f"outline {width:.1f} x {height:.1f} um, about 5:3 upright",
                 f"ratio {height / width:.2f}")

    # MACROS
    banks = {}
    histories = {}
    for name, (master, x, y, orient) in design["components"].items():
        size = masters[master]["size"]
        box = (x / dbu, y / dbu, x / dbu + size[0], y / dbu + size[1])
        match = re.search(r"(?:u_bank|g_bank\\?\[)(\d)", name)
        if master == BANK and match:
            banks[int(match.group(1))] = (box, DEF_ORIENT.get(orient, orient))
        match = re.search(r"u_hist(\d)", name)
        if master == HISTORY and match:
            histories[int(match.group(1))] = (box, DEF_ORIENT.get(orient, orient))
    checks.check(sorted(banks) == list(range(8)), "eight banks u_bank0 to u_bank7", f"found {sorted(banks)}")
    checks.check(sorted(histories) == [0, 1], "two history macros u_hist0 and u_hist1", f"found {sorted(histories)}")

    # Group A on the north edge pairs MY (west) with R0 (east); group B on the
    # south edge pairs R180 (west) with MX (east). Pins then face the channel
    # and read data is at the end nearest the lane strip.
    for group, indexes, edge, west, east in (("A", range(0, 4), "north", "MY", "R0"),
                                             ("B", range(4, 8), "south", "R180", "MX")):
        members = [banks[i] for i in indexes if i in banks]
        if len(members) != 4:
            continue
        if edge == "north":
            flush = all(abs(box[3] - core[3]) <= EDGE_TOLERANCE_UM for box, _ in members)
        else:
            flush = all(abs(box[1] - core[1]) <= EDGE_TOLERANCE_UM for box, _ in members)
        checks.check(flush, f"group {group} on the {edge} edge", "not flush with the core")
        ordered = sorted(members, key=lambda member: member[0][0])
        orients = [orient for _, orient in ordered]
        checks.check(orients == [west, east, west, east], f"group {group} orientations {west} beside {east}",
                     f"{orients} from west to east")
        for pair in (0, 2):
            channel = ordered[pair + 1][0][0] - ordered[pair][0][2]
            checks.check(channel >= MIN_CHANNEL_UM, f"group {group} pin channel {channel:.2f} um", f"under {MIN_CHANNEL_UM} um")
        checks.check(all(box[2] <= core[2] - EAST_BAND_UM + EDGE_TOLERANCE_UM for box, _ in members),
                     f"group {group} west of the east band", "a bank reaches into it")
    for index, (box, orient) in sorted(histories.items()):
        checks.check(box[0] >= core[2] - EAST_BAND_UM - EDGE_TOLERANCE_UM, f"u_hist{index} in the east band",
                     f"its west edge is at {box[0]:.2f} um")

    # KEEP-OUTS
    macro_boxes = [box for box, _ in list(banks.values()) + list(histories.values())]
    overlaps = 0
    for master, x, y, _ in design["components"].values():
        if master in (BANK, HISTORY):
            continue
        size = masters[master]["size"]
        cx = x / dbu + size[0] / 2
        cy = y / dbu + size[1] / 2
        overlaps += any(b[0] < cx < b[2] and b[1] < cy < b[3] for b in macro_boxes)
    checks.check(overlaps == 0, "no cell placed over a macro", f"{overlaps} cells")

    # PINS
    signal_pins = {name: pin for name, pin in design["pins"].items() if pin["use"] == "SIGNAL"}
    off_edge = []
    for name, pin in signal_pins.items():
        for layer, x1, _, x2, _, px, _ in pin["shapes"]:
            if abs((float(px) + float(x2)) / dbu - die[2]) > 0.001:
                off_edge.append(name)
    checks.check(signal_pins and not off_edge, f"all {len(signal_pins)} signal pins on the east edge",
                 f"{len(off_edge)} elsewhere, such as {off_edge[:3]}")
    supply = {name: pin for name, pin in design["pins"].items() if pin["use"] in ("POWER", "GROUND")}
    supply_layers = {shape[0] for pin in supply.values() for shape in pin["shapes"]}
    checks.check(set(supply) == {"VDD", "VSS"} and supply_layers == {"M6"}, "supply pins VDD and VSS on M6",
                 f"{sorted(supply)} on {sorted(supply_layers)}")

    # RESERVED M6 TRACKS
    reserved = sorted((b[2] + b[4]) / 2 / dbu for b in design["blockages"] if b[0] == "M6"
                      and abs((b[4] - b[2]) / dbu - WIRE_WIDTH_UM) < 0.001 and b[1] <= die[0] * dbu and b[3] >= die[2] * dbu)
    expected = int((die[3] - TRACK_OFFSET_UM - WIRE_WIDTH_UM / 2) / RESERVED_PITCH_UM) + 1
    on_grid = all(abs((y - TRACK_OFFSET_UM) / RESERVED_PITCH_UM - round((y - TRACK_OFFSET_UM) / RESERVED_PITCH_UM)) < 1e-3
                  for y in reserved)
    checks.check(len(reserved) == expected and on_grid,
                 f"{len(reserved)} reserved M6 tracks every {RESERVED_PITCH_UM} um across the outline",
                 f"expected {expected} on the grid")
    clashes = 0
    widths = set()
    for width_dbu, x1, y1, x2, y2 in design["supply_m6"]:
        widths.add(float(width_dbu) / dbu)
        y = float(y1) / dbu
        phase = ((y - TRACK_OFFSET_UM) / RESERVED_PITCH_UM) % 1.0
        clashes += min(phase, 1.0 - phase) * RESERVED_PITCH_UM < WIRE_WIDTH_UM
    checks.check(design["supply_m6"] and clashes == 0 and widths == {WIRE_WIDTH_UM},
                 f"{len(design['supply_m6'])} M6 supply wires of {WIRE_WIDTH_UM} um clear of the reserved tracks",
                 f"{clashes} on a reserved track, widths {sorted(widths)}")

    # SCAN CHAINS
    net_of = {}
    driver_of = {}
    for net, connections in design["nets"].items():
        for instance, pin in connections:
            net_of[(instance, pin)] = net
            if instance != "PIN" and instance in design["components"]:
                if pin in masters[design["components"][instance][0]]["outputs"]:
                    driver_of[net] = (instance, pin)
    loads = {}
    for (instance, pin), net in net_of.items():
        loads.setdefault(net, []).append((instance, pin))

    def clock_root(net):
        seen = set()
        while net in driver_of and net not in seen:
            seen.add(net)
            instance, _ = driver_of[net]
            master = design["components"][instance][0]
            inputs = masters[master]["inputs"]
            clock_input = "CLK" if "CLK" in inputs else ("A" if inputs == {"A"} else None)
            if clock_input is None or (instance, clock_input) not in net_of:
                break
            net = net_of[(instance, clock_input)]
        return net

    def through_buffers(net):
        """The nets that a net reaches through buffers and inverters that repair inserted."""
        reached = [net]
        for current in reached:
            for instance, pin in loads.get(current, []):
                if instance == "PIN" or instance not in design["components"]:
                    continue
                master = masters[design["components"][instance][0]]
                if master["inputs"] == {"A"} and len(master["outputs"]) == 1:
                    output = net_of.get((instance, next(iter(master["outputs"]))))
                    if output and output not in reached:
                        reached.append(output)
        return reached

    # READ REGISTERS
    # Each rd_out pin reaches its register directly or through one gate (the
    # load enable). The distance is from the pin to the register's centre.
    def pin_location(instance, pin):
        master, x, y, orient = design["components"][instance]
        width, height = masters[master]["size"]
        px, py = masters[master]["pins"][pin]
        px = width - px if orient in ("S", "FN") else px
        py = height - py if orient in ("S", "FS") else py
        return x / dbu + px, y / dbu + py

    def centre(instance):
        master, x, y, _ = design["components"][instance]
        width, height = masters[master]["size"]
        return x / dbu + width / 2, y / dbu + height / 2

    def register_behind(net):
        for current in through_buffers(net):
            for instance, pin in loads.get(current, []):
                if instance == "PIN" or instance not in design["components"]:
                    continue
                master = design["components"][instance][0]
                if master.startswith("SDFH"):
                    return instance
                for output in masters[master]["outputs"]:
                    for load, load_pin in loads.get(net_of.get((instance, output)), []):
                        if load in design["components"] and design["components"][load][0].startswith("SDFH"):
                            return load
        return None

    bank_names = {}
    for name, (master, _, _, _) in design["components"].items():
        match = re.search(r"(?:u_bank|g_bank\\?\[)(\d)", name)
        if master == BANK and match:
            bank_names[int(match.group(1))] = name
    for index, name in sorted(bank_names.items()):
        distances = []
        for pin in sorted(masters[BANK]["pins"]):
            if not pin.startswith("rd_out") or (name, pin) not in net_of:
                continue
            register = register_behind(net_of[(name, pin)])
            if register is None:
                distances.append(float("inf"))
                continue
            (px, py), (rx, ry) = pin_location(name, pin), centre(register)
            distances.append(abs(px - rx) + abs(py - ry))
        worst = max(distances) if distances else float("inf")
        checks.check(len(distances) == 128 and worst <= READ_REGISTER_UM,
                     f"bank {index}: 128 read registers within {READ_REGISTER_UM:.0f} um of their pins (worst {worst:.1f} um)",
                     f"{len(distances)} found, worst {worst:.1f} um")

    chain_count = int(settings.get("SCAN_CHAINS", "8"))
    for index in range(chain_count):
        net = net_of.get(("PIN", f"scan_in[{index}]"))
        flops = []
        clocks = set()
        reaches_out = False
        while net is not None and len(flops) <= len(design["components"]):
            nets = through_buffers(net)
            if any(("PIN", f"scan_out[{index}]") in loads.get(n, []) for n in nets):
                reaches_out = True
                break
            step = [instance for n in nets for instance, pin in loads.get(n, []) if pin == "SI"]
            if len(step) != 1:
                break
            flops.append(step[0])
            clocks.add(clock_root(net_of.get((step[0], "CLK"))))
            net = net_of.get((step[0], "QN"))
        good = len(flops) > 0 and reaches_out and len(clocks) == 1
        checks.check(good, f"scan chain {index}: {len(flops)} flops, scan_in to scan_out, clock {sorted(clocks)}",
                     "broken or on several clocks")
    all_flops = sum(1 for master, _, _, _ in design["components"].values() if master.startswith("SDFH"))
    plain = sum(1 for master, _, _, _ in design["components"].values() if re.match(r"DFF[HL]Q", master))
    checks.check(plain == 0 and all_flops > 0, f"every flop is a scan flop ({all_flops})", f"{plain} plain flops")

    print(f"{checks.passed} passed, {checks.failed} failed")
    return 1 if checks.failed else 0


if __name__ == "__main__":
    sys.exit(main())
