"""The reference crosses the seam of the row pin to pin: each net from
u_west's ref_out_* to u_east's ref_in_* has those two pins alone, pin shapes
that touch, and no metal of the row beyond those shapes: its wire, stated so
that extraction sees the pins' metal, lies wholly on the two pins."""

import re
import sys


def lef_pins(path):
    pins = {}
    text = open(path).read()
    macro = re.search(r"MACRO (\S+)(.*?)END \1", text, re.S)
    if not macro:
        sys.exit(f"seam_check: error: no macro in {path}")
    for name, body in re.findall(r"PIN (\S+)\n(.*?)END \1", macro.group(2), re.S):
        if not name.startswith(("ref_in_", "ref_out_")):
            continue
        shapes = []
        for layer, rects in re.findall(r"LAYER (\S+) ;((?:\s+RECT [^;]+;)+)", body):
            for rect in re.findall(r"RECT ([^;]+);", rects):
                shapes.append((layer, tuple(float(v) for v in rect.split())))
        pins[name] = shapes
    return pins


def layer_widths(path):
    widths = {}
    for name, body in re.findall(r"^\s*LAYER\s+(\S+)\s*\n(.*?)^\s*END\s+\1\b", open(path).read(), re.S | re.M):
        if re.search(r"TYPE\s+ROUTING", body):
            width = re.search(r"^\s*WIDTH\s+(\S+)\s*;", body, re.M)
            if width:
                widths[name] = float(width.group(1))
    if not widths:
        sys.exit(f"seam_check: error: no routing layer in {path}")
    return widths


def wire_rects(block, widths, dbu):
    """Each segment of a net's wire as (layer, x1, y1, x2, y2) in microns,
    with its ends extended by half its width, or a reason it is not read."""
    rects = []
    for kind, body in re.findall(r"\+\s*(ROUTED|FIXED|COVER|NOSHIELD|SHIELD)\s+(.*?)(?=\+\s*[A-Z]|$)", block, re.S):
        if kind not in ("ROUTED", "FIXED"):
            return None, f"has {kind} wiring"
        for path in re.split(r"\bNEW\b", body):
            words = path.split()
            if not words or words[0] not in widths:
                return None, f"has a wire on an unknown layer {words[:1]}"
            half = widths[words[0]] / 2
            points = re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+(\S+))?\s*\)", path)
            rest = re.sub(r"\([^)]*\)", " ", " ".join(words[1:])).split()
            if rest or len(points) < 2:
                return None, f"has a wire with vias or shapes that are not read: {' '.join(rest[:3])}"
            x = y = None
            previous = None
            for px, py, ext in points:
                x = x if px == "*" else int(px) / dbu
                y = y if py == "*" else int(py) / dbu
                extension = half if not ext else int(ext) / dbu
                if previous:
                    (ax, ay, aext), (bx, by) = previous, (x, y)
                    if ax != bx and ay != by:
                        return None, "has a diagonal wire"
                    # each end reaches past its own point by that point's extension
                    if ay == by:
                        (lo, lo_ext), (hi, hi_ext) = sorted([(ax, aext), (bx, extension)])
                        rects.append((words[0], lo - lo_ext, ay - half, hi + hi_ext, ay + half))
                    else:
                        (lo, lo_ext), (hi, hi_ext) = sorted([(ay, aext), (by, extension)])
                        rects.append((words[0], ax - half, lo - lo_ext, ax + half, hi + hi_ext))
                previous = (x, y, extension)
    return rects, None


