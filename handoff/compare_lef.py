#!/usr/bin/env python3
import argparse
import bisect
import collections
import re
import sys
from decimal import Decimal, InvalidOperation

TOKEN = re.compile(r'"[^"]*"|;|[^\s;]+')
OUTLINE_LAYER = "OVERLAP"

# coordinates are held as whole picometres
DIGITS = 6


class LefError(Exception):
    pass


class Pin:
    def __init__(self):
        self.direction = None
        self.use = None
        self.shape = None
        self.ports = []


class Macro:
    def __init__(self, name):
        self.name = name
        self.statements = {}
        self.pins = {}
        self.obstructions = []


# tokens with their line numbers, comments dropped
class Reader:
    def __init__(self, path):
        try:
            text = open(path, encoding="ascii").read()
        except (OSError, UnicodeDecodeError) as error:
            raise LefError(f"cannot read {path}: {error}")
        self.path = path
        self.tokens = []
        for number, line in enumerate(text.splitlines(), 1):
            for token in TOKEN.findall(line.split("#", 1)[0]):
                self.tokens.append((token, number))
        self.at = 0

    def line(self):
        if self.at < len(self.tokens):
            return self.tokens[self.at][1]
        return self.tokens[-1][1] if self.tokens else 0

    def error(self, message):
        return LefError(f"{self.path}:{self.line()}: {message}")

    def next(self):
        if self.at >= len(self.tokens):
            raise self.error("file ends inside a statement or block")
        self.at += 1
        return self.tokens[self.at - 1][0]

    def statement(self):
        words = []
        while True:
            token = self.next()
            if token == ";":
                return words
            words.append(token)

    def end(self, name):
        word = self.next()
        if word != name:
            raise self.error(f"END {word} closes {name}")


def decimal(word):
    try:
        value = Decimal(word)
    except InvalidOperation:
        return None
    return value if value.is_finite() else None


def number(word, where):
    value = decimal(word)
    if value is None:
        raise LefError(f"{where}: {word} is not a number")
    scaled = value.scaleb(DIGITS)
    if scaled != scaled.to_integral_value():
        raise LefError(f"{where}: {word} is finer than a picometre")
    return int(scaled)


def geometry(reader, owner):
    shapes = []
    layer = None
    while True:
        start = reader.line()
        keyword = reader.next()
        if keyword == "END":
            return shapes
        words = reader.statement()
        if keyword == "LAYER":
            if not words:
                raise reader.error("LAYER without a name")
            layer = " ".join(words)
            continue
        if keyword not in ("RECT", "POLYGON"):
            raise LefError(f"{reader.path}:{start}: {keyword} in {owner} is not handled")
        if layer is None:
            raise LefError(f"{reader.path}:{start}: {keyword} before any LAYER in {owner}")
        if words[:1] == ["MASK"]:
            words = words[2:]
        values = tuple(number(word, f"{reader.path}:{start}") for word in words)
        if keyword == "RECT":
            if len(values) != 4:
                raise LefError(f"{reader.path}:{start}: RECT with {len(values)} values")
            x1, y1, x2, y2 = values
            values = (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))
        elif len(values) < 8 or len(values) % 2:
            raise LefError(f"{reader.path}:{start}: POLYGON with {len(values)} values")
        shapes.append((layer, keyword, values))


def read_pin(reader, name):
    pin = Pin()
    while True:
        start = reader.line()
        keyword = reader.next()
        if keyword == "END":
            reader.end(name)
            return pin
        if keyword == "PORT":
            pin.ports.append(geometry(reader, f"pin {name}"))
            continue
        words = reader.statement()
        # antenna figures follow the wiring inside, so they are read and left
        if keyword in ("DIRECTION", "USE", "SHAPE"):
            setattr(pin, keyword.lower(), " ".join(words))
        elif not keyword.startswith("ANTENNA"):
            raise LefError(f"{reader.path}:{start}: {keyword} in pin {name} is not handled")


def read_macro(reader, name):
    macro = Macro(name)
    while True:
        start = reader.line()
        keyword = reader.next()
        if keyword == "END":
            reader.end(name)
            return macro
        if keyword == "PIN":
            pin_name = reader.next()
            if pin_name in macro.pins:
                raise LefError(f"{reader.path}:{start}: pin {pin_name} appears twice")
            macro.pins[pin_name] = read_pin(reader, pin_name)
        elif keyword == "OBS":
            macro.obstructions += geometry(reader, "OBS")
        elif keyword in ("CLASS", "FOREIGN", "ORIGIN", "SIZE", "SYMMETRY", "SITE"):
            if keyword in macro.statements:
                raise LefError(f"{reader.path}:{start}: {keyword} appears twice in macro {name}")
            macro.statements[keyword] = reader.statement()
        else:
            raise LefError(f"{reader.path}:{start}: {keyword} in macro {name} is not handled")


