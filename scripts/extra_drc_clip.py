# ==========================================================================
# extra_drc_clip.py : layout clips and area markers across hierarchy
# ==========================================================================
# $PYTHON_EXE scripts/extra_drc_clip.py clip GDS CELL X1 Y1 X2 Y2 OUT
# $PYTHON_EXE scripts/extra_drc_clip.py markers LYRDB GDS CELL
#     [--rules M2.d,M3.d,M4.d] [--block GDS CELL X Y]
# Exit status: 0 no marker inside the clip, 1 markers, 2 could not be read.

import argparse
import collections
import os
import sys

import klayout.db as db
import klayout.rdb as rdb

PASS, FAIL, BROKEN = 0, 1, 2

# Drawing layer of each minimum-area rule
RULE_LAYERS = {
    "M1.d": (8, 0),
    "M2.d": (10, 0),
    "M3.d": (30, 0),
    "M4.d": (50, 0),
    "M5.d": (67, 0),
}
MIN_AREA = {"M1.d": 0.09}    # um2, 0.144 for the others

# Markers this close to the clip's edge come from shapes cut by the clip
FRAME_UM = 1.0


def broken(message):
    print("ERROR: " + message)
    sys.exit(BROKEN)


def load(path, cell_name):
    if not os.path.isfile(path):
        broken("no layout " + path)
    layout = db.Layout()
    layout.read(path)
    cell = layout.cell(cell_name)
    if cell is None:
        broken("no cell %s in %s" % (cell_name, path))
    return layout, cell


# --------------------------------------------------------------------------
# Clip
# --------------------------------------------------------------------------

def clip(args):
    layout, cell = load(args.gds, args.cell)
    box = db.DBox(args.x1, args.y1, args.x2, args.y2)
    if box.empty() or not cell.dbbox().overlaps(box):
        broken("clip box %s misses %s" % (box, args.cell))

    clipped = layout.cell(layout.clip(cell.cell_index(), box.to_itype(layout.dbu)))
    clipped.name = args.cell + "_clip"
    options = db.SaveLayoutOptions()
    options.select_cell(clipped.cell_index())
    layout.write(args.out, options)
    print("%s: cell %s, %s" % (args.out, clipped.name, clipped.dbbox()))
    return PASS


# --------------------------------------------------------------------------
# Markers
# --------------------------------------------------------------------------

def touching_cells(layout, cell, layer, box):
    """Cells whose shapes on layer touch box, with how many shapes each."""
    found = collections.Counter()
    shapes = cell.begin_shapes_rec_touching(layer, box)
    while not shapes.at_end():
        found[layout.cell(shapes.cell_index()).name] += 1
        shapes.next()
    return found


def merged_area(layout, cell, layer, marker):
    """Area in um2 of the merged shapes that overlap marker, 0 if none."""
    region = db.Region(cell.begin_shapes_rec_touching(layer, marker.bbox()))
    region.merge()
    return region.overlapping(db.Region(marker)).area() * layout.dbu ** 2


def markers(args):
    if not os.path.isfile(args.lyrdb):
        broken("no report " + args.lyrdb)
    report = rdb.ReportDatabase("")
    report.load(args.lyrdb)
    layout, cell = load(args.gds, args.cell)

    block = None
    if args.block:
        block_path, block_cell, block_x, block_y = args.block
        block_layout, block_top = load(block_path, block_cell)
        to_block = db.DCplxTrans(db.DVector(-float(block_x), -float(block_y)))
        block = (block_layout, block_top, to_block)

    inner = cell.dbbox().enlarged(-FRAME_UM, -FRAME_UM)
    categories = {c.name(): c for c in report.each_category()}
    status = PASS

    for rule in args.rules.split(","):
        if rule not in RULE_LAYERS:
            broken("no layer known for rule " + rule)
        if rule not in categories:
            broken("rule %s not in %s" % (rule, args.lyrdb))
        layer = layout.find_layer(*RULE_LAYERS[rule])
        if layer is None:
            broken("no layer %d/%d in %s" % (*RULE_LAYERS[rule], args.gds))
        limit = MIN_AREA.get(rule, 0.144)

        # Markers inside the clip
        inside = []
        total = 0
        for item in report.each_item_per_category(categories[rule].rdb_id()):
            for value in item.each_value():
                total += 1
                if not value.is_polygon():
                    broken("%s marker is not a polygon: %s" % (rule, value.string()))
                marker = value.polygon()
                if inner.contains(marker.bbox().p1) and inner.contains(marker.bbox().p2):
                    inside.append(marker)
        print("%s: %d markers, %d of them away from the clip's edge" % (rule, total, len(inside)))
        if inside:
            status = FAIL

        # Shapes that form each marker
        for marker in inside:
            box = marker.bbox()
            line = "  (%.3f %.3f; %.3f %.3f) %.4f um2" % (box.left, box.bottom, box.right, box.top, marker.area())
            line += ", cells " + ", ".join(
                "%s x%d" % pair for pair in sorted(touching_cells(layout, cell, layer, box.to_itype(layout.dbu)).items()))
            if block:
                block_layout, block_top, to_block = block
                block_marker = (to_block * marker).to_itype(block_layout.dbu)
                block_layer = block_layout.find_layer(*RULE_LAYERS[rule])
                if block_layer is None:
                    broken("no layer %d/%d in %s" % (*RULE_LAYERS[rule], args.block[0]))
                area = merged_area(block_layout, block_top, block_layer, block_marker)
                line += "; in the block at (%.3f %.3f) %.4f um2 (%s)" % (
                    block_marker.bbox().left * block_layout.dbu, block_marker.bbox().bottom * block_layout.dbu,
                    area, "clean" if area >= limit else "small")
            print(line)

    return status


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    clip_parser = commands.add_parser("clip")
    clip_parser.add_argument("gds")
    clip_parser.add_argument("cell")
    for name in ("x1", "y1", "x2", "y2"):
        clip_parser.add_argument(name, type=float)
    clip_parser.add_argument("out")

    marker_parser = commands.add_parser("markers")
    marker_parser.add_argument("lyrdb")
    marker_parser.add_argument("gds")
    marker_parser.add_argument("cell")
    marker_parser.add_argument("--rules", default="M2.d,M3.d,M4.d")
    marker_parser.add_argument("--block", nargs=4, metavar=("GDS", "CELL", "X", "Y"))

    args = parser.parse_args()
    try:
        status = clip(args) if args.command == "clip" else markers(args)
    except (RuntimeError, OSError) as error:
        broken(str(error))
    sys.exit(status)


if __name__ == "__main__":
    main()
