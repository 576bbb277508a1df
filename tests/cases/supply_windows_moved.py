"""A view whose first VDD window lies 0.1 um along the top strap from its crossing."""
import re
import sys
from decimal import Decimal

text = open(sys.argv[1]).read()
pin = re.search(r"PIN VDD\n.*?END VDD", text, re.S)
rect = re.search(r"RECT\s+(\S+) (\S+) (\S+) (\S+) ;", pin.group(0)) if pin else None
if not rect:
    sys.exit("supply_windows_moved: no VDD window")
x1, y1, x2, y2 = (Decimal(value) for value in rect.groups())
if x2 - x1 < y2 - y1:
    moved = f"RECT  {x1} {y1 + Decimal('0.1')} {x2} {y2 + Decimal('0.1')} ;"
else:
    moved = f"RECT  {x1 + Decimal('0.1')} {y1} {x2 + Decimal('0.1')} {y2} ;"
start = pin.start() + rect.start()
open(sys.argv[2], "w").write(text[:start] + moved + text[pin.start() + rect.end():])
