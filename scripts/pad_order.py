# ==========================================================================
# pad_order.py : placed pad ring against the specified pad order
# ==========================================================================
# openroad -no_init -python -exit scripts/pad_order.py DB [--all] [--swap-pins A B]
# Exit status: 0 in order, 1 out of order, 2 could not be checked.

import argparse
import os
import re
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import pad_list

PASS, FAIL, BROKEN = 0, 1, 2


# --------------------------------------------------------------------------
# Order from the specification (Pins and pads, Pad order)
# --------------------------------------------------------------------------

def bits(name, first, last):
    return [f"{name}[{bit}]" for bit in range(first, last + 1)]


# South: west to east, the previous part's order. West and east: south to
# north; the last supply pair of each stands further north, after empty
# slots, which the order alone does not see.
SOUTH = (["IOVDD", "IOVSS"] + bits("din_data", 0, 6) + ["din_clk"] + bits("din_data", 7, 11)
         + ["din_valid", "din_start", "IOVDD", "IOVSS"] + bits("dout_data", 0, 4) + ["dout_clk"]
         + bits("dout_data", 5, 7) + ["dout_valid", "dout_start", "IOVDD", "IOVSS"])
WEST = (["VDD", "VSS", "spi_sck", "spi_csn", "spi_mosi", "spi_miso", "VDD", "VSS",
         "clk", "rst_n", "lock", "irq", "VDD", "VSS"])
EAST = (["VDD", "VSS", "scan_en", "test_mode"] + bits("scan_in", 0, 3) + bits("scan_out", 0, 3)
        + ["VDD", "VSS", "VDD", "VSS"])
# North: two core supply pairs and one I/O supply pair, in any order
NORTH_PAIRS = {("VDD", "VSS"): 2, ("IOVDD", "IOVSS"): 1}

# Package pins of the south pads, west to east, as the previous part's
SOUTH_PINS = list(range(15, 47))

# Pad list: cell of each pad
SUPPLY_CELLS = {
    "sg13g2_IOPadVdd": "VDD",
    "sg13g2_IOPadVss": "VSS",
    "sg13g2_IOPadIOVdd": "IOVDD",
    "sg13g2_IOPadIOVss": "IOVSS",
}
INPUT_CELL = "sg13g2_IOPadIn"
OUTPUT_CELL = "sg13g2_IOPadOut16mA"
TRISTATE_CELL = "sg13g2_IOPadTriOut16mA"
TRISTATE_PORTS = {"spi_miso"}
PAD_COUNT = 68


class CheckError(Exception):
    pass


# --------------------------------------------------------------------------
# Pads in the database
# --------------------------------------------------------------------------

def instance_for_port(port):
    """u_pad_din_data3/u_cell for din_data[3], as the chip's RTL names them."""
    return "u_pad_" + re.sub(r"\[(\d+)\]$", r"\1", port)


def identify(inst, problems):
    """Label of a pad cell: its port, or its supply kind."""
    master = inst.getMaster().getName()
    name = inst.getName()
    if master in SUPPLY_CELLS:
        kind = SUPPLY_CELLS[master]
        if not re.match(rf"u_pad_{kind.lower()}\d+/", name):
            problems.append(f"{name} is a {master}, so its name should start u_pad_{kind.lower()}")
        return kind

    pad_pins = [iterm for iterm in inst.getITerms() if iterm.getMTerm().getName() == "pad"]
    net = pad_pins[0].getNet() if pad_pins else None
    ports = [bterm.getName() for bterm in net.getBTerms()] if net is not None else []
    if len(ports) != 1:
        problems.append(f"{name} ({master}) has {len(ports)} ports on its pad pin")
        return f"?{name}"
    port = ports[0]

    if not name.startswith(instance_for_port(port) + "/"):
        problems.append(f"{name} is wired to port {port}, whose pad is {instance_for_port(port)}")
    bterm = net.getBTerms()[0]
    if port in TRISTATE_PORTS:
        wanted = TRISTATE_CELL
    elif bterm.getIoType() == "INPUT":
        wanted = INPUT_CELL
    else:
        wanted = OUTPUT_CELL
    if master != wanted:
        problems.append(f"{port} has a {master}, the pad list gives {wanted}")
    return port


def pads_by_edge(block):
    """Pad cells on each edge, ordered west to east or south to north."""
    die = block.getDieArea()
    edges = {"south": [], "west": [], "east": [], "north": []}
    for inst in block.getInsts():
        master = inst.getMaster()
        if not master.isPad() or master.getType() == "PAD_SPACER":
            continue
        if not inst.isPlaced():
            raise CheckError(f"pad {inst.getName()} is not placed")
        box = inst.getBBox()
        gaps = {
            "south": box.yMin() - die.yMin(),
            "north": die.yMax() - box.yMax(),
            "west": box.xMin() - die.xMin(),
            "east": die.xMax() - box.xMax(),
        }
        edge = min(gaps, key=gaps.get)
        along = (box.xMin() + box.xMax()) / 2 if edge in ("south", "north") else (box.yMin() + box.yMax()) / 2
        edges[edge].append((along, inst))
    return {edge: [inst for _, inst in sorted(pads)] for edge, pads in edges.items()}


# --------------------------------------------------------------------------
# Comparison
# --------------------------------------------------------------------------

def compare_sequence(found, wanted):
    if len(found) != len(wanted):
        return [f"{len(found)} pads, the specification gives {len(wanted)}"]
    return [f"position {index}: {got}, the specification gives {expected}"
            for index, (got, expected) in enumerate(zip(found, wanted)) if got != expected]


