#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBoOdDhH][0-9a-fA-FxXzZ_]+|\d+|//[^\n]*|/\*.*?\*/|\S", re.S)
MODEL = re.compile(r"^\s*module\s+(\w+)\s*(?:\((.*?)\))?\s*;(.*?)^\s*endmodule", re.S | re.M)


# output pins of every cell, and the one-input cells that buffer or invert
def read_models(paths):
    outputs = {}
    repeaters = {}
    for path in paths:
        for name, _, body in MODEL.findall(pathlib.Path(path).read_text()):
            pins = {"input": [], "output": []}
            for direction, names in re.findall(r"^\s*(input|output)\s+([^;]+);", body, re.M):
                pins[direction] += [pin.strip() for pin in names.split(",")]
            outputs[name] = set(pins["output"])
            gates = re.findall(r"^\s*(buf|not|and|or|nand|nor|xor|xnor|\w+)\s*(?:#\S+\s*)?\(", body, re.M)
            gates = [gate for gate in gates if gate not in ("specify", "if", "ifnone")]
            if len(pins["input"]) == 1 and len(pins["output"]) == 1 and gates in (["buf"], ["not"]):
                repeaters[name] = (pins["input"][0], gates[0] == "not")
    return outputs, repeaters


def tokens(text):
    for token in TOKEN.findall(text):
        if token.startswith("//") or token.startswith("/*"):
            continue
        yield token[1:] if token.startswith("\\") else token


