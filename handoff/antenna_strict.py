"""The kit's antenna deck in a stricter copy, on a final GDS.

IHP's antenna deck counts any diffusion that a net reaches as protection
from the first layer up, so a driver that joins the gates only on a higher
metal protects them on the lower layers too. The copy written here counts a
driver or a diode on a layer only where the metal up to that layer joins it
to the gate, and no other protection (specification, Antennas at the pins).
It runs with KLayout on the whole GDS, the instances' own cells and wires
included, and fails on any marked gate, on a run that ends without its
report, and on a report that lacks a rule of the deck.

usage: antenna_strict.py GDS TOPCELL OUTDIR [THREADS]
"""

import os
import re
import subprocess
import sys
import xml.etree.ElementTree as ET

TIME_LIMIT_S = 3 * 3600
METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
VIAS = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]
# the deck's cumulative figure behind each metal's rule
CUMULATIVE = {"Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3", "Metal4": "sum_m1_m4",
              "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1", "TopMetal2": "sum_m1_tm2"}
RULES = ["Ant.a", "Ant.c", "Ant.g", "Ant.h", "Ant.i"] + [f"Ant.{kind}_{metal}" for metal in METALS for kind in "be"] + [
    f"Ant.{kind}_{via}" for via in VIAS for kind in "df"]


def fail(message):
    print(f"antenna_strict: FAIL: {message}")
    sys.exit(1)


def strict_deck(deck_dir):
    text = open(os.path.join(deck_dir, "antenna.drc")).read()
    # each edit must meet exactly the line that it was written for
    edits = [
        # no net counts as having a diode, so each is held to the ratio without one
        (re.escape("area(d) > 0.16 ? 1 : 0"), lambda match: "0"),
        # each layer's ratio is evaluated with the diffusion that its net reaches up to that layer
        (re.escape("{ var =>"), lambda match: '{ "d" => diode, var =>'),
        # and a layer whose net reaches a diffusion of more than 0.16 um2 adds nothing
        (re.escape("area(#{var})"), lambda match: "area(d) > 0.16 ? 0 : " + match.group(0)),
        # the deck's own folder, for the rule values that it reads
        (r"(?m)^ *script_dir = .*$", lambda match: f"script_dir = '{deck_dir}'"),
    ]
    for pattern, replace in edits:
        text, count = re.subn(pattern, replace, text)
        if count != 1:
            fail(f"the kit's antenna deck has {count} places for the edit {pattern!r}, not one")
    return text


def main():
    if len(sys.argv) not in (4, 5):
        sys.exit(__doc__)
    gds, top, out = os.path.abspath(sys.argv[1]), sys.argv[2], os.path.abspath(sys.argv[3])
    threads = sys.argv[4] if len(sys.argv) == 5 else "1"
    if not os.path.isfile(gds):
        fail(f"no GDS {gds}")
    pdk = os.environ.get("PDK_ROOT")
    if not pdk:
        fail("PDK_ROOT is not set")
    deck_dir = os.path.join(pdk, "ihp-sg13g2", "libs.tech", "klayout", "tech", "drc", "rule_decks")
    os.makedirs(out, exist_ok=True)
    deck = os.path.join(out, "strict.drc")
    report = os.path.join(out, "antenna.lyrdb")
    log = os.path.join(out, "antenna.log")
    open(deck, "w").write(strict_deck(deck_dir))
    if os.path.exists(report):
        os.remove(report)
    command = ["klayout", "-b", "-r", deck, "-rd", f"input={gds}", "-rd", f"topcell={top}", "-rd",
               f"report={report}", "-rd", f"threads={threads}"]
    try:
        with open(log, "w") as stream:
            status = subprocess.run(command, cwd=out, stdout=stream, stderr=subprocess.STDOUT,
                                    timeout=TIME_LIMIT_S).returncode
    except subprocess.TimeoutExpired:
        fail(f"the deck had not ended after {TIME_LIMIT_S} s, see {log}")
    if status != 0:
        fail(f"the deck ended with status {status}, see {log}")
    if not os.path.isfile(report):
        fail(f"the deck wrote no report, see {log}")
    try:
        root = ET.parse(report).getroot()
    except ET.ParseError as error:
        fail(f"the report {report} can't be read: {error}")
    if root.findtext("top-cell") != top:
        fail(f"the report is of cell {root.findtext('top-cell')!r}, not {top}")
    categories = {category.findtext("name") for category in root.iter("category")}
    missing = [rule for rule in RULES if rule not in categories]
    if missing:
        fail(f"the report lacks the rules {' '.join(missing)}")
    items = root.find("items")
    if items is None:
        fail("the report has no list of markers")
    markers = {}
    for item in items:
        category = item.findtext("category", "").strip("'")
        markers.setdefault(category, []).append(item)
    total = sum(len(found) for found in markers.values())
    print(f"antenna_strict: {gds} ({top}): {len(RULES)} rules, {total} markers")
    for category, found in sorted(markers.items(), key=lambda entry: RULES.index(entry[0])
                                  if entry[0] in RULES else len(RULES)):
        key = CUMULATIVE.get(category.split("_", 1)[-1])
        print(f"antenna_strict: {category}: {len(found)} gates")
        for item in found:
            text = " ".join((value.text or "").strip() for value in item.iter("value"))
            where = re.search(r"polygon: \(([-\d.]+),([-\d.]+)", text)
            ratio = re.search(rf"\[#{key}\] float: ([-\d.e+]+)", text) if key else None
            print(f"antenna_strict:   gate at {','.join(where.groups()) if where else text[:80]}"
                  f"{f', ratio {float(ratio.group(1)):.1f}' if ratio else ''}")
    if total:
        fail(f"{total} markers on {gds}")
    print("antenna_strict: PASS")


main()
