# ==========================================================================
# pad_list.py : pad list and package pins of the chip
# ==========================================================================
# openroad -no_init -python -exit scripts/pad_list.py DB OUT.rst --run RUN

import argparse
import math
import os
import sys

import odb

# --------------------------------------------------------------------------
# Package: the previous part's 80-pin LQFP
# --------------------------------------------------------------------------

PIN_COUNT = 80
PINS_PER_SIDE = 20
BODY = 12.0          # mm, square
LEAD_PITCH = 0.5     # mm, at the body edge
LEAD_LENGTH = 1.0    # mm, outside the body

# Pin 1 heads the left side, and numbers run counter-clockwise seen from the
# top: left side top to bottom, bottom side west to east, and so on.
PACKAGE_SIDES = ("left", "bottom", "right", "top")

# Pins with no pad. The other 68 follow the pads in ring order.
SPARE_PINS = (63, 64, 65, 66, 67, 70, 73, 74, 77, 78, 79, 80)

# --------------------------------------------------------------------------
# Lead frame (assumed, the previous part's is not available)
# --------------------------------------------------------------------------

PADDLE = 5.0         # mm, square, die centred on it
TIP_RING = 7.2       # mm, square through the inner lead tips
TIP_PITCH = 0.2      # mm
# Pins whose tips lie on each side of the tip ring. The 32 bus-edge pins
# take the whole south side, so six leads of each neighbouring side bend
# round the corner to it.
TIP_GROUPS = {"left": (1, 14), "bottom": (15, 46), "right": (47, 62), "top": (63, 80)}

# --------------------------------------------------------------------------
# Bonding rules
# --------------------------------------------------------------------------

# 25 um gold wire. At 45 degrees two neighbouring wires from 85 um pads
# still stand 60 um apart, centre to centre.
MAX_WIRE = 5.0       # mm
MAX_ANGLE = 45.0     # degrees from the pad's outward normal
PADDLE_MARGIN = 0.1  # mm, die edge to paddle edge

# --------------------------------------------------------------------------
# Pads of the database
# --------------------------------------------------------------------------

SUPPLY_CELLS = {
    "sg13g2_IOPadVdd": "VDD",
    "sg13g2_IOPadVss": "VSS",
    "sg13g2_IOPadIOVdd": "IOVDD",
    "sg13g2_IOPadIOVss": "IOVSS",
}
TRISTATE_CELLS = {"sg13g2_IOPadTriOut16mA"}
DIE_EDGES = ("west", "south", "east", "north")
NORMALS = {"west": (-1.0, 0.0), "south": (0.0, -1.0), "east": (1.0, 0.0), "north": (0.0, 1.0)}


class Pad:
    def __init__(self, inst, signal, direction, edge, centre):
        self.name = inst.getName().split("/")[0]
        self.instance = inst.getName()
        self.cell = inst.getMaster().getName()
        self.signal = signal
        self.direction = direction
        self.edge = edge
        self.centre = centre      # bond pad centre, um from the die's south-west corner
        self.number = None


def read_block(path):
    if not os.path.isfile(path):
        raise RuntimeError(f"{path} does not exist")
    db = odb.dbDatabase.create()
    if odb.read_db(db, path) is None or db.getChip() is None:
        raise RuntimeError(f"cannot read {path}")
    return db.getChip().getBlock()


def signal_of(inst):
    """Port on the pad's pad pin, or the supply kind, and its direction."""
    master = inst.getMaster().getName()
    if master in SUPPLY_CELLS:
        return SUPPLY_CELLS[master], "supply"
    nets = [iterm.getNet() for iterm in inst.getITerms() if iterm.getMTerm().getName() == "pad"]
    ports = nets[0].getBTerms() if nets and nets[0] is not None else []
    if len(ports) != 1:
        raise RuntimeError(f"{inst.getName()} ({master}) has {len(ports)} ports on its pad pin")
    port = ports[0]
    if master in TRISTATE_CELLS:
        return port.getName(), "tri-state"
    return port.getName(), "in" if port.getIoType() == "INPUT" else "out"


