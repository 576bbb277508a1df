#!/usr/bin/env python3
"""Which of the die's DRC windows a set of sign-off DRC draws has checked.

Sign-off runs the ASAP7 deck on a share of the die's windows, and each
--seed draws another share. This script reads the folders of several draws
of one level (each written by 'signoff run ... --only drc --out DIR'),
places every window that a draw checked on the die's grid, and writes a
record in reStructuredText: each draw with its verdict and markers, the
count of draws that reached each window, and the windows that no draw
reached, with whether any layout lies in them.

A window is placed by its content. A draw's window holds, whole, every
shape of the layout that touches its square of the grid grown by a margin,
and the tap nearest to it. The script collects, from the full GDS, the
shapes on the local-interconnect layer that touch each grown square, and
places the window on the square with the most such shapes that all lie in
the window, or, for a square with none, by the tap alone. Anything it
cannot read or place is an error, and the record is then not written.

    drc_windows.py --title TITLE --out FILE LABEL=DIR [LABEL=DIR ...]

Needs the klayout Python module ($PYTHON_EXE on this machine).
"""
import argparse
import json
import math
import os
import re
import sys

import klayout.db as db

NOTE = re.compile(r"the deck ran on (\d+) of the die's (\d+) windows")
WINDOW_FILE = re.compile(r"window(\d+)\.gds$")
# Sign-off cuts each window from an even grid of about 10 um squares,
# writes every shape that touches the square grown by a margin, whole, and
# adds the nearest tap. A window is placed on the square whose shapes on the
# local-interconnect layer it holds: the one with the most such shapes, all
# of them in the window, and few others.
PLACE_LAYER = (18, 0)
MARGIN_UM = 0.6
# shapes of the window beyond the square's, which come from the added tap
EXTRA_SHAPES = 200
TAP_CELL = re.compile(r"TAPCELL")


class RecordError(Exception):
    pass


def shape_set(layout, iterator):
    shapes = set()
    while not iterator.at_end():
        box = iterator.shape().bbox().transformed(iterator.trans())
        shapes.add((box.left, box.bottom, box.right, box.top))
        iterator.next()
    return shapes


def window_shapes(path):
    """The window's shapes on the placing layer, by their boxes in database units."""
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise RecordError(f"{path} has {len(tops)} top cells")
    index = layout.find_layer(*PLACE_LAYER)
    if index is None:
        raise RecordError(f"{path} has no layer {PLACE_LAYER[0]}/{PLACE_LAYER[1]}")
    return layout.dbu, shape_set(layout, tops[0].begin_shapes_rec(index))


def read_draw(label, folder):
    report_path = os.path.join(folder, "report.json")
    if not os.path.isfile(report_path):
        raise RecordError(f"{label}: no report {report_path}")
    report = json.load(open(report_path))
    check = report.get("checks", {}).get("drc")
    if check is None:
        raise RecordError(f"{label}: the report has no drc check")
    figures = check.get("figures", {})
    for name in ("drc_violations", "drc_stock_markers"):
        if name not in figures or not isinstance(figures[name].get("value"), (int, float)):
            raise RecordError(f"{label}: the drc check has no figure {name}")
    counts = [NOTE.search(note) for note in check.get("notes", [])]
    counts = [match for match in counts if match]
    if len(counts) != 1:
        raise RecordError(f"{label}: the drc check has no note of the windows it ran on")
    ran, total = int(counts[0].group(1)), int(counts[0].group(2))
    gds = [path for path in report.get("inputs", {}) if path.endswith(".gds")]
    if len(gds) != 1:
        raise RecordError(f"{label}: the report names {len(gds)} GDS inputs")
    windows = {}
    drc_folder = os.path.join(folder, "drc")
    for name in sorted(os.listdir(drc_folder)) if os.path.isdir(drc_folder) else []:
        match = WINDOW_FILE.match(name)
        if match:
            windows[int(match.group(1))] = os.path.join(drc_folder, name)
    if sorted(windows) != list(range(ran)):
        raise RecordError(f"{label}: {len(windows)} window files for {ran} windows in the note")
    for number in windows:
        if not os.path.isfile(os.path.join(drc_folder, f"window{number}.lyrdb")):
            raise RecordError(f"{label}: window {number} has no marker database")
    return {
        "label": label,
        "status": check.get("status"),
        "violations": figures["drc_violations"]["value"],
        "stock": figures["drc_stock_markers"]["value"],
        "ran": ran,
        "total": total,
        "gds": gds[0],
        "gds_sha": report["inputs"][gds[0]],
        "windows": windows,
    }


