# ==============================================================================
# layout_png.py: small layout picture from instance outlines
# ==============================================================================
# Run as: $PYTHON_EXE scripts/layout_png.py BOXES PNG

import sys
import tempfile

import klayout.db as db
import klayout.lay as lay

# Colour and legend text of each kind
KINDS = {
    "die":      (0xdddddd, None),
    "core":     (0x888888, None),
    "blockage": (0xe8d8b0, None),
    "pad":      (0x4a7aa8, "pads"),
    "macro":    (0xc89632, "SRAM macros"),
    "coef":     (0xf0c000, "coefficient collars, capture"),
    "hist":     (0xf07800, "history collars, capture"),
    "lane0":    (0xd02828, "lane 0"),
    "lane1":    (0xe85aa0, "lane 1"),
    "lane2":    (0x8c1e1e, "lane 2"),
    "lane3":    (0xff9a8c, "lane 3"),
    "centre":   (0x7a3cd0, "engine, frame control, MBIST"),
    "backend":  (0x3ca050, "MCLK back end"),
    "west":     (0x3c8cd0, "tracker, TDM, SPI, registers"),
    "other":    (0xb4b4b4, "gates of flattened units, buffers"),
    "legend":   (0x000000, None),
}

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("asrc_chip")
layers = {kind: layout.layer(number + 1, 0) for number, kind in enumerate(KINDS)}

die = None
for line in open(sys.argv[1]):
    kind, *corners = line.split()
    box = db.Box(*[int(value) for value in corners])
    if kind == "die":
        die = box
    top.shapes(layers[kind]).insert(box)

# Legend to the right of the die
step = die.height() // 24
x = die.right + step
y = die.top - step
for kind, (color, text) in KINDS.items():
    if text is None:
        continue
    top.shapes(layers[kind]).insert(db.Box(x, y - step // 2, x + step, y + step // 3))
    label = db.Text(text, db.Trans(db.Vector(x + int(1.4 * step), y - step // 4)))
    label.size = int(0.6 * step)
    top.shapes(layers["legend"]).insert(label)
    y -= step

# The view reads layouts from files only
scratch = tempfile.NamedTemporaryFile(suffix=".oas", delete=False)
layout.write(scratch.name)

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("text-lazy-rendering", "false")
view.set_config("apply-text-trans", "true")
view.set_config("default-text-size", str(0.6 * step * layout.dbu))
view.set_config("text-color", "#000000")
view.load_layout(scratch.name, True)
view.max_hier()

names = list(KINDS)
node = view.begin_layers()
while not node.at_end():
    properties = node.current()
    kind = names[properties.source_layer - 1]
    properties.fill_color = KINDS[kind][0]
    properties.frame_color = KINDS[kind][0]
    properties.dither_pattern = 1 if kind in ("die", "core", "blockage") else 0
    node.next()

view.zoom_box(db.DBox(die.left * layout.dbu, die.bottom * layout.dbu,
                      (die.right + 18 * step) * layout.dbu, die.top * layout.dbu))
view.save_image(sys.argv[2], 900, 600)
