#!/usr/bin/env python3
import collections
import datetime
import fnmatch
import hashlib
import json
import os
import re
import subprocess
import sys
import xml.etree.ElementTree as ElementTree

KITS = {
    "asap7": {"unit": "ps", "scale": 1000.0, "digits": 1, "scan_pin": "SI", "enable_pin": "SE"},
    "ihp": {"unit": "ns", "scale": 1.0, "digits": 3, "scan_pin": "SCD", "enable_pin": "SCE"},
}
INTERFACES = (
    ("compute", ("rx_*", "ref_in_*", "ref_out_*", "fft_*", "rst_n")),
    ("bus", ("ahb_*", "hresetn")),
    ("scan", ("scan_*",)),
)
MODES = ("func", "shift")
ROWS = 3
NOT_CLASSIFIED = "cause not classified"
SPEC = "Arriswise-TEQ specification"


class RecordError(Exception):
    pass


def fail(message):
    raise RecordError(message)


# path kinds, first match wins
def request_word(path):
    return re.match(r"u_ahb\.link_(write|addr|size|wdata)", path.start) and path.end.startswith("u_link.")


def response_word(path):
    return re.match(r"u_link\.link_(rdata|error)", path.start) and path.end.startswith("u_ahb.")


def own_reset(path):
    side = {"rst_n": "u_link.", "hresetn": "u_ahb."}.get(path.start)
    return side and path.end.startswith(side) and re.search(r"sync\.u_cell\.u_first/", path.end)


KINDS = (
    ("synchronizer reset", own_reset),
    ("reset synchronizer", lambda path: path.start == "rst_n" and path.end.startswith("u_rst_sync.")),
    ("scan input", lambda path: path.start.startswith("scan_in")),
    ("scan output", lambda path: path.end.startswith("scan_out")),
    ("scan link", lambda path: path.end_pin == path.kit["scan_pin"]),
    ("synchronizer", lambda path: re.search(r"sync\.u_cell\.u_first/", path.end)),
    ("reset bypass", lambda path: path.start == "rst_n" and path.mode == "shift"),
    ("request word", request_word),
    ("response word", response_word),
    ("crossing", lambda path: path.crossing),
    ("fabric reset", lambda path: path.start == "hresetn"),
    ("bus input", lambda path: path.start.startswith("ahb_")),
    ("bus output", lambda path: path.end.startswith("ahb_")),
    ("reference input", lambda path: path.start.startswith("ref_in_")),
    ("reference output", lambda path: path.end.startswith("ref_out_")),
    ("converter input", lambda path: path.start.startswith("rx_")),
    ("fft output", lambda path: path.end.startswith("fft_")),
    ("delay line", lambda path: re.match(r"u_core\.(u_input\.stream|u_ref\.line)\[", path.start)),
    ("SUM1", lambda path: re.search(r"\.u_mul_lane\d\.", path.start) and path.end.startswith("u_core.u_sum.")),
    ("MUL", lambda path: re.search(r"\.u_mul_lane\d\.u_(sum|carry)_reg\.", path.end)),
    ("GMUL", lambda path: re.search(r"\.u_grad_lane\d\.u_(sum|carry)_reg\.", path.end)),
    ("ACC", lambda path: re.search(r"\.u_acc\.total\[", path.end)),
    ("UPD", lambda path: path.start.startswith("u_core.u_train.update_step")),
    ("energy", lambda path: re.match(r"u_core\.u_train\.(err_)?energy\[", path.end)),
    ("fabric logic", lambda path: path.start.startswith("u_ahb.") and path.end.startswith("u_ahb.")),
)

