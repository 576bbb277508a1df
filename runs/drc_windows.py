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

In a row of two abutted instances, --seam lists the windows that touch the
shared edge of u_west and u_east, which the row's DEF places, with the draws
that reached each. A seam window with layout that no draw reached fails the
record, which is still written.

    drc_windows.py --title TITLE --out FILE [--command TEXT] [--note TEXT] [--gds GDS] [--seam DEF LEF]
                   LABEL=DIR [LABEL=DIR ...]

Needs the klayout Python module ($PYTHON_EXE on this machine).
"""
import argparse
import hashlib
import json
import math
import os
import re
import sys

import klayout.db as db
import klayout.rdb as rdb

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
DECK_END = "DECK FINISHED"
SEAM_INSTANCES = ("u_west", "u_east")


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


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def read_draw(label, folder, gds_path=None):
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
    if gds_path is not None:
        if gds_path not in gds:
            raise RecordError(f"{label}: the report does not name {gds_path} among its inputs")
        gds = [gds_path]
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
    # a window counts as reached only where the deck ran to its end on it
    for number in windows:
        markers = os.path.join(drc_folder, f"window{number}.lyrdb")
        if not os.path.isfile(markers):
            raise RecordError(f"{label}: window {number} has no marker database")
        log = os.path.join(drc_folder, f"window{number}.log")
        if not os.path.isfile(log) or DECK_END not in open(log, errors="replace").read():
            raise RecordError(f"{label}: the deck did not finish on window {number}")
        database = rdb.ReportDatabase("")
        try:
            database.load(markers)
        except RuntimeError as error:
            raise RecordError(f"{label}: window {number}'s marker database cannot be read ({error})")
        if database.top_cell_name != report.get("top"):
            raise RecordError(f"{label}: window {number}'s marker database is of cell {database.top_cell_name}")
    failed_rules = [item for item in check.get("items", [])
                    if item.get("name", "").startswith("rule/") and item.get("status") != "pass"]
    return {
        "label": label,
        "status": check.get("status"),
        "violations": figures["drc_violations"]["value"],
        "stock": figures["drc_stock_markers"]["value"],
        "ran": ran,
        "total": total,
        "gds": gds[0],
        "gds_sha": report["inputs"][gds[0]],
        "inputs": report["inputs"],
        "seconds": check.get("seconds"),
        "failed_rules": failed_rules,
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
        # square's centre, which sign-off adds to every window. In a row the
        # nearest tap can lie inside an instance, so taps are sought through
        # the hierarchy.
        taps = []
        search = self.cell.begin_instances_rec()
        while not search.at_end():
            if TAP_CELL.search(search.inst_cell().name):
                taps.append((search.inst_cell(), search.trans() * search.inst_trans()))
            search.next()
        if not taps:
            raise RecordError(f"{gds} has no tap cell")
        self.tap_shapes = {}
        for index, square in self.shapes.items():
            if square:
                continue
            centre = self.tile(index, MARGIN_UM).center()
            cell, place = min(taps, key=lambda tap: (tap[1].disp - centre.to_v()).length())
            shapes = set()
            for box in shape_set(self.layout, cell.begin_shapes_rec(self.layer)):
                moved = place * db.Box(*box)
                shapes.add((moved.left, moved.bottom, moved.right, moved.top))
            self.tap_shapes[index] = shapes

    def tile(self, index, halo):
        column, row = index % self.columns, index // self.columns
        dbu = self.layout.dbu
        left = column * self.width / self.columns - halo
        right = (column + 1) * self.width / self.columns + halo
        bottom = row * self.height / self.rows - halo
        top = (row + 1) * self.height / self.rows + halo
        return db.Box(round(left / dbu), round(bottom / dbu), round(right / dbu), round(top / dbu))


class Seam:
    """The shared edge of the row's two instances, in um, as the row's DEF places them."""

    def __init__(self, def_path, lef_path):
        text = open(def_path).read()
        units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
        if not units:
            raise RecordError(f"{def_path} has no UNITS")
        scale = float(units.group(1))
        die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
        if not die:
            raise RecordError(f"{def_path} has no DIEAREA")
        self.die = tuple(int(value) / scale for value in die.groups())
        components = re.search(r"\nCOMPONENTS \d+ ;(.*?)\nEND COMPONENTS", text, re.S)
        if not components:
            raise RecordError(f"{def_path} has no COMPONENTS section")
        places = {}
        for name, master, x, y, orient in re.findall(
                r"- (\S+) (\S+) .*?(?:FIXED|PLACED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", components.group(1)):
            if name in SEAM_INSTANCES:
                if name in places:
                    raise RecordError(f"{def_path} places {name} twice")
                places[name] = (master, int(x) / scale, int(y) / scale, orient)
        missing = [name for name in SEAM_INSTANCES if name not in places]
        if missing:
            raise RecordError(f"{def_path} does not place {', '.join(missing)}")
        masters = {place[0] for place in places.values()}
        if len(masters) != 1:
            raise RecordError(f"{def_path}: the instances are of several macros, {sorted(masters)}")
        self.master = masters.pop()
        # a quarter turn would swap the macro's width and height
        for name, (_, _, _, orient) in places.items():
            if orient not in ("N", "S", "FN", "FS"):
                raise RecordError(f"{def_path}: {name} is placed {orient}, turned by a quarter")
        lef = open(lef_path).read()
        macro = re.search(rf"MACRO {re.escape(self.master)}\b(.*?)END {re.escape(self.master)}\b", lef, re.S)
        size = macro and re.search(r"SIZE ([\d.]+) BY ([\d.]+) ;", macro.group(1))
        if not size:
            raise RecordError(f"{lef_path} gives no SIZE of macro {self.master}")
        self.width, self.height = float(size.group(1)), float(size.group(2))
        _, west_x, west_y, _ = places["u_west"]
        _, east_x, east_y, _ = places["u_east"]
        self.west = (west_x, west_y)
        self.x = west_x + self.width
        if abs(east_x - self.x) > 0.5 / scale:
            raise RecordError(f"{def_path}: u_east starts at x = {east_x:.3f} um, not at u_west's east edge, "
                              f"{self.x:.3f} um, so the two share no edge")
        self.bottom = max(west_y, east_y)
        self.top = min(west_y, east_y) + self.height
        if self.top <= self.bottom:
            raise RecordError(f"{def_path}: the instances do not overlap in y")

    def windows(self, grid):
        """The squares that the seam touches: those whose span holds its x and overlaps its height."""
        touched = []
        tolerance = grid.layout.dbu
        for index in range(grid.columns * grid.rows):
            column, row = index % grid.columns, index // grid.columns
            left, right = column * grid.width / grid.columns, (column + 1) * grid.width / grid.columns
            bottom, top = row * grid.height / grid.rows, (row + 1) * grid.height / grid.rows
            if left - tolerance <= self.x <= right + tolerance and bottom < self.top and top > self.bottom:
                touched.append(index)
        return touched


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


def square_text(grid, index):
    box = grid.tile(index, 0.0).to_dtype(grid.layout.dbu)
    return f"{box.left:.3f} to {box.right:.3f}, {box.bottom:.3f} to {box.top:.3f}"


def seam_lines(seam, def_path, draws, grid, placed):
    """The record's seam section, and the seam windows with layout that no draw reached."""
    touched = seam.windows(grid)
    if not touched:
        raise RecordError(f"no window of the grid touches the seam at x = {seam.x:.3f} um")
    by_window = {index: [] for index in touched}
    for draw in draws:
        for number, index in sorted(placed[draw["label"]].items()):
            if index in by_window:
                by_window[index].append(f"{draw['label']} (window{number})")
    with_layout = [index for index in touched if index in grid.with_layout]
    unreached = [index for index in with_layout if not by_window[index]]
    title = "Windows on the seam"
    lines = [
        title,
        "-" * len(title),
        "",
        f"The row's DEF ``{def_path}`` places u_west at ({seam.west[0]:.3f}, {seam.west[1]:.3f}) um, and the",
        f"macro {seam.master} is {seam.width:.3f} um wide, so the seam lies at x = {seam.x:.3f} um,",
        f"from y = {seam.bottom:.3f} um to {seam.top:.3f} um, where u_east begins.",
        f"{len(touched)} windows touch it and {len(with_layout)} of them hold layout.",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - Window",
        "     - Square (um)",
        "     - Layout",
        "     - Reached by",
    ]
    for index in touched:
        lines += [
            f"   * - {index}",
            f"     - {square_text(grid, index)}",
            f"     - {'yes' if index in grid.with_layout else 'no'}",
            "     - " + (", ".join(by_window[index]) if by_window[index] else "no draw"),
        ]
    lines.append("")
    if "default" in placed:
        own = sorted(index for index in placed["default"].values() if index in with_layout and index in by_window)
        left = len(with_layout) - len(own)
        sentence = "The draw without a seed, which is the one that a whole sign-off run makes, reached "
        sentence += f"{len(own)} of the seam windows ({', '.join(map(str, own))})" if own else "no seam window"
        sentence += f", so a release run alone leaves {left} unchecked." if left else ", and so covers the seam."
        lines += [sentence, ""]
    lines += [
        f"Seam windows with layout reached by at least one draw: {len(with_layout) - len(unreached)} of {len(with_layout)}.",
        "Seam windows with layout reached by no draw: " + (", ".join(map(str, unreached)) if unreached else "none") + ".",
        "",
    ]
    return lines, unreached


