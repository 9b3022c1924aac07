# ==========================================================================
# layout_png.py : layout picture of a GDS with the kit's colours
# ==========================================================================
# klayout -zz -rd gds=FILE -rd png=FILE [-rd size=PIXELS] -r flow/common/layout_png.py

import os

import pya

size = int(globals().get("size", 1000))
view = pya.LayoutView()
view.load_layout(gds, 0)
view.load_layer_props(os.path.join(os.environ["FLOW_HOME"], "platforms/ihp-sg13g2/sg13g2.lyp"))
view.max_hier()
view.zoom_fit()
cell = view.active_cellview().layout().top_cell().bbox()
height = round(size * cell.height() / cell.width())
view.save_image(png, size, height)
