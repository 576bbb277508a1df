#!/usr/bin/env python3
import argparse
import re
import sys

# An arc agrees within 5% of the macro's value. Setup and hold arcs are
# differences of a data delay and the insertion delay and can be near zero,
# where 5% is finer than the model's own rounding. There an arc may be off by
# a tenth of the hold uncertainty (1 ps on ASAP7, 5 ps on IHP), a small share
# of the margin that the chip keeps at every register for what no model
# states.
LIMIT = 0.05
FLOOR = 0.1

# Grid levels as shares of each table's index range. Besides the first and
# the last index, 10% falls between two indices low in the range and 50%
# lies near an index.
LEVELS = (0.0, 0.1, 0.5, 1.0)

TOKEN = re.compile(r'/\*.*?\*/|"(?:[^"\\]|\\.)*"|\\\n|[(){}:;,]|[^\s(){}:;,"\\]+', re.S)


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def parse_liberty(path):
    tokens = [token for token in TOKEN.findall(open(path).read())
              if not token.startswith("/*") and token != "\\\n"]
    root = Group("root", [])
    stack = [root]
    at = 0
    while at < len(tokens):
        token = tokens[at]
        if token == "}":
            stack.pop()
            if not stack:
                sys.exit(f"compare_views: {path}: unbalanced braces")
            at += 1
            continue
        name = token
        if at + 1 >= len(tokens):
            break
        if tokens[at + 1] == ":":
            end = tokens.index(";", at + 2)
            stack[-1].attributes[name] = " ".join(tokens[at + 2:end]).strip('"')
            at = end + 1
        elif tokens[at + 1] == "(":
            close = tokens.index(")", at + 2)
            args = [token.strip('"') for token in tokens[at + 2:close] if token != ","]
            if close + 1 < len(tokens) and tokens[close + 1] == "{":
                group = Group(name, args)
                stack[-1].groups.append(group)
                stack.append(group)
                at = close + 2
            else:
                stack[-1].attributes[name] = args
                at = close + 2 if close + 1 < len(tokens) and tokens[close + 1] == ";" else close + 1
        else:
            sys.exit(f"compare_views: {path}: unexpected {token!r} after {' '.join(tokens[max(0, at - 5):at])}")
    if len(stack) != 1:
        sys.exit(f"compare_views: {path}: unbalanced braces")
    return root


def numbers(value):
    text = ",".join(value) if isinstance(value, list) else value
    return [float(number) for number in text.split(",") if number.strip()]


def pins_of(group):
    for child in group.groups:
        if child.kind == "pin":
            yield child
        elif child.kind == "bus":
            yield from pins_of(child)


# Index range of every port's slew and every output's load, narrowed to
# what all of its tables share.
def table_ranges(path):
    library = parse_liberty(path)
    libraries = library.find("library")
    if len(libraries) != 1:
        sys.exit(f"compare_views: {path} holds {len(libraries)} libraries")
    templates = {}
    for template in libraries[0].find("lu_table_template"):
        templates[template.args[0]] = template.attributes
    cells = libraries[0].find("cell")
    if len(cells) != 1:
        sys.exit(f"compare_views: {path} holds {len(cells)} cells")

    ranges = {}
    capacitance = {}
    clocks = set()

    def narrow(port, quantity, index):
        first, last = index[0], index[-1]
        if (port, quantity) in ranges:
            low, high = ranges[(port, quantity)]
            first, last = max(first, low), min(last, high)
        ranges[(port, quantity)] = (first, last)

    for pin in pins_of(cells[0]):
        name = pin.args[0]
        if pin.attributes.get("direction") == "output":
            edges = [float(pin.attributes[key]) for key in ("rise_capacitance", "fall_capacitance") if key in pin.attributes]
            capacitance[name] = max(edges) if edges else float(pin.attributes.get("capacitance", 0.0))
        if pin.attributes.get("clock") == "true":
            clocks.add(name)
        for timing in pin.find("timing"):
            related = timing.attributes.get("related_pin", name)
            for table in timing.groups:
                if not table.args or table.args[0] == "scalar":
                    continue
                if table.args[0] not in templates:
                    sys.exit(f"compare_views: {path}: pin {name} uses the unknown template {table.args[0]}")
                template = templates[table.args[0]]
                for axis in (1, 2, 3):
                    variable = template.get(f"variable_{axis}")
                    if variable is None:
                        continue
                    index = numbers(table.attributes.get(f"index_{axis}", template.get(f"index_{axis}", "")))
                    if not index:
                        sys.exit(f"compare_views: {path}: pin {name} has no index_{axis} for {variable}")
                    if variable == "constrained_pin_transition":
                        narrow(name, "slew", index)
                    elif variable in ("related_pin_transition", "input_net_transition"):
                        narrow(related, "slew", index)
                        if related != name:
                            clocks.add(related)
                    elif variable == "total_output_net_capacitance":
                        narrow(name, "load", index)
                    else:
                        sys.exit(f"compare_views: {path}: pin {name} has a table over {variable}")
    for (port, quantity), (first, last) in ranges.items():
        if last <= first:
            sys.exit(f"compare_views: {path}: the {quantity} tables of {port} share no range")
    if not clocks or not any(port not in clocks for port, _ in ranges):
        sys.exit(f"compare_views: {path} has no clock or no data port with tables")
    return ranges, capacitance, clocks


