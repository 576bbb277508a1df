import os
import re
import sys

import pya

files = {"tech": [], "lef": [], "gds": [], "props": [], "show": []}
with open(views) as listing:
    for line in listing:
        kind, path = line.split(None, 1)
        files[kind].append(path.strip())

technology = pya.Technology()
technology.load(files["tech"][0])
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = files["lef"]
config.macro_layout_files = files["gds"]
config.macro_resolution_mode = 0
if config.map_file and not os.path.isabs(config.map_file):
    config.map_file = os.path.join(os.path.dirname(files["tech"][0]), config.map_file)
config.read_lef_with_def = False

layout = pya.Layout()
layout.read(layout_def, options)
top = layout.top_cell()

# every placed cell needs its drawn layout, not a bare outline
missing = sorted(
    cell.name for cell in layout.each_cell()
    if cell.cell_index() != top.cell_index() and cell.is_empty()
)
if missing:
    print("layout_gds: cells without a layout: " + " ".join(missing[:10]))
    sys.exit(1)

layout.write(layout_gds)
print("layout_gds: wrote %s, top cell %s, %d cells" % (layout_gds, top.name, layout.cells()))

view = pya.LayoutView()
view.load_layout(layout_gds, False)
if files["props"]:
    view.load_layer_props(files["props"][0])
    shown = re.compile(files["show"][0])
    layer = view.begin_layers()
    while not layer.at_end():
        properties = layer.current().dup()
        properties.visible = bool(shown.search(properties.name))
        view.set_layer_properties(layer, properties)
        layer.next()
view.max_hier()
view.zoom_fit()
box = top.dbbox()
width = 1200
height = int(width * box.height() / box.width())
view.save_image(picture, width, height)
print("layout_gds: wrote %s" % picture)
