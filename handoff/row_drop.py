#!/usr/bin/env python3
"""Static drop of a row's supply wires from its supply pins to the chip straps' crossings with each instance."""
import argparse
import json
import math
import os
import re
import sys
import tomllib

import numpy

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from strap_crossings import KITS, CrossingError, outline, parts, section, statements

# via arrays meet their wires over their whole length, so they are cut into pieces of this length
PIECE_UM = 0.5
# cells that the power table may leave out, since they draw nothing
PHYSICAL = re.compile(r"(?i)fill|decap|tap|antenna")


class DropError(Exception):
    pass


def read(path):
    try:
        with open(path, encoding="ascii") as stream:
            return stream.read()
    except (OSError, UnicodeDecodeError) as error:
        raise DropError(f"cannot read {path}: {error}")


def number(text, what):
    try:
        return float(text)
    except (TypeError, ValueError):
        raise DropError(f"{what}: '{text}' is no number")


def technology(path, rc_path, rc_unit):
    """Routing and cut layers in order, each with its minimum width, ohms a square or ohms a cut."""
    text = read(path)
    layers = {}
    for match in re.finditer(r"^\s*LAYER\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        name, body = match.groups()
        kind = re.search(r"^\s*TYPE\s+(\w+)", body, re.M)
        if not kind or kind.group(1) not in ("ROUTING", "CUT"):
            continue
        width = re.search(r"^\s*WIDTH\s+([\d.]+)", body, re.M)
        sheet = re.search(r"^\s*RESISTANCE\s+RPERSQ\s+([\d.eE+-]+)", body, re.M)
        cut = re.search(r"^\s*RESISTANCE\s+([\d.eE+-]+)\s*;", body, re.M)
        layers[name] = {"kind": kind.group(1), "index": len(layers),
                        "width": float(width.group(1)) if width else None,
                        "ohms": float(sheet.group(1)) if kind.group(1) == "ROUTING" and sheet else
                        float(cut.group(1)) if kind.group(1) == "CUT" and cut else None}
    if not layers:
        raise DropError(f"{path}: no routing or cut layer")
    if rc_path:
        # the platform's figures are per micron of minimum-width wire and per cut
        found = 0
        for kind, name, value in re.findall(r"^\s*set_layer_rc\s+-(layer|via)\s+(\S+)\s+-resistance\s+(\S+)",
                                            read(rc_path), re.M):
            if name not in layers:
                raise DropError(f"{rc_path}: layer {name} is not in {path}")
            value = number(value, f"{rc_path}: {name}") * rc_unit
            if kind == "layer":
                if not layers[name]["width"]:
                    raise DropError(f"{path}: {name} has no WIDTH")
                value *= layers[name]["width"]
            layers[name]["ohms"] = value
            found += 1
        if not found:
            raise DropError(f"{rc_path}: no set_layer_rc with a resistance")
    return layers


def via_definitions(text, layers):
    """Each via of the DEF as its bottom, cut and top layer, its number of cuts and its footprint on each metal."""
    vias = {}
    body = section(text, "VIAS")
    for match in re.finditer(r"-\s+(\S+)(.*?);", body, re.S):
        name, rest = match.groups()
        tokens = rest.replace("(", " ").replace(")", " ").split()
        if "VIARULE" in tokens:
            try:
                at = tokens.index
                cut_x, cut_y = (int(value) for value in tokens[at("CUTSIZE") + 1:at("CUTSIZE") + 3])
                bottom, cut, top = tokens[at("LAYERS") + 1:at("LAYERS") + 4]
                space_x, space_y = (int(value) for value in tokens[at("CUTSPACING") + 1:at("CUTSPACING") + 3])
                enclosure = [int(value) for value in tokens[at("ENCLOSURE") + 1:at("ENCLOSURE") + 5]]
                rows, columns = (int(value) for value in tokens[at("ROWCOL") + 1:at("ROWCOL") + 3]) \
                    if "ROWCOL" in tokens else (1, 1)
                if "ORIGIN" in tokens or "OFFSET" in tokens or "PATTERN" in tokens:
                    raise ValueError
            except ValueError:
                raise DropError(f"via {name}: unread definition: {' '.join(tokens[:30])}")
            half_x = (columns * cut_x + (columns - 1) * space_x) / 2
            half_y = (rows * cut_y + (rows - 1) * space_y) / 2
            boxes = {bottom: (-half_x - enclosure[0], -half_y - enclosure[1], half_x + enclosure[0], half_y + enclosure[1]),
                     top: (-half_x - enclosure[2], -half_y - enclosure[3], half_x + enclosure[2], half_y + enclosure[3])}
            cuts = rows * columns
        else:
            rects = re.findall(r"\+\s*RECT\s+(\S+)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", rest)
            if not rects or re.sub(r"\+\s*RECT\s+\S+\s*\([^)]*\)\s*\([^)]*\)", "", rest).strip():
                raise DropError(f"via {name}: unread definition: {rest.strip()[:120]}")
            boxes, cut, cuts = {}, None, 0
            for layer, *corners in rects:
                if layer not in layers:
                    raise DropError(f"via {name}: layer {layer} is not in the technology")
                x1, y1, x2, y2 = (int(value) for value in corners)
                if layers[layer]["kind"] == "CUT":
                    cut, cuts = layer, cuts + 1
                    continue
                old = boxes.get(layer, (x1, y1, x2, y2))
                boxes[layer] = (min(old[0], x1), min(old[1], y1), max(old[2], x2), max(old[3], y2))
            metals = sorted(boxes, key=lambda layer: layers[layer]["index"])
            if cut is None or len(metals) != 2:
                raise DropError(f"via {name}: not one cut layer between two metals")
            bottom, top = metals
        for layer in (bottom, cut, top):
            if layer not in layers:
                raise DropError(f"via {name}: layer {layer} is not in the technology")
        vias[name] = {"bottom": bottom, "cut": cut, "top": top, "cuts": cuts, "boxes": boxes}
    return vias


def wiring(tokens, net):
    """The wire's layer and width, its points, and each via with the point where it stands."""
    layer, width = tokens[0], tokens[1] if len(tokens) > 1 else None
    try:
        width = int(width)
    except (TypeError, ValueError):
        raise DropError(f"{net}: a {layer} wire without a width")
    points, vias, at = [], [], 2
    while at < len(tokens):
        token = tokens[at]
        if token == "+" and at + 2 < len(tokens) and tokens[at + 1] in ("SHAPE", "STYLE", "MASK"):
            at += 3
        elif token == "(":
            end = tokens.index(")", at) if ")" in tokens[at:] else -1
            values = tokens[at + 1:end]
            if end < 0 or len(values) != 2:
                raise DropError(f"{net}: unread point on {layer}: {' '.join(tokens[at:at + 4])}")
            previous = points[-1] if points else None
            try:
                points.append(tuple(previous[index] if value == "*" and previous else int(value)
                                    for index, value in enumerate(values)))
            except ValueError:
                raise DropError(f"{net}: unread point on {layer}: ( {' '.join(values)} )")
            at = end + 1
        elif points and re.fullmatch(r"[A-Za-z_][\w.\-\[\]]*", token) and token not in ("DO", "NEW"):
            vias.append((token, points[-1]))
            at += 1
        else:
            raise DropError(f"{net}: unread wiring on {layer} at '{token}': {' '.join(tokens[:12])}")
    return layer, width, points, vias


class Network:
    """Resistors between nodes, with nodes joined without resistance merged."""

    def __init__(self):
        self.parent = {}
        self.resistors = []

    def find(self, node):
        self.parent.setdefault(node, node)
        while self.parent[node] != node:
            self.parent[node] = self.parent[self.parent[node]]
            node = self.parent[node]
        return node

    def join(self, first, second):
        self.parent[self.find(first)] = self.find(second)

    def resistor(self, first, second, ohms):
        if ohms <= 0:
            self.join(first, second)
        else:
            self.resistors.append((first, second, ohms))


def overlap(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def inside(point, box, slack=0):
    return box[0] - slack <= point[0] <= box[2] + slack and box[1] - slack <= point[1] <= box[3] + slack


def build(text, net, layers, vias, units):
    """The net's wires as segments with stations, its placed vias as pieces, and the resistors between them."""
    special = [tokens for name, tokens in statements(section(text, "SPECIALNETS")) if name == net]
    if len(special) != 1:
        raise DropError(f"{net}: {len(special)} special nets of that name")
    use, wires, shapes = parts(special[0])
    if shapes:
        raise DropError(f"{net}: RECT or POLYGON wiring, which this script does not read")
    segments, placed = [], []
    for tokens in wires:
        layer, width, points, stands = wiring(tokens, net)
        if layer not in layers or layers[layer]["kind"] != "ROUTING":
            raise DropError(f"{net}: wire on unknown layer {layer}")
        for (x1, y1), (x2, y2) in zip(points, points[1:]):
            if width == 0 or (x1, y1) == (x2, y2):
                continue
            if y1 == y2:
                segments.append({"layer": layer, "axis": 0, "low": min(x1, x2), "high": max(x1, x2), "across": y1,
                                 "width": width, "box": (min(x1, x2), y1 - width / 2, max(x1, x2), y1 + width / 2)})
            elif x1 == x2:
                segments.append({"layer": layer, "axis": 1, "low": min(y1, y2), "high": max(y1, y2), "across": x1,
                                 "width": width, "box": (x1 - width / 2, min(y1, y2), x1 + width / 2, max(y1, y2))})
            else:
                raise DropError(f"{net}: a diagonal {layer} segment ({x1} {y1}) ({x2} {y2})")
        for name, (x, y) in stands:
            if name not in vias:
                raise DropError(f"{net}: via {name} is not defined in the DEF's VIAS")
            placed.append((name, x, y))
    if not segments:
        raise DropError(f"{net}: no wire")
    for segment in segments:
        segment["stations"] = set()
    by_layer = {}
    for index, segment in enumerate(segments):
        by_layer.setdefault(segment["layer"], []).append(index)

    network = Network()

    def station(index, point):
        segment = segments[index]
        along = min(max(point[segment["axis"]], segment["low"]), segment["high"])
        along = round(along)
        segment["stations"].add(along)
        return ("wire", index, along)

    def attach(node, layer, box, point):
        for index in by_layer.get(layer, []):
            if overlap(box, segments[index]["box"]):
                network.join(node, station(index, point))

    # vias, long arrays cut into pieces
    terminals = []
    for count, (name, x, y) in enumerate(placed):
        via = vias[name]
        cut_ohms = layers[via["cut"]]["ohms"]
        if cut_ohms is None:
            raise DropError(f"{net}: no resistance for the cut layer {via['cut']} of via {name}")
        bottom = via["boxes"][via["bottom"]]
        top = via["boxes"][via["top"]]
        span = (min(bottom[0], top[0]), min(bottom[1], top[1]), max(bottom[2], top[2]), max(bottom[3], top[3]))
        axis = 0 if span[2] - span[0] >= span[3] - span[1] else 1
        length = (span[2 + axis] - span[axis]) / units
        pieces = max(1, min(via["cuts"], math.ceil(length / PIECE_UM)))
        step = (span[2 + axis] - span[axis]) / pieces
        for piece in range(pieces):
            low, high = span[axis] + piece * step, span[axis] + (piece + 1) * step
            centre = [x, y]
            centre[axis] += (low + high) / 2
            ends = {}
            for side in ("bottom", "top"):
                box = list(via["boxes"][via[side]])
                box[axis], box[2 + axis] = max(box[axis], low), min(box[2 + axis], high)
                box = (box[0] + x, box[1] + y, box[2] + x, box[3] + y)
                node = ("via", count, piece, side)
                attach(node, via[side], box, centre)
                ends[side] = node
                terminals.append((node, via[side], box, name))
            network.resistor(ends["bottom"], ends["top"], cut_ohms * pieces / via["cuts"])

    # stacked vias meet without a wire between them
    stacked = {}
    for node, layer, box, _ in terminals:
        stacked.setdefault(layer, []).append((node, box))
    for ends in stacked.values():
        ends.sort(key=lambda end: end[1][0])
        for first_at, (first, one) in enumerate(ends):
            for second, two in ends[first_at + 1:]:
                if two[0] >= one[2]:
                    break
                if overlap(one, two):
                    network.join(first, second)

    # wires of one layer that touch
    for layer, indices in by_layer.items():
        for first_at, first in enumerate(indices):
            for second in indices[first_at + 1:]:
                one, two = segments[first]["box"], segments[second]["box"]
                if one[0] <= two[2] and two[0] <= one[2] and one[1] <= two[3] and two[1] <= one[3]:
                    point = ((max(one[0], two[0]) + min(one[2], two[2])) / 2, (max(one[1], two[1]) + min(one[3], two[3])) / 2)
                    network.join(station(first, point), station(second, point))

    return network, segments, by_layer, terminals, station


def supply_pins(text, net):
    """The pin shapes of the net, placed, as (layer, box)."""
    body = section(text, "PINS")
    shapes = []
    for match in re.finditer(r"-\s+(\S+)(.*?);", body, re.S):
        tokens = match.group(2).replace("(", " ").replace(")", " ").split()
        if "NET" not in tokens or tokens[tokens.index("NET") + 1] != net:
            continue
        pending = []
        at = 0
        while at < len(tokens):
            if tokens[at] == "LAYER":
                layer = tokens[at + 1]
                at += 2
                if tokens[at] == "MASK" or tokens[at] == "SPACING" or tokens[at] == "DESIGNRULEWIDTH":
                    at += 2
                try:
                    pending.append((layer, tuple(int(value) for value in tokens[at:at + 4])))
                except ValueError:
                    raise DropError(f"{net}: unread pin shape: {' '.join(tokens[at - 2:at + 4])}")
                at += 4
            elif tokens[at] in ("FIXED", "PLACED", "COVER"):
                x, y, orient = int(tokens[at + 1]), int(tokens[at + 2]), tokens[at + 3]
                if orient != "N":
                    raise DropError(f"{net}: pin placed with orientation {orient}, which this script does not turn")
                shapes += [(layer, (x + box[0], y + box[1], x + box[2], y + box[3])) for layer, box in pending]
                pending = []
                at += 4
            else:
                at += 1
        if pending:
            raise DropError(f"{net}: pin shapes without a placement")
    if not shapes:
        raise DropError(f"{net}: no pin shape")
    return shapes


def components(text):
    found = []
    for match in re.finditer(r"-\s+(\S+)\s+(\S+)(.*?);", section(text, "COMPONENTS"), re.S):
        name, master, rest = match.groups()
        place = re.search(r"\+\s*(?:PLACED|FIXED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", rest)
        if not place:
            raise DropError(f"component {name} is not placed")
        found.append((name.replace("\\", ""), master, int(place.group(1)), int(place.group(2)), place.group(3)))
    return found


def macro_name(path):
    macro = re.search(r"^\s*MACRO\s+(\S+)", read(path), re.M)
    if not macro:
        raise DropError(f"{path}: no MACRO")
    return macro.group(1)


def strap_half(path, layer):
    """Half the width of the macro's top straps, which is the half side of each feed point's square."""
    widths = []
    for pin in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", read(path), re.M | re.S):
        if not re.search(r"^\s*USE\s+(POWER|GROUND)", pin.group(2), re.M):
            continue
        on = None
        for line in pin.group(2).splitlines():
            found = re.match(r"\s*LAYER\s+(\S+)", line)
            if found:
                on = found.group(1)
            rect = re.match(r"\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", line)
            if rect and on == layer:
                x1, y1, x2, y2 = (float(value) for value in rect.groups())
                widths.append(min(abs(x2 - x1), abs(y2 - y1)))
    if not widths:
        raise DropError(f"{path}: no supply pin on {layer}")
    return min(widths) / 2


def feed_points(path):
    try:
        with open(path, "rb") as stream:
            sources = tomllib.load(stream)["power"]["sources"]
    except (OSError, tomllib.TOMLDecodeError, KeyError) as error:
        raise DropError(f"cannot read power.sources from {path}: {error}")
    return {net: [(layer, float(x), float(y)) for layer, x, y in points] for net, points in sources.items()}


def feed_currents(path, points, half):
    """Current that the instance level's run took at each feed point, from its current file."""
    text = read(path).splitlines()
    if not text or text[0].split(",")[:2] != ["Node0 Layer", "Node0 X location"]:
        raise DropError(f"{path}: not a current file of the drop run")
    segments = []
    for number_at, line in enumerate(text[1:], start=2):
        fields = line.split(",")
        if len(fields) != 7:
            raise DropError(f"{path}:{number_at}: unread line '{line[:80]}'")
        try:
            segments.append(((fields[0], float(fields[1]), float(fields[2])),
                             (fields[3], float(fields[4]), float(fields[5])), abs(float(fields[6]))))
        except ValueError:
            raise DropError(f"{path}:{number_at}: unread line '{line[:80]}'")

    # Each feed point takes the nodes in its square, or else the nearest node
    # on its strap. The solver may put a strap's node where a via below meets
    # it rather than at the crossing (IHP: 4.9 um along the strap), so the
    # nearest node on the strap is sought out to half the way to the next
    # feed point on that layer; the sum of the currents taken is then held to
    # the level's total below.
    layers = {layer for layer, _, _ in points}
    nodes = {node for segment in segments for node in segment[:2] if node[0] in layers}
    owner = {}
    for position, (layer, x, y) in enumerate(points):
        near = sorted((max(abs(node[1] - x), abs(node[2] - y)), node) for node in nodes
                      if node[0] == layer and abs(node[1] - x) <= 2 * half and abs(node[2] - y) <= 2 * half)
        if not near:
            others = [max(abs(x - other_x), abs(y - other_y)) for other_layer, other_x, other_y in points
                      if other_layer == layer and (other_x, other_y) != (x, y)]
            reach = min(others) / 2 if others else 0.0
            near = sorted((max(abs(node[1] - x), abs(node[2] - y)), node) for node in nodes
                          if node[0] == layer and min(abs(node[1] - x), abs(node[2] - y)) <= half + 1e-4
                          and max(abs(node[1] - x), abs(node[2] - y)) < reach)
        inside_square = [node for distance, node in near if distance <= half + 1e-4]
        for node in inside_square or [node for _, node in near[:1]]:
            if node in owner and owner[node] != position:
                raise DropError(f"{path}: the node {node} lies near two feed points")
            owner[node] = position
        if not near:
            raise DropError(f"{path}: no node near the feed point {layer} ({x}, {y})")
    taken = [0.0] * len(points)
    for first, second, amperes in segments:
        one, two = owner.get(first), owner.get(second)
        if (one is None) != (two is None):
            taken[one if one is not None else two] += amperes
    return taken


def row_power(path, cells, macro):
    """The row's own cells that draw power, placed, each with its power in watts."""
    lines = read(path).splitlines()
    if not lines or lines[0].split("\t")[:2] != ["instance", "cell"] or "total_w" not in lines[0].split("\t"):
        raise DropError(f"{path}: not the power check's table of instances")
    column = lines[0].split("\t").index("total_w")
    watts = {}
    for number_at, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != len(lines[0].split("\t")):
            raise DropError(f"{path}:{number_at}: unread line '{line[:80]}'")
        watts[fields[0].replace("\\", "")] = number(fields[column], f"{path}:{number_at}")
    placed = {name for name, *_ in cells}
    strangers = sorted(name for name, value in watts.items() if value > 0 and name not in placed)
    if strangers:
        raise DropError(f"{path}: {len(strangers)} instances that the layout lacks ({', '.join(strangers[:3])}), "
                        f"so the table is of another layout")
    found = []
    for name, master, x, y, orient in cells:
        if master == macro:
            continue
        if name not in watts and PHYSICAL.search(master):
            continue
        if name not in watts:
            raise DropError(f"{path}: no power for the row's cell {name}")
        if watts[name] > 0:
            found.append((name, master, x, y, orient, watts[name]))
    return found


def instance_current(report_path, volts):
    try:
        with open(report_path) as stream:
            milliwatts = json.load(stream)["figures"]["power_mw"]
    except (OSError, ValueError, KeyError) as error:
        raise DropError(f"cannot read power_mw from {report_path}: {error}")
    return milliwatts / 1000 / volts


def solve(network, sources, sinks):
    """Drop at every node fed from the ideal sources, with each sink drawing its current."""
    index = {}
    edges = []
    for first, second, ohms in network.resistors:
        first, second = network.find(first), network.find(second)
        if first != second:
            edges.append((first, second, 1 / ohms))
    roots = {network.find(node) for node in sources}
    neighbours = {}
    for first, second, _ in edges:
        neighbours.setdefault(first, []).append(second)
        neighbours.setdefault(second, []).append(first)
    reached, stack = set(roots), list(roots)
    while stack:
        for other in neighbours.get(stack.pop(), []):
            if other not in reached:
                reached.add(other)
                stack.append(other)
    for node, amperes, label in sinks:
        if network.find(node) not in reached:
            raise DropError(f"{label} is not connected to the supply pins")
    for node in reached - roots:
        index[node] = len(index)
    size = len(index)
    demand = numpy.zeros(size)
    for node, amperes, _ in sinks:
        root = network.find(node)
        if root in index:
            demand[index[root]] += amperes
    rows, columns, values = [], [], []
    diagonal = numpy.zeros(size)
    for first, second, conductance in edges:
        one, two = index.get(first), index.get(second)
        if one is not None:
            diagonal[one] += conductance
        if two is not None:
            diagonal[two] += conductance
        if one is not None and two is not None:
            rows += [one, two]
            columns += [two, one]
            values += [conductance, conductance]
    rows, columns, values = numpy.array(rows, dtype=int), numpy.array(columns, dtype=int), numpy.array(values)

    def product(vector):
        return diagonal * vector - numpy.bincount(rows, weights=values * vector[columns], minlength=size)

    # conjugate gradients with the diagonal as preconditioner
    drop = numpy.zeros(size)
    residual = demand - product(drop)
    scaled = residual / diagonal
    direction = scaled.copy()
    before = residual @ scaled
    target = 1e-12 * numpy.linalg.norm(demand)
    for _ in range(20 * size + 1000):
        if numpy.linalg.norm(residual) <= target:
            break
        step = product(direction)
        alpha = before / (direction @ step)
        drop += alpha * direction
        residual -= alpha * step
        scaled = residual / diagonal
        after = residual @ scaled
        direction = scaled + (after / before) * direction
        before = after
    check = numpy.linalg.norm(demand - product(drop))
    if check > 1e-9 * numpy.linalg.norm(demand):
        raise DropError(f"the solver did not converge (residual {check:.3g} A)")

    # the current leaving the sources must equal the current drawn
    supplied = sum(conductance * drop[index[second if first in roots else first]]
                   for first, second, conductance in edges
                   if (first in roots) != (second in roots))
    drawn = sum(amperes for _, amperes, _ in sinks)
    if abs(supplied - drawn) > 1e-6 * drawn:
        raise DropError(f"the pins supply {supplied * 1e3:.4f} mA, the sinks draw {drawn * 1e3:.4f} mA")
    return {node: drop[index[node]] if node in index else 0.0 for node in reached}


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--kit", choices=sorted(KITS), required=True)
    parser.add_argument("--tech", required=True, help="technology LEF")
    parser.add_argument("--rc", help="the platform's set_layer_rc script, where the technology LEF has no resistance")
    parser.add_argument("--rc-unit", type=float, default=1.0, help="ohms in the set_layer_rc script's unit")
    parser.add_argument("--macro-lef", required=True)
    parser.add_argument("--crossings", required=True, help="the instance level's power.sources")
    parser.add_argument("--instance-report", required=True, help="the instance level's sign-off report.json")
    parser.add_argument("--row-power", required=True, help="the row's instances.tsv of sign-off's power check")
    parser.add_argument("--currents", help="folder of the instance level's NET.current.csv, fed at the crossings")
    parser.add_argument("--volts", type=float, required=True)
    parser.add_argument("--limit", type=float, default=0.5, help="percent of the supply")
    parser.add_argument("def_file")
    args = parser.parse_args()

    try:
        text = read(args.def_file)
        units, _ = outline(text)
        layers = technology(args.tech, args.rc, args.rc_unit)
        vias = via_definitions(text, layers)
        top = KITS[args.kit]["top"]
        macro = macro_name(args.macro_lef)
        points = feed_points(args.crossings)
        cells = components(text)
        instances = [cell for cell in cells if cell[1] == macro]
        if not instances:
            raise DropError(f"no instance of {macro}")
        for name, _, _, _, orient in instances:
            if orient != "N":
                raise DropError(f"{name} is placed {orient}, which this script does not turn")
        total = instance_current(args.instance_report, args.volts)
        own_cells = row_power(args.row_power, cells, macro)
        own_watts = sum(watts for *_, watts in own_cells)
        if not own_cells:
            raise DropError(f"{args.row_power}: no cell of the row draws power")
        half = strap_half(args.macro_lef, top)

        results = []
        for net in ("VDD", "VSS"):
            if net not in points:
                raise DropError(f"{args.crossings}: no sources for {net}")
            network, segments, by_layer, terminals, station = build(text, net, layers, vias, units)

            # fed along the pin shapes
            sources = []
            pins = supply_pins(text, net)
            for layer, box in pins:
                for index in by_layer.get(layer, []):
                    segment = segments[index]
                    if overlap(box, segment["box"]):
                        axis = segment["axis"]
                        low, high = max(segment["low"], box[axis]), min(segment["high"], box[2 + axis])
                        segment["stations"] |= {round(low), round(high)}
                        for along in sorted(segment["stations"]):
                            if low <= along <= high:
                                sources.append(("wire", index, along))
                for node, node_layer, node_box, _ in terminals:
                    if node_layer == layer and overlap(box, node_box):
                        sources.append(node)
            if not sources:
                raise DropError(f"{net}: no wire meets the pin shapes")

            # a wire without a resistance must lie inside the pins
            for segment in segments:
                if layers[segment["layer"]]["ohms"] is None and not any(
                        layer == segment["layer"] and inside(segment["box"][:2], box) and inside(segment["box"][2:], box)
                        for layer, box in pins):
                    raise DropError(f"{net}: no resistance for {segment['layer']}, whose wire at "
                                    f"{segment['box'][0] / units:.3f}, {segment['box'][1] / units:.3f} is no pin")

            # the instances' currents at the crossings
            sinks = []
            tops = [(node, box) for node, layer, box, _ in terminals if layer == top]
            if args.currents:
                taken = feed_currents(os.path.join(args.currents, f"{net}.current.csv"), points[net], half)
                if abs(sum(taken) - total) > 0.005 * total:
                    raise DropError(f"{net}: the feed points of {args.currents}/{net}.current.csv take "
                                    f"{sum(taken) * 1e3:.3f} mA, the level's power gives {total * 1e3:.3f} mA")
                how = f"{sum(taken) * 1e3:.3f} mA as read at each feed point in {args.currents}/{net}.current.csv"
            else:
                taken = [total / len(points[net])] * len(points[net])
                how = "split equally over the feed points"
            for name, _, x0, y0, _ in instances:
                for (layer, x, y), amperes in zip(points[net], taken):
                    if layer != top:
                        raise DropError(f"{args.crossings}: a {net} source on {layer}, not {top}")
                    point = (x0 + round(x * units), y0 + round(y * units))
                    label = f"the {net} crossing of {name} at ({point[0] / units:.3f}, {point[1] / units:.3f})"
                    arrays = {node[1] for node, box in tops if inside(point, box, 1)}
                    hit = [node for node, _ in tops if node[1] in arrays]
                    if not hit:
                        raise DropError(f"{label} has no via")
                    # the pieces of one via array meet in the instance's strap
                    for node in hit[1:]:
                        network.join(node, hit[0])
                    sinks.append((hit[0], amperes, label))

            # the row's own cells at their rails
            rail_layer = min((segment["layer"] for segment in segments), key=lambda layer: layers[layer]["index"])
            rails = [index for index in by_layer[rail_layer] if segments[index]["axis"] == 0]
            for name, master, x, y, _, watts in own_cells:
                candidates = [index for index in rails if segments[index]["across"] >= y - 1
                              and segments[index]["low"] <= x <= segments[index]["high"]]
                if not candidates:
                    raise DropError(f"{net}: no {rail_layer} rail for the row's cell {name} at "
                                    f"({x / units:.3f}, {y / units:.3f})")
                index = min(candidates, key=lambda index: segments[index]["across"] - y)
                sinks.append((station(index, (x, y)), watts / args.volts, f"the row's cell {name}"))

            for index, segment in enumerate(segments):
                stations = sorted(segment["stations"])
                sheet = layers[segment["layer"]]["ohms"] or 0.0
                for low, high in zip(stations, stations[1:]):
                    network.resistor(("wire", index, low), ("wire", index, high), sheet * (high - low) / segment["width"])
            drops = solve(network, sources, sinks)
            instance_sinks = sinks[:len(instances) * len(points[net])]
            cell_sinks = sinks[len(instance_sinks):]
            worst = max(instance_sinks, key=lambda sink: drops[network.find(sink[0])])
            worst_cell = max(cell_sinks, key=lambda sink: drops[network.find(sink[0])])
            volts = drops[network.find(worst[0])]
            cell_volts = drops[network.find(worst_cell[0])]
            print(f"row_drop: {net}: fed over {len(pins)} pin shapes on {pins[0][0]}; "
                  f"{len(instances)} instances of {total * 1e3:.3f} mA each at {len(points[net])} crossings, {how}; "
                  f"the row's {len(own_cells)} cells {own_watts / args.volts * 1e3:.3f} mA in all, at their {rail_layer} rails")
            print(f"row_drop: {net}: worst crossing {100 * volts / args.volts:.3f}% ({volts * 1e3:.3f} mV) at {worst[2]}")
            print(f"row_drop: {net}: worst cell of the row {100 * cell_volts / args.volts:.3f}% "
                  f"({cell_volts * 1e3:.3f} mV) at {worst_cell[2]}")
            results += [(net, 100 * volts / args.volts, worst[2]), (net, 100 * cell_volts / args.volts, worst_cell[2])]
    except (DropError, CrossingError) as error:
        print(f"row_drop: error: {args.def_file}: {error}")
        return 2
    except (ValueError, KeyError, IndexError) as error:
        print(f"row_drop: error: {args.def_file}: unread input ({type(error).__name__}: {error})")
        return 2

    over = [f"{net} {pct:.3f}% at {label}" for net, pct, label in results if pct > args.limit]
    if over:
        print(f"row_drop: FAIL: above {args.limit}% of the supply: " + "; ".join(over))
        return 1
    print("row_drop: PASS: " + ", ".join(f"{net} {pct:.3f}%" for net, pct, _ in results)
          + f" at the worst crossing and cell of the row, within {args.limit}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