# instances as {name: (cell, {pin: net})}, assign statements and port directions
def read_netlist(path, top):
    stream = list(tokens(pathlib.Path(path).read_text()))
    position = 0

    def take():
        nonlocal position
        position += 1
        return stream[position - 1]

    def expression():
        name = take()
        if name == "{":
            parts = []
            while stream[position] != "}":
                parts.append(expression())
                if stream[position] == ",":
                    take()
            take()
            return "{" + ",".join(parts) + "}"
        if position < len(stream) and stream[position] == "[":
            take()
            index = take()
            if stream[position] == ":":
                take()
                index += ":" + take()
            take()
            return f"{name}[{index}]"
        return name

    while position < len(stream) and not (stream[position] == "module" and stream[position + 1] == top):
        position += 1
    if position >= len(stream):
        sys.exit(f"scan_chains: no module {top} in {path}")
    while take() != ";":
        pass

    instances = {}
    aliases = []
    ports = {}
    while position < len(stream):
        word = take()
        if word == "endmodule":
            break
        if word in ("input", "output", "inout", "wire"):
            width = None
            if stream[position] == "[":
                take()
                high = int(take())
                take()
                low = int(take())
                take()
                width = (high, low)
            while True:
                name = take()
                if word != "wire":
                    if width:
                        for bit in range(min(width), max(width) + 1):
                            ports[f"{name}[{bit}]"] = word
                    else:
                        ports[name] = word
                if take() == ";":
                    break
            continue
        if word == "assign":
            left = expression()
            take()
            right = expression()
            take()
            aliases.append((left, right))
            continue
        cell, name = word, take()
        if name == "#":
            sys.exit(f"scan_chains: parameters on instance of {cell} are not expected")
        take()
        connections = {}
        while stream[position] != ")":
            if take() != ".":
                sys.exit(f"scan_chains: instance {name} of {cell} is not connected by name")
            pin = take()
            take()
            connections[pin] = expression() if stream[position] != ")" else None
            take()
            if stream[position] == ",":
                take()
        take()
        take()
        instances[name] = (cell, connections)
    return instances, aliases, ports


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", default="teq")
    parser.add_argument("--chains", type=int, default=8)
    parser.add_argument("--data-pin", required=True, help="scan data input of the scan flops")
    parser.add_argument("--enable-pin", required=True, help="scan enable input of the scan flops")
    parser.add_argument("--report", help="log of the stitching step, with its 'scan: chain' lines")
    parser.add_argument("--out", required=True)
    parser.add_argument("models", nargs="+")
    args = parser.parse_args()

    outputs, repeaters = read_models(args.models)
    instances, aliases, ports = read_netlist(args.netlist, args.top)

    # one name for each group of nets joined by assign statements
    parent = {}

    def find(net):
        parent.setdefault(net, net)
        while parent[net] != net:
            parent[net] = parent[parent[net]]
            net = parent[net]
        return net

    for left, right in aliases:
        parent[find(left)] = find(right)

    problems = []
    drivers = {}
    unknown_cells = set()
    for name, (cell, connections) in instances.items():
        if cell not in outputs:
            unknown_cells.add(cell)
            continue
        for pin, net in connections.items():
            if net is not None and pin in outputs[cell]:
                drivers[find(net)] = (name, pin)
    if unknown_cells:
        problems.append(f"cells without a model: {' '.join(sorted(unknown_cells))}")
    port_of = {find(port): port for port, direction in ports.items() if direction == "input"}

    # Chains are followed back from each scan_out, since a net has one driver.
    # Buffers and inverters that repair put on the way are passed through.
    def source(net):
        inverted = False
        for _ in range(len(instances) + 1):
            net = find(net)
            if net in port_of:
                return ("port", port_of[net], "", inverted)
            if net not in drivers:
                return ("undriven", net, "", inverted)
            name, pin = drivers[net]
            cell, connections = instances[name]
            if cell in repeaters:
                input_pin, inverts = repeaters[cell]
                inverted ^= inverts
                net = connections[input_pin]
                continue
            return ("cell", name, pin, inverted)
        return ("loop", net, "", inverted)

    scan_flops = {name for name, (cell, connections) in instances.items() if args.data_pin in connections}

    # every scan flop must take its enable from scan_en, uninverted
    for name in sorted(scan_flops):
        kind, what, _, inverted = source(instances[name][1][args.enable_pin])
        if kind != "port" or what != "scan_en" or inverted:
            problems.append(f"{name}: {args.enable_pin} comes from {kind} {what}{' inverted' if inverted else ''}")
            if len(problems) > 20:
                break

    chains = []
    chained = set()
    for index in range(args.chains):
        flops = []
        inverted = False
        end = f"scan_out[{index}]"
        if end not in ports:
            problems.append(f"chain {index}: no port {end}")
            chains.append((index, 0, False, "", ""))
            continue
        net = end
        broken = ""
        while True:
            kind, what, pin, through_inverter = source(net)
            inverted ^= through_inverter
            if kind == "port":
                if what != f"scan_in[{index}]":
                    broken = f"reaches port {what}"
                break
            if kind != "cell" or what not in scan_flops:
                broken = f"reaches {kind} {what}"
                break
            if what in chained or what in flops:
                broken = f"meets {what} a second time"
                break
            flops.append(what)
            # QN and Q_N give the complement of the bit shifted in
            inverted ^= pin.endswith("N")
            net = instances[what][1][args.data_pin]
        flops.reverse()
        chained.update(flops)
        if broken:
            problems.append(f"chain {index}: {broken} after {len(flops)} flops")
            chains.append((index, 0, inverted, flops[0] if flops else "", flops[-1] if flops else ""))
        else:
            chains.append((index, len(flops), inverted, flops[0] if flops else "", flops[-1] if flops else ""))

    loose = sorted(scan_flops - chained)
    if loose:
        problems.append(f"{len(loose)} scan flops are in no chain, for example {' '.join(loose[:3])}")

    # the stitching step's own account of the chains
    if args.report:
        reported = {}
        pattern = re.compile(r"^scan: chain (\d+) has (\d+) flops, from (\S+) to (\S+)")
        for line in pathlib.Path(args.report).read_text().splitlines():
            match = pattern.match(line)
            if match:
                reported[int(match.group(1))] = (int(match.group(2)), match.group(3).replace("\\", ""), match.group(4).replace("\\", ""))
        if len(reported) != args.chains:
            problems.append(f"the stitching report lists {len(reported)} chains, not {args.chains}")
        for index, length, _, first, last in chains:
            if index in reported and reported[index] != (length, first, last):
                problems.append(f"chain {index}: the stitching report has {reported[index][0]} flops from "
                                f"{reported[index][1]} to {reported[index][2]}, the netlist {length} from {first} to {last}")

    with open(args.out, "w") as out:
        for index, length, inverted, first, last in chains:
            out.write(f"{index} {length} {int(inverted)} {first} {last}\n")
    for index, length, inverted, first, last in chains:
        print(f"scan_chains: chain {index}: {length} flops, {'inverted' if inverted else 'not inverted'}, from {first} to {last}")
    print(f"scan_chains: {len(scan_flops)} scan flops, {len(chained)} in chains")
    for problem in problems:
        print(f"scan_chains: FAIL: {problem}")
    sys.exit(1 if problems else 0)


if __name__ == "__main__":
    main()
