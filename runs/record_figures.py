"""usage: record_figures.py REPORT CSV

Rewrites the rows of one level in the runs table from a sign-off report,
keeping the table's figures and order."""

import csv
import json
import sys


def fail(message):
    sys.exit(f"record_figures: error: {message}")


def read_report(path):
    try:
        with open(path) as file:
            report = json.load(file)
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    except (UnicodeDecodeError, json.JSONDecodeError) as error:
        fail(f"{path} is not JSON: {error}")
    if not isinstance(report, dict) or not isinstance(report.get("figures"), dict):
        fail(f"{path} holds no figures")
    if not isinstance(report.get("name"), str):
        fail(f"{path} names no level")
    return report["name"], report["figures"]


def main():
    if len(sys.argv) != 3:
        sys.exit("record_figures: usage: record_figures.py REPORT CSV")
    name, figures = read_report(sys.argv[1])
    try:
        with open(sys.argv[2], newline="") as table:
            rows = list(csv.reader(table))
    except OSError as error:
        fail(f"cannot read {sys.argv[2]}: {error.strerror}")
    if not rows or rows[0] != ["name", "figure", "value"]:
        fail(f"{sys.argv[2]} has an unknown header")
    changed = 0
    for number, row in enumerate(rows[1:], 2):
        if len(row) != 3:
            fail(f"{sys.argv[2]}:{number}: {len(row)} fields instead of 3")
        if row[0] != name:
            continue
        if row[1] not in figures:
            fail(f"the report of {name} has no figure {row[1]}")
        value = figures[row[1]]
        if isinstance(value, bool) or not isinstance(value, (int, float)):
            fail(f"figure {row[1]} of {name} is not a number: {value!r}")
        row[2] = f"{value:.6g}"
        changed += 1
    if not changed:
        fail(f"{sys.argv[2]} has no row of {name}")
    with open(sys.argv[2], "w", newline="") as table:
        csv.writer(table, lineterminator="\n").writerows(rows)
    print(f"record_figures: {changed} figures of {name}")


if __name__ == "__main__":
    main()
