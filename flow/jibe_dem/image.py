# ==========================================================================
# image.py : layout picture of a stage's DEF
# ==========================================================================
# klayout -b -r flow/jibe_dem/image.py -rd def_file=X.def -rd png_file=X.png -rd lefs="A.lef B.lef"

import klayout.db as db
import klayout.lay as lay

options = db.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.produce_cell_outlines = True
options.lefdef_config.cell_outline_layer = "OUTLINE"

view = lay.LayoutView()
view.load_layout(def_file, options, True)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
view.add_missing_layers()

# Outlines of every cell, and the upper metals lightly
for layer in view.each_layer():
    name = layer.source
    layer.visible = any(key in name for key in ("OUTLINE", "TopMetal", "Metal5"))
    if "OUTLINE" in name:
        layer.fill_color = 0x4060c0
        layer.frame_color = 0x203060
        layer.dither_pattern = 1
view.zoom_fit()
view.save_image(png_file, 1600, 1650)