def compare_pairs(found):
    problems = []
    if len(found) != 2 * sum(NORTH_PAIRS.values()):
        return [f"{len(found)} pads, the specification gives {2 * sum(NORTH_PAIRS.values())}"]
    counts = {pair: 0 for pair in NORTH_PAIRS}
    for index in range(0, len(found), 2):
        pair = tuple(found[index:index + 2])
        if pair in counts:
            counts[pair] += 1
        else:
            problems.append(f"positions {index} and {index + 1}: {pair[0]} and {pair[1]} are not a supply pair")
    for pair, count in counts.items():
        if count != NORTH_PAIRS[pair]:
            problems.append(f"{count} {pair[0]}/{pair[1]} pairs, the specification gives {NORTH_PAIRS[pair]}")
    return problems


def compare_pins(block, swap):
    """Pins of the south pads under the pad list's assignment, each against
    the pin of its signal in the previous part's pinout."""
    try:
        pins = pad_list.assign_pins(pad_list.ring(block), swap)
    except RuntimeError as error:
        return [], [f"no pin assignment: {error}"]
    south = sorted(((pin, pad) for pin, pad in pins.items() if pad is not None and pad.edge == "south"),
                   key=lambda item: item[1].centre[0])
    found = [pin for pin, _ in south]
    if len(found) != len(SOUTH_PINS):
        return found, [f"{len(found)} south pads on pins, the pinout gives {len(SOUTH_PINS)}"]
    wanted = {}
    for label, pin in zip(SOUTH, SOUTH_PINS):
        wanted.setdefault(label, []).append(pin)
    problems = []
    for pin, pad in south:
        if pin not in wanted.get(pad.signal, []):
            places = " or ".join(map(str, wanted.get(pad.signal, []))) or "none"
            problems.append(f"{pad.signal} on pin {pin}, the pinout gives pin {places}")
    return found, problems


def main():
    parser = argparse.ArgumentParser(description="Pad ring against the specified pad order")
    parser.add_argument("db", help="placed chip database (.odb)")
    parser.add_argument("--all", action="store_true", help="list every pad of every edge")
    parser.add_argument("--swap-pins", nargs=2, type=int, metavar=("A", "B"),
                        help="exchange the pads of two pins, to see the pin check fail")
    args = parser.parse_args()

    if not os.path.isfile(args.db):
        raise CheckError(f"{args.db} does not exist")
    db = odb.dbDatabase.create()
    if odb.read_db(db, args.db) is None or db.getChip() is None:
        raise CheckError(f"cannot read {args.db}")
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()

    cell_problems = []
    edges = pads_by_edge(block)
    labels = {edge: [identify(inst, cell_problems) for inst in insts] for edge, insts in edges.items()}

    south_pins, pin_problems = compare_pins(block, args.swap_pins)
    results = {
        "south": compare_sequence(labels["south"], SOUTH),
        "west": compare_sequence(labels["west"], WEST),
        "east": compare_sequence(labels["east"], EAST),
        "north": compare_pairs(labels["north"]),
    }

    # Every port and every supply pad once
    total = sum(len(insts) for insts in edges.values())
    ports = {bterm.getName() for bterm in block.getBTerms() if bterm.getSigType() not in ("POWER", "GROUND")}
    placed = [label for edge in labels.values() for label in edge]
    missing = sorted(ports - set(placed))
    doubled = sorted({label for label in placed if label in ports and placed.count(label) > 1})
    ring_problems = []
    if total != PAD_COUNT:
        ring_problems.append(f"{total} pad cells, the pad list gives {PAD_COUNT}")
    if missing:
        ring_problems.append(f"ports without a pad: {', '.join(missing)}")
    if doubled:
        ring_problems.append(f"ports with more than one pad: {', '.join(doubled)}")

    # Report
    print(f"pad_order  {args.db}")
    print(f"{'edge':<7}{'pads':>5}  {'from':<11}{'order':<7}first pads")
    for edge in ("south", "west", "east", "north"):
        start = "west end" if edge in ("south", "north") else "south end"
        verdict = "ok" if not results[edge] else "WRONG"
        print(f"{edge:<7}{len(labels[edge]):>5}  {start:<11}{verdict:<7}{' '.join(labels[edge][:6])} ...")
    pin_verdict = "ok" if not pin_problems else "WRONG"
    pin_range = f"{south_pins[0]} to {south_pins[-1]}" if south_pins else "none"
    print(f"south pins {pin_range} ({len(south_pins)}), the pinout gives {SOUTH_PINS[0]} to {SOUTH_PINS[-1]}: {pin_verdict}")
    print("south, west to east:")
    for index in range(0, len(labels["south"]), 8):
        print("  " + " ".join(f"{label:<13}" for label in labels["south"][index:index + 8]).rstrip())
    for edge in ("south", "west", "east", "north"):
        for problem in results[edge]:
            print(f"  {edge}: {problem}")
    for problem in pin_problems:
        print(f"  pins: {problem}")
    for problem in cell_problems + ring_problems:
        print(f"  ring: {problem}")

    if args.all:
        for edge in ("south", "west", "east", "north"):
            print(f"\n{edge} edge")
            for index, (inst, label) in enumerate(zip(edges[edge], labels[edge])):
                box = inst.getBBox()
                print(f"  {index:>3}  {label:<14}{inst.getName():<32}{box.xMin() / dbu:>9.1f}{box.yMin() / dbu:>9.1f}")

    failed = any(results.values()) or cell_problems or ring_problems or pin_problems
    print(f"pad_order: {'FAIL' if failed else 'PASS'} ({total} pads)")
    return FAIL if failed else PASS


if __name__ == "__main__":
    try:
        status = main()
    except Exception as error:
        print(f"pad_order: FAIL, could not check: {type(error).__name__}: {error}")
        status = BROKEN
    sys.stdout.flush()
    sys.exit(status)