def ring(block):
    """Every pad in ring order, counter-clockwise seen from the top, from
    the north end of the west edge."""
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    cells, bonds = [], []
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getType() == "COVER" and master.getName().startswith("bondpad"):
            bonds.append(inst)
        elif master.isPad() and master.getType().startswith("PAD_") and master.getType() != "PAD_SPACER":
            cells.append(inst)

    pads = {edge: [] for edge in DIE_EDGES}
    used = set()
    for inst in cells:
        if not inst.isPlaced():
            raise RuntimeError(f"pad {inst.getName()} is not placed")
        box = inst.getBBox()
        gaps = {
            "west": box.xMin() - die.xMin(),
            "south": box.yMin() - die.yMin(),
            "east": die.xMax() - box.xMax(),
            "north": die.yMax() - box.yMax(),
        }
        edge = min(gaps, key=gaps.get)

        # The bond pad abuts the cell's outer edge
        touching = [bond for bond in bonds
                    if bond.getBBox().xMin() <= box.xMax() and bond.getBBox().xMax() >= box.xMin()
                    and bond.getBBox().yMin() <= box.yMax() and bond.getBBox().yMax() >= box.yMin()]
        if len(touching) != 1:
            raise RuntimeError(f"{inst.getName()} touches {len(touching)} bond pads")
        bond = touching[0].getBBox()
        if touching[0].getName() in used:
            raise RuntimeError(f"{touching[0].getName()} serves two pad cells")
        used.add(touching[0].getName())

        centre = ((bond.xMin() + bond.xMax()) / 2 / dbu - die.xMin() / dbu,
                  (bond.yMin() + bond.yMax()) / 2 / dbu - die.yMin() / dbu)
        signal, direction = signal_of(inst)
        pads[edge].append(Pad(inst, signal, direction, edge, centre))

    order = {
        "west": lambda pad: -pad.centre[1],
        "south": lambda pad: pad.centre[0],
        "east": lambda pad: pad.centre[1],
        "north": lambda pad: -pad.centre[0],
    }
    ordered = []
    for edge in DIE_EDGES:
        ordered.extend(sorted(pads[edge], key=order[edge]))
    for number, pad in enumerate(ordered, start=1):
        pad.number = number
    return ordered


def die_size(block):
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    return die.dx() / dbu, die.dy() / dbu


# --------------------------------------------------------------------------
# Pins, leads and wires
# --------------------------------------------------------------------------