# cause and closure of each kind and check, None where no rule knows
NOTES = {
    ("synchronizer", "setup"): (
        "a level from the other clock domain into the first stage of a two-stage synchronizer",
        "bounded by one period of the receiving clock, with no hold check, because the synchronizer "
        "resolves the level"),
    ("synchronizer reset", "setup"): (
        f"the reset of the synchronizer's own domain, which clears its stage through a gate in front of "
        f"D ({SPEC}, RTL structure)",
        "met"),
    ("synchronizer reset", "hold"): (
        f"the reset of the synchronizer's own domain, which clears its stage through a gate in front of "
        f"D ({SPEC}, RTL structure), against a minimum input delay of 0",
        "met"),
    ("reset synchronizer", "setup"): (
        "the asynchronous compute reset into the clear and preset pins of its synchronizer",
        "met, and removal is not timed because the synchronizer resolves the release or, in shift, is "
        "bypassed"),
    ("reset bypass", "setup"): (
        "in shift scan_mode bypasses the reset synchronizer, so rst_n reaches the reset logic of the "
        "compute flops directly",
        "met within the shift period"),
    ("reset bypass", "hold"): (
        "in shift rst_n reaches the reset logic of the compute flops directly, against a minimum input "
        "delay of 0",
        "met"),
    ("request word", "setup"): (
        "a held request word from the fabric side, copied once the synchronized request is seen",
        "bounded by one period of the receiving clock, and the word is held from the request to the "
        "acknowledge, so it has no hold check"),
    ("response word", "setup"): (
        "a held read word or response from the compute side, copied once the synchronized acknowledge "
        "is seen",
        "bounded by one period of the receiving clock, and the word is held from the acknowledge until "
        "the request falls, so it has no hold check"),
    ("crossing", "setup"): (None, None),
    ("crossing", "hold"): (None, None),
    ("scan input", "setup"): (
        "a scan input into the first flop of its chain, after half the period as input delay",
        "met"),
    ("scan input", "hold"): (
        "a scan input with only its port buffer before the first flop of its chain, against a minimum "
        "input delay of 0",
        "met"),
    ("scan output", "setup"): (
        "the last flop of a chain to its scan output, against half the period as output delay",
        "met"),
    ("scan output", "hold"): (
        "the last flop of a chain to its scan output, against a minimum output delay of 0",
        "met"),
    ("scan link", "setup"): (
        "a scan-chain link from one flop to the next flop's scan input",
        "met"),
    ("scan link", "hold"): (
        "a scan-chain link with no logic from one flop to the next flop's scan input, so hold rests on "
        "the clock skew between the two",
        "met"),
    ("fabric reset", "setup"): (
        "the fabric reset, synchronous to hclk, into the interface state, after the bus input delay "
        "(55% of the fabric period in func)",
        "met"),
    ("fabric reset", "hold"): (
        "the fabric reset through little logic to its flops, against a minimum input delay of 0",
        "met"),
    ("bus input", "setup"): (
        "an AHB-Lite input through the transfer decode, after the bus input delay (55% of the fabric "
        "period in func)",
        "met"),
    ("bus input", "hold"): (
        "an AHB-Lite input through its port buffer and the load mux of a held request word, against a "
        "minimum input delay of 0",
        "met"),
    ("bus output", "setup"): (
        "an AHB-Lite output from its flop, against the bus output delay (55% of the fabric period in "
        "func)",
        "met"),
    ("bus output", "hold"): (
        "an AHB-Lite output from its flop, against a minimum output delay of 0",
        "met"),
    ("reference input", "setup"): (
        "the reference input into its register, after half the period as input delay",
        "met"),
    ("reference input", "hold"): (
        "the reference input with only its port buffer before its register, against a minimum input "
        "delay of 0",
        "met"),
    ("reference output", "setup"): (
        f"the reference register in the west column drives ref_out_* on the east edge across the die "
        f"({SPEC}, Floorplan), against half the period as output delay",
        "met, and the seam between abutted instances is timed by the two-instance run"),
    ("reference output", "hold"): (
        "the reference register to ref_out_*, against a minimum output delay of 0",
        "met"),
    ("converter input", "setup"): (
        "a converter sample into the input register, after its input delay (35% of the period in func)",
        "met"),
    ("converter input", "hold"): (
        "a converter sample with only its port buffer before the input register, against a minimum "
        "input delay of 0",
        "met"),
    ("fft output", "setup"): (
        "the output register to fft_*, against its output delay (45% of the period in func)",
        "met"),
    ("fft output", "hold"): (
        "the output register to fft_*, against a minimum output delay of 0",
        "met"),
    ("delay line", "setup"): (
        "a step of the stream delay or the reference delay line",
        "met"),
    ("delay line", "hold"): (
        "a step of the stream delay or the reference delay line, with no logic between the two flops, "
        "so hold rests on the clock skew between them",
        "met"),
    ("SUM1", "setup"): (
        "the compression of a lane's carry-save products and its first carry-propagate add",
        f"met, because MUL leaves its products in carry-save form and holds no adder ({SPEC}, Pipeline)"),
    ("MUL", "setup"): (
        "a 12 by 12 product in carry-save form",
        f"met with no carry-propagate adder in the stage ({SPEC}, Pipeline)"),
    ("GMUL", "setup"): (
        "the error copy times a sample of the gradient history, in carry-save form",
        f"met, because each slice group has its own copy of the error ({SPEC}, Pipeline)"),
    ("ACC", "setup"): (
        "the gradient accumulator adding a carry-save product into the block sum",
        "met"),
    ("UPD", "setup"): (
        "the step of a slice group fanned out to each of its taps, then a variable shift and a "
        "saturating add into the tap register",
        "met, with the step registered once for each slice group"),
    ("energy", "setup"): (
        "the block error energy, both squared errors added into the running sum",
        f"met, because the squares are registered one edge ahead of their sum ({SPEC}, Pipeline)"),
    ("fabric logic", "setup"): (
        "AHB-Lite interface logic within hclk",
        "met"),
    ("fabric logic", "hold"): (
        "AHB-Lite interface logic within hclk",
        "met"),
    ("fanout at limit", "electrical"): (
        "fanout equal to the limit, which repair takes as met",
        "met at the limit"),
    ("scan enable", "electrical"): (
        "the scan-enable tree, which reaches every scan flop",
        None),
    ("clock buffer", "ir"): (
        "a clock buffer, which draws a high average current because it switches every cycle",
        None),
    ("stock rule", "drc"): (
        "a rule that stock blocks of the kit break too, as sign-off notes",
        "not judged by sign-off"),
}
REPAIR_BUFFER = re.compile(r"rebuffer\d+$")
HOLD_BUFFER = re.compile(r"hold\d+$")
PHYSICAL = re.compile(r"(FILLER|TAP|PHY|ANTENNA)_")


