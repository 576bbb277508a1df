"""A view whose VSS pin has lost its last window."""
import re
import sys

text = open(sys.argv[1]).read()
pin = re.search(r"PIN VSS\n.*?END VSS", text, re.S)
rects = list(re.finditer(r"\n\s*RECT[^;]*;", pin.group(0))) if pin else []
if len(rects) < 2:
    sys.exit("supply_windows_missing: no VSS windows")
last = rects[-1]
open(sys.argv[2], "w").write(text[:pin.start() + last.start()] + text[pin.start() + last.end():])
