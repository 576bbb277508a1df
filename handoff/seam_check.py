"""The reference crosses the seam of the row pin to pin: each net from
u_west's ref_out_* to u_east's ref_in_* has those two pins alone, no wire of
the row, and pin shapes that touch."""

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


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: seam_check.py FINAL.def MACRO.lef")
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
        if "ROUTED" in block or "FIXED" in block:
            problems.append("has a wire of the row")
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
        if problems:
            failed += 1
            print(f"seam_check: {net}: {'; '.join(problems)}")
    if seam != 21:
        print(f"seam_check: FAIL, {seam} nets reach u_east's ref_in_* pins, not 21")
        sys.exit(1)
    if failed:
        print(f"seam_check: FAIL, {failed} of {seam} seam nets")
        sys.exit(1)
    print(f"seam_check: PASS, {seam} seam nets pin to pin with no wire")


if __name__ == "__main__":
    main()