class Path:
    def __init__(self, kit, mode, check, start, end, slack):
        self.kit = kit
        self.mode = mode
        self.check = check
        self.start = start
        self.end = end
        self.end_pin = end.rsplit("/", 1)[1] if "/" in end else ""
        self.slack = slack
        self.crossing = False
        self.cells = []
        self.group = ""
        self.modes = [mode]

    def kind(self):
        for name, test in KINDS:
            if test(self):
                return name
        return "other"

    def notes(self):
        kind = self.kind()
        base = check_base(self.check)
        cause, closure = NOTES.get((kind, base), (None, None))
        if self.slack < 0:
            return kind, cause or NOT_CLASSIFIED, "open, fails sign-off"
        if cause is None:
            return kind, NOT_CLASSIFIED, "met, with no rule for its closure"
        buffers = []
        if self.cells:
            if base == "hold":
                held = sum(1 for cell in self.cells if HOLD_BUFFER.match(cell))
                buffers.append(counted(held, "hold buffer") if held else "no hold buffer")
            repaired = sum(1 for cell in self.cells if REPAIR_BUFFER.match(cell))
            if repaired:
                buffers.append(counted(repaired, "repair buffer"))
        if buffers and " with " in closure:
            closure += f". The path holds {' and '.join(buffers)}."
        elif buffers:
            closure += f", with {' and '.join(buffers)} on the path"
        return kind, cause, closure


def counted(number, noun):
    return f"{number} {noun}" if number == 1 else f"{number} {noun}s"


# readers
def read_text(folder, name):
    path = os.path.join(folder, name)
    if not os.path.isfile(path):
        fail(f"{name} is missing")
    with open(path, errors="replace") as file:
        return file.read().splitlines()


def read_report(folder):
    lines = read_text(folder, "report.json")
    try:
        report = json.loads("\n".join(lines))
    except json.JSONDecodeError as error:
        fail(f"report.json cannot be read: {error}")
    for key in ("name", "verdict", "version", "checks", "figures", "inputs"):
        if key not in report:
            fail(f"report.json has no {key}")
    for check in ("slack", "electrical", "antenna", "drc", "routing", "ir", "corners"):
        if check not in report["checks"]:
            fail(f"report.json has no check {check}")
    return report


def item(report, check, name):
    for entry in report["checks"][check].get("items", []):
        if entry.get("name") == name:
            return entry
    fail(f"report.json has no item {check}/{name}")


def items(report, check, prefix):
    return [entry for entry in report["checks"][check].get("items", []) if entry.get("name", "").startswith(prefix)]


def leading_number(text, where):
    match = re.match(r"\s*(-?\d+(?:\.\d+)?(?:e[-+]?\d+)?)", text)
    if not match:
        fail(f"{where}: no figure in '{text}'")
    return float(match.group(1))


def corner_roles(report):
    roles = {}
    for entry in items(report, "corners", "files/"):
        match = re.search(r"suit an? (slow|fast|typical) corner", entry.get("text", ""))
        if match:
            roles[match.group(1)] = entry["name"].split("/", 1)[1]
    for role in ("slow", "fast"):
        if role not in roles:
            fail(f"report.json names no {role} corner in its corners check")
    return roles["slow"], roles["fast"]


STARTPOINT = re.compile(r"^Startpoint: (\S+)(?: \((.*)\))?\s*$")
ENDPOINT = re.compile(r"^Endpoint: (\S+)(?: \((.*)\))?\s*$")
KIND_LINE = re.compile(r"^\s+\((.*)\)\s*$")
GROUP = re.compile(r"^Path Group: (.+?)\s*$")
TYPE = re.compile(r"^Path Type: (max|min)\s*$")
SLACK = re.compile(r"^\s+(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)\s*$")
PIN_LINE = re.compile(r"\s[v^] (\S+) \(")
CLOCKED = re.compile(r"clocked by (\S+)$")


