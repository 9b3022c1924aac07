# ==========================================================================
# utilization.py : standard-cell utilization of both levels
# ==========================================================================
# openroad -no_init -python -exit scripts/utilization.py TOP_DB EQ_CORE_DB
#     [--floor PCT] [--limit PCT] [--halo UM]
# Exit status: 0 within the window, 1 outside it, 2 could not be checked.

import argparse
import os
import sys

import odb

PASS, FAIL, BROKEN = 0, 1, 2

# The specification's target: 52% of the core left by the SRAMs and their
# 40 um halos. It is a target, not only a ceiling: the die depth is sized
# for it, and the routed design must land within one point below it.
TARGET_PCT = 52.0
FLOOR_PCT = 51.0
SRAM_HALO_UM = 40.0
SRAM_PREFIX = "RM_IHPSG13_"
PARTITION = "eq_core"


class CheckError(Exception):
    pass


def read_block(path):
    if not os.path.isfile(path):
        raise CheckError(f"{path} does not exist")
    db = odb.dbDatabase.create()
    if odb.read_db(db, path) is None or db.getChip() is None:
        raise CheckError(f"cannot read {path}")
    return db.getChip().getBlock()


# --------------------------------------------------------------------------
# Cell area by kind
# --------------------------------------------------------------------------

def cell_areas(block):
    """Standard-cell area (um2) and count, with fill and decap apart.

    Counted: every instance of LEF class CORE and its subclasses (ties,
    antenna diodes, clock and repair buffers), except CORE SPACER, which
    holds the kit's fill and decap cells, and CORE WELLTAP, which this kit
    has none of. Pads, bond pads and blocks are not standard cells.
    """
    dbu = block.getDbUnitsPerMicron()
    counted = {"cells": 0, "area": 0.0, "spacer_cells": 0, "spacer_area": 0.0, "unplaced": 0}
    for inst in block.getInsts():
        master = inst.getMaster()
        kind = master.getType()
        if not kind.startswith("CORE"):
            continue
        area = master.getWidth() * master.getHeight() / dbu / dbu
        if kind in ("CORE_SPACER", "CORE_WELLTAP"):
            counted["spacer_cells"] += 1
            counted["spacer_area"] += area
            continue
        counted["cells"] += 1
        counted["area"] += area
        if not inst.isPlaced():
            counted["unplaced"] += 1
    return counted


# --------------------------------------------------------------------------
# Core less the SRAMs and their halos
# --------------------------------------------------------------------------

def union_area(boxes):
    """Area of the union of rectangles (x0, y0, x1, y1), by sweeping x."""
    xs = sorted({x for box in boxes for x in (box[0], box[2])})
    area = 0.0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((box[1], box[3]) for box in boxes if box[0] <= left and box[2] >= right)
        covered, top = 0.0, None
        for low, high in spans:
            if top is None or low > top:
                covered += high - low
                top = high
            elif high > top:
                covered += high - top
                top = high
        area += covered * (right - left)
    return area


def blocked_area(block, halo_um):
    dbu = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    boxes = []
    srams = 0
    for inst in block.getInsts():
        if not inst.getMaster().getName().startswith(SRAM_PREFIX):
            continue
        if not inst.isPlaced():
            raise CheckError(f"SRAM {inst.getName()} is not placed")
        srams += 1
        box = inst.getBBox()
        halo = round(halo_um * dbu)
        # Halos are clipped to the core, where they take room from the rows
        x0 = max(box.xMin() - halo, core.xMin())
        y0 = max(box.yMin() - halo, core.yMin())
        x1 = min(box.xMax() + halo, core.xMax())
        y1 = min(box.yMax() + halo, core.yMax())
        if x1 > x0 and y1 > y0:
            boxes.append((x0 / dbu, y0 / dbu, x1 / dbu, y1 / dbu))
    return srams, union_area(boxes)


