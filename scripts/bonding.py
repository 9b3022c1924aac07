# ==========================================================================
# bonding.py : bonding diagram and wire rules of the package
# ==========================================================================
# openroad -no_init -python -exit scripts/bonding.py DB PNG [--swap-pins A B]
# Exit status: 0 within the rules, 1 a rule broken, 2 could not be checked.

import argparse
import os
import struct
import sys
import zlib

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import pad_list as package

PASS, FAIL, BROKEN = 0, 1, 2

# --------------------------------------------------------------------------
# Picture
# --------------------------------------------------------------------------

SIZE = 2400          # pixels, square
SPAN = 7.4           # mm from the package centre to the picture's edge

DIGITS = {
    "0": ["01110", "10001", "10011", "10101", "11001", "10001", "01110"],
    "1": ["00100", "01100", "00100", "00100", "00100", "00100", "01110"],
    "2": ["01110", "10001", "00001", "00010", "00100", "01000", "11111"],
    "3": ["11110", "00001", "00001", "01110", "00001", "00001", "11110"],
    "4": ["00010", "00110", "01010", "10010", "11111", "00010", "00010"],
    "5": ["11111", "10000", "11110", "00001", "00001", "10001", "01110"],
    "6": ["00110", "01000", "10000", "11110", "10001", "10001", "01110"],
    "7": ["11111", "00001", "00010", "00100", "01000", "01000", "01000"],
    "8": ["01110", "10001", "10001", "01110", "10001", "10001", "01110"],
    "9": ["01110", "10001", "10001", "01111", "00001", "00010", "01100"],
}

WHITE = (255, 255, 255)
BLACK = (0, 0, 0)
OUTLINE = (70, 70, 70)
BODY = (235, 235, 235)
PADDLE = (215, 215, 205)
DIE = (225, 232, 245)
RING = (200, 170, 120)
SIGNAL = (40, 80, 170)
SUPPLY = (180, 40, 40)
LEAD = (110, 110, 110)
SPARE = (190, 190, 190)
WRONG = (255, 0, 0)