def read_lef(path):
    reader = Reader(path)
    macros = {}
    while reader.at < len(reader.tokens):
        start = reader.line()
        keyword = reader.next()
        if keyword == "MACRO":
            name = reader.next()
            if name in macros:
                raise LefError(f"{path}:{start}: macro {name} appears twice")
            macros[name] = read_macro(reader, name)
        elif keyword == "UNITS":
            while reader.next() != "END":
                reader.statement()
            reader.end("UNITS")
        elif keyword == "END":
            reader.end("LIBRARY")
            if reader.at < len(reader.tokens):
                raise reader.error("text after END LIBRARY")
        elif keyword in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE", "MANUFACTURINGGRID"):
            reader.statement()
        else:
            raise LefError(f"{path}:{start}: {keyword} is not handled")
    return macros


# Regions are lists of horizontal bands (bottom, top, intervals), with the
# intervals sorted and apart and equal neighbouring bands joined.
def interval_merge(intervals):
    merged = []
    for low, high in sorted(intervals):
        if merged and low <= merged[-1][1]:
            merged[-1] = (merged[-1][0], max(merged[-1][1], high))
        else:
            merged.append((low, high))
    return merged


def interval_minus(first, second):
    result = []
    for low, high in first:
        for cut_low, cut_high in second:
            if cut_high <= low or cut_low >= high:
                continue
            if cut_low > low:
                result.append((low, cut_low))
            low = max(low, cut_high)
            if low >= high:
                break
        if low < high:
            result.append((low, high))
    return result


def normalize(bands):
    joined = []
    for bottom, top, intervals in bands:
        if not intervals or bottom >= top:
            continue
        if joined and joined[-1][1] == bottom and joined[-1][2] == intervals:
            joined[-1] = (joined[-1][0], top, intervals)
        else:
            joined.append((bottom, top, intervals))
    return joined


def polygon_rects(points, where):
    vertices = list(zip(points[::2], points[1::2]))
    edges = list(zip(vertices, vertices[1:] + vertices[:1]))
    if any(x1 != x2 and y1 != y2 for (x1, y1), (x2, y2) in edges):
        raise LefError(f"{where}: polygon with a slanted edge is not handled")
    ys = sorted({y for _, y in vertices})
    rects = []
    for bottom, top in zip(ys, ys[1:]):
        crossings = sorted(x1 for (x1, y1), (_, y2) in edges if min(y1, y2) <= bottom and max(y1, y2) >= top)
        rects += [(left, bottom, right, top) for left, right in zip(crossings[::2], crossings[1::2])]
    return rects


def region(shapes, where):
    rects = []
    for _, kind, values in shapes:
        rects += [values] if kind == "RECT" else polygon_rects(values, where)
    rects = sorted((rect for rect in rects if rect[2] > rect[0] and rect[3] > rect[1]), key=lambda rect: rect[1])
    ys = sorted({y for rect in rects for y in (rect[1], rect[3])})
    bands = []
    active = []
    waiting = 0
    for bottom, top in zip(ys, ys[1:]):
        while waiting < len(rects) and rects[waiting][1] <= bottom:
            active.append(rects[waiting])
            waiting += 1
        active = [rect for rect in active if rect[3] > bottom]
        bands.append((bottom, top, interval_merge((x1, x2) for x1, _, x2, _ in active)))
    return normalize(bands)


def band_at(bands, starts, bottom):
    index = bisect.bisect_right(starts, bottom) - 1
    if index >= 0 and bands[index][1] > bottom:
        return bands[index][2]
    return []


def region_minus(first, second):
    ys = sorted({y for bottom, top, _ in first + second for y in (bottom, top)})
    first_starts = [band[0] for band in first]
    second_starts = [band[0] for band in second]
    bands = []
    for bottom, top in zip(ys, ys[1:]):
        kept = interval_minus(band_at(first, first_starts, bottom), band_at(second, second_starts, bottom))
        bands.append((bottom, top, kept))
    return normalize(bands)


def region_rects(bands):
    return [(low, bottom, high, top) for bottom, top, intervals in bands for low, high in intervals]


def text(values):
    return " ".join(format(Decimal(value).scaleb(-DIGITS).normalize(), "f") for value in values)


def shape_text(shape):
    layer, kind, values = shape
    return f"{layer} {kind} {text(values)}"


def statement(macro, keyword):
    words = macro.statements.get(keyword)
    if keyword == "ORIGIN" and words is None:
        words = ["0", "0"]
    if keyword == "SYMMETRY" and words is not None:
        words = sorted(words)
    if words is None:
        return "none"
    if keyword in ("ORIGIN", "SIZE"):
        values = [word if word == "BY" else decimal(word) for word in words]
        if None in values:
            raise LefError(f"macro {macro.name}: {keyword} {' '.join(words)} is not understood")
        return " ".join(str(value) if value == "BY" else format(value.normalize(), "f") for value in values)
    return " ".join(words)


