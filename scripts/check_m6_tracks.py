#!/usr/bin/env python3
"""Hold the routed partition's M6 wires and vias off the tracks kept for the top."""

import argparse
import math
import os
import re
import sys

from check_common import CheckError, open_text, require, run_checks

LAYER = "M6"
LIST_MAX = 5


def read_reservation(path):
    """Offset, pitch and half width of the reserved tracks, in microns, as the flow script draws them."""
    with open_text(path) as handle:
        text = handle.read()
    values = {}
    for name in ("track_offset", "track_pitch", "half_width"):
        match = re.search(r"set " + name + r" \[ord::microns_to_dbu ([0-9.]+)\]", text)
        require(match, f"{path}: no {name}")
        values[name] = float(match.group(1))
    match = re.search(r"set reserved_pitch \[expr \{(\d+) \* \$track_pitch\}\]", text)
    require(match, f"{path}: no reserved_pitch")
    require(re.search(r"for \{set y \[expr \{\[\$die yMin\] \+ \$track_offset\}\]\}", text),
            f"{path}: the reserved tracks no longer start at the die's lower edge")
    return values["track_offset"], int(match.group(1)) * values["track_pitch"], values["half_width"]


def read_lef_layer(paths):
    """Default M6 width and the M6 rectangle of every via that has one, in microns."""
    width = None
    vias = {}
    for path in paths:
        via = None
        layer = None
        section_layer = None
        with open_text(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "LAYER" and len(words) == 2 and via is None:
                    section_layer = words[1]
                elif words[0] == "WIDTH" and section_layer == LAYER and width is None:
                    width = float(words[1])
                elif words[0] == "VIA" and len(words) >= 2:
                    via = words[1]
                elif words[0] == "LAYER" and via:
                    layer = words[1]
                elif words[0] == "RECT" and via and layer == LAYER:
                    vias[via] = tuple(float(word) for word in words[1:5])
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == via:
                        via = None
                        layer = None
                    elif words[1] == section_layer:
                        section_layer = None
    require(width, f"no {LAYER} width in the technology LEF")
    return width, vias


def statements(handle, path, sections):
    """(section, text) of every statement in the named sections; the header lines pass as ("HEADER", line)."""
    section = None
    parts = []
    for line in handle:
        words = line.split()
        if not words:
            continue
        if section is None:
            if words[0] in sections and words[-1] == ";":
                section = words[0]
            else:
                yield "HEADER", line.strip()
            continue
        if words[0] == "END" and len(words) > 1 and words[1] == section:
            require(not parts, f"{path}: {section} ends inside a statement")
            section = None
            continue
        parts.append(line.strip())
        if line.rstrip().endswith(";"):
            yield section, " ".join(parts)
            parts = []


def m6_shapes(text, default_width, vias, ndr_widths, special):
    """Rectangles (x1, y1, x2, y2) in DEF units that a net's wiring draws on M6."""
    shapes = []
    rule = re.search(r"\+ NONDEFAULTRULE (\S+)", text)
    width_of_net = ndr_widths.get(rule.group(1), default_width) if rule else default_width
    for segment in re.split(r"\+ (?:ROUTED|FIXED|COVER|SHIELD \S+)\s|\bNEW\s", text)[1:]:
        segment = re.split(r"\+ (?:USE|SOURCE|WEIGHT|PROPERTY|NONDEFAULTRULE|TAPER)\b", segment)[0]
        segment = segment.strip().rstrip(";")
        match = re.match(r"(\S+)\s*(\d+)?\s*(?:TAPER\s+|TAPERRULE \S+\s+)?(.*)$", segment)
        if not match:
            raise CheckError(f"can't read wiring '{segment[:60]}'")
        layer, width, rest = match.groups()
        rest = re.sub(r"\+ SHAPE \w+|\+ MASK \d+|\bMASK \d+|\+ STYLE \d+|\bTAPERRULE \S+|\bTAPER\b", " ", rest)
        width = int(width) if (special and width) else width_of_net
        points = []
        last = None
        via = None
        rect = None
        for token in re.finditer(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+(-?\d+))?\s*\)|RECT\s*\(\s*(-?\d+) (-?\d+) (-?\d+) (-?\d+)\s*\)|(\S+)", rest):
            if token.group(1) is not None:
                x = last[0] if token.group(1) == "*" else int(token.group(1))
                y = last[1] if token.group(2) == "*" else int(token.group(2))
                last = (x, y)
                points.append((x, y, int(token.group(3)) if token.group(3) else None))
            elif token.group(4) is not None:
                rect = tuple(int(token.group(i)) for i in range(4, 8))
            elif token.group(8) not in ("VIRTUAL",):
                via = token.group(8)
        if not points:
            raise CheckError(f"no point in wiring '{segment[:60]}'")
        if layer == LAYER:
            half = width / 2
            for (x1, y1, e1), (x2, y2, e2) in zip(points, points[1:]):
                start = half if e1 is None else e1
                end = half if e2 is None else e2
                if y1 == y2:
                    shapes.append((min(x1, x2) - start, y1 - half, max(x1, x2) + end, y1 + half))
                elif x1 == x2:
                    low, high = (start, end) if y1 <= y2 else (end, start)
                    shapes.append((x1 - half, min(y1, y2) - low, x1 + half, max(y1, y2) + high))
                else:
                    raise CheckError(f"diagonal wiring '{segment[:60]}'")
            if rect:
                x, y, _ = points[-1]
                shapes.append((x + rect[0], y + rect[1], x + rect[2], y + rect[3]))
        if via and via in vias:
            x, y, _ = points[-1]
            box = vias[via]
            shapes.append((x + box[0], y + box[1], x + box[2], y + box[3]))
        elif via and not re.fullmatch(r"VIA\d\d\w*|via\w+", via, flags=re.I):
            raise CheckError(f"can't read wiring '{segment[:60]}': {via}")
    return shapes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", default="build/part/6_final.def")
    parser.add_argument("--reservation", default="flow/part/m6_layer.tcl")
    parser.add_argument("--tech-lef", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                           "platforms/asap7/lef/asap7_tech_1x_201209.lef"))
    arguments = parser.parse_args()

    def body(checks):
        offset_um, pitch_um, half_um = read_reservation(arguments.reservation)
        width_um, lef_vias = read_lef_layer([arguments.tech_lef])
        dbu = None
        die = None
        tracks = None
        def_vias = {}
        ndr_widths = {}
        found = {"NETS": {}, "SPECIALNETS": {}}
        shape_counts = {"NETS": 0, "SPECIALNETS": 0}
        vias = {}
        with open_text(arguments.def_file) as handle:
            for section, text in statements(handle, arguments.def_file, ("VIAS", "NONDEFAULTRULES", "NETS", "SPECIALNETS")):
                if section == "HEADER":
                    words = text.split()
                    if words[0] == "UNITS":
                        dbu = float(words[3])
                    elif words[0] == "DIEAREA":
                        die = [int(n) for n in re.findall(r"-?\d+", text)]
                    elif words[0] == "TRACKS" and words[-2] == LAYER and words[1] == "Y":
                        tracks = (int(words[2]), int(words[6]))
                    continue
                require(dbu and die and len(die) == 4, f"{arguments.def_file}: no UNITS or DIEAREA before {section}")
                if section == "VIAS":
                    box = re.search(r"RECT " + LAYER + r" \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
                    if box:
                        def_vias[text.split()[1]] = tuple(int(v) for v in box.groups())
                    continue
                if section == "NONDEFAULTRULES":
                    match = re.search(r"\+ LAYER " + LAYER + r" WIDTH (\d+)", text)
                    if match:
                        ndr_widths[text.split()[1]] = int(match.group(1))
                    continue
                if not vias:
                    vias = {name: tuple(round(v * dbu) for v in box) for name, box in lef_vias.items()}
                    vias.update(def_vias)
                name = text.split()[1]
                shapes = m6_shapes(text, round(width_um * dbu), vias, ndr_widths, section == "SPECIALNETS")
                shape_counts[section] += len(shapes)
                offset = round(offset_um * dbu)
                pitch = round(pitch_um * dbu)
                half = round(half_um * dbu)
                for x1, y1, x2, y2 in shapes:
                    # Reserved band k spans offset + k * pitch +- half; a
                    # shape is on it if the two overlap by any amount.
                    first = math.floor((y1 - die[1] - offset - half) / pitch) + 1
                    last = math.ceil((y2 - die[1] - offset + half) / pitch) - 1
                    for k in range(max(first, 0), last + 1):
                        centre = die[1] + offset + k * pitch
                        if centre + half <= die[3]:
                            found[section].setdefault(name, []).append(centre / dbu)

        require(dbu, f"{arguments.def_file}: no UNITS")
        count = int((die[3] - die[1] - round(offset_um * dbu) - round(half_um * dbu)) // round(pitch_um * dbu)) + 1
        on_grid = tracks is not None and tracks[0] == round(offset_um * dbu) and round(pitch_um * dbu) % tracks[1] == 0
        checks.check(on_grid, f"{count} reserved {LAYER} tracks every {pitch_um:.3f} um from {offset_um} um, "
                     f"on the DEF's {LAYER} track grid", f"DEF tracks {tracks}")
        for section, label in (("NETS", "signal"), ("SPECIALNETS", "supply")):
            hits = found[section]
            sample = ", ".join(f"{name} at y {ys[0]:.3f} um" for name, ys in list(hits.items())[:LIST_MAX])
            checks.check(shape_counts[section] > 0 and not hits,
                         f"{label} nets: {shape_counts[section]} {LAYER} wires and vias, none on a reserved track",
                         f"{len(hits)} nets on reserved tracks, such as {sample}" if hits else f"no {LAYER} shape read")

    return run_checks(body)


if __name__ == "__main__":
    sys.exit(main())