def package_side(pin):
    return PACKAGE_SIDES[(pin - 1) // PINS_PER_SIDE]


def assign_pins(pads, swap=None):
    """Pin number to pad (None for a spare pin)."""
    bonded = [pin for pin in range(1, PIN_COUNT + 1) if pin not in SPARE_PINS]
    if len(pads) != len(bonded):
        raise RuntimeError(f"{len(pads)} pads for {len(bonded)} bonded pins")
    pins = {pin: None for pin in range(1, PIN_COUNT + 1)}
    pins.update(zip(bonded, pads))
    if swap:
        first, second = swap
        pins[first], pins[second] = pins[second], pins[first]
    return pins


def lead_end(pin):
    """Outer end of the lead at the body edge, mm from the package centre."""
    side = package_side(pin)
    step = (pin - 1) % PINS_PER_SIDE
    along = (PINS_PER_SIDE - 1) / 2 * LEAD_PITCH - step * LEAD_PITCH
    half = BODY / 2
    return {"left": (-half, along), "bottom": (-along, -half),
            "right": (half, -along), "top": (along, half)}[side]


def lead_tip(pin):
    """Inner lead tip on the tip ring, mm from the package centre."""
    for side, (first, last) in TIP_GROUPS.items():
        if first <= pin <= last:
            along = (last - first) / 2 * TIP_PITCH - (pin - first) * TIP_PITCH
            half = TIP_RING / 2
            return {"left": (-half, along), "bottom": (-along, -half),
                    "right": (half, -along), "top": (along, half)}[side]
    raise RuntimeError(f"pin {pin} is in no tip group")


class Wire:
    def __init__(self, pin, pad, die):
        self.pin = pin
        self.pad = pad
        self.start = (pad.centre[0] / 1000 - die[0] / 2000, pad.centre[1] / 1000 - die[1] / 2000)
        self.end = lead_tip(pin)
        dx, dy = self.end[0] - self.start[0], self.end[1] - self.start[1]
        self.length = math.hypot(dx, dy)
        normal = NORMALS[pad.edge]
        cosine = (dx * normal[0] + dy * normal[1]) / self.length
        self.angle = math.degrees(math.acos(max(-1.0, min(1.0, cosine))))


def wires(pins, die):
    """One wire a bonded pin, die centred in the package (die in um)."""
    return [Wire(pin, pad, die) for pin, pad in sorted(pins.items()) if pad is not None]


# --------------------------------------------------------------------------
# Document
# --------------------------------------------------------------------------

def table(headings, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(headings, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(f"{cell:<{width}}" for cell, width in zip(headings, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(f"{str(cell):<{width}}" for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def document(pins, die, database, run, script):
    by_pin = {wire.pin: wire for wire in wires(pins, die)}
    spare = [pin for pin, pad in sorted(pins.items()) if pad is None]
    first_edge_pin = {}
    for pin, pad in sorted(pins.items()):
        if pad is not None:
            first_edge_pin.setdefault(pad.edge, pin)
    last_edge_pin = {pad.edge: pin for pin, pad in sorted(pins.items()) if pad is not None}
    longest = max(by_pin.values(), key=lambda wire: wire.length)
    steepest = max(by_pin.values(), key=lambda wire: wire.angle)

    text = [
        ".. " + "=" * 74,
        ".. pad_list.rst : pads and package pins of jibe_dem",
        ".. " + "=" * 74,
        f".. Generated by {script} from {database} of run {run}.",
        "",
        "=" * 18,
        "Jibe-DEM pad list",
        "=" * 18,
        "",
        "1 Package and pin numbering",
        "=" * 27,
        "",
        f"The die ({die[0]:,.2f} x {die[1]:,.2f} um) is mounted in the previous part's",
        f"{PIN_COUNT}-pin LQFP ({BODY:g} x {BODY:g} mm body, {LEAD_PITCH:g} mm lead pitch) with its north",
        "edge toward the package's top side. Pin 1 is the first lead of the left side",
        "at the top-left corner, and the pins are numbered counter-clockwise seen from",
        f"the top, {PINS_PER_SIDE} a side. Pad numbers follow the pad ring in the same",
        "direction, from the north end of the west edge.",
        "",
        "The pins follow the pads in ring order. The die edges take the pins listed below.",
        "",
    ]
    rows = []
    for edge in DIE_EDGES:
        count = sum(1 for pad in pins.values() if pad is not None and pad.edge == edge)
        first, last = first_edge_pin[edge], last_edge_pin[edge]
        sides = sorted({package_side(pin) for pin in range(first, last + 1)}, key=PACKAGE_SIDES.index)
        rows.append([edge, count, f"{first} to {last}", ", ".join(sides)])
    text += table(["Die edge", "Pads", "Pins", "Package sides"], rows)
    text += [
        "",
        "The 32 pads of the bus edge take pins 15 to 46, so the six pins at the",
        "lower end of the left side and the six at the lower end of the right side",
        "carry bus-edge pads, and the 20 bottom leads are the middle of the bus edge.",
        f"The {len(spare)} spare pins are no-connects (pins {', '.join(map(str, spare))}).",
        "The 70 um bond pads take one ball each, so no supply pad is bonded to a",
        "second pin. The previous part's own pinout is not available, so the",
        "board's use of the spare pins is unchecked, and traces on them must be left",
        "open. The bus-edge pins are held to this list by ``scripts/pad_order.py``.",
        "",
        "2 Pins",
        "======",
        "",
        "Every pin is listed below. The pad centre is the bond pad's centre in um from",
        "the die's south-west corner. Wire length and angle are taken in plan view to",
        "the lead tip of the frame in section 3, the angle against the pad's outward",
        "normal.",
        "",
    ]
    rows = []
    for pin, pad in sorted(pins.items()):
        if pad is None:
            rows.append([pin, package_side(pin), "", "no-connect", "", "", "", "", "", "", ""])
            continue
        wire = by_pin[pin]
        rows.append([pin, package_side(pin), pad.number, pad.signal, pad.direction, pad.name, pad.cell,
                     pad.edge, f"{pad.centre[0]:.1f}, {pad.centre[1]:.1f}", f"{wire.length:.2f}",
                     f"{wire.angle:.1f}"])
    text += table(["Pin", "Side", "Pad", "Signal", "Dir", "Pad instance", "Pad cell", "Die edge",
                   "Centre (um)", "Wire (mm)", "Angle"], rows)
    text += [
        "",
        "3 Lead frame and bonding",
        "=" * 24,
        "",
        "The previous part's lead frame is not available, so the bonding diagram",
        "assumes the frame listed below, with the die centred on the paddle.",
        "",
    ]
    rows = [
        ["Body", f"{BODY:g} x {BODY:g} mm"],
        ["Leads", f"{PINS_PER_SIDE} a side at {LEAD_PITCH:g} mm pitch, {LEAD_LENGTH:g} mm outside the body"],
        ["Paddle", f"{PADDLE:g} x {PADDLE:g} mm"],
        ["Inner lead tips", f"square ring of {TIP_RING:g} mm, {TIP_PITCH:g} mm pitch"],
    ]
    for side, (first, last) in TIP_GROUPS.items():
        rows.append([f"Tips on the ring's {side} side", f"pins {first} to {last}, centred"])
    text += table(["Item", "Assumed value"], rows)
    text += [
        "",
        f"A wire runs from each bonded pad to its pin's lead tip. It must be at most {MAX_WIRE:g} mm",
        f"long and leave its pad at most {MAX_ANGLE:g} degrees from the pad's outward normal,",
        "and no two wires may cross. The die must lie on the paddle with",
        f"{PADDLE_MARGIN:g} mm to spare. In this layout the longest wire is {longest.length:.2f} mm",
        f"(pin {longest.pin}, {longest.pad.signal}) and the largest angle {steepest.angle:.1f} degrees",
        f"(pin {steepest.pin}, {steepest.pad.signal}). The diagram and these checks are made",
        "by ``scripts/bonding.py``.",
        "",
        "The bonding diagram is shown below, seen from the top. Pads carry their pad",
        "numbers and leads their pin numbers. Supply pads and their wires are red,",
        "signal pads and wires blue, and the leads of spare pins light grey.",
        "",
        ".. image:: bonding.png",
        "   :width: 100%",
        "",
    ]
    return "\n".join(text)


def main():
    parser = argparse.ArgumentParser(description="Pad list and package pins of the chip")
    parser.add_argument("db", help="final chip database (.odb)")
    parser.add_argument("out", help="reStructuredText file to write")
    parser.add_argument("--run", required=True, help="run that made the database, such as R17")
    args = parser.parse_args()

    block = read_block(args.db)
    pads = ring(block)
    pins = assign_pins(pads)
    die = die_size(block)
    text = document(pins, die, os.path.basename(args.db), args.run, "scripts/pad_list.py")
    with open(args.out, "w") as stream:
        stream.write(text)
    print(f"pad_list: {len(pads)} pads on {PIN_COUNT - len(SPARE_PINS)} of {PIN_COUNT} pins, written to {args.out}")
    return 0


if __name__ == "__main__":
    try:
        status = main()
    except Exception as error:
        print(f"pad_list: FAIL: {type(error).__name__}: {error}")
        status = 2
    sys.stdout.flush()
    sys.exit(status)