def read_paths(folder, kit, mode, corner, check):
    name = f"timing/{mode}/{corner}/{check}.rpt"
    lines = read_text(folder, name)
    paths = []
    block = None

    def close(at):
        for key in ("end", "group", "type", "slack", "end_pin"):
            if key not in block:
                fail(f"{name} line {block['line']}: the path ends at line {at} without its {key.replace('_', ' ')}")
        path = Path(kit, mode, check, block["start"], block["end_pin"], block["slack"])
        path.group = block["group"]
        path.cells = block["cells"]
        clocks = [CLOCKED.search(block.get(side) or "") for side in ("start_kind", "end_kind")]
        path.crossing = all(clocks) and clocks[0].group(1) != clocks[1].group(1)
        if block["group"] == "asynchronous":
            path.check = "recovery" if block["type"] == "max" else "removal"
        paths.append(path)

    for number, line in enumerate(lines, 1):
        match = STARTPOINT.match(line)
        if match:
            if block is not None:
                close(number)
            block = {"start": match.group(1), "start_kind": match.group(2), "line": number, "cells": [],
                     "in_data": False}
            continue
        if block is None or "slack" in block:
            if line.strip() and block is None and not line.startswith("["):
                fail(f"{name} line {number}: text before the first path: {line.strip()}")
            continue
        match = ENDPOINT.match(line)
        if match:
            block["end"], block["end_kind"] = match.group(1), match.group(2)
            continue
        match = KIND_LINE.match(line)
        if match and "group" not in block:
            block["end_kind" if "end" in block else "start_kind"] = match.group(1)
            continue
        match = GROUP.match(line)
        if match:
            block["group"] = match.group(1)
            continue
        match = TYPE.match(line)
        if match:
            block["type"] = match.group(1)
            continue
        if "data arrival time" in line and "end_pin" not in block:
            if not block["cells"]:
                fail(f"{name} line {number}: data arrival with no path before it")
            block["end_pin"] = block["cells"][-1]
            block["cells"] = [pin.split("/")[0] for pin in block["cells"]]
            continue
        match = SLACK.match(line)
        if match:
            if "end_pin" not in block:
                fail(f"{name} line {number}: slack before the data arrival time")
            block["slack"] = float(match.group(1))
            continue
        if "slack" in line:
            fail(f"{name} line {number}: unreadable slack line: {line.strip()}")
        match = PIN_LINE.search(line)
        if match and "end_pin" not in block:
            pin = match.group(1)
            if block["in_data"]:
                block["cells"].append(pin)
            elif pin == block["start"] or pin.startswith(block["start"] + "/"):
                block["in_data"] = True
                block["cells"].append(pin)
    if block is None:
        fail(f"{name} holds no path")
    close(len(lines))
    return paths


def read_endpoints(folder, kit, mode, corner):
    name = f"timing/{mode}/{corner}/sta.tsv"
    ports = {}
    rows = []
    for number, line in enumerate(read_text(folder, name), 1):
        fields = line.split("\t")
        if fields[0] == "port":
            if len(fields) < 3 or fields[2] not in ("input", "output", "inout"):
                fail(f"{name} line {number}: unreadable port line")
            ports[fields[1]] = fields[2]
        elif fields[0] == "slack":
            if len(fields) != 7 or fields[1] not in ("max", "min"):
                fail(f"{name} line {number}: unreadable slack line")
            try:
                slack = float(fields[4])
            except ValueError:
                fail(f"{name} line {number}: unreadable slack {fields[4]}")
            rows.append((fields[2], slack, fields[5], fields[6]))
    if not ports or not rows:
        fail(f"{name} has no {'port' if not ports else 'slack'} lines")
    paths = []
    for check, slack, end, start in rows:
        start_name = start.split("/")[0]
        if start_name in ports or end in ports:
            paths.append(Path(kit, mode, check, start_name, end, slack))
    return ports, paths


def read_limit_report(folder, mode, corner, quantity):
    name = f"timing/{mode}/{corner}/max_{quantity}.rpt"
    lines = read_text(folder, name)
    rows = []
    for number, line in enumerate(lines, 1):
        fields = line.split()
        if len(fields) >= 5 and fields[-1] in ("(MET)", "(VIOLATED)"):
            try:
                limit, value, slack = (float(field) for field in fields[-4:-1])
            except ValueError:
                fail(f"{name} line {number}: unreadable line: {line.strip()}")
            rows.append({"pin": " ".join(fields[:-4]), "limit": limit, "value": value, "slack": slack,
                         "mode": mode, "corner": corner})
        elif line.strip() and not re.match(r"^(max \w+|Pin\s.*|-+)$", line.strip()):
            fail(f"{name} line {number}: unreadable line: {line.strip()}")
    return rows


# formatting
def time_text(kit, value, sign=True):
    number = value * kit["scale"]
    text = f"{number:+.{kit['digits']}f}" if sign else f"{number:.{kit['digits']}f}"
    return f"{text} {kit['unit']}"


def literal(text):
    return f"``{text}``"


def table(title, header, rows):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        for index, cell in enumerate(row):
            lines.append((("   * - " if index == 0 else "     - ") + str(cell)).rstrip())
    return lines + [""]