# Every point sets the clocks' slews at one level and the data inputs'
# slews and the outputs' loads at another. Input arcs then see every pair of
# clock and data slew, and output arcs every pair of clock slew and load.
# Loads are given outside the pin, whose own capacitance the tables count.
def write_grid(view, path):
    ranges, capacitance, clocks = table_ranges(view)
    rows = []
    for clock_level, clock_share in enumerate(LEVELS):
        for port_level, port_share in enumerate(LEVELS):
            point = f"c{clock_level}p{port_level}"
            for (port, quantity), (first, last) in sorted(ranges.items()):
                share = clock_share if port in clocks else port_share
                value = first + share * (last - first)
                if quantity == "load":
                    value = max(0.0, value - capacitance[port]) if share > 0 else 0.0
                rows.append(f"{point}\t{port}\t{quantity}\t{value:.6g}")
    with open(path, "w") as grid:
        grid.write("\n".join(rows) + "\n")
    slews = [last for (port, quantity), (_, last) in ranges.items() if quantity == "slew"]
    loads = [last for (port, quantity), (_, last) in ranges.items() if quantity == "load"]
    print(f"views: grid of {len(LEVELS)} clock by {len(LEVELS)} port levels from {view}: "
          f"{len(slews)} slew ranges ending at {min(slews):.6g} to {max(slews):.6g}, "
          f"{len(loads)} load ranges ending at {min(loads):.6g} to {max(loads):.6g}")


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


def compare(args):
    macro = read_table(args.macro)
    view = read_table(args.view)
    insertion = {clock: value for (kind, clock), (_, value) in macro.items() if kind == "latency_max"}
    if set(insertion) != {"clk", "hclk"} or None in insertion.values():
        sys.exit(f"compare_views: {args.macro} lacks the insertion delay of clk or hclk")
    if not args.hold_uncertainty > 0:
        sys.exit(f"compare_views: the hold uncertainty must be positive, not {args.hold_uncertainty}")
    floor = FLOOR * args.hold_uncertainty
    with open(args.grid) as grid:
        expected = {line.split("\t")[0] for line in grid if line.strip()}
    points = sorted({kind.partition("@")[2] for kind, _ in macro})
    for table, held in ((args.macro, points), (args.view, {kind.partition("@")[2] for kind, _ in view})):
        missing = sorted(expected - set(held)) + ([] if "" in held else ["ideal"])
        if missing:
            sys.exit(f"compare_views: {table} lacks the conditions {' '.join(missing)}")

    failures = []
    rows = []
    worst = {point: [0.0, "", 0] for point in points}
    for key in sorted(set(macro) | set(view)):
        kind, name = key
        if name in args.skip:
            continue
        base, _, point = kind.partition("@")
        # no liberty arc states the port-register skew, which the clock targets check holds
        if base == "port_skew" and key not in view:
            continue
        label = f"{base} {name}" + (f" at {point}" if point else "")
        if key not in macro or key not in view:
            failures.append(f"{label}: only in the {'macro' if key in macro else 'view'}")
            continue
        own = macro[key][1]
        stated = view[key][1]
        if own is None and stated is None:
            continue
        if own is None or stated is None:
            failures.append(f"{label}: {'no path in the macro' if own is None else 'no arc in the view'}")
            continue
        allowed = LIMIT * abs(own)
        if not base.startswith("latency"):
            allowed = max(allowed, floor)
        error = stated - own
        share = abs(error) / allowed if allowed else float("inf")
        rows.append((share, base, name, point, own, stated, error, allowed))
        summary = worst.setdefault(point, [0.0, "", 0])
        summary[2] += 1
        if share >= summary[0]:
            summary[0:2] = [share, f"{base} {name}"]
        if abs(error) > allowed:
            failures.append(f"{label}: view {stated:.4g}, macro {own:.4g}, off by {error:+.4g} where {allowed:.3g} is allowed")

    rows.sort(reverse=True)
    compared = len(rows)
    heading = f"{args.corner} {args.mode}"
    print(f"views: {heading}: {compared} arcs compared at {len(points)} conditions"
          + (f", not compared: {' '.join(args.skip)}" if args.skip else ""))
    for point in points:
        share, arc, count = worst[point]
        print(f"views: {heading}: {point or 'ideal':<5} {count:4d} arcs, worst {100 * share:5.1f}% of its allowance ({arc})")
    for share, kind, name, point, own, stated, error, allowed in rows[:5]:
        print(f"views: {heading}: {kind:<11} {name:<16} {point or 'ideal':<5} macro {own:10.4g} view {stated:10.4g} "
              f"off {error:+9.4g}, {100 * share:.1f}% of the {allowed:.3g} allowed")
    for kind in ("latency_min", "latency_max"):
        for clock in ("clk", "hclk"):
            own = [macro[key][1] for key in macro if key[1] == clock and key[0].partition("@")[0] == kind]
            print(f"views: {heading}: {kind} {clock}: macro {min(own):.4g} to {max(own):.4g} over the grid")
    for failure in failures:
        print(f"views: {heading}: FAIL: {failure}")
    if compared == 0:
        print(f"views: {heading}: FAIL: no arc was compared")
        sys.exit(1)
    print(f"views: {heading}: {'FAIL' if failures else 'PASS'}")
    sys.exit(1 if failures else 0)


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    grid = commands.add_parser("grid", help="write the grid of port conditions that spans a view's tables")
    grid.add_argument("view")
    grid.add_argument("grid")
    check = commands.add_parser("check", help="hold a view's arcs to the macro's at every condition")
    check.add_argument("--corner", required=True)
    check.add_argument("--mode", required=True, help="the mode that both tables were timed in")
    check.add_argument("--skip", action="append", default=[], help="a port whose arcs Liberty cannot state")
    check.add_argument("--hold-uncertainty", type=float, required=True)
    check.add_argument("--grid", required=True, help="the conditions that both tables must hold")
    check.add_argument("macro")
    check.add_argument("view")
    args = parser.parse_args()
    if args.command == "grid":
        write_grid(args.view, args.grid)
    else:
        compare(args)


if __name__ == "__main__":
    main()
