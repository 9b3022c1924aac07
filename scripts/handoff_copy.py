#!/usr/bin/env python3
# ==========================================================================
# handoff_copy.py : hand-off copies without dates or machine paths
# ==========================================================================
"""Usage: handoff_copy.py gds|spef|netlist SOURCE TARGET

gds      BGNLIB and BGNSTR dates set to zero, each structure's elements in
         byte order (the writer puts the top cell's in a different order
         on every run)
spef     the *DATE header emptied
netlist  the checkout's path in synthesis src attributes cut back to the
         design file's own path (rtl/...)"""

import re
import struct
import sys

BGNLIB = 0x0102
BGNSTR = 0x0502
STRNAME = 0x0606
ENDSTR = 0x0700
ENDEL = 0x1100
DATES = bytes(24)


# --------------------------------------------------------------------------
# GDS
# --------------------------------------------------------------------------

def records(data):
    offset = 0
    while offset + 4 <= len(data):
        length, kind = struct.unpack(">HH", data[offset:offset + 4])
        if length < 4 or offset + length > len(data):
            raise SystemExit(f"handoff_copy: broken record at byte {offset}")
        yield kind, data[offset:offset + length]
        offset += length
    if offset != len(data):
        raise SystemExit(f"handoff_copy: {len(data) - offset} bytes after the last record")


def copy_gds(source, target):
    data = open(source, "rb").read()
    out = []
    elements = None
    element = []
    for kind, record in records(data):
        if kind in (BGNLIB, BGNSTR):
            if len(record) != 28:
                raise SystemExit(f"handoff_copy: date record of {len(record)} bytes")
            out.append(record[:4] + DATES)
            if kind == BGNSTR:
                elements = []
        elif elements is None or kind == STRNAME:
            out.append(record)
        elif kind == ENDSTR:
            if element:
                raise SystemExit("handoff_copy: element without ENDEL")
            out.extend(sorted(elements))
            out.append(record)
            elements = None
        else:
            element.append(record)
            if kind == ENDEL:
                elements.append(b"".join(element))
                element = []
    open(target, "wb").write(b"".join(out))


# --------------------------------------------------------------------------
# SPEF and netlist
# --------------------------------------------------------------------------

def copy_spef(source, target):
    with open(source, "rb") as reader, open(target, "wb") as writer:
        dated = False
        for number, line in enumerate(reader):
            if not dated and line.startswith(b"*DATE "):
                line = b'*DATE ""\n'
                dated = True
            elif not dated and number > 20:
                raise SystemExit(f"handoff_copy: no *DATE in the header of {source}")
            writer.write(line)


SOURCE_PATH = re.compile(r'(?<=["|])(?:\.\./|/)[^"|:]*?/(rtl/[^"|:]+)')


def copy_netlist(source, target):
    text = open(source).read()
    text, count = SOURCE_PATH.subn(r"\1", text)
    left = re.search(r'src = "\.\./[^"]*"', text)
    if left:
        raise SystemExit(f"handoff_copy: a src path outside rtl/ is left: {left.group(0)}")
    open(target, "w").write(text)
    print(f"handoff_copy: {count} src paths cut back to rtl/")


def main():
    if len(sys.argv) != 4 or sys.argv[1] not in ("gds", "spef", "netlist"):
        raise SystemExit(__doc__)
    kind, source, target = sys.argv[1:]
    {"gds": copy_gds, "spef": copy_spef, "netlist": copy_netlist}[kind](source, target)


if __name__ == "__main__":
    main()