def path_rows(kit, paths, extra=None):
    rows = []
    previous = None
    for path in paths:
        kind, cause, closure = path.notes()
        if (kind, cause, closure) == previous:
            shown = ("as above", "as above")
        else:
            shown = (cause, closure)
        previous = (kind, cause, closure)
        row = ([extra(path)] if extra else []) + [literal(path.start), literal(path.end),
                                                  time_text(kit, path.slack), kind, *shown]
        rows.append(row)
    return rows


def worst(paths, count=ROWS):
    return sorted(paths, key=lambda path: path.slack)[:count]


def parse_cross_check(report, paths, mode, corner, check):
    kinds = ("setup", "output_setup", "recovery") if check == "setup" else ("hold", "output_hold", "removal")
    figures = []
    for kind in kinds:
        for entry in items(report, "slack", f"{kind}/{mode}/{corner}"):
            if entry["name"] == f"{kind}/{mode}/{corner}":
                figures.append(leading_number(entry.get("text", ""), f"report.json slack/{entry['name']}"))
    if not figures:
        fail(f"report.json has no {check} item for {mode}/{corner}")
    parsed = min(path.slack for path in paths)
    if abs(parsed - min(figures)) > max(6e-5, 1e-4 * abs(min(figures))):
        fail(f"timing/{mode}/{corner}/{check}.rpt: worst slack {parsed} differs from report.json's {min(figures)}")


def interface_of(port):
    base = port.split("[")[0]
    for name, patterns in INTERFACES:
        if any(fnmatch.fnmatchcase(base, pattern) for pattern in patterns):
            return name
    return None


def merge_modes(paths):
    merged = {}
    for path in paths:
        key = (path.check, path.start, path.end)
        if key not in merged or path.slack < merged[key].slack - 5e-7:
            merged[key] = path
        elif abs(path.slack - merged[key].slack) <= 5e-7 and path.mode not in merged[key].modes:
            merged[key].modes.append(path.mode)
    return list(merged.values())


def provenance(folder, report):
    stamp = datetime.datetime.fromtimestamp(os.path.getmtime(os.path.join(folder, "report.json")),
                                            datetime.timezone.utc)
    layout = [digest for path, digest in report["inputs"].items() if path.endswith("layout/final.def")]
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    committed = ""
    try:
        head = subprocess.run(["git", "-C", root, "rev-parse", "--short", "HEAD"], capture_output=True,
                              text=True, check=True).stdout.strip()
        tracked = [path for path in report["inputs"] if not path.startswith("build/")]
        differ = []
        for path in tracked:
            shown = subprocess.run(["git", "-C", root, "show", f"HEAD:{path}"], capture_output=True)
            if shown.returncode or hashlib.sha256(shown.stdout).hexdigest() != report["inputs"][path]:
                differ.append(literal(path))
        if differ:
            named = ", ".join(differ[:3]) + (f" and {len(differ) - 3} more" if len(differ) > 3 else "")
            verb = "differs" if len(differ) == 1 else "differ"
            committed = f" Of its {len(tracked)} source inputs, {named} {verb} from commit {head}."
        else:
            committed = f" Its {len(tracked)} source inputs are those of commit {head}."
    except (OSError, subprocess.CalledProcessError):
        committed = " The source inputs were not compared with a commit."
    text = (f"the sign-off run of {literal(report['name'])} in {literal(folder)}, whose report was "
            f"written at {stamp:%Y-%m-%d %H:%M} UTC by sign-off {report['version']} with the verdict "
            f"SIGNOFF {report['verdict']}")
    if layout:
        text += f", on the layout whose ``final.def`` has the SHA-256 {layout[0][:12]}"
    return text + "." + committed


