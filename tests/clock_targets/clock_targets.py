#!/usr/bin/env python3
import json
import os
import sys

# Insertion delay and skew at the registers, in the units of each kit's
# timing. A register on a path to or from a data port must stay within
# port_share of the period or port_floor of the mean arrival of its clock,
# whichever is larger.
LIMITS = {
    "asap7": {"unit": "ps", "scale": 1000.0, "latency": 350.0, "skew": 80.0, "port_share": 0.05, "port_floor": 30.0},
    "ihp": {"unit": "ns", "scale": 1.0, "latency": 2.7, "skew": 0.5, "port_share": 0.02, "port_floor": 0.3},
}
CLOCKS = ("clk", "hclk")
KINDS = ("latency_min", "latency_max", "port_skew")


def read_periods(design, scale):
    with open(design) as file:
        clocks = {clock["port"]: scale * clock["period_ns"] for clock in json.load(file)["clocks"]}
    for clock in CLOCKS:
        if clock not in clocks:
            sys.exit(f"clock_targets: {design} has no period of {clock}")
    return clocks


def read_table(path):
    values = {}
    with open(path) as table:
        for line in table:
            fields = line.rstrip("\n").split("\t")
            if fields[0] in KINDS:
                if len(fields) != 4:
                    sys.exit(f"clock_targets: FAIL, {path}: unreadable line: {line.strip()}")
                try:
                    values[(fields[0], fields[1])] = float(fields[3])
                except ValueError:
                    sys.exit(f"clock_targets: FAIL, {path}: unreadable value: {line.strip()}")
    for clock in CLOCKS:
        for kind in KINDS:
            if (kind, clock) not in values:
                sys.exit(f"clock_targets: FAIL, {path} has no {kind} of {clock}")
    return values


def main():
    if len(sys.argv) < 4 or sys.argv[1] not in LIMITS:
        sys.exit("usage: clock_targets.py asap7|ihp DESIGN.json macro_CORNER.tsv ...")
    limits = LIMITS[sys.argv[1]]
    unit = limits["unit"]
    periods = read_periods(sys.argv[2], limits["scale"])
    failures = 0
    checks = 0
    for path in sys.argv[3:]:
        corner = os.path.basename(path).removeprefix("macro_").removesuffix(".tsv")
        values = read_table(path)
        for clock in CLOCKS:
            insertion = values[("latency_max", clock)]
            skew = insertion - values[("latency_min", clock)]
            ok = insertion <= limits["latency"] and skew <= limits["skew"]
            failures += not ok
            checks += 1
            print(f"clock_targets: {corner} {clock}: insertion {insertion:.4g} {unit} (at most {limits['latency']:g}), "
                  f"skew {skew:.4g} {unit} (at most {limits['skew']:g}): {'PASS' if ok else 'FAIL'}")

            port_skew = values[("port_skew", clock)]
            bound = max(limits["port_share"] * periods[clock], limits["port_floor"])
            ok = 0 <= port_skew <= bound
            failures += not ok
            checks += 1
            print(f"clock_targets: {corner} {clock}: port registers {port_skew:.4g} {unit} from the mean "
                  f"(at most {bound:.4g}): {'PASS' if ok else 'FAIL'}")
    if failures:
        sys.exit(f"clock_targets: FAIL, {failures} of {checks} checks over their targets")
    print(f"clock_targets: PASS, {len(sys.argv) - 3} corners")


main()
