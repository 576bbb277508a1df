#!/usr/bin/env python3
"""Insertion delay from the row's clock port to the registers of both
instances, and skew across both, at every corner: the row's own arrival at
each instance's clock pin (pair_clocks lines) plus the instance's own
register latency (its macro timing tables)."""
import sys

# the instance's limits, and what the row's tree may add to its insertion
LIMITS = {
    "asap7": {"unit": "ps", "latency": 350.0, "skew": 80.0, "row": 60.0},
    "ihp": {"unit": "ns", "latency": 2.7, "skew": 0.5, "row": 0.5},
}
CLOCKS = ("clk", "hclk")


def fail(message):
    print(f"pair_targets: FAIL, {message}")
    sys.exit(1)


def read_row(path):
    row = {}
    for line in open(path):
        if not line.startswith("pair_clocks: "):
            continue
        fields = line.split()
        if len(fields) != 7:
            fail(f"{path}: unreadable line: {line.strip()}")
        try:
            row[(fields[1], fields[2])] = [float(value) for value in fields[3:]]
        except ValueError:
            fail(f"{path}: unreadable value: {line.strip()}")
    return row


def read_instance(path):
    latency = {}
    for line in open(path):
        fields = line.rstrip("\n").split("\t")
        if fields[0] in ("latency_min", "latency_max") and fields[1:2] and fields[1] in CLOCKS:
            if len(fields) != 4:
                fail(f"{path}: unreadable line: {line.strip()}")
            latency[(fields[0], fields[1])] = float(fields[3])
    for clock in CLOCKS:
        for kind in ("latency_min", "latency_max"):
            if (kind, clock) not in latency:
                fail(f"{path} has no {kind} of {clock}")
    return latency


def main():
    if len(sys.argv) < 4 or (len(sys.argv) - 3) % 2:
        sys.exit("usage: pair_targets.py KIT ROW_LOG CORNER=TABLE ...")
    kit, row_log, tables = sys.argv[1], sys.argv[2], sys.argv[3:]
    limits = LIMITS[kit]
    unit = limits["unit"]
    row = read_row(row_log)
    failed = 0
    corners = 0
    for corner, table in zip(tables[0::2], tables[1::2]):
        instance = read_instance(table)
        corners += 1
        for clock in CLOCKS:
            if (corner, clock) not in row:
                fail(f"{row_log} has no arrival of {clock} at {corner}")
            west_early, west_late, east_early, east_late = row[(corner, clock)]
            added = max(west_late, east_late)
            insertion = added + instance[("latency_max", clock)]
            skew = insertion - (min(west_early, east_early) + instance[("latency_min", clock)])
            ok = added <= limits["row"] and insertion <= limits["latency"] and skew <= limits["skew"]
            failed += not ok
            print(f"pair_targets: {corner} {clock}: row tree {added:.4g} {unit} (at most {limits['row']:g}), "
                  f"insertion {insertion:.4g} {unit} (at most {limits['latency']:g}), skew over both instances "
                  f"{skew:.4g} {unit} (at most {limits['skew']:g}), west {west_late:.4g} east {east_late:.4g}: "
                  f"{'PASS' if ok else 'FAIL'}")
    if not corners:
        fail("no corner given")
    if failed:
        fail(f"{failed} of {2 * corners} clock checks over their targets")
    print(f"pair_targets: PASS, {corners} corners")


if __name__ == "__main__":
    main()
