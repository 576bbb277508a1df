#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

MODULE = re.compile(r"^\s*module\s+(\w+)\s*\((.*?)\)\s*;(.*?)^\s*endmodule", re.S | re.M)
PRIMITIVE = re.compile(r"^\s*primitive\b.*?^\s*endprimitive\s*$", re.S | re.M)


# Clock tree buffers have no delay in a zero-delay run, so a flop clocked a
# few buffers after its neighbour in a chain would take the neighbour's new
# value at the same edge. Each flop output is therefore delayed a little.
def delay_flop_outputs(text, delay):
    changed = 0

    def one_module(match):
        nonlocal changed
        body = match.group(3)
        if not re.search(r"\b\w*dff\w*\s*\(", body):
            return match.group(0)
        outputs = set()
        for declaration in re.findall(r"^\s*output\s+([^;]+);", body, re.M):
            outputs.update(name.strip() for name in declaration.split(","))
        pattern = re.compile(r"^(\s*)(buf|not)\s*\(\s*(\w+)\s*,", re.M)

        def one_gate(gate):
            nonlocal changed
            if gate.group(3) not in outputs:
                return gate.group(0)
            changed += 1
            return f"{gate.group(1)}{gate.group(2)} #({delay}) ({gate.group(3)},"

        return match.group(0).replace(body, pattern.sub(one_gate, body))

    return MODULE.sub(one_module, text), changed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True, type=pathlib.Path)
    parser.add_argument("--delay", default="0.01", help="flop output delay in the models' time unit")
    parser.add_argument("--rename", default="", help="FROM:TO,TO,... copies each module whose name ends in FROM")
    parser.add_argument("models", nargs="+", type=pathlib.Path)
    args = parser.parse_args()

    args.out.mkdir(parents=True, exist_ok=True)
    source_suffix, targets = "", []
    if args.rename:
        source_suffix, names = args.rename.split(":")
        targets = names.split(",")

    flops = 0
    written = []
    for model in args.models:
        text, changed = delay_flop_outputs(model.read_text(), args.delay)
        flops += changed
        path = args.out / model.name
        path.write_text(text)
        written.append(path)

        # ASAP7 models only its RVT cells, so the other flavours are renamed copies
        for target in targets:
            variant = PRIMITIVE.sub("", text)
            variant = re.sub(rf"(\w){re.escape(source_suffix)}\b", rf"\g<1>{target}", variant)
            path = args.out / f"{model.stem}{target}{model.suffix}"
            path.write_text(variant)
            written.append(path)

    if flops == 0:
        sys.exit("cell_models: no flop output found to delay")
    for path in written:
        print(path)


if __name__ == "__main__":
    main()