class Grid:
    """The die's windows: an even division into columns and rows of about 10 um."""

    def __init__(self, gds, total):
        self.layout = db.Layout()
        self.layout.read(gds)
        tops = self.layout.top_cells()
        if len(tops) != 1:
            raise RecordError(f"{gds} has {len(tops)} top cells")
        self.cell = tops[0]
        die = self.cell.dbbox()
        self.width, self.height = die.width(), die.height()
        self.columns = math.ceil(round(self.width / 10.0, 6))
        self.rows = math.ceil(round(self.height / 10.0, 6))
        if self.columns * self.rows != total:
            raise RecordError(f"a {self.width} x {self.height} um die gives {self.columns} x {self.rows} windows, "
                              f"not the {total} of the note")
        self.layer = self.layout.find_layer(*PLACE_LAYER)
        if self.layer is None:
            raise RecordError(f"{gds} has no layer {PLACE_LAYER[0]}/{PLACE_LAYER[1]}")
        self.shapes = {index: shape_set(self.layout, self.cell.begin_shapes_rec_touching(self.layer, self.tile(index, MARGIN_UM)))
                       for index in range(self.columns * self.rows)}
        self.with_layout = {index for index in self.shapes
                            if not self.cell.begin_shapes_rec_touching(self.layer, self.tile(index, 0.0)).at_end()}
        # A window in the notch holds nothing but the tap nearest to its
        # square's centre, which sign-off adds to every window.
        taps = [instance for instance in self.cell.each_inst() if TAP_CELL.search(instance.cell.name)]
        if not taps:
            raise RecordError(f"{gds} has no tap cell")
        self.tap_shapes = {}
        for index, square in self.shapes.items():
            if square:
                continue
            centre = self.tile(index, MARGIN_UM).center()
            nearest = min(taps, key=lambda tap: (tap.trans.disp - centre.to_v()).length())
            self.tap_shapes[index] = shape_set(self.layout, self.cell.begin_shapes_rec_touching(self.layer, nearest.bbox()))

    def tile(self, index, halo):
        column, row = index % self.columns, index // self.columns
        dbu = self.layout.dbu
        left = column * self.width / self.columns - halo
        right = (column + 1) * self.width / self.columns + halo
        bottom = row * self.height / self.rows - halo
        top = (row + 1) * self.height / self.rows + halo
        return db.Box(round(left / dbu), round(bottom / dbu), round(right / dbu), round(top / dbu))


def place_windows(grid, draw):
    placed = {}
    for number, path in draw["windows"].items():
        dbu, shapes = window_shapes(path)
        if abs(dbu - grid.layout.dbu) > 1e-12:
            raise RecordError(f"{draw['label']}: window {number} has another database unit")
        held = [(len(square), index) for index, square in grid.shapes.items() if square and square <= shapes]
        if not held:
            taps = [index for index, tap in grid.tap_shapes.items() if tap and tap == shapes]
            if len(taps) != 1:
                raise RecordError(f"{draw['label']}: window {number} holds the shapes of no square, "
                                  f"and is the nearest tap of {len(taps)} empty squares")
            placed[number] = taps[0]
            continue
        count, index = max(held)
        if len(shapes) - count > EXTRA_SHAPES:
            raise RecordError(f"{draw['label']}: window {number} holds {len(shapes) - count} shapes beyond "
                              f"those of square {index}")
        placed[number] = index
    if len(set(placed.values())) != len(placed):
        raise RecordError(f"{draw['label']}: two windows fall on one square")
    return placed


