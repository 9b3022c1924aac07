# ==========================================================================
# chip_picture.py : small picture of the routed chip from its GDS
# ==========================================================================
# $PYTHON_EXE scripts/chip_picture.py GDS PNG [--width PIXELS]

import argparse
import os
import sys

import klayout.lay as lay

# Drawn layers only: cell rows (Activ), routing, pad openings and the seal
# ring. Fill (datatype 22) would cover the routing and stays hidden.
SHOWN = {
    ("Activ", 0), ("Metal1", 0), ("Metal2", 0), ("Metal3", 0), ("Metal4", 0), ("Metal5", 0),
    ("TopMetal1", 0), ("TopMetal2", 0), ("Passiv", 0), ("EdgeSeal", 0), ("prBoundary", 4),
}


def main():
    parser = argparse.ArgumentParser(description="Small picture of the routed chip from its GDS")
    parser.add_argument("gds")
    parser.add_argument("png")
    parser.add_argument("--width", type=int, default=800)
    args = parser.parse_args()
    if not os.path.isfile(args.gds):
        sys.exit(f"chip_picture: {args.gds} does not exist")

    view = lay.LayoutView()
    view.load_layout(args.gds, 0)
    view.load_layer_props(os.path.join(os.environ["FLOW_HOME"], "platforms/ihp-sg13g2/sg13g2.lyp"))
    view.set_config("background-color", "#ffffff")
    view.set_config("text-visible", "false")
    view.set_config("grid-visible", "false")
    view.set_config("grid-show-ruler", "false")
    shown = 0
    layer = view.begin_layers()
    while not layer.at_end():
        props = layer.current()
        props.visible = (props.name.split(".")[0], props.source_datatype) in SHOWN
        shown += props.visible
        view.set_layer_properties(layer, props)
        layer.next()
    if shown != len(SHOWN):
        sys.exit(f"chip_picture: {shown} of the {len(SHOWN)} layers found in the layer properties")

    view.max_hier()
    view.zoom_fit()
    box = view.active_cellview().layout().top_cell().dbbox()
    height = round(args.width * box.height() / box.width())
    view.save_image(args.png, args.width, height)
    print(f"chip_picture: {args.png}, {args.width} x {height} pixels, {shown} layers shown")


if __name__ == "__main__":
    main()
