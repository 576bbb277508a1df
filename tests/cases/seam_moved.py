"""A row whose east instance stands one placement site east of the seam."""
import re
import sys

text = open(sys.argv[1]).read()
moved = re.sub(r"(- u_east teq .*?(?:FIXED|PLACED|FIRM) \( )(-?\d+)", lambda m: m.group(1) + str(int(m.group(2)) + 54), text, count=1)
open(sys.argv[2], "w").write(moved)
