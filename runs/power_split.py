"""usage: power_split.py INSTANCES.tsv

Workload power of a sign-off run by group: the clock tree (its buffers and
the clock gate), the registers, the other logic, and the leakage of all."""

import sys


def fail(message):
    sys.exit(f"power_split: error: {message}")


def group(name, cell):
    if name.startswith("clkbuf_") or cell.startswith(("ICG", "sg13g2_slgcp", "sg13g2_lgcp")):
        return "clock tree"
    if cell.startswith(("SDF", "DFF", "sg13g2_sdf", "sg13g2_dfr")):
        return "registers"
    return "logic"


def main():
    if len(sys.argv) != 2:
        fail("usage: power_split.py INSTANCES.tsv")
    try:
        lines = open(sys.argv[1]).read().splitlines()
    except OSError as error:
        fail(str(error))
    if not lines or lines[0].split("\t") != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
        fail(f"{sys.argv[1]} has no power table header")
    totals = {"clock tree": 0.0, "registers": 0.0, "logic": 0.0}
    leakage = 0.0
    for number, line in enumerate(lines[1:], 2):
        field = line.split("\t")
        try:
            name, cell = field[0], field[1]
            internal, switching, leak, total = (float(value) for value in field[2:6])
        except (IndexError, ValueError):
            fail(f"line {number} not understood: {line[:80]}")
        if len(field) != 6 or abs(internal + switching + leak - total) > 1e-9 + 1e-6 * abs(total):
            fail(f"line {number} does not add up: {line[:80]}")
        totals[group(name, cell)] += total
        leakage += leak
    if len(lines) < 2:
        fail("no instances")
    whole = sum(totals.values())
    print(f"power_split: total {whole * 1e3:.3f} mW, " +
          ", ".join(f"{name} {value * 1e3:.3f} mW" for name, value in totals.items()) +
          f", of all leakage {leakage * 1e3:.4f} mW")


if __name__ == "__main__":
    main()
