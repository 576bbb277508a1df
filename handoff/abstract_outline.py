#!/usr/bin/env python3
import os
import re
import sys
from decimal import Decimal

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from strap_crossings import KITS, CrossingError, crossings  # noqa: E402

# The abstract keeps the writer's pins and replaces its obstructions. Every
# routing layer that the macro uses is obstructed over the whole L, less a
# clearance of the layer's widest spacing around each pin on it, so that the
# chip reaches the pins and routes nothing else over the macro, whose
# delivered parasitics know no wire of the chip. Implant and other base
# layers are left out, since the chip's router does not read them. The L
# itself is stated last, on the OVERLAP layer, because a reader whose
# technology lacks that layer drops the rest of the obstructions after it.
#
# Each supply pin is stated as its windows where the chip's straps cross the
# macro's top straps (specification, The chip's straps), each the crossing's
# area: the chip strap's width across the top strap's. The rest of the top
# straps is obstructed like any other metal of the macro. A chip can join the
# macro only at those places, and a chip's static drop run draws the macro's
# current there, where the macro's own drop is counted from.

# coordinates are held as whole picometres
SCALE = Decimal(10) ** 6


def picometres(word):
    return int(Decimal(word) * SCALE)


def microns(value):
    return format((Decimal(value) / SCALE).normalize(), "f")


# statements of a LEF block, with the words that take no semicolon (PORT,
# END) dropped from their fronts
def statements(text):
    text = re.sub(r'"[^"]*"', " ", re.sub(r"#[^\n]*", " ", text))
    found = []
    for statement in text.split(";"):
        words = statement.split()
        while words[:1] in (["PORT"], ["END"]):
            words = words[1:]
        found.append(words)
    return found


# routing layers of the technology in order, each with its widest spacing
def routing_layers(path):
    layers = {}
    for name, body in re.findall(r"^\s*LAYER\s+(\S+)\s*\n(.*?)^\s*END\s+\1\b", open(path).read(), re.S | re.M):
        words = statements(body)
        if not any(statement[:2] == ["TYPE", "ROUTING"] for statement in words):
            continue
        spacings = []
        for statement in words:
            if statement[:1] == ["SPACING"] and len(statement) > 1:
                spacings.append(picometres(statement[1]))
            elif statement[:2] == ["SPACINGTABLE", "PARALLELRUNLENGTH"]:
                rest = statement[2:]
                lengths = rest.index("WIDTH") if "WIDTH" in rest else 0
                rows = " ".join(rest[lengths:]).split("WIDTH")
                for row in rows:
                    values = row.split()
                    if len(values) != lengths + 1:
                        if values:
                            sys.exit(f"abstract_outline: spacing table of {name} in {path} not understood")
                        continue
                    spacings += [picometres(value) for value in values[1:]]
        if not spacings:
            sys.exit(f"abstract_outline: routing layer {name} in {path} has no spacing")
        layers[name] = max(spacings)
    if not layers:
        sys.exit(f"abstract_outline: no routing layer in {path}")
    return layers


def die_polygon(path):
    layout = open(path).read()
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", layout)
    die = re.search(r"DIEAREA\s+(.*?);", layout, re.S)
    if not units or not die:
        sys.exit(f"abstract_outline: no units or die area in {path}")
    scale = int(units.group(1))
    points = [(int(x) * int(SCALE) // scale, int(y) * int(SCALE) // scale)
              for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die.group(1))]
    if len(points) == 2:
        points = [points[0], (points[1][0], points[0][1]), points[1], (points[0][0], points[1][1])]
    if len(points) < 4:
        sys.exit(f"abstract_outline: the die area of {path} is not a polygon: {die.group(1)}")
    return points


# A region is a list of horizontal bands (bottom, top, intervals), with
# sorted intervals apart from each other and equal neighbours joined.
def merge_intervals(intervals):
    merged = []
    for low, high in sorted(intervals):
        if merged and low <= merged[-1][1]:
            merged[-1] = (merged[-1][0], max(merged[-1][1], high))
        elif low < high:
            merged.append((low, high))
    return merged


def subtract_intervals(first, second):
    result = []
    for low, high in first:
        for cut_low, cut_high in second:
            if cut_high <= low or cut_low >= high:
                continue
            if cut_low > low:
                result.append((low, cut_low))
            low = max(low, cut_high)
        if low < high:
            result.append((low, high))
    return result


