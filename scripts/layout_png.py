# ==============================================================================
# layout_png.py: small layout picture from instance outlines
# ==============================================================================
# Run as: $PYTHON_EXE scripts/layout_png.py BOXES PNG

import sys
import tempfile

import klayout.db as db
import klayout.lay as lay

COLORS = {
    "die":      0xdddddd,
    "core":     0x888888,
    "blockage": 0xe8d8b0,
    "pad":      0x4a7aa8,
    "macro":    0xc89632,
    "sram":     0xf08c1e,
    "lane":     0xd03c3c,
    "engine":   0x7a3cd0,
    "mbist":    0xe07ad0,
    "back":     0x3ca050,
    "west":     0x3c8cd0,
    "other":    0x707070,
}

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("asrc_chip")
layers = {kind: layout.layer(number + 1, 0) for number, kind in enumerate(COLORS)}

for line in open(sys.argv[1]):
    kind, *corners = line.split()
    top.shapes(layers[kind]).insert(db.Box(*[int(value) for value in corners]))

# The view reads layouts from files only
scratch = tempfile.NamedTemporaryFile(suffix=".oas", delete=False)
layout.write(scratch.name)

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.load_layout(scratch.name, True)
view.max_hier()

names = list(COLORS)
node = view.begin_layers()
while not node.at_end():
    properties = node.current()
    kind = names[properties.source_layer - 1]
    properties.fill_color = COLORS[kind]
    properties.frame_color = COLORS[kind]
    properties.dither_pattern = 1 if kind in ("die", "core", "blockage") else 0
    node.next()

view.zoom_fit()
view.save_image(sys.argv[2], 600, 600)
