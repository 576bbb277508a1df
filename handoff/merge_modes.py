#!/usr/bin/env python3
import argparse
import re
import sys

# Liberty of one corner from the timing models of each mode. Arcs that every
# mode gives alike are written once. Any other arc is kept for each mode and
# tied to it by a mode value, whose condition is the port values given for
# that mode, so that a chip's timer that sets those ports by case analysis
# sees the mode's own arcs, and one that leaves them free sees all of them.
MODE_GROUP = "test_mode"

# Two sessions of the writer round some values apart by a fraction of a
# picosecond (up to 0.22 ps on IHP). Arcs whose values all agree within
# 0.5 ps are taken as alike and written with the first mode's values, which
# stays far inside the views check's floor of 1 ps (ASAP7) and 5 ps (IHP).
ALIKE_PS = 0.5
NUMBER = re.compile(r"(?<![\w.])-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?(?![\w.])")


class MergeError(Exception):
    pass


def group_end(text, brace):
    depth = 0
    for at in range(brace, len(text)):
        if text[at] == "{":
            depth += 1
        elif text[at] == "}":
            depth -= 1
            if depth == 0:
                return at + 1
    raise MergeError("unbalanced braces")


def groups(text, pattern):
    found = []
    for match in re.finditer(pattern, text, re.M):
        if found and match.start() < found[-1][1]:
            continue
        end = group_end(text, match.end() - 1)
        found.append((match.start(), end, match))
    return found


def line_start(text, at):
    return text.rfind("\n", 0, at) + 1


class Library:
    def __init__(self, path):
        self.path = path
        try:
            self.text = open(path).read()
        except OSError as error:
            raise MergeError(f"cannot read {path}: {error}")
        templates = groups(self.text, r"^\s*lu_table_template\s*\(\s*(\w+)\s*\)\s*\{")
        if not templates:
            raise MergeError(f"{path} has no table templates")
        self.templates = {match.group(1): " ".join(self.text[match.end():end - 1].split())
                          for _, end, match in templates}
        self.templates_start = line_start(self.text, templates[0][0])
        self.templates_end = templates[-1][1]
        cells = groups(self.text, r'^\s*cell\s*\(\s*"?(\w+)"?\s*\)\s*\{')
        if len(cells) != 1:
            raise MergeError(f"{path} holds {len(cells)} cells")
        unit = re.search(r'^\s*time_unit\s*:\s*"?1(ps|ns)"?\s*;', self.text, re.M)
        if not unit:
            raise MergeError(f"{path} has no time unit of 1ps or 1ns")
        self.alike = ALIKE_PS / (1000.0 if unit.group(1) == "ns" else 1.0)
        self.cell_start, self.cell_end, match = cells[0]
        self.cell_name = match.group(1)
        self.cell = self.text[self.cell_start:self.cell_end]
        self.pins = {}
        for start, end, pin in groups(self.cell, r'^\s*pin\s*\(\s*"?([^")\s]+)"?\s*\)\s*\{'):
            start = line_start(self.cell, start)
            if pin.group(1) in self.pins:
                raise MergeError(f"{path}: pin {pin.group(1)} appears twice")
            self.pins[pin.group(1)] = (start, end)

    # a pin's text ahead of its timing groups, the groups, and the text after them
    def pin_parts(self, name):
        start, end = self.pins[name]
        text = self.cell[start:end]
        found = groups(text, r"^\s*timing\s*\(\s*\)\s*\{")
        if not found:
            close = text.rstrip().rfind("}")
            close = line_start(text, close)
            return text[:close], [], text[close:]
        spans = []
        for timing_start, timing_end, _ in found:
            if text[timing_end:timing_end + 1] == "\n":
                timing_end += 1
            spans.append((line_start(text, timing_start), timing_end))
        for (_, previous_end), (next_start, _) in zip(spans, spans[1:]):
            if text[previous_end:next_start].strip():
                raise MergeError(f"{self.path}: pin {name} has text between its timing groups")
        return text[:spans[0][0]], [text[a:b] for a, b in spans], text[spans[-1][1]:]


def attribute(timing, name):
    found = re.search(rf"^\s*{name}\s*:\s*\"?([^\";]*)\"?\s*;", timing, re.M)
    return found.group(1) if found else None


# an arc's kind: the pin that it starts from, its type and whether it holds
# the early times, which the writer marks with an sdf_cond
def arc_key(timing):
    return (attribute(timing, "related_pin"), attribute(timing, "timing_type"),
            attribute(timing, "sdf_cond") is not None)


def alike(first, second, tolerance):
    if len(first) != len(second):
        return False
    for one, other in zip(first, second):
        if NUMBER.sub("#", " ".join(one.split())) != NUMBER.sub("#", " ".join(other.split())):
            return False
        pairs = zip(NUMBER.findall(one), NUMBER.findall(other))
        if any(abs(float(a) - float(b)) > tolerance for a, b in pairs):
            return False
    return True


def rename_templates(timing, names):
    return re.sub(r"\b(\w+)(\s*\(\s*)(\w+)(\s*\)\s*\{)",
                  lambda match: match.group(1) + match.group(2) + names.get(match.group(3), match.group(3)) + match.group(4),
                  timing)