# classes
def timing_classes(folder, report, kit, slow, fast):
    reports = {}
    for mode in MODES:
        for corner, check in ((slow, "setup"), (fast, "hold")):
            paths = read_paths(folder, kit, mode, corner, check)
            parse_cross_check(report, paths, mode, corner, check)
            reports[(mode, check)] = paths
    sections = []
    header = ["Start", "End", "Slack", "Kind", "Cause", "Closure"]
    sections.append(table(f"Setup in func at {slow}", header, path_rows(kit, worst(reports[("func", "setup")]))))
    sections.append(table(f"Hold in func at {fast}", header, path_rows(kit, worst(reports[("func", "hold")]))))
    shift = worst(reports[("shift", "setup")]) + worst(reports[("shift", "hold")])
    sections.append(table(f"Shift, setup at {slow} and hold at {fast}", ["Check"] + header,
                          path_rows(kit, shift, lambda path: path.check)))

    labels = {}
    fabric = []
    for check in ("setup", "hold"):
        within = [path for path in reports[("func", check)] if path.group == "hclk" and not path.crossing]
        if not within:
            fail(f"the func {check} report holds no path of the hclk group")
        for path in worst(within):
            labels[id(path)] = f"{check} within hclk"
            fabric.append(path)
    crossings = [path for check in ("setup", "hold") for path in reports[("func", check)] if path.crossing]
    for path in worst(crossings):
        labels[id(path)] = f"{path.check}, crossing"
        fabric.append(path)
    sections.append(table("Paths of the hclk domain in func", ["Paths"] + header,
                          path_rows(kit, fabric, lambda path: labels[id(path)])))

    port_paths = []
    for mode in MODES:
        for corner, check in ((slow, "setup"), (fast, "hold")):
            ports, paths = read_endpoints(folder, kit, mode, corner)
            for path in paths:
                if check_base(path.check) == check:
                    path.port = path.end if path.end in ports else path.start
                    port_paths.append(path)
    merged = merge_modes(port_paths)
    chosen = []
    for interface, _ in INTERFACES:
        for check in ("setup", "hold"):
            paths = [path for path in merged if interface_of(path.port) == interface and check_base(path.check) == check]
            if not paths:
                fail(f"the endpoint tables hold no {check} path at a port of the {interface} interface")
            chosen += worst(paths)
    rows = path_rows(kit, chosen, lambda path: f"{interface_of(path.port)}, {path.check} ({', '.join(path.modes)})")
    sections.append(table(f"Port paths by interface, setup at {slow} and hold at {fast}", ["Interface"] + header,
                          rows))
    summary = {key: worst(paths, 1)[0] for key, paths in reports.items()}
    return sections, summary


def check_base(check):
    return "hold" if check in ("hold", "output hold", "removal") else "setup"


def electrical_class(folder, report, kit, corners):
    rows = []
    notes = []
    for quantity in ("slew", "capacitance", "fanout"):
        found = []
        for mode in MODES:
            for corner in corners:
                entries = read_limit_report(folder, mode, corner, quantity)
                listed = items(report, "electrical", f"{quantity}/{mode}/{corner}")
                if entries and not listed:
                    fail(f"report.json has no electrical item {quantity}/{mode}/{corner}")
                if listed and not entries:
                    fail(f"timing/{mode}/{corner}/max_{quantity}.rpt is empty, but sign-off judged {quantity}")
                found += entries
        if not found:
            limited = [note for note in report["checks"]["electrical"].get("notes", []) if quantity in note]
            if not limited:
                fail(f"no {quantity} report holds a pin, and sign-off gives no reason")
            notes.append(f"No {quantity} limit applies, because sign-off notes that {limited[0]}.")
            continue
        by_pin = {}
        for entry in sorted(found, key=lambda entry: entry["value"] / entry["limit"], reverse=True):
            first = by_pin.setdefault(entry["pin"], dict(entry, places=[]))
            if abs(entry["value"] / entry["limit"] - first["value"] / first["limit"]) < 1e-9:
                first["places"].append((entry["mode"], entry["corner"]))
        for entry in list(by_pin.values())[:ROWS]:
            rows.append(electrical_row(kit, quantity, entry, corners))
    return table("Slew, capacitance and fanout, worst against the limit",
                 ["Quantity", "Pin", "Mode and corner", "Value", "Limit", "Cause", "Closure"], rows), notes


def places_text(places, corners):
    modes = [mode for mode in MODES if any(place[0] == mode for place in places)]
    seen = [corner for corner in corners if any(place[1] == corner for place in places)]
    return f"{', '.join(modes)} at {'every corner' if len(seen) == len(corners) else ', '.join(seen)}"


def electrical_row(kit, quantity, entry, corners):
    share = entry["value"] / entry["limit"]
    pin = entry["pin"].rsplit("/", 1)[-1]
    if quantity == "fanout" and entry["value"] >= entry["limit"]:
        cause, closure = NOTES[("fanout at limit", "electrical")]
    elif pin in (kit["enable_pin"],):
        cause, closure = NOTES[("scan enable", "electrical")]
    else:
        cause, closure = NOT_CLASSIFIED, None
    if entry["slack"] < 0:
        closure = "open, over the limit"
    elif closure is None:
        closure = f"needs nothing, at {100 * share:.0f}% of the limit"
    if quantity == "slew":
        value, limit = time_text(kit, entry["value"], False), time_text(kit, entry["limit"], False)
    elif quantity == "capacitance":
        value, limit = f"{entry['value']:.4g} fF", f"{entry['limit']:.4g} fF"
    else:
        value, limit = f"{entry['value']:.0f}", f"{entry['limit']:.0f}"
    return [quantity, literal(entry["pin"]), places_text(entry["places"], corners), value, limit, cause, closure]