class Picture:
    def __init__(self, size, span):
        self.size = size
        self.scale = size / (2 * span)
        self.span = span
        self.pixels = bytearray(WHITE * (size * size))

    def point(self, x, y):
        """Pixel of a package point in mm, rows from the top."""
        return round((x + self.span) * self.scale), round((self.span - y) * self.scale)

    def set(self, column, row, colour):
        if 0 <= column < self.size and 0 <= row < self.size:
            index = 3 * (row * self.size + column)
            self.pixels[index:index + 3] = bytes(colour)

    def box(self, x0, y0, x1, y1, colour, outline=None):
        left, top = self.point(min(x0, x1), max(y0, y1))
        right, bottom = self.point(max(x0, x1), min(y0, y1))
        for row in range(top, bottom + 1):
            for column in range(left, right + 1):
                edge = row in (top, bottom) or column in (left, right)
                self.set(column, row, outline if outline and edge else colour)

    def line(self, start, end, colour, width=1):
        (c0, r0), (c1, r1) = self.point(*start), self.point(*end)
        steps = max(abs(c1 - c0), abs(r1 - r0), 1)
        reach = range(-(width // 2), width - width // 2)
        for step in range(steps + 1):
            column = round(c0 + (c1 - c0) * step / steps)
            row = round(r0 + (r1 - r0) * step / steps)
            for dr in reach:
                for dc in reach:
                    self.set(column + dc, row + dr, colour)

    def number(self, value, x, y, colour, anchor="centre"):
        """Digits of a number centred on a package point, or ending at it."""
        text = str(value)
        width = 6 * len(text) - 1
        column, row = self.point(x, y)
        column = column - width // 2 if anchor == "centre" else column - width if anchor == "right" else column
        row -= 3
        for index, digit in enumerate(text):
            for dr, bits in enumerate(DIGITS[digit]):
                for dc, bit in enumerate(bits):
                    if bit == "1":
                        self.set(column + 6 * index + dc, row + dr, colour)

    def write(self, path):
        stride = 3 * self.size
        rows = b"".join(b"\x00" + bytes(self.pixels[row * stride:(row + 1) * stride]) for row in range(self.size))

        def chunk(kind, data):
            return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

        with open(path, "wb") as out:
            out.write(b"\x89PNG\r\n\x1a\n")
            out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", self.size, self.size, 8, 2, 0, 0, 0)))
            out.write(chunk(b"tEXt", b"Software\x00scripts/bonding.py"))
            out.write(chunk(b"IDAT", zlib.compress(rows, 9)))
            out.write(chunk(b"IEND", b""))


# --------------------------------------------------------------------------
# Geometry
# --------------------------------------------------------------------------

def crosses(first, second):
    """True when two segments cross or touch away from a shared end."""
    def turn(a, b, c):
        value = (b[0] - a[0]) * (c[1] - a[1]) - (b[1] - a[1]) * (c[0] - a[0])
        return (value > 1e-12) - (value < -1e-12)

    (a, b), (c, d) = first, second
    if {a, b} & {c, d}:
        return False
    return turn(a, b, c) * turn(a, b, d) <= 0 and turn(c, d, a) * turn(c, d, b) <= 0 \
        and not (turn(a, b, c) == turn(a, b, d) == 0 and
                 (max(a[0], b[0]) < min(c[0], d[0]) or max(c[0], d[0]) < min(a[0], b[0]) or
                  max(a[1], b[1]) < min(c[1], d[1]) or max(c[1], d[1]) < min(a[1], b[1])))


def outward(point, distance):
    """Point moved away from the package centre across its body side."""
    x, y = point
    if abs(x) >= abs(y):
        return (x + distance * (1 if x > 0 else -1), y)
    return (x, y + distance * (1 if y > 0 else -1))


def around(point):
    """Share of the way round a centred square, counter-clockwise from its
    top-left corner, and the square's half size."""
    x, y = point
    half = max(abs(x), abs(y))
    if x <= -half + 1e-9 and y < half:
        share = (half - y) / (8 * half)
    elif y <= -half + 1e-9:
        share = (3 * half + x) / (8 * half)
    elif x >= half - 1e-9:
        share = (5 * half + y) / (8 * half)
    else:
        share = (7 * half - x) / (8 * half)
    return share, half


def on_square(share, half):
    length = share * 8 * half
    if length < 2 * half:
        return (-half, half - length)
    if length < 4 * half:
        return (-half + length - 2 * half, -half)
    if length < 6 * half:
        return (half, -half + length - 4 * half)
    return (half - (length - 6 * half), half)


def lead_path(pin, steps=24):
    """Lead from its tip to the body edge. Each point is the same share of
    the way between the tip's and the edge's places on nested squares, so
    the leads keep their order at every depth and never cross."""
    tip_share, tip_half = around(package.lead_tip(pin))
    end_share, end_half = around(package.lead_end(pin))
    return [on_square(tip_share + (end_share - tip_share) * step / steps,
                      tip_half + (end_half - tip_half) * step / steps) for step in range(steps + 1)]


def to_package(block, x, y):
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    return ((x - (die.xMin() + die.xMax()) / 2) / dbu / 1000, (y - (die.yMin() + die.yMax()) / 2) / dbu / 1000)


# --------------------------------------------------------------------------
# Diagram and checks
# --------------------------------------------------------------------------

def draw(block, pins, wires, wrong, path):
    picture = Picture(SIZE, SPAN)
    half = package.BODY / 2
    picture.box(-half, -half, half, half, BODY, OUTLINE)
    half = package.PADDLE / 2
    picture.box(-half, -half, half, half, PADDLE, OUTLINE)

    # Die and pad ring
    die = block.getDieArea()
    picture.box(*to_package(block, die.xMin(), die.yMin()), *to_package(block, die.xMax(), die.yMax()), DIE, OUTLINE)
    for inst in block.getInsts():
        master = inst.getMaster()
        if not master.isPad() and master.getType() != "COVER":
            continue
        if master.getType() == "PAD_SPACER" and not master.getName().endswith("Corner"):
            continue
        box = inst.getBBox()
        colour = RING
        if master.getType() == "COVER":
            colour = SIGNAL
        picture.box(*to_package(block, box.xMin(), box.yMin()), *to_package(block, box.xMax(), box.yMax()), colour, OUTLINE)
    for pad in pins.values():
        if pad is None:
            continue
        x, y = to_package(block, pad.centre[0] * block.getDbUnitsPerMicron() + die.xMin(),
                          pad.centre[1] * block.getDbUnitsPerMicron() + die.yMin())
        size = 0.035
        colour = SUPPLY if pad.direction == "supply" else SIGNAL
        picture.box(x - size, y - size, x + size, y + size, colour, OUTLINE)
        normal = package.NORMALS[pad.edge]
        # Each number sits on its own pad cell
        depth = 0.125
        picture.number(pad.number, x - normal[0] * depth, y - normal[1] * depth, BLACK)

    # Leads with their numbers
    for pin, pad in pins.items():
        course = lead_path(pin)
        end = course[-1]
        toe = outward(end, package.LEAD_LENGTH)
        colour = SPARE if pad is None else LEAD
        for start, stop in zip(course, course[1:]):
            picture.line(start, stop, colour, 3)
        picture.line(end, toe, colour, 7)
        x, y = outward(toe, 0.12)
        anchor = "right" if x < -package.BODY / 2 - 0.5 else "left" if x > package.BODY / 2 + 0.5 else "centre"
        picture.number(pin, x, y, BLACK, anchor)

    # Wires, those in breach of a rule in red
    for wire in wires:
        colour = WRONG if wire.pin in wrong else SUPPLY if wire.pad.direction == "supply" else SIGNAL
        picture.line(wire.start, wire.end, colour, 2 if wire.pin in wrong else 1)
    picture.write(path)


def main():
    parser = argparse.ArgumentParser(description="Bonding diagram and wire rules of the package")
    parser.add_argument("db", help="final chip database (.odb)")
    parser.add_argument("png", help="picture to write")
    parser.add_argument("--swap-pins", nargs=2, type=int, metavar=("A", "B"),
                        help="exchange the pads of two pins, to see the check fail")
    args = parser.parse_args()

    block = package.read_block(args.db)
    pads = package.ring(block)
    if args.swap_pins and not all(1 <= pin <= package.PIN_COUNT for pin in args.swap_pins):
        raise RuntimeError(f"--swap-pins takes pins 1 to {package.PIN_COUNT}")
    pins = package.assign_pins(pads, args.swap_pins)
    die = package.die_size(block)
    wires = package.wires(pins, die)

    problems = []
    wrong = set()
    longest = max(wires, key=lambda wire: wire.length)
    steepest = max(wires, key=lambda wire: wire.angle)
    for wire in wires:
        if wire.length > package.MAX_WIRE:
            problems.append(f"pin {wire.pin} ({wire.pad.signal}): wire {wire.length:.2f} mm, over {package.MAX_WIRE:g} mm")
            wrong.add(wire.pin)
        if wire.angle > package.MAX_ANGLE:
            problems.append(f"pin {wire.pin} ({wire.pad.signal}): angle {wire.angle:.1f} degrees, over {package.MAX_ANGLE:g}")
            wrong.add(wire.pin)
    crossings = 0
    for index, first in enumerate(wires):
        for second in wires[index + 1:]:
            if crosses((first.start, first.end), (second.start, second.end)):
                crossings += 1
                problems.append(f"wires of pin {first.pin} ({first.pad.signal}) and pin {second.pin} ({second.pad.signal}) cross")
                wrong.update((first.pin, second.pin))

    # The assumed frame itself: leads apart, tips clear of the paddle
    paths = {pin: lead_path(pin) for pin in range(1, package.PIN_COUNT + 1)}
    for first in paths:
        for second in range(first + 1, package.PIN_COUNT + 1):
            pieces = zip(zip(paths[first], paths[first][1:]), zip(paths[second], paths[second][1:]))
            if any(crosses(one, other) for one, other in pieces):
                problems.append(f"leads {first} and {second} of the assumed frame cross")
    if package.TIP_RING <= package.PADDLE:
        problems.append("the lead tips lie on the paddle")
    margin = (package.PADDLE - max(die) / 1000) / 2
    if margin < package.PADDLE_MARGIN:
        problems.append(f"the die leaves {margin:.2f} mm of paddle, under {package.PADDLE_MARGIN:g} mm")

    draw(block, pins, wires, wrong, args.png)

    def verdict(bad):
        return "OVER" if bad else "ok"
    print(f"bonding  {args.db}")
    print(f"die {die[0]:,.1f} x {die[1]:,.1f} um on a {package.PADDLE:g} mm paddle, "
          f"{len(wires)} wires to {package.PIN_COUNT} leads" + (f", pins {args.swap_pins[0]} and {args.swap_pins[1]} swapped" if args.swap_pins else ""))
    print(f"{'longest wire':<15}{longest.length:>6.2f} mm   pin {longest.pin:<3} {longest.pad.signal:<13}"
          f"limit {package.MAX_WIRE:5.2f} mm   {verdict(longest.length > package.MAX_WIRE)}")
    print(f"{'largest angle':<15}{steepest.angle:>6.1f} deg  pin {steepest.pin:<3} {steepest.pad.signal:<13}"
          f"limit {package.MAX_ANGLE:5.1f} deg  {verdict(steepest.angle > package.MAX_ANGLE)}")
    print(f"{'crossing wires':<15}{crossings:>6}")
    print(f"{'paddle margin':<15}{margin:>6.2f} mm{'':22}limit {package.PADDLE_MARGIN:5.2f} mm   {verdict(margin < package.PADDLE_MARGIN)}")
    for problem in problems:
        print(f"  {problem}")
    print(f"bonding: {'FAIL' if problems else 'PASS'} ({len(wires)} wires), diagram in {args.png}")
    return FAIL if problems else PASS


if __name__ == "__main__":
    try:
        status = main()
    except Exception as error:
        print(f"bonding: FAIL, could not check: {type(error).__name__}: {error}")
        status = BROKEN
    sys.stdout.flush()
    sys.exit(status)
