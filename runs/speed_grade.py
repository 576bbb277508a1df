"""usage: speed_grade.py PATHS.tsv

Setup endpoints of a layout under a slack limit by path class, with the
threshold mix of the cells on their worst paths, as tables for the
speed-grade record."""

import re
import sys

CLASSES = [
    ("sum spine", r"^u_core\.u_sum\."),
    ("tap lanes", r"\.u_mul_lane[01]\."),
    ("gradient accumulation and tap step", r"\.(u_grad_lane[01]|u_acc|u_step)\.|^u_core\.gen_t(ap|gt)\[\d+\]\.u_t(ap|gt)\.tap\["),
    ("error energy", r"^u_core\.u_train\.(energy|err_energy|square_total|converging)|^u_core\.u_regs\.train\$"),
]
VT = re.compile(r"_ASAP7_75t_(R|L|SL)$")


def fail(message):
    sys.exit(f"speed_grade: error: {message}")


def path_class(end, start):
    if "/" not in end or "/" not in start:
        return "ports"
    for name, pattern in CLASSES:
        if re.search(pattern, end):
            return name
    return "others"


def vt_mix(masters):
    count = {"R": 0, "L": 0, "SL": 0}
    for master in masters:
        match = VT.search(master)
        if match:
            count[match.group(1)] += 1
    total = sum(count.values())
    if not total:
        return "", 0
    return " / ".join(f"{100 * count[vt] / total:.0f}" for vt in ("R", "L", "SL")), total


def main():
    if len(sys.argv) != 2:
        fail("usage: speed_grade.py PATHS.tsv")
    try:
        lines = open(sys.argv[1]).read().splitlines()
    except OSError as error:
        fail(str(error))
    rows, layout = [], []
    for number, line in enumerate(lines, 1):
        field = line.split("\t")
        if field[0] == "path" and len(field) == 6:
            cells = dict(item.split("=", 1) for item in field[5].split(" ") if item)
            rows.append((field[1], field[2], float(field[3]), float(field[4]), cells))
        elif field[0] == "cell" and len(field) == 3:
            layout.append(field[2])
        else:
            fail(f"line {number} not understood: {line[:80]}")
    if not layout:
        fail("no cells listed")

    groups = {}
    for end, start, slack, arrival, cells in rows:
        groups.setdefault(path_class(end, start), []).append((slack, cells))
    order = [name for name, _ in CLASSES] + ["ports", "others"]
    print(".. list-table:: Setup endpoints under the slack limit by path class")
    print("   :header-rows: 1\n")
    print("   * - Class\n     - Endpoints\n     - Worst slack (ps)\n     - Sum of slacks (ns)\n"
          "     - Cells on their worst paths\n     - RVT / LVT / SLVT (%)\n     - FAx1 cells")
    for name in order:
        members = groups.get(name, [])
        cells = {}
        for _, path_cells in members:
            cells.update(path_cells)
        mix, total = vt_mix(cells.values())
        adders = sum(1 for master in cells.values() if master.startswith("FAx1"))
        worst = f"{min(s for s, _ in members):.1f}" if members else ""
        tns = f"{sum(s for s, _ in members) / 1000:.1f}" if members else ""
        print(f"   * - {name}\n     - {len(members)}\n     - {worst}\n     - {tns}\n     - {total}\n     - {mix}\n     - {adders}")
    every = {}
    for _, _, _, _, cells in rows:
        every.update(cells)
    mix, total = vt_mix(every.values())
    worst = f"{min(r[2] for r in rows):.1f}" if rows else ""
    print(f"   * - all\n     - {len(rows)}\n     - {worst}\n"
          f"     - {sum(r[2] for r in rows) / 1000:.1f}\n     - {total}\n     - {mix}\n"
          f"     - {sum(1 for m in every.values() if m.startswith('FAx1'))}")
    mix, total = vt_mix(layout)
    print(f"\nThe whole layout holds {total} cells of the three thresholds, RVT / LVT / SLVT {mix} %.")


if __name__ == "__main__":
    main()