def with_mode(timing, mode):
    opening = re.match(r"(\s*timing\s*\(\s*\)\s*\{[^\n]*\n)", timing)
    indent = re.match(r"\s*", timing[opening.end():]).group()
    return opening.group(1) + f'{indent}mode ({MODE_GROUP}, "{mode}");\n' + timing[opening.end():]


def condition(held):
    when = " & ".join(("" if value else "!") + port for port, value in held)
    sdf = " && ".join(f"{port} == 1'b{value}" for port, value in held)
    return when, sdf


def merge(modes, output):
    libraries = [(mode, held, Library(path)) for mode, held, path in modes]
    first_mode, _, first = libraries[0]
    for mode, held, _ in libraries:
        for port, _ in held:
            if port not in first.pins:
                raise MergeError(f"mode {mode} is selected by {port}, which {first.path} has no pin for")

    # table templates: an equal one is shared, any other is added
    templates = dict(first.templates)
    renames = {first_mode: {}}
    number = 1 + max((int(name.rsplit("_", 1)[1]) for name in templates if re.fullmatch(r"\w+_\d+", name)), default=0)
    by_body = {body: name for name, body in templates.items()}
    for mode, _, library in libraries[1:]:
        renames[mode] = {}
        for name, body in library.templates.items():
            if body not in by_body:
                new = f"template_{number}"
                number += 1
                templates[new] = body
                by_body[body] = new
            renames[mode][name] = by_body[body]

    for mode, _, library in libraries[1:]:
        if library.cell_name != first.cell_name:
            raise MergeError(f"{library.path} holds cell {library.cell_name}, {first.path} holds {first.cell_name}")
        if set(library.pins) != set(first.pins):
            raise MergeError(f"{library.path} and {first.path} differ in pins: "
                             f"{' '.join(sorted(set(library.pins) ^ set(first.pins)))}")
        for part in (lambda lib: lib.text[:lib.templates_start], lambda lib: lib.text[lib.templates_end:lib.cell_start]):
            if part(first).split() != part(library).split():
                raise MergeError(f"{library.path} and {first.path} differ outside the table templates and the cell")

    mode_arcs = 0
    shared_arcs = 0
    pieces = []
    at = 0
    for name, (start, end) in sorted(first.pins.items(), key=lambda item: item[1][0]):
        head, _, tail = first.pin_parts(name)
        arcs = {}
        for mode, _, library in libraries:
            other_head, timings, other_tail = library.pin_parts(name)
            if other_head.split() != head.split() or other_tail.split() != tail.split():
                raise MergeError(f"pin {name}: {library.path} and {first.path} differ outside the timing groups")
            for timing in timings:
                timing = rename_templates(timing, renames[mode])
                arcs.setdefault(arc_key(timing), {}).setdefault(mode, []).append(timing)
        written = []
        for key, by_mode in arcs.items():
            groups_of = [by_mode.get(mode, []) for mode, _, _ in libraries]
            if all(alike(groups_of[0], other, first.alike) for other in groups_of[1:]):
                written += by_mode[first_mode]
                shared_arcs += len(by_mode[first_mode])
                continue
            for mode, _, _ in libraries:
                for timing in by_mode.get(mode, []):
                    written.append(with_mode(timing, mode))
                    mode_arcs += 1
        written_pin = head + "".join(written) + tail
        pieces.append(first.cell[at:start] + written_pin)
        at = end
    cell = "".join(pieces) + first.cell[at:]

    # the mode values, ahead of the cell's first pin group
    lines = [f"    mode_definition ({MODE_GROUP}) {{\n"]
    for mode, held, _ in libraries:
        when, sdf = condition(held)
        lines += [f"      mode_value ({mode}) {{\n", f'        when : "{when}";\n', f'        sdf_cond : "{sdf}";\n',
                  "      }\n"]
    lines.append("    }\n")
    first_group = re.search(r"^[ \t]*(pg_pin|pin|bus)\s*\(", cell, re.M)
    cell = cell[:first_group.start()] + "".join(lines) + cell[first_group.start():]

    template_text = "".join(f"  lu_table_template({name}) {{\n" +
                            "".join(f"    {item.strip()};\n" for item in body.split(";") if item.strip()) + "  }\n"
                            for name, body in templates.items())
    text = (first.text[:first.templates_start] + template_text + first.text[first.templates_end:first.cell_start].lstrip("\n")
            + cell + first.text[first.cell_end:])
    open(output, "w").write(text)
    print(f"merge_modes: {output}: {shared_arcs} arcs alike in {' and '.join(mode for mode, _, _ in libraries)}, "
          f"{mode_arcs} arcs of one mode, {len(templates) - len(first.templates)} templates added")


def held_ports(text):
    held = []
    for item in text.split(","):
        port, _, value = item.partition("=")
        if value not in ("0", "1") or not port:
            raise MergeError(f"'{item}' is not PORT=0 or PORT=1")
        held.append((port, int(value)))
    return held


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--mode", nargs=3, action="append", required=True, metavar=("NAME", "PORT=VALUE,...", "LIBERTY"),
                        help="a mode, the ports that it holds constant, and its timing model")
    parser.add_argument("output")
    args = parser.parse_args()
    try:
        if len(args.mode) < 2:
            raise MergeError("at least two modes are needed")
        merge([(name, held_ports(held), path) for name, held, path in args.mode], args.output)
    except MergeError as error:
        print(f"merge_modes: error: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