def antenna_class(folder, report):
    check = report["checks"]["antenna"]
    rows = []
    if check.get("status") == "n/a":
        reason = "; ".join(check.get("notes", [])) or "no reason given"
        rows.append(["antenna check", "not applicable", f"sign-off notes that {reason}", "needs nothing"])
    else:
        entry = item(report, "antenna", "nets")
        count = leading_number(entry.get("text", ""), "report.json antenna/nets")
        lines = read_text(folder, "antenna/antenna.log")
        found = [line for line in lines if re.search(r"Found \d+ (net|pin) violations", line)]
        if len(found) != 2:
            fail("antenna/antenna.log has no count of net and pin violations")
        counts = ", ".join(re.search(r"Found (\d+ \w+) violations", line).group(1) for line in found)
        rows.append(["nets breaking a rule", f"{count:.0f} ({counts} in the checker's log)",
                     "none found" if count == 0 else NOT_CLASSIFIED,
                     "needs nothing" if count == 0 else "open"])
    return table("Antennas", ["Item", "Figure", "Cause", "Closure"], rows)


def drc_class(folder, report):
    rows = []
    for name in ("rules", "shorts", "opens"):
        entry = item(report, "routing", name)
        count = leading_number(entry["text"], f"report.json routing/{name}")
        rows.append([f"routing {name}", entry["text"], "none found" if count == 0 else NOT_CLASSIFIED,
                     "needs nothing" if count == 0 else "open"])
    deck = item(report, "drc", "deck")
    judged = report["figures"].get("drc_violations")
    if judged is None:
        fail("report.json has no figure drc_violations")
    rows.append(["deck, judged markers", f"{judged:.0f}, {deck['text'].split(';')[0]}",
                 "none found" if judged == 0 else NOT_CLASSIFIED, "needs nothing" if judged == 0 else "open"])

    markers = collections.Counter()
    descriptions = {}
    databases = sorted(name for name in os.listdir(os.path.join(folder, "drc")) if name.endswith(".lyrdb")) \
        if os.path.isdir(os.path.join(folder, "drc")) else []
    if not databases:
        fail("drc/ holds no marker database")
    for name in databases:
        try:
            root = ElementTree.parse(os.path.join(folder, "drc", name)).getroot()
        except ElementTree.ParseError as error:
            fail(f"drc/{name} cannot be read: {error}")
        for category in root.iter("category"):
            descriptions.setdefault(category.findtext("name"), category.findtext("description") or "")
        if not deck["text"].rstrip().endswith("violations.txt"):
            for marker in root.iter("item"):
                markers[(marker.findtext("category") or "").strip("'")] += 1
    if deck["text"].rstrip().endswith("violations.txt"):
        for number, line in enumerate(read_text(folder, "drc/violations.txt"), 1):
            fields = line.split()
            if len(fields) != 5:
                fail(f"drc/violations.txt line {number}: unreadable line: {line.strip()}")
            markers[fields[0]] += 1
    stock = report["figures"].get("drc_stock_markers", 0)
    total = sum(markers.values())
    for rule, count in markers.most_common(ROWS):
        if rule not in descriptions:
            fail(f"no marker database of drc/ describes rule {rule}")
        if judged == 0 and stock == total:
            cause, closure = NOTES[("stock rule", "drc")]
        else:
            cause, closure = NOT_CLASSIFIED, "open" if judged else "needs nothing"
        rows.append([f"rule {literal(rule)}", f"{count} markers ({descriptions[rule].strip()})", cause, closure])
    return table("DRC", ["Item", "Figure", "Cause", "Closure"], rows)


def ir_class(folder, report):
    drops = items(report, "ir", "drop/")
    if not drops:
        fail("report.json has no ir drop item")
    supplies = {}
    for entry in drops:
        rail = entry["name"].split("/", 1)[1]
        for line in read_text(folder, f"ir/{rail}.log"):
            match = re.match(r"Supply voltage\s*:\s*(\S+) V", line)
            if match:
                supplies[rail] = float(match.group(1))
        if rail not in supplies:
            fail(f"ir/{rail}.log gives no supply voltage")
    reference = max(supplies.values())
    rows = []
    for entry in drops:
        rail = entry["name"].split("/", 1)[1]
        percent = leading_number(entry["text"], f"report.json ir/{entry['name']}")
        limit = re.search(r"at most ([\d.]+)", entry["text"])
        if not limit:
            fail(f"report.json ir/{entry['name']} gives no limit")
        lines = read_text(folder, f"ir/{rail}.voltage.csv")
        if not lines or not lines[0].startswith("Instance,") or not lines[0].endswith(",Voltage"):
            fail(f"ir/{rail}.voltage.csv has no header of instance and voltage")
        worst_drop = {}
        for number, line in enumerate(lines[1:], 2):
            fields = line.split(",")
            try:
                drop = abs(supplies[rail] - float(fields[-1]))
            except (ValueError, IndexError):
                fail(f"ir/{rail}.voltage.csv line {number}: unreadable line: {line.strip()}")
            worst_drop[fields[0]] = max(worst_drop.get(fields[0], 0.0), drop)
        if not worst_drop:
            fail(f"ir/{rail}.voltage.csv holds no node")
        named = re.search(r" at (\S+) \(", entry["text"])
        if not named or named.group(1) not in worst_drop:
            fail(f"report.json ir/{entry['name']} names no instance of ir/{rail}.voltage.csv")
        ranked = sorted((pair for pair in worst_drop.items() if not PHYSICAL.match(pair[0])),
                        key=lambda pair: (-pair[1], pair[0] != named.group(1)))
        first = len(rows)
        for instance, drop in ranked[:ROWS]:
            share = 100 * drop / reference
            if instance.startswith("clkbuf"):
                cause = NOTES[("clock buffer", "ir")][0]
            else:
                cause = NOT_CLASSIFIED
            if entry.get("status") == "pass":
                closure = f"needs nothing, at {100 * share / float(limit.group(1)):.0f}% of the limit"
            else:
                closure = "open, over the limit"
            rows.append([rail, literal(instance), f"{1000 * drop:.2f} mV ({share:.2f}%)",
                         f"{limit.group(1)}%", cause, closure])
        rows[first][2] += f", sign-off {percent:.2f}%"
    return table("Static IR drop per rail, worst instances that draw current",
                 ["Rail", "Instance", "Drop", "Limit", "Cause", "Closure"], rows)