def polygon_bands(points):
    edges = list(zip(points, points[1:] + points[:1]))
    if any(x1 != x2 and y1 != y2 for (x1, y1), (x2, y2) in edges):
        sys.exit("abstract_outline: the die polygon has a slanted edge")
    ys = sorted({y for _, y in points})
    bands = []
    for bottom, top in zip(ys, ys[1:]):
        crossings = sorted(x1 for (x1, y1), (x2, y2) in edges if x1 == x2 and min(y1, y2) <= bottom and max(y1, y2) >= top)
        bands.append((bottom, top, list(zip(crossings[::2], crossings[1::2]))))
    return bands


def subtract_rects(bands, rects):
    ys = sorted({y for bottom, top, _ in bands for y in (bottom, top)} | {y for rect in rects for y in (rect[1], rect[3])})
    result = []
    for bottom, top in zip(ys, ys[1:]):
        outline = [intervals for low, high, intervals in bands if low <= bottom and high >= top]
        if not outline:
            continue
        holes = merge_intervals((x1, x2) for x1, y1, x2, y2 in rects if y1 <= bottom and y2 >= top)
        kept = subtract_intervals(outline[0], holes)
        if not kept:
            continue
        if result and result[-1][1] == bottom and result[-1][2] == kept:
            result[-1] = (result[-1][0], top, kept)
        else:
            result.append((bottom, top, kept))
    return result


