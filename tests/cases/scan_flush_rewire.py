#!/usr/bin/env python3
# The first flop of chain 3 takes its scan input from the net that feeds the
# last flop of chain 5, so scan_out[3] shows chain 5's pattern and scan_in[3]
# reaches nothing.

import re
import sys

netlist, chains, data_pin, out = sys.argv[1:5]

ends = {}
for line in open(chains):
    index, length, _, first, last = line.split()
    ends[int(index)] = (first, last)
if 3 not in ends or 5 not in ends:
    sys.exit("scan_flush_rewire: chains 3 and 5 are not in the chain list")

text = open(netlist).read()


def statement(name):
    pattern = re.compile(r"^\s*\S+\s+\\?" + re.escape(name) + r"\s*\((.*?)\);", re.S | re.M)
    match = pattern.search(text)
    if not match:
        sys.exit(f"scan_flush_rewire: no instance {name}")
    return match


def scan_input(match):
    pin = re.search(r"\." + data_pin + r"\(\s*(.*?)\s*\)\s*[,)]", match.group(1) + ")", re.S)
    if not pin:
        sys.exit(f"scan_flush_rewire: no {data_pin} connection in {match.group(0)[:80]}")
    return pin


victim = statement(ends[3][0])
source = scan_input(statement(ends[5][1])).group(1)
# an escaped name ends at white space
if source.startswith("\\"):
    source += " "
body = victim.group(1)
old = scan_input(victim)
body = body[:old.start(1)] + source + body[old.end(1):]
text = text[:victim.start(1)] + body + text[victim.end(1):]
open(out, "w").write(text)
print(f"scan_flush_rewire: {ends[3][0]} now takes {data_pin} from {source.strip()}")