def summary_paragraph(report, kit, summary, notes, slow, fast):
    failed = [f"{name}/{entry['name']}" for name in ("slack", "electrical", "antenna", "drc", "routing", "ir")
              for entry in report["checks"][name].get("items", []) if entry.get("status") == "fail"]
    setup, hold = summary[("func", "setup")], summary[("func", "hold")]
    shift_setup, shift_hold = summary[("shift", "setup")], summary[("shift", "hold")]
    text = [f"Sign-off gave {literal(report['name'])} the verdict SIGNOFF {report['verdict']}."]
    if failed:
        text.append(f"{counted(len(failed), 'item')} of the classes below fail sign-off "
                    f"({', '.join(failed)}).")
    else:
        text.append("Every item of the classes below passes.")
    text.append(f"The worst setup slack in func is {time_text(kit, setup.slack)} at {slow}, from "
                f"{literal(setup.start)} to {literal(setup.end)} ({setup.kind()}), and the worst hold slack is "
                f"{time_text(kit, hold.slack)} at {fast}, from {literal(hold.start)} to {literal(hold.end)} "
                f"({hold.kind()}).")
    text.append(f"In shift the worst setup slack is {time_text(kit, shift_setup.slack)} and the worst hold "
                f"slack is {time_text(kit, shift_hold.slack)}.")
    text.append("Each class lists its worst three paths or items. A path report keeps the worst five paths "
                "of each path group, and the endpoint table, from which the port paths come, keeps the worst "
                "path of each endpoint, so a port path that ends where a register path is worse is not listed.")
    text.extend(notes)
    return wrap(" ".join(text))


def wrap(text, width=78):
    lines, line = [], ""
    for word in text.split():
        if line and len(line) + 1 + len(word) > width:
            lines.append(line)
            line = word
        else:
            line = f"{line} {word}" if line else word
    return lines + [line, ""]


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: closure_record.py SIGNOFF_FOLDER RECORD.rst")
    folder, output = sys.argv[1:3]
    try:
        report = read_report(folder)
        kit_name = report["name"].split("_")[1] if report["name"].count("_") else ""
        if kit_name not in KITS:
            fail(f"report.json names {report['name']}, of no known kit")
        kit = KITS[kit_name]
        slow, fast = corner_roles(report)
        corners = sorted({entry["name"].split("/")[-1] for entry in items(report, "slack", "setup/")})
        timing, summary = timing_classes(folder, report, kit, slow, fast)
        electrical, notes = electrical_class(folder, report, kit, corners)
        antenna = antenna_class(folder, report)
        drc = drc_class(folder, report)
        ir = ir_class(folder, report)
    except RecordError as error:
        sys.exit(f"closure_record: error: {folder}: {error}")

    for note in report["checks"]["drc"].get("notes", []):
        notes.append(f'Sign-off notes for DRC "{note}".')
    title = f"Closure of {report['name']} by class"
    command = " ".join(["python3"] + sys.argv)
    lines = [title, "=" * len(title), ""]
    lines += wrap(f"This record is generated by ``{command}`` from {provenance(folder, report)} "
                  "Rerun the command after each sign-off instead of editing the record.")
    lines += summary_paragraph(report, kit, summary, notes, slow, fast)
    for section in timing + [electrical, antenna, drc, ir]:
        lines += section
    with open(output, "w") as file:
        file.write("\n".join(lines).rstrip("\n") + "\n")
    print(f"closure_record: wrote {output} from {folder}")


if __name__ == "__main__":
    main()