# The writer's supply pins with each top strap cut to its crossings, as the
# text of the pins and the count of windows for each net; die is the DEF's
# die polygon in picometres.
def supply_windows(text, def_file, die, kit):
    chip = KITS[kit]
    try:
        units, layer, sources = crossings(def_file, kit)
    except CrossingError as error:
        sys.exit(f"abstract_outline: {def_file}: {error}")
    left, bottom = min(x for x, _ in die), min(y for _, y in die)
    half = picometres(chip["width"]) // 2
    counts = {}

    def rewrite(match):
        name, body = match.group(1), match.group(0)
        if not re.search(r"^\s*USE\s+(POWER|GROUND)\s*;", body, re.M):
            return body
        if name not in sources:
            sys.exit(f"abstract_outline: supply pin {name} has no net of that name on {layer} in {def_file}")
        words = statements(body)
        layers_named = [statement[1] for statement in words if statement[:1] == ["LAYER"]]
        if layers_named != [layer] or len(re.findall(r"^\s*PORT\s*$", body, re.M)) != 1:
            sys.exit(f"abstract_outline: supply pin {name} is not one port on {layer} alone: {' '.join(layers_named)}")
        rects = []
        for statement in words:
            if statement[:1] == ["RECT"] and len(statement) == 5:
                x1, y1, x2, y2 = (picometres(value) for value in statement[1:])
                rects.append((min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
            elif statement and statement[0] not in ("PIN", "DIRECTION", "USE", "LAYER", "SHAPE") and statement != [name]:
                sys.exit(f"abstract_outline: supply pin {name} has {' '.join(statement[:3])}, which is not handled")
        windows, crossed = [], set()
        for x, y in sources[name]:
            x, y = x * int(SCALE) // units - left, y * int(SCALE) // units - bottom
            found = [rect for rect in rects if rect[0] <= x <= rect[2] and rect[1] <= y <= rect[3]]
            if len(found) != 1:
                sys.exit(f"abstract_outline: the crossing of {name} at ({microns(x)}, {microns(y)}) lies on "
                         f"{len(found)} of its pin shapes")
            x1, y1, x2, y2 = found[0]
            window = (x - half, y1, x + half, y2) if chip["axis"] == "x" else (x1, y - half, x2, y + half)
            if window[0] < x1 or window[2] > x2 or window[1] < y1 or window[3] > y2:
                sys.exit(f"abstract_outline: the crossing of {name} at ({microns(x)}, {microns(y)}) reaches past its strap")
            windows.append(window)
            crossed.add(found[0])
        if len(crossed) != len(rects):
            sys.exit(f"abstract_outline: {len(rects) - len(crossed)} top straps of {name} cross no chip strap")
        counts[name] = len(windows)
        shapes = "".join(f"        RECT  {' '.join(microns(value) for value in window)} ;\n" for window in sorted(windows))
        port = re.search(r"^(\s*PORT\s*\n\s*LAYER\s+\S+\s*;\s*\n)(.*?)(^\s*END\s*\n)", body, re.S | re.M)
        if not port:
            sys.exit(f"abstract_outline: the port of supply pin {name} is not understood")
        return body[:port.end(1)] + shapes + body[port.start(3):]

    text = re.sub(r"^\s*PIN\s+(\S+)\s*\n.*?^\s*END\s+\1\s*$", rewrite, text, flags=re.S | re.M)
    if sorted(counts) != sorted(sources):
        sys.exit(f"abstract_outline: supply pins {' '.join(sorted(counts))} against nets {' '.join(sorted(sources))}")
    return text, counts


lef_in, def_file, tech_lef, kit, lef_out = sys.argv[1:6]
if kit not in KITS:
    sys.exit(f"abstract_outline: unknown kit {kit}")

layers = routing_layers(tech_lef)
polygon = die_polygon(def_file)
outline = polygon_bands(polygon)

text, windows = supply_windows(open(lef_in).read(), def_file, polygon, kit)
obstruction = re.search(r"^(\s*OBS\s*\n)(.*?)(^\s*END\s*\n)", text, re.S | re.M)
if not obstruction:
    sys.exit(f"abstract_outline: no OBS section in {lef_in}")


# The writer also obstructs the notch on every layer of the technology, so a
# layer counts as used only where its shapes reach into the L.
def reaches_outline(rect):
    x1, y1, x2, y2 = rect
    for bottom, top, intervals in outline:
        if bottom < y2 and top > y1 and any(low < x2 and high > x1 for low, high in intervals):
            return True
    return False


used = set()
layer = None
for statement in statements(obstruction.group(2)):
    if statement[:1] == ["LAYER"]:
        layer = statement[1]
    elif statement[:1] == ["RECT"] and len(statement) == 5:
        x1, y1, x2, y2 = (picometres(value) for value in statement[1:])
        if reaches_outline((min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))):
            used.add(layer)
    elif statement:
        sys.exit(f"abstract_outline: obstruction {' '.join(statement[:3])} of {lef_in} is not handled")

# pin shapes by layer
pins = {}
for name, body in re.findall(r"^\s*PIN\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$", text[:obstruction.start()], re.S | re.M):
    layer = None
    for statement in statements(body):
        if statement[:1] == ["LAYER"]:
            layer = statement[1]
        elif statement[:1] == ["RECT"]:
            values = statement[1:]
            if values[:1] == ["MASK"]:
                values = values[2:]
            if layer is None or len(values) != 4:
                sys.exit(f"abstract_outline: pin {name} has a shape that is not understood")
            x1, y1, x2, y2 = (picometres(value) for value in values)
            pins.setdefault(layer, []).append((min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
        elif statement[:1] == ["POLYGON"]:
            sys.exit(f"abstract_outline: pin {name} has a polygon, which is not handled")
    used |= {statement[1] for statement in statements(body) if statement[:1] == ["LAYER"]}
if not pins:
    sys.exit(f"abstract_outline: no pin shape in {lef_in}")

lines = []
counts = []
for layer, spacing in layers.items():
    if layer not in used:
        continue
    clear = [(x1 - spacing, y1 - spacing, x2 + spacing, y2 + spacing) for x1, y1, x2, y2 in pins.get(layer, [])]
    bands = subtract_rects(outline, clear)
    lines.append(f"    LAYER {layer} ;\n")
    rects = [(low, bottom, high, top) for bottom, top, intervals in bands for low, high in intervals]
    lines += [f"      RECT {' '.join(microns(value) for value in rect)} ;\n" for rect in rects]
    counts.append(f"{layer} {len(rects)}")
lines += ["    LAYER OVERLAP ;\n",
          "      POLYGON " + " ".join(f"{microns(x)} {microns(y)}" for x, y in polygon) + " ;\n"]
left_out = sorted(used - set(layers))

# The writer states each input pin's gate area on one layer (Metal3 to
# Metal5 on IHP). The router's antenna check counts that area only from the
# stated layer up, so it passes a chip's wires below that layer into the pin
# that sign-off's antenna check fails (seven faults on the IHP row); stated
# for every layer, the conservative form, both checks count it under every
# wire of the chip.
head, stated = re.subn(r"(ANTENNAGATEAREA\s+\S+)\s+LAYER\s+\S+\s*;", r"\1 ;", text[:obstruction.start(2)])
if re.search(r"ANTENNAGATEAREA[^;]*LAYER", head):
    sys.exit(f"abstract_outline: a gate area of {lef_in} is not understood")

open(lef_out, "w").write(head + "".join(lines) + text[obstruction.end(2):])
print(f"abstract_outline: outline of {len(polygon)} vertices, obstructions by layer: {', '.join(counts)}; "
      f"left out: {' '.join(left_out) or 'none'}; gate areas stated for every layer: {stated}; "
      f"supply windows: {', '.join(f'{net} {count}' for net, count in sorted(windows.items()))}")
