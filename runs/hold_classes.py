"""usage: hold_classes.py KIT FOLDER TARGET, with the folder of make hold-classes"""

import re
import statistics
import sys
from pathlib import Path

CLASSES = [
    "scan connection",
    "scan_in port",
    "bus and other input ports",
    "register to register",
    "reset synchronizer",
]
SCAN_PIN = {"asap7": "SI", "ihp": "SCD"}
UNIT = {"asap7": ("ps", 1.0, "{:.1f}"), "ihp": ("ns", 1e-3, "{:.3f}")}
RESET_SYNCHRONIZER = re.compile(r"^(u_rst_sync\.|u_ahb\.u_core_rst_sync\.)")


def fail(message):
    sys.exit(f"hold_classes: error: {message}")


def read_paths(path):
    rows = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        if len(fields) != 8 or fields[0] != "path" or fields[4] not in ("port", "register"):
            fail(f"{path}:{number}: unparsed line")
        _, mode, end, start, kind, slack, skew, _ = fields
        rows.append((mode, end, start, kind, float(slack), float(skew) if skew else None))
    return rows


def read_cells(path):
    cells = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        if len(fields) != 5 or fields[0] != "cell":
            fail(f"{path}:{number}: unparsed line")
        # the database escapes brackets, the timer does not
        loads = fields[4].replace("\\", "").split(" ") if fields[4] else []
        cells[fields[1].replace("\\", "")] = (fields[2], float(fields[3]), loads)
    return cells


def classify(kit, end, start, kind):
    instance = end.rsplit("/", 1)[0]
    if kind == "port":
        return "scan_in port" if start.startswith("scan_in") else "bus and other input ports"
    if RESET_SYNCHRONIZER.match(instance):
        return "reset synchronizer"
    if end.endswith("/" + SCAN_PIN[kit]):
        return "scan connection"
    return "register to register"


def endpoints(cells, new, name, seen):
    """pins beyond a new cell, through other new cells"""
    found = []
    for load in cells[name][2]:
        if "/" not in load:
            found.append(load)
            continue
        instance = load.rsplit("/", 1)[0]
        if instance in new and instance not in seen:
            seen.add(instance)
            found += endpoints(cells, new, instance, seen)
        else:
            found.append(load)
    return found


def main():
    if len(sys.argv) != 4 or sys.argv[1] not in SCAN_PIN:
        fail("usage: hold_classes.py asap7|ihp FOLDER TARGET")
    kit, folder, target = sys.argv[1], Path(sys.argv[2]), float(sys.argv[3])
    for name in ("paths_func.tsv", "paths_shift.tsv", "cells_route.tsv", "cells_eco.tsv"):
        if not (folder / name).is_file():
            fail(f"{folder / name} is missing")
    unit, scale, number = UNIT[kit]

    # worst mode of each endpoint
    worst = {}
    for mode in ("func", "shift"):
        for row in read_paths(folder / f"paths_{mode}.tsv"):
            if row[1] not in worst or row[4] < worst[row[1]][4]:
                worst[row[1]] = row
    # the table counts endpoints under the target, and the cells count
    # against every endpoint that the file holds
    classes = {name: [] for name in CLASSES}
    for end, (mode, _, start, kind, slack, skew) in worst.items():
        if slack < target / scale:
            classes[classify(kit, end, start, kind)].append((slack, skew))
    end_class = {end: classify(kit, end, row[2], row[3]) for end, row in worst.items()}

    # cells the eco stage added, by the class of the endpoints they reach
    route = read_cells(folder / "cells_route.tsv")
    eco = read_cells(folder / "cells_eco.tsv")
    new = {name for name in eco if name not in route}
    extra = ["other endpoints", "cells without loads", "resized cells"]
    spent = {name: 0.0 for name in CLASSES + extra}
    count = {name: 0 for name in spent}
    for name in sorted(new):
        reached = [end_class.get(pin, "other endpoints") for pin in endpoints(eco, new, name, {name})]
        # antenna diodes
        if not reached:
            reached = ["cells without loads"]
        share = eco[name][1] / len(reached)
        for target in reached:
            spent[target] += share
            count[target] += 1.0 / len(reached)
    for name, (master, area, _) in eco.items():
        if name in route and route[name][0] != master:
            spent["resized cells"] += area - route[name][1]
            count["resized cells"] += 1

    def time(value):
        return number.format(value * scale)

    print(".. list-table::")
    print("   :header-rows: 1")
    print()
    print(f"   * - Class")
    print(f"     - Endpoints")
    print(f"     - Worst ({unit})")
    print(f"     - Median ({unit})")
    print(f"     - Skew, median / largest ({unit})")
    print(f"     - Eco cells")
    print(f"     - Eco area (um2)")
    for name in CLASSES + extra:
        rows = classes.get(name, [])
        skews = [skew for _, skew in rows if skew is not None]
        print(f"   * - {name}")
        print(f"     - {len(rows) if name in classes else ''}")
        print(f"     - {time(min(slack for slack, _ in rows)) if rows else ''}")
        print(f"     - {time(statistics.median(slack for slack, _ in rows)) if rows else ''}")
        print(f"     - {time(statistics.median(skews)) + ' / ' + time(max(skews)) if skews else ''}")
        print(f"     - {round(count[name])}")
        print(f"     - {spent[name]:.1f}" if kit == "asap7" else f"     - {spent[name]:.0f}")
    total = sum(eco[name][1] for name in new) + spent["resized cells"]
    print()
    under = sum(len(rows) for rows in classes.values())
    print(f"hold_classes: {under} endpoints under {sys.argv[3]} {unit}, {len(new)} new cells, eco area {total:.1f} um2")


if __name__ == "__main__":
    main()
