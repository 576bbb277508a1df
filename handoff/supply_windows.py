#!/usr/bin/env python3
"""Hold a view's supply pins to the level's feed points: each window of a
supply pin must sit on one crossing of its net, at the chip strap's width
across the top strap, and each crossing must have its window."""
import re
import sys
import tomllib
from decimal import Decimal

from strap_crossings import KITS


def fail(text):
    print(f"supply_windows: FAIL: {text}")
    sys.exit(1)


def main():
    if len(sys.argv) != 4 or sys.argv[3] not in KITS:
        sys.exit("usage: supply_windows.py CROSSINGS.toml VIEW.lef asap7|ihp")
    crossings_path, lef_path, kit = sys.argv[1:]
    chip = KITS[kit]
    try:
        sources = tomllib.load(open(crossings_path, "rb"))["power"]["sources"]
    except (OSError, KeyError, tomllib.TOMLDecodeError) as error:
        fail(f"{crossings_path}: no power sources ({error})")
    text = open(lef_path).read()
    width = Decimal(chip["width"])
    counts = []
    for net, points in sorted(sources.items()):
        pin = re.search(rf"^\s*PIN\s+{re.escape(net)}\s*\n(.*?)^\s*END\s+{re.escape(net)}\s*$", text, re.S | re.M)
        if not pin:
            fail(f"{lef_path}: no pin {net}")
        layers = re.findall(r"^\s*LAYER\s+(\S+)\s*;", pin.group(1), re.M)
        if layers != [chip["top"]]:
            fail(f"{lef_path}: pin {net} is on {' '.join(layers) or 'no layer'}, not on {chip['top']} alone")
        rects = [tuple(Decimal(value) for value in rect.split())
                 for rect in re.findall(r"^\s*RECT\s+([-\d.\s]+?)\s*;", pin.group(1), re.M)]
        if not rects or any(len(rect) != 4 for rect in rects):
            fail(f"{lef_path}: pin {net} has shapes that are not read")
        wanted = {(Decimal(str(x)), Decimal(str(y))) for layer, x, y in points if layer == chip["top"]}
        if len(wanted) != len(points):
            fail(f"{crossings_path}: {net} has feed points off {chip['top']} or twice")
        found = set()
        for x1, y1, x2, y2 in rects:
            centre = ((x1 + x2) / 2, (y1 + y2) / 2)
            across = (x2 - x1) if chip["axis"] == "x" else (y2 - y1)
            if across != width:
                fail(f"{lef_path}: window of {net} at ({x1}, {y1}) is {across} um wide, not the chip strap's {width} um")
            if centre not in wanted:
                fail(f"{lef_path}: window of {net} at ({x1}, {y1}, {x2}, {y2}) lies on no crossing of {crossings_path}")
            if centre in found:
                fail(f"{lef_path}: two windows of {net} on the crossing ({centre[0]}, {centre[1]})")
            found.add(centre)
        missing = sorted(wanted - found)
        if missing:
            fail(f"{lef_path}: {len(missing)} crossings of {net} have no window, the first at ({missing[0][0]}, {missing[0][1]})")
        counts.append(f"{net} {len(found)}")
    print(f"supply_windows: PASS, {lef_path}: windows on every crossing of {crossings_path}: {', '.join(counts)}")


if __name__ == "__main__":
    main()
