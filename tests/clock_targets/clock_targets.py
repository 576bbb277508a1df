#!/usr/bin/env python3
import os
import sys

# insertion delay and skew at the registers, in the units of each kit's timing
LIMITS = {
    "asap7": {"unit": "ps", "latency": 350.0, "skew": 80.0},
    "ihp": {"unit": "ns", "latency": 2.7, "skew": 0.5},
}
CLOCKS = ("clk", "hclk")


def read_table(path):
    latency = {}
    with open(path) as table:
        for line in table:
            fields = line.rstrip("\n").split("\t")
            if fields[0] in ("latency_min", "latency_max"):
                if len(fields) != 4:
                    sys.exit(f"clock_targets: {path}: unreadable line: {line.strip()}")
                latency[(fields[0], fields[1])] = float(fields[3])
    for clock in CLOCKS:
        for kind in ("latency_min", "latency_max"):
            if (kind, clock) not in latency:
                sys.exit(f"clock_targets: {path} has no {kind} of {clock}")
    return latency


def main():
    if len(sys.argv) < 3 or sys.argv[1] not in LIMITS:
        sys.exit("usage: clock_targets.py asap7|ihp macro_CORNER.tsv ...")
    limits = LIMITS[sys.argv[1]]
    unit = limits["unit"]
    failures = 0
    for path in sys.argv[2:]:
        corner = os.path.basename(path).removeprefix("macro_").removesuffix(".tsv")
        latency = read_table(path)
        for clock in CLOCKS:
            insertion = latency[("latency_max", clock)]
            skew = insertion - latency[("latency_min", clock)]
            ok = insertion <= limits["latency"] and skew <= limits["skew"]
            failures += not ok
            print(f"clock_targets: {corner} {clock}: insertion {insertion:.4g} {unit} (at most {limits['latency']:g}), "
                  f"skew {skew:.4g} {unit} (at most {limits['skew']:g}): {'PASS' if ok else 'FAIL'}")
    if failures:
        sys.exit(f"clock_targets: FAIL, {failures} clock and corner pairs over their targets")
    print(f"clock_targets: PASS, {len(sys.argv) - 2} corners")


main()