def compare_pins(reference, view, report):
    for name in sorted(reference.pins.keys() - view.pins.keys()):
        report(f"pin {name}: in the reference only")
    for name in sorted(view.pins.keys() - reference.pins.keys()):
        report(f"pin {name}: in the view only")
    for name in sorted(reference.pins.keys() & view.pins.keys()):
        old, new = reference.pins[name], view.pins[name]
        for field in ("direction", "use", "shape"):
            if getattr(old, field) != getattr(new, field):
                report(f"pin {name}: {field} {getattr(old, field) or 'none'} in the reference, "
                       f"{getattr(new, field) or 'none'} in the view")
        if len(old.ports) != len(new.ports):
            report(f"pin {name}: {len(old.ports)} ports in the reference, {len(new.ports)} in the view")
        old_shapes = collections.Counter(shape for port in old.ports for shape in port)
        new_shapes = collections.Counter(shape for port in new.ports for shape in port)
        old_layers = sorted({shape[0] for shape in old_shapes})
        new_layers = sorted({shape[0] for shape in new_shapes})
        if old_layers != new_layers:
            report(f"pin {name}: layers {' '.join(old_layers) or 'none'} in the reference, "
                   f"{' '.join(new_layers) or 'none'} in the view")
        for shape in sorted((old_shapes - new_shapes).elements()):
            report(f"pin {name}: {shape_text(shape)} in the reference only")
        for shape in sorted((new_shapes - old_shapes).elements()):
            report(f"pin {name}: {shape_text(shape)} in the view only")


def by_layer(shapes):
    layers = collections.defaultdict(list)
    for shape in shapes:
        layers[shape[0]].append(shape)
    return layers


# Every layer is compared whole, the outline polygon on the OVERLAP layer
# included, because the chip's router keeps to the obstructions inside the
# outline as much as to those in the notch.
def compare_obstructions(reference, view, report):
    old_layers = by_layer(reference.obstructions)
    new_layers = by_layer(view.obstructions)
    if not old_layers.get(OUTLINE_LAYER):
        raise LefError(f"the reference has no {OUTLINE_LAYER} outline")
    if not new_layers.get(OUTLINE_LAYER):
        raise LefError(f"the view has no {OUTLINE_LAYER} outline")

    compared = 0
    for layer in sorted(old_layers.keys() | new_layers.keys()):
        old = region(old_layers.get(layer, []), f"reference {layer}")
        new = region(new_layers.get(layer, []), f"view {layer}")
        if old or new:
            compared += 1
        for rect in region_rects(region_minus(old, new)):
            report(f"obstruction {layer}: RECT {text(rect)} in the reference only")
        for rect in region_rects(region_minus(new, old)):
            report(f"obstruction {layer}: RECT {text(rect)} in the view only")
    return compared


def pick_macro(macros, name, path):
    if name is not None:
        if name not in macros:
            raise LefError(f"{path} holds no macro {name}")
        return macros[name]
    if len(macros) != 1:
        raise LefError(f"{path} holds {len(macros)} macros, name one with --macro")
    return next(iter(macros.values()))


class Parser(argparse.ArgumentParser):
    def error(self, message):
        print(f"lef_compare: FAIL, {message}")
        sys.exit(2)


def main():
    parser = Parser(prog="compare_lef.py")
    parser.add_argument("reference")
    parser.add_argument("view")
    parser.add_argument("--macro")
    arguments = parser.parse_args()

    differences = []
    try:
        reference = pick_macro(read_lef(arguments.reference), arguments.macro, arguments.reference)
        view_macros = read_lef(arguments.view)
        if reference.name in view_macros:
            view = view_macros[reference.name]
        elif len(view_macros) == 1:
            view = next(iter(view_macros.values()))
            differences.append(f"macro name: {reference.name} in the reference, {view.name} in the view")
        else:
            raise LefError(f"{arguments.view} holds no macro {reference.name}")

        for keyword in ("CLASS", "SIZE", "ORIGIN", "SYMMETRY", "FOREIGN"):
            old, new = statement(reference, keyword), statement(view, keyword)
            if old != new:
                differences.append(f"{keyword}: {old} in the reference, {new} in the view")
        compare_pins(reference, view, differences.append)
        layers = compare_obstructions(reference, view, differences.append)
    except LefError as error:
        for line in differences:
            print(line)
        print(f"lef_compare: FAIL, {error}")
        return 2

    for line in differences:
        print(line)
    summary = (f"{arguments.view} against {arguments.reference}: macro {reference.name}, {len(reference.pins)} pins, "
               f"{layers} obstruction layers")
    if differences:
        count = f"{len(differences)} difference{'s' if len(differences) > 1 else ''}"
        print(f"lef_compare: FAIL, {count}, {summary}")
        return 1
    print(f"lef_compare: PASS, {summary}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