def covered(rect, shapes):
    """Whether the union of shapes covers rect: each shape must span the
    rect across, and their spans along it must leave no gap."""
    layer, x1, y1, x2, y2 = rect
    if y2 - y1 > x2 - x1:
        return covered((layer, y1, x1, y2, x2), [(on, (b0, a0, b1, a1)) for on, (a0, b0, a1, b1) in shapes])
    spans = sorted((max(a0, x1), min(a1, x2)) for on, (a0, b0, a1, b1) in shapes
                   if on == layer and b0 <= y1 + 1e-6 and b1 >= y2 - 1e-6 and a0 < x2 and a1 > x1)
    reach = x1
    for low, high in spans:
        if low > reach + 1e-6:
            return False
        reach = max(reach, high)
    return reach >= x2 - 1e-6


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: seam_check.py FINAL.def MACRO.lef TECH.lef")
    widths = layer_widths(sys.argv[3])
    text = open(sys.argv[1]).read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not units:
        sys.exit("seam_check: error: no UNITS in the DEF")
    dbu = float(units.group(1))
    places = {}
    for name, x, y, orient in re.findall(r"- (u_west|u_east) teq .*?(?:FIXED|PLACED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", text):
        if orient != "N":
            sys.exit(f"seam_check: error: {name} is turned ({orient})")
        places[name] = (int(x) / dbu, int(y) / dbu)
    if set(places) != {"u_west", "u_east"}:
        sys.exit(f"seam_check: error: instances found: {sorted(places)}")
    pins = lef_pins(sys.argv[2])
    nets = re.search(r"\nNETS \d+ ;(.*?)\nEND NETS", text, re.S)
    if not nets:
        sys.exit("seam_check: error: no NETS section")
    seam = 0
    failed = 0
    wired = 0
    for block in nets.group(1).split(";\n"):
        head = re.match(r"\s*- (\S+)(.*)", block, re.S)
        if not head or "( u_east ref_in_" not in block:
            continue
        seam += 1
        net = head.group(1)
        connections = re.findall(r"\( (\S+) (\S+) \)", block.split("+")[0])
        east = [pin for inst, pin in connections if inst == "u_east"]
        west = [pin for inst, pin in connections if inst == "u_west"]
        problems = []
        if len(connections) != 2 or len(east) != 1 or len(west) != 1:
            problems.append(f"connects {connections}")
        elif west[0] != east[0].replace("ref_in_", "ref_out_"):
            problems.append(f"joins {west[0]} to {east[0]}")
        if not problems:
            touch = False
            west_shapes = pins.get(west[0], [])
            east_shapes = pins.get(east[0], [])
            if not west_shapes or not east_shapes:
                problems.append("pin not in the LEF")
            for layer_w, (a0, b0, a1, b1) in west_shapes:
                wx, wy = places["u_west"]
                for layer_e, (c0, d0, c1, d1) in east_shapes:
                    ex, ey = places["u_east"]
                    if layer_w != layer_e:
                        continue
                    if (a0 + wx <= c1 + ex + 1e-6 and c0 + ex <= a1 + wx + 1e-6
                            and b0 + wy <= d1 + ey + 1e-6 and d0 + ey <= b1 + wy + 1e-6):
                        touch = True
            if not touch:
                problems.append("pin shapes do not touch")
            placed_shapes = [(layer, (a0 + places[side][0], b0 + places[side][1], a1 + places[side][0], b1 + places[side][1]))
                             for side, shapes in (("u_west", west_shapes), ("u_east", east_shapes))
                             for layer, (a0, b0, a1, b1) in shapes]
            rects, reason = wire_rects(block, widths, dbu)
            if reason:
                problems.append(reason)
            for rect in rects or []:
                if not covered(rect, placed_shapes):
                    problems.append(f"has metal of the row beyond its pins on {rect[0]} at "
                                    f"({rect[1]:.3f}, {rect[2]:.3f}, {rect[3]:.3f}, {rect[4]:.3f})")
                    break
            wired += bool(rects)
        if problems:
            failed += 1
            print(f"seam_check: {net}: {'; '.join(problems)}")
    if seam != 21:
        print(f"seam_check: FAIL, {seam} nets reach u_east's ref_in_* pins, not 21")
        sys.exit(1)
    if failed:
        print(f"seam_check: FAIL, {failed} of {seam} seam nets")
        sys.exit(1)
    print(f"seam_check: PASS, {seam} seam nets pin to pin, {wired} with a wire on their pins alone and none beyond")


if __name__ == "__main__":
    main()
