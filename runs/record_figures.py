"""usage: record_figures.py REPORT CSV

Rewrites the rows of one level in the runs table from a sign-off report,
keeping the table's figures and order."""

import csv
import json
import sys


def main():
    if len(sys.argv) != 3:
        sys.exit("record_figures: usage: record_figures.py REPORT CSV")
    report = json.load(open(sys.argv[1]))
    name, figures = report["name"], report["figures"]
    with open(sys.argv[2], newline="") as table:
        rows = list(csv.reader(table))
    if rows[0] != ["name", "figure", "value"]:
        sys.exit(f"record_figures: {sys.argv[2]} has an unknown header")
    changed = 0
    for row in rows[1:]:
        if row[0] != name:
            continue
        if row[1] not in figures:
            sys.exit(f"record_figures: the report of {name} has no figure {row[1]}")
        row[2] = f"{figures[row[1]]:.6g}"
        changed += 1
    if not changed:
        sys.exit(f"record_figures: {sys.argv[2]} has no row of {name}")
    with open(sys.argv[2], "w", newline="") as table:
        csv.writer(table, lineterminator="\n").writerows(rows)
    print(f"record_figures: {changed} figures of {name}")


if __name__ == "__main__":
    main()
