#!/usr/bin/env python3
# ==========================================================================
# cell_kinds.py : standard cells of a database or netlist, by unit and kind
# ==========================================================================
#
# Run under OpenROAD's Python:
#
#   openroad -no_init -python -exit scripts/cell_kinds.py DESIGN OUT.csv \
#       [--lef F ...] [--lib F ...] [--top NAME] [--label TEXT]
#
# DESIGN is an .odb, or a synthesized .v netlist read with the LEF and
# Liberty files given. Standard cells are every instance except fill and decap cells,
# pads, I/O fillers, bond pads, macros and hardened blocks: the count that
# the run records give as "cells without fill". Each cell gets one kind,
# tried in this order:
#
#   antenna     antenna diodes
#   tie         tie-high and tie-low cells
#   flop        flip-flops and latches
#   clock_gate  integrated clock gates
#   hold        delay cells and the hold repair's buffers ("hold" names)
#   clock_tree  buffers and inverters that drive a clock net, and the
#               tree builder's and the flow's clock buffers by name
#   port        the repair's input and output port buffers
#   electrical  buffers from electrical repair: fanout, slew, capacitance
#               and wire length ("fanout", "wire", "max_cap", "max_length",
#               "load_slew", and "place" from the timing-driven placer's
#               repair), and the flow's own "electrical_buffer" cells
#   setup       buffers from setup repair ("rebuffer", "split", "gain")
#   logic       everything else, from synthesis (its own buffers included)
#
# A cell inside a unit carries the unit's name as the first part of its
# hierarchical name (or, in a flattened block, ahead of the first dot). A cell that the flow inserted at the top level is
# given the unit of the cells that it drives, found through other inserted
# buffers (the unit with most such loads; "(top)" when none is found).
# The script writes one row per unit and kind to OUT.csv and prints the
# table. It stops with an error when the design has no standard cell or a
# master cannot be told apart.
import argparse
import collections
import csv
import re
import sys

import odb

KINDS = ["logic", "flop", "clock_gate", "clock_tree", "electrical", "setup",
         "hold", "port", "tie", "antenna"]

# Prefixes of the flow-inserted cells' names (last part of the path)
ELECTRICAL = ("fanout", "wire", "max_cap", "max_length", "load_slew", "place",
              "electrical_buffer")
SETUP = ("rebuffer", "split", "gain")
CLOCK_NAMES = re.compile(r"^(clkbuf|clkload|delaybuf|cts)|clock_buffer")
INSERTED = re.compile(r"^(fanout|wire|max_cap|max_length|load_slew|place|"
                      r"electrical_buffer|rebuffer|split|gain|hold|input|output|"
                      r"clkbuf|clkload|delaybuf|ANTENNA|edge_diode|sharp_clock)")


def split_path(name):
    """Hierarchical path of an instance name, split at unescaped '/'."""
    return re.split(r"(?<!\\)/", name)


def excluded(master):
    name = master.getName()
    if master.isBlock() or master.isPad() or master.isCover() or master.isEndCap():
        return True
    if name.startswith(("sg13g2_fill", "sg13g2_decap", "sg13g2_Filler", "sg13g2_Corner",
                        "sg13g2_IOPad", "bondpad", "RM_IHPSG13", "eq_core")):
        return True
    if not name.startswith("sg13g2_"):
        raise SystemExit(f"cell_kinds: cannot tell the master {name} apart")
    return False


def output_net(inst):
    for iterm in inst.getITerms():
        if iterm.isOutputSignal() and iterm.getNet() is not None:
            return iterm.getNet()
    return None


def kind_of(inst):
    master = inst.getMaster().getName()[len("sg13g2_"):]
    leaf = split_path(inst.getName())[-1].lstrip("\\")
    if master.startswith("antenna"):
        return "antenna"
    if master.startswith("tie"):
        return "tie"
    if re.match(r"s?df|dl[hl]|dlhq|dllr|dlhr|sdf", master) and not master.startswith("dly"):
        return "flop"
    if master.startswith(("slgcp", "lgcp")):
        return "clock_gate"
    if master.startswith("dly") or leaf.startswith("hold"):
        return "hold"
    is_buffer = master.startswith(("buf", "inv"))
    if is_buffer:
        net = output_net(inst)
        if CLOCK_NAMES.search(leaf) or CLOCK_NAMES.search(inst.getName()) or \
                (net is not None and net.getSigType() == "CLOCK"):
            return "clock_tree"
        if leaf.startswith(("input", "output")):
            return "port"
        if leaf.startswith(ELECTRICAL):
            return "electrical"
        if leaf.startswith(SETUP):
            return "setup"
    return "logic"