def write_record(title, draws, grid, placed, out, seam_section=(), command=None, note=None):
    total = grid.columns * grid.rows
    reached = {index: [] for index in range(total)}
    for draw in draws:
        for index in placed[draw["label"]].values():
            reached[index].append(draw["label"])
    with_layout = grid.with_layout
    never = [index for index in range(total) if not reached[index]]
    never_with_layout = [index for index in never if index in with_layout]
    lines = [
        f".. generated by runs/drc_windows.py from {len(draws)} sign-off DRC draws"
        + (f" ({command})" if command else "") + "; do not edit",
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
    ]
    if note:
        lines += [note, ""]
    lines += [
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - Draw",
        "     - drc",
        "     - Markers judged",
        "     - Stock markers",
        "     - Seconds",
        "     - Windows",
    ]
    for draw in draws:
        indices = sorted(placed[draw["label"]].values())
        seconds = draw["seconds"]
        lines += [
            f"   * - {draw['label']}",
            f"     - {draw['status']}",
            f"     - {draw['violations']}",
            f"     - {draw['stock']}",
            f"     - {seconds:.0f}" if isinstance(seconds, (int, float)) else "     - not given",
            "     - " + ", ".join(str(index) for index in indices),
        ]
    lines += ["", "Seconds are those of the drc check as each report gives them.", ""]
    for draw in draws:
        for item in draw["failed_rules"]:
            lines += [f"{draw['label']} fails {item['name']}: {item.get('text', 'no text')}.", ""]
    lines += ["Number of draws that reached each window, top row first::", ""]
    digits = max(2, len(str(total - 1)))
    for row in reversed(range(grid.rows)):
        cells = []
        for column in range(grid.columns):
            index = row * grid.columns + column
            count = len(reached[index])
            cells.append(f"{index:{digits}d}:{count:>2}{' ' if index in with_layout else '*'}")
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
    lines += list(seam_section)
    with open(out, "w") as handle:
        handle.write("\n".join(lines))
    return never_with_layout


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--title", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--gds", help="the layout drawn, where a report names several GDS files")
    parser.add_argument("--command", help="the command that writes the record, named in its first line")
    parser.add_argument("--note", help="a paragraph on how the draws were chosen")
    parser.add_argument("--seam", nargs=2, metavar=("DEF", "LEF"), help="the row's DEF and its instances' LEF")
    parser.add_argument("draws", nargs="+", metavar="LABEL=DIR")
    args = parser.parse_args()
    try:
        draws = []
        for item in args.draws:
            if "=" not in item:
                raise RecordError(f"{item}: not LABEL=DIR")
            label, folder = item.split("=", 1)
            draws.append(read_draw(label, folder, args.gds))
        for draw in draws[1:]:
            if (draw["gds"], draw["gds_sha"], draw["total"]) != (draws[0]["gds"], draws[0]["gds_sha"], draws[0]["total"]):
                raise RecordError(f"{draw['label']}: another GDS than {draws[0]['label']}")
        if digest(draws[0]["gds"]) != draws[0]["gds_sha"]:
            raise RecordError(f"{draws[0]['gds']} has changed since the draws")
        grid = Grid(draws[0]["gds"], draws[0]["total"])
        placed = {draw["label"]: place_windows(grid, draw) for draw in draws}
        seam_section, unreached = (), []
        if args.seam:
            def_path, lef_path = args.seam
            # the seam must come from the DEF that every draw read
            for draw in draws:
                if draw["inputs"].get(def_path) is None:
                    raise RecordError(f"{draw['label']}: the report does not name {def_path} among its inputs")
                if draw["inputs"][def_path] != digest(def_path):
                    raise RecordError(f"{draw['label']}: {def_path} differs from the DEF that the draw read")
            seam = Seam(def_path, lef_path)
            die = (0.0, 0.0, grid.width, grid.height)
            if any(abs(a - b) > 1e-3 for a, b in zip(seam.die, die)):
                raise RecordError(f"the DEF's die {seam.die} is not the GDS's {die}")
            seam_section, unreached = seam_lines(seam, def_path, draws, grid, placed)
        if os.path.exists(args.out):
            os.remove(args.out)
        never = write_record(args.title, draws, grid, placed, args.out, seam_section, args.command, args.note)
    except (RecordError, OSError, ValueError, KeyError) as error:
        print(f"drc_windows: error: {error}")
        return 1
    failed = [draw["label"] for draw in draws if draw["status"] != "pass" or draw["violations"] != 0]
    for draw in draws:
        print(f"drc_windows: {draw['label']}: {draw['status']}, {draw['violations']} markers judged, "
              f"tiles {sorted(placed[draw['label']].values())}")
    print(f"drc_windows: {len(never)} windows with layout reached by no draw")
    if args.seam:
        print(f"drc_windows: seam windows with layout reached by no draw: {', '.join(map(str, unreached)) or 'none'}")
    if failed:
        print(f"drc_windows: FAIL, markers in {', '.join(failed)}")
        return 1
    if unreached:
        print(f"drc_windows: FAIL, {len(unreached)} seam windows with layout reached by no draw")
        return 1
    print("drc_windows: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
