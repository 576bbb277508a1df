#!/usr/bin/env python3
import re
import sys

SHARED = {"clk", "hclk", "scan_en", "scan_mode"}
SEAM = {"ref_out_data": "ref_in_data", "ref_out_start": "ref_in_start"}


def ports(netlist, top):
    text = open(netlist).read()
    module = re.search(rf"^\s*module\s+{top}\s*\((.*?)\)\s*;(.*?)^\s*endmodule", text, re.S | re.M)
    if not module:
        sys.exit(f"wrappers: no module {top} in {netlist}")
    found = []
    for direction, width, names in re.findall(r"^\s*(input|output)\s*(\[\s*\d+\s*:\s*\d+\s*\])?\s*([^;]+);",
                                              module.group(2), re.M):
        for name in names.split(","):
            found.append((direction, width.replace(" ", ""), name.strip()))
    if not found:
        sys.exit(f"wrappers: module {top} in {netlist} declares no ports")
    return found


def instance(cell, name, connections):
    pins = ",\n    ".join(f".{pin}({net})" for pin, net in connections)
    return f"  {cell} {name} (\n    {pins}\n  );\n"


# one instance with the macro's own ports, to time its view
def view(declared, top):
    lines = [f"module {top}_view ({', '.join(name for _, _, name in declared)});\n"]
    lines += [f"  {direction} {width + ' ' if width else ''}{name};\n" for direction, width, name in declared]
    lines.append(instance(top, "u_macro", [(name, name) for _, _, name in declared]))
    lines.append("endmodule\n")
    return "".join(lines)


# Two abutted instances of a row. The reference leaves the west instance's
# east edge and enters the east instance's west edge. Clocks and scan
# controls are shared, and every other port is the instance's own.
def pair(declared, top):
    names = {name for _, _, name in declared}
    missing = (set(SEAM) | set(SEAM.values()) | SHARED) - names
    if missing:
        sys.exit(f"wrappers: the macro has no port {' '.join(sorted(missing))}")
    width = {name: width for _, width, name in declared}

    top_ports = []
    wires = []
    west = []
    east = []
    for direction, bits, name in declared:
        if name in SHARED:
            top_ports.append((direction, bits, name))
            west.append((name, name))
            east.append((name, name))
        elif name in SEAM:
            seam = "seam_" + name[len("ref_out_"):]
            wires.append((bits, seam))
            west.append((name, seam))
            east.append((name, name))
            top_ports.append((direction, bits, name))
        elif name in SEAM.values():
            top_ports.append((direction, bits, name))
            west.append((name, name))
            east.append((name, "seam_" + name[len("ref_in_"):]))
        else:
            top_ports.append((direction, bits, "west_" + name))
            top_ports.append((direction, bits, "east_" + name))
            west.append((name, "west_" + name))
            east.append((name, "east_" + name))

    lines = [f"module {top}_pair ({', '.join(name for _, _, name in top_ports)});\n"]
    lines += [f"  {direction} {bits + ' ' if bits else ''}{name};\n" for direction, bits, name in top_ports]
    lines += [f"  wire {bits + ' ' if bits else ''}{name};\n" for bits, name in wires]
    lines.append(instance(top, "u_west", west))
    lines.append(instance(top, "u_east", east))
    lines.append("endmodule\n")
    return "".join(lines)


def main():
    kind, netlist, top, out = sys.argv[1:5]
    declared = ports(netlist, top)
    text = view(declared, top) if kind == "view" else pair(declared, top) if kind == "pair" else None
    if text is None:
        sys.exit(f"wrappers: unknown kind {kind}")
    with open(out, "w") as file:
        file.write(text)


if __name__ == "__main__":
    main()