def inserted(inst):
    path = split_path(inst.getName())
    return len(path) == 1 and bool(INSERTED.match(path[0]))


def unit_of(inst, cache):
    """The unit of an instance, through the loads of inserted cells."""
    name = inst.getName()
    if name in cache:
        return cache[name]
    path = split_path(name)
    if len(path) > 1:
        cache[name] = path[0].lstrip("\\")
        return cache[name]
    flat = re.match(r"^\\?(u_\w+)\.", name)
    if flat:
        cache[name] = flat.group(1)
        return cache[name]
    if not inserted(inst):
        cache[name] = "(top)"
        return cache[name]
    votes = collections.Counter()
    seen = {name}
    frontier = [inst]
    while frontier and sum(votes.values()) < 64:
        nxt = []
        for cell in frontier:
            net = output_net(cell)
            if net is None:
                continue
            for iterm in net.getITerms():
                load = iterm.getInst()
                if load.getName() in seen or not iterm.isInputSignal():
                    continue
                seen.add(load.getName())
                lpath = split_path(load.getName())
                if len(lpath) > 1:
                    votes[lpath[0].lstrip("\\")] += 1
                elif inserted(load):
                    nxt.append(load)
                elif load.getMaster().isBlock():
                    votes[lpath[0]] += 1
        frontier = nxt
    cache[name] = votes.most_common(1)[0][0] if votes else "(top)"
    return cache[name]


def load_block(args):
    db = odb.dbDatabase.create()
    if args.design.endswith(".odb"):
        odb.read_db(db, args.design)
        return db.getChip().getBlock(), db
    from openroad import Design, Tech
    tech = Tech()
    for lef in args.lef:
        tech.readLef(lef)
    for lib in args.lib:
        tech.readLiberty(lib)
    design = Design(tech)
    design.readVerilog(args.design)
    design.link(args.top)
    # The tech and design objects must outlive the block, which they free
    return design.getBlock(), (tech, design)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design")
    parser.add_argument("out")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--lib", action="append", default=[])
    parser.add_argument("--top", default="jibe_dem")
    parser.add_argument("--label", default="")
    args = parser.parse_args(sys.argv[1:])

    block, keep = load_block(args)
    dbu = block.getDbUnitsPerMicron()
    count = collections.Counter()
    area = collections.Counter()
    cache = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        if excluded(master):
            continue
        kind = kind_of(inst)
        unit = unit_of(inst, cache)
        count[(unit, kind)] += 1
        area[(unit, kind)] += master.getWidth() * master.getHeight() / dbu / dbu
    total = sum(count.values())
    if total == 0:
        raise SystemExit("cell_kinds: no standard cell found in " + args.design)

    units = sorted({u for u, _ in count}, key=lambda u: -sum(count[(u, k)] for k in KINDS))
    with open(args.out, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["label", "unit", "kind", "cells", "area_um2"])
        for unit in units:
            for kind in KINDS:
                if count[(unit, kind)]:
                    writer.writerow([args.label, unit, kind, count[(unit, kind)],
                                     f"{area[(unit, kind)]:.1f}"])
    width = max(len(u) for u in units + ["unit"])
    print(f"{'unit':<{width}} " + " ".join(f"{k[:10]:>10}" for k in KINDS) + f" {'total':>7}")
    for unit in units + ["all"]:
        row = [sum(count[(u, k)] for u in units) if unit == "all" else count[(unit, k)]
               for k in KINDS]
        print(f"{unit:<{width}} " + " ".join(f"{v:>10}" for v in row) + f" {sum(row):>7}")
    print(f"cells {total}, area {sum(area.values()):.0f} um2 ({args.design})")


main()
