#!/usr/bin/env python3
import argparse
import sys

# An arc agrees within 5% of the macro's value. Setup and hold arcs are
# differences of a data delay and the insertion delay and can be near zero,
# where 5% is finer than the model's own rounding. There an arc may be off by
# a tenth of the hold uncertainty (1 ps on ASAP7, 5 ps on IHP), a small share
# of the margin that the chip keeps at every register for what no model
# states.
LIMIT = 0.05
FLOOR = 0.1


def read_table(path):
    table = {}
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            fields = line.split()
            if len(fields) != 4:
                sys.exit(f"compare_views: {path}:{number}: expected four fields: {line!r}")
            kind, name, clock, value = fields
            table[(kind, name)] = (clock, None if value == "none" else float(value))
    if not table:
        sys.exit(f"compare_views: {path} is empty")
    return table


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--corner", required=True)
    parser.add_argument("--skip", action="append", default=[], help="a port whose arcs Liberty cannot state")
    parser.add_argument("--hold-uncertainty", type=float, required=True)
    parser.add_argument("macro")
    parser.add_argument("view")
    args = parser.parse_args()

    macro = read_table(args.macro)
    view = read_table(args.view)
    insertion = {clock: value for (kind, clock), (_, value) in macro.items() if kind == "latency_max"}
    if set(insertion) != {"clk", "hclk"} or None in insertion.values():
        sys.exit(f"compare_views: {args.macro} lacks the insertion delay of clk or hclk")
    if not args.hold_uncertainty > 0:
        sys.exit(f"compare_views: the hold uncertainty must be positive, not {args.hold_uncertainty}")
    floor = FLOOR * args.hold_uncertainty

    failures = []
    rows = []
    compared = 0
    for key in sorted(set(macro) | set(view)):
        kind, name = key
        if name in args.skip:
            continue
        # no liberty arc states the port-register skew, which the clock targets check holds
        if kind == "port_skew" and key not in view:
            continue
        if key not in macro or key not in view:
            failures.append(f"{kind} {name}: only in the {'macro' if key in macro else 'view'}")
            continue
        own = macro[key][1]
        stated = view[key][1]
        if own is None and stated is None:
            continue
        if own is None or stated is None:
            failures.append(f"{kind} {name}: {'no path in the macro' if own is None else 'no arc in the view'}")
            continue
        compared += 1
        allowed = LIMIT * abs(own)
        if not kind.startswith("latency"):
            allowed = max(allowed, floor)
        error = stated - own
        rows.append((abs(error) / allowed if allowed else float("inf"), kind, name, own, stated, error, allowed))
        if abs(error) > allowed:
            failures.append(f"{kind} {name}: view {stated:.4g}, macro {own:.4g}, off by {error:+.4g} where {allowed:.3g} is allowed")

    rows.sort(reverse=True)
    print(f"views: {args.corner}: {compared} arcs compared" + (f", not compared: {' '.join(args.skip)}" if args.skip else ""))
    for share, kind, name, own, stated, error, allowed in rows[:5]:
        print(f"views: {args.corner}: {kind:<11} {name:<16} macro {own:10.4g} view {stated:10.4g} "
              f"off {error:+9.4g}, {100 * share:.1f}% of the {allowed:.3g} allowed")
    for kind in ("latency_min", "latency_max"):
        for clock in ("clk", "hclk"):
            print(f"views: {args.corner}: {kind} {clock}: macro {macro[(kind, clock)][1]:.4g}, view {view.get((kind, clock), (None, None))[1]}")
    for failure in failures:
        print(f"views: {args.corner}: FAIL: {failure}")
    if compared == 0:
        print(f"views: {args.corner}: FAIL: no arc was compared")
        sys.exit(1)
    print(f"views: {args.corner}: {'FAIL' if failures else 'PASS'}")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
