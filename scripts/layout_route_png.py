# ==============================================================================
# layout_route_png.py: small picture of the routed GDS
# ==============================================================================
# Run as: $PYTHON_EXE scripts/layout_route_png.py GDS LYP PNG

import sys

import klayout.db as db
import klayout.lay as lay

SIZE = 640

gds_path, lyp_path, png_path = sys.argv[1:4]

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(gds_path, True)
view.load_layer_props(lyp_path)
view.max_hier()
view.zoom_fit()
view.save_image(png_path, SIZE, SIZE)

layout = view.cellview(0).layout()
box = layout.top_cell().dbbox()
print(f"layout_route_png: {png_path}, die {box.width():.2f} x {box.height():.2f} um")
