#!/usr/bin/env python3
"""Write power.sources of a level where the chip's straps cross its top straps."""
import argparse
import re
import sys
from decimal import Decimal

# chip straps over an instance, from its origin (specification, Power grid)
KITS = {
    "asap7": {"top": "M6", "chip": "M7", "axis": "x", "width": "0.544", "pitch": "17.604",
              "first": {"POWER": "4.401", "GROUND": "13.203"}},
    "ihp": {"top": "TopMetal1", "chip": "TopMetal2", "axis": "y", "width": "10", "pitch": "169.155",
            "first": {"POWER": "42.29", "GROUND": "126.865"}},
}

TOKEN = re.compile(r"\S+")
WIRE_START = {"ROUTED", "FIXED", "COVER", "SHIELD"}
WIRE_OPTIONS = {"SHAPE", "STYLE", "MASK"}


class CrossingError(Exception):
    pass


def section(text, name):
    match = re.search(rf"^\s*{name}\s+\d+\s*;(.*?)^\s*END\s+{name}\b", text, re.M | re.S)
    if not match:
        raise CrossingError(f"no {name} section")
    return match.group(1)


def outline(text):
    match = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    if not match:
        raise CrossingError("no UNITS DISTANCE MICRONS statement")
    units = int(match.group(1))
    match = re.search(r"^\s*DIEAREA\s+(.*?);", text, re.M | re.S)
    if not match:
        raise CrossingError("no DIEAREA statement")
    points = [tuple(map(int, pair)) for pair in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", match.group(1))]
    if len(points) < 2:
        raise CrossingError(f"DIEAREA has {len(points)} points")
    xs, ys = [x for x, _ in points], [y for _, y in points]
    return units, (min(xs), min(ys), max(xs), max(ys))


def statements(body):
    """Each special net as (name, tokens), from '-' to its ';'."""
    tokens = TOKEN.findall(re.sub(r"#[^\n]*", "", body).replace(";", " ; "))
    nets, current = [], None
    for token in tokens:
        if current is None:
            if token != "-":
                raise CrossingError(f"special nets: '{token}' outside a net")
            current = []
        elif token == ";":
            if not current:
                raise CrossingError("special nets: a net without a name")
            nets.append((current[0], current[1:]))
            current = None
        else:
            current.append(token)
    if current is not None:
        raise CrossingError("special nets: the last net has no ';'")
    return nets


def parts(tokens):
    """The net's use, each wire's tokens from its layer on, and each RECT or POLYGON with its layer."""
    use, wires, shapes, current, wiring, at = None, [], [], None, False, 0
    while at < len(tokens):
        token = tokens[at]
        key = tokens[at + 1] if at + 1 < len(tokens) else None
        if token == "+" and wiring and current is not None and key in WIRE_OPTIONS:
            current += tokens[at:at + 3]
            at += 3
        elif token == "+":
            wiring, current = key in WIRE_START, None
            if key == "USE":
                use = tokens[at + 2] if at + 2 < len(tokens) else None
            elif wiring:
                current = []
                wires.append(current)
                at += 1 if key == "SHIELD" else 0
            elif key in ("RECT", "POLYGON"):
                current = [key]
                shapes.append(current)
            at += 2
        elif token == "NEW" and wiring:
            current = []
            wires.append(current)
            at += 1
        else:
            if current is not None:
                current.append(token)
            at += 1
    return use, wires, shapes


def segments(wire, layer, net):
    """The boxes of one wire on the layer, with flush ends, each as its direction and its corners in half database units."""
    if not wire or wire[0] != layer:
        return []
    try:
        width = int(wire[1])
    except (IndexError, ValueError):
        raise CrossingError(f"{net}: a {layer} wire without a width")
    points, at, rest = [], 2, wire[2:]
    while at < len(wire):
        token = wire[at]
        if token == "+" and at + 1 < len(wire) and wire[at + 1] in WIRE_OPTIONS:
            at += 3
        elif token == "(":
            end = wire.index(")", at) if ")" in wire[at:] else -1
            values = wire[at + 1:end]
            if end < 0 or len(values) != 2:
                raise CrossingError(f"{net}: unread point on {layer}: {' '.join(wire[at:at + 4])}")
            previous = points[-1] if points else None
            try:
                point = tuple(previous[index] if value == "*" and previous else int(value) for index, value in enumerate(values))
            except ValueError:
                raise CrossingError(f"{net}: unread point on {layer}: ( {' '.join(values)} )")
            points.append(point)
            at = end + 1
        else:
            raise CrossingError(f"{net}: unread wiring on {layer} at '{token}': {' '.join(rest[:12])}")
    if len(points) < 2:
        raise CrossingError(f"{net}: a {layer} wire with {len(points)} point")
    boxes = []
    for (x1, y1), (x2, y2) in zip(points, points[1:]):
        if y1 == y2:
            boxes.append(("x", 2 * min(x1, x2), 2 * y1 - width, 2 * max(x1, x2), 2 * y1 + width))
        elif x1 == x2:
            boxes.append(("y", 2 * x1 - width, 2 * min(y1, y2), 2 * x1 + width, 2 * max(y1, y2)))
        else:
            raise CrossingError(f"{net}: a diagonal {layer} segment ({x1} {y1}) ({x2} {y2})")
    return boxes


def straps(text, layer):
    """{use: (net, [box])} of the power and ground nets' wires on the layer."""
    found = {}
    for name, tokens in statements(section(text, "SPECIALNETS")):
        use, wires, shapes = parts(tokens)
        if use not in ("POWER", "GROUND"):
            continue
        if use in found:
            raise CrossingError(f"two {use} nets, {found[use][0]} and {name}")
        if any(len(shape) > 1 and shape[1] == layer for shape in shapes):
            raise CrossingError(f"{name}: a RECT or POLYGON on {layer}, which this script does not read")
        found[use] = (name, [box for wire in wires for box in segments(wire, layer, name)])
    for use in ("POWER", "GROUND"):
        if use not in found:
            raise CrossingError(f"no special net with USE {use}")
        if not found[use][1]:
            raise CrossingError(f"{found[use][0]}: no strap on {layer}")
    return found


def microns(value, units):
    return format((Decimal(value) / units).normalize(), "f")


def crossings(path, kit):
    try:
        text = open(path, encoding="ascii").read()
    except (OSError, UnicodeDecodeError) as error:
        raise CrossingError(f"cannot read {path}: {error}")
    units, die = outline(text)
    chip = KITS[kit]
    along = 0 if chip["axis"] == "x" else 1
    low, high = die[along], die[along + 2]
    width, pitch = (int(Decimal(chip[key]) * units) for key in ("width", "pitch"))
    if (high - low) % pitch:
        raise CrossingError(f"the outline's {chip['axis']} span of {microns(high - low, units)} um is no whole number "
                            f"of the chip's {chip['pitch']} um pitch, so abutted instances see the straps at other places")
    sources = {}
    for use, (net, boxes) in straps(text, chip["top"]).items():
        if any(box[0] != chip["axis"] for box in boxes):
            raise CrossingError(f"{net}: a {chip['top']} strap runs parallel to the chip's straps")
        points = []
        centre = low + int(Decimal(chip["first"][use]) * units)
        while centre < high:
            where = f"the chip's {chip['chip']} strap at {chip['axis']} = {microns(centre - low, units)} um"
            left, right = 2 * centre - width, 2 * centre + width
            if left < 2 * low or right > 2 * high:
                raise CrossingError(f"{net}: {where} lies partly outside the outline")
            hits = 0
            for box in boxes:
                start, end = box[1 + along], box[3 + along]
                if right <= start or left >= end:
                    continue
                across = (box[2 - along] + box[4 - along]) // 4
                if left < start or right > end:
                    raise CrossingError(f"{net}: {where} covers only part of the end of the {chip['top']} strap at "
                                        f"{'y' if along == 0 else 'x'} = {microns(across - die[1 - along], units)} um")
                points.append((centre, across) if along == 0 else (across, centre))
                hits += 1
            if not hits:
                raise CrossingError(f"{net}: {where} crosses no {chip['top']} strap")
            centre += pitch
        sources[net] = sorted(points)
    return units, chip["top"], sources


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--kit", choices=sorted(KITS), required=True)
    parser.add_argument("--command", required=True, help="the make command named in the file's first line")
    parser.add_argument("def_file")
    parser.add_argument("out")
    args = parser.parse_args()
    try:
        units, layer, sources = crossings(args.def_file, args.kit)
    except CrossingError as error:
        print(f"strap_crossings: error: {args.def_file}: {error}")
        return 1
    lines = [f"# Generated by '{args.command}' with handoff/strap_crossings.py from the routed layout. Do not edit.",
             "[power]"]
    for net, points in sources.items():
        lines.append(f"sources.{net} = [")
        lines += [f'    ["{layer}", {microns(x, units)}, {microns(y, units)}],' for x, y in points]
        lines.append("]")
    with open(args.out, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print(f"strap_crossings: {args.out}: " + ", ".join(f"{net} {len(points)} points on {layer}" for net, points in sources.items()))
    return 0


if __name__ == "__main__":
    sys.exit(main())