def main():
    parser = argparse.ArgumentParser(description="Standard-cell utilization of both levels")
    parser.add_argument("top", help="chip database (.odb)")
    parser.add_argument("eq_core", help="eq_core database (.odb) of the same stage")
    parser.add_argument("--floor", type=float, default=FLOOR_PCT, help="floor in percent")
    parser.add_argument("--limit", type=float, default=TARGET_PCT, help="ceiling in percent")
    parser.add_argument("--halo", type=float, default=SRAM_HALO_UM, help="SRAM halo in um")
    args = parser.parse_args()

    top = read_block(args.top)
    partition = read_block(args.eq_core)
    dbu = top.getDbUnitsPerMicron()

    # The partition's database must be the one the chip holds
    instances = [inst for inst in top.getInsts() if inst.getMaster().getName() == PARTITION]
    if len(instances) != 1:
        raise CheckError(f"the chip holds {len(instances)} instances of {PARTITION}")
    master = instances[0].getMaster()
    die = partition.getDieArea()
    footprint = (master.getWidth() / dbu, master.getHeight() / dbu)
    outline = ((die.xMax() - die.xMin()) / partition.getDbUnitsPerMicron(),
               (die.yMax() - die.yMin()) / partition.getDbUnitsPerMicron())
    if partition.getName() != PARTITION or any(abs(a - b) > 0.01 for a, b in zip(footprint, outline)):
        raise CheckError(f"{args.eq_core} holds {partition.getName()} of {outline[0]:.2f} x {outline[1]:.2f} um, "
                         f"the chip's {PARTITION} is {footprint[0]:.2f} x {footprint[1]:.2f} um")

    top_cells = cell_areas(top)
    partition_cells = cell_areas(partition)
    for name, counted in (("chip", top_cells), (PARTITION, partition_cells)):
        if counted["cells"] == 0:
            raise CheckError(f"the {name} database holds no standard cells")
        if counted["unplaced"]:
            raise CheckError(f"{counted['unplaced']} standard cells of the {name} are not placed")

    core = top.getCoreArea()
    core_area = (core.xMax() - core.xMin()) * (core.yMax() - core.yMin()) / dbu / dbu
    srams, blocked = blocked_area(top, args.halo)
    if srams == 0:
        raise CheckError("the chip holds no SRAMs")
    free = core_area - blocked
    cells = top_cells["area"] + partition_cells["area"]
    utilization = 100.0 * cells / free

    print(f"utilization  {args.top} with {args.eq_core}")
    print(f"{'item':<40}{'count':>8}{'area um2':>14}")
    print(f"{'chip standard cells':<40}{top_cells['cells']:>8}{top_cells['area']:>14.0f}")
    print(f"{PARTITION + ' standard cells':<40}{partition_cells['cells']:>8}{partition_cells['area']:>14.0f}")
    print(f"{'fill and decap, not counted':<40}"
          f"{top_cells['spacer_cells'] + partition_cells['spacer_cells']:>8}"
          f"{top_cells['spacer_area'] + partition_cells['spacer_area']:>14.0f}")
    print(f"{'core':<40}{'':>8}{core_area:>14.0f}")
    print(f"{f'SRAMs with {args.halo:g} um halos, in the core':<40}{srams:>8}{blocked:>14.0f}")
    print(f"{'core less SRAMs and halos':<40}{'':>8}{free:>14.0f}")
    print(f"{'utilization':<40}{utilization:>21.2f} %")
    print(f"{'window':<40}{args.floor:>12.2f} to {args.limit:.2f} %")

    if utilization > args.limit:
        print(f"utilization: FAIL ({utilization:.2f} % against {args.limit:.2f} %, above the window)")
        return FAIL
    if utilization < args.floor:
        print(f"utilization: FAIL ({utilization:.2f} % against {args.floor:.2f} %, below the window)")
        return FAIL
    print(f"utilization: PASS ({utilization:.2f} % within {args.floor:.2f} to {args.limit:.2f} %)")
    return PASS


if __name__ == "__main__":
    try:
        status = main()
    except Exception as error:
        print(f"utilization: FAIL, could not check: {type(error).__name__}: {error}")
        status = BROKEN
    sys.stdout.flush()
    sys.exit(status)
