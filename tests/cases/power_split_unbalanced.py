"""usage: power_split_unbalanced.py INSTANCES.tsv OUT.tsv

Copies a power table with one instance whose total no longer equals the sum
of its internal, switching and leakage power."""

import sys

source, target = sys.argv[1:3]
lines = open(source).read().splitlines()
for index, line in enumerate(lines[1:], 1):
    field = line.split("\t")
    if float(field[5]) > 0:
        field[5] = repr(float(field[5]) * 2)
        lines[index] = "\t".join(field)
        print(f"power_split_unbalanced: total of {field[0]} doubled")
        break
else:
    sys.exit("power_split_unbalanced: no instance with power")
open(target, "w").write("\n".join(lines) + "\n")
