import re
import sys

import pya

width = int(globals().get("width", 300))

# cell sizes
lef_files = []
with open(views) as listing:
    for line in listing:
        kind, path = line.split(None, 1)
        if kind == "lef":
            lef_files.append(path.strip())

sizes = {}
physical = set()
for path in lef_files:
    macro = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "END" and words[1:2] == [macro]:
                macro = None
            elif macro and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
            elif macro and words[0] == "CLASS" and words[2:3] in (["SPACER"], ["WELLTAP"], ["ENDCAP"]):
                physical.add(macro)


def points(words):
    found = []
    for index, word in enumerate(words):
        if word == "(":
            x, y = words[index + 1], words[index + 2]
            previous = found[-1] if found else (0, 0)
            found.append((previous[0] if x == "*" else int(x), previous[1] if y == "*" else int(y)))
    return found


# placement, groups and grid
units = 1000
die = []
components = {}
groups = {}
straps = []
sections = ("COMPONENTS", "GROUPS", "SPECIALNETS")
section = None
statement = []
with open(layout_def) as listing:
    for line in listing:
        words = line.split()
        if not words:
            continue
        if section is None:
            if words[0] in sections:
                section = words[0]
            elif words[0] == "UNITS":
                units = int(words[3])
            elif words[0] == "DIEAREA":
                die = points(words)
            continue
        if words[0] == "END" and words[1] == section and not statement:
            section = None
            continue
        statement.extend(words)
        if statement[-1] != ";":
            continue
        name = statement[1]

        if section == "COMPONENTS":
            for index, word in enumerate(statement):
                if word in ("PLACED", "FIXED", "COVER"):
                    location = points(statement[index:index + 4])[0]
                    components[name] = (statement[2], location, statement[index + 5])

        elif section == "GROUPS":
            end = statement.index("+")
            region = statement[statement.index("REGION", end) + 1]
            for member in statement[2:end]:
                groups[member] = region

        elif section == "SPECIALNETS":
            text = " ".join(statement)
            if re.search(r"\+ USE (POWER|GROUND)\b", text):
                for wire in re.split(r"\b(?:ROUTED|FIXED|COVER|NEW)\s+", text)[1:]:
                    parts = wire.split()
                    corners = points(parts)
                    if "STRIPE" in parts and int(parts[1]) > 0 and len(corners) >= 2:
                        straps.append((int(parts[1]), corners))

        statement = []

if not die:
    print("layout_picture: %s has no DIEAREA" % layout_def)
    sys.exit(1)
unknown = sorted({master for master, _, _ in components.values() if master not in sizes})
if unknown:
    print("layout_picture: masters without a LEF size: " + " ".join(unknown[:10]))
    sys.exit(1)
strangers = sorted(member for member in groups if member not in components)
if strangers:
    print("layout_picture: group members that are not placed: " + " ".join(strangers[:10]))
    sys.exit(1)

# shapes by region kind
layout = pya.Layout()
layout.dbu = 1.0 / units
top = layout.create_cell("picture")
outline = pya.Polygon([pya.Point(x, y) for x, y in die])
bounds = outline.bbox()
pixel = bounds.width() / width

# a region named tap2 or tap7 is of kind tap
colours = {
    "": 0xb4b4b4,
    "tap": 0x3b73c4,
    "reference": 0x2e9c55,
    "input": 0xe08a1e,
    "sum": 0xd03a3a,
    "fabric": 0x8d5bc2,
    "output": 0x2aa8a8,
}
spare = [0xc9a227, 0xc45fa0, 0x7f8c2e, 0x5f6fa8]


def kind_of(region):
    kind = re.sub(r"\d+$", "", region)
    if kind not in colours:
        colours[kind] = spare[len(colours) % len(spare)]
    return kind


cells = {}
for name, (master, (x, y), orient) in components.items():
    if master in physical:
        continue
    kind = kind_of(groups[name]) if name in groups else ""
    size_x, size_y = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        size_x, size_y = size_y, size_x
    box = pya.Box(x, y, x + round(size_x * units), y + round(size_y * units))
    cells.setdefault(kind, pya.Region()).insert(box)

# Gaps of up to four pixels are closed, because the fill cells between the
# placed cells would otherwise dither every region into noise at this size.
closing = round(2 * pixel)
cell_layers = {}
for kind, region in cells.items():
    cell_layers[kind] = layout.layer(len(cell_layers) + 10, 0)
    top.shapes(cell_layers[kind]).insert(region.sized(closing).sized(-closing))

# Straps narrower than a pixel are widened to one, or the thinner layer
# drops out of the picture.
strap_layer = layout.layer(2, 0)
for strap_width, corners in straps:
    half = max(strap_width, pixel) / 2
    for (x0, y0), (x1, y1) in zip(corners, corners[1:]):
        box = pya.Box(min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))
        top.shapes(strap_layer).insert(box.enlarged(round(half if y0 == y1 else 0), round(half if x0 == x1 else 0)))

die_layer = layout.layer(1, 0)
top.shapes(die_layer).insert(outline)

# drawing
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
view.clear_layers()


def show(layer, fill, frame, line_width=0, hollow=False):
    properties = pya.LayerPropertiesNode()
    properties.source = "%d/0@1" % layout.get_info(layer).layer
    properties.fill_color = fill
    properties.frame_color = frame
    properties.width = line_width
    properties.dither_pattern = 1 if hollow else 0
    view.insert_layer(view.end_layers(), properties)


# later entries are drawn on top
show(die_layer, 0xf2f2f2, 0xf2f2f2)
for kind, layer in sorted(cell_layers.items(), key=lambda item: item[0] != ""):
    show(layer, colours[kind], colours[kind])
show(strap_layer, 0x505050, 0x505050)
show(die_layer, 0xffffff, 0x202020, 1, hollow=True)

view.max_hier()
height = round(width * bounds.height() / bounds.width())
target = pya.DBox(bounds.left, bounds.bottom, bounds.right, bounds.top).transformed(pya.DCplxTrans(layout.dbu))
target = target.enlarged(pixel * layout.dbu, pixel * layout.dbu)
view.save_image_with_options(picture, width, height, 1, 3, 0, target, False)

summary = ", ".join("%s %d" % (kind or "other", region.count()) for kind, region in sorted(cells.items()))
print("layout_picture: wrote %s, %d x %d, cells %s, straps %d" % (picture, width, height, summary, len(straps)))