def write_record(title, draws, grid, placed, out):
    total = grid.columns * grid.rows
    reached = {index: [] for index in range(total)}
    for draw in draws:
        for index in placed[draw["label"]].values():
            reached[index].append(draw["label"])
    with_layout = grid.with_layout
    never = [index for index in range(total) if not reached[index]]
    never_with_layout = [index for index in never if index in with_layout]
    lines = [
        f".. generated by runs/drc_windows.py from {len(draws)} sign-off DRC draws; do not edit",
        "",
        title,
        "~" * len(title),
        "",
        f"GDS ``{draws[0]['gds']}``, SHA-256 {draws[0]['gds_sha'][:16]}..., the same in every draw.",
        f"The die's {total} windows form {grid.columns} columns of {grid.width / grid.columns:.3f} um",
        f"and {grid.rows} rows of {grid.height / grid.rows:.3f} um, numbered from the lower left,",
        "row by row. Each window was placed on the square whose local-interconnect shapes it holds.",
        f"{len(with_layout)} windows hold layout; the others lie wholly in the notch.",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - Draw",
        "     - drc",
        "     - Markers judged",
        "     - Stock markers",
        "     - Windows",
    ]
    for draw in draws:
        indices = sorted(placed[draw["label"]].values())
        lines += [
            f"   * - {draw['label']}",
            f"     - {draw['status']}",
            f"     - {draw['violations']}",
            f"     - {draw['stock']}",
            "     - " + ", ".join(str(index) for index in indices),
        ]
    lines += ["", "Number of draws that reached each window, top row first::", ""]
    for row in reversed(range(grid.rows)):
        cells = []
        for column in range(grid.columns):
            index = row * grid.columns + column
            count = len(reached[index])
            cells.append(f"{index:2d}:{count:>2}{' ' if index in with_layout else '*'}")
        lines.append("    " + " ".join(cells))
    lines += [
        "",
        "A star marks a window with no layout in its square: a draw there checks only the",
        "shapes at the square's edge, or only the tap that sign-off adds to every window.",
        "",
        f"Windows with layout reached by at least one draw: {sum(1 for i in with_layout if reached[i])} of {len(with_layout)}.",
        "Windows reached by no draw: " + (", ".join(str(i) for i in never) if never else "none") + ".",
        "Of those, with layout: " + (", ".join(str(i) for i in never_with_layout) if never_with_layout else "none") + ".",
        f"Markers judged over all draws: {sum(draw['violations'] for draw in draws)}.",
        "",
    ]
    with open(out, "w") as handle:
        handle.write("\n".join(lines))
    return never_with_layout


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--title", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("draws", nargs="+", metavar="LABEL=DIR")
    args = parser.parse_args()
    try:
        draws = []
        for item in args.draws:
            if "=" not in item:
                raise RecordError(f"{item}: not LABEL=DIR")
            label, folder = item.split("=", 1)
            draws.append(read_draw(label, folder))
        for draw in draws[1:]:
            if (draw["gds"], draw["gds_sha"], draw["total"]) != (draws[0]["gds"], draws[0]["gds_sha"], draws[0]["total"]):
                raise RecordError(f"{draw['label']}: another GDS than {draws[0]['label']}")
        grid = Grid(draws[0]["gds"], draws[0]["total"])
        placed = {draw["label"]: place_windows(grid, draw) for draw in draws}
        if os.path.exists(args.out):
            os.remove(args.out)
        never = write_record(args.title, draws, grid, placed, args.out)
    except (RecordError, OSError, ValueError, KeyError) as error:
        print(f"drc_windows: error: {error}")
        return 1
    failed = [draw["label"] for draw in draws if draw["status"] != "pass" or draw["violations"] != 0]
    for draw in draws:
        print(f"drc_windows: {draw['label']}: {draw['status']}, {draw['violations']} markers judged, "
              f"tiles {sorted(placed[draw['label']].values())}")
    print(f"drc_windows: {len(never)} windows with layout reached by no draw")
    if failed:
        print(f"drc_windows: FAIL, markers in {', '.join(failed)}")
        return 1
    print("drc_windows: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
