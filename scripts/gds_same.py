#!/usr/bin/env python3
# ==========================================================================
# gds_same.py : compares two GDS files shape for shape
# ==========================================================================
"""Exit 0 when two GDS files hold the same structures with the same
elements, in any order and at any date; exit 1 otherwise."""

import hashlib
import struct
import sys

BGNSTR = 0x0502
STRNAME = 0x0606
ENDSTR = 0x0700
ENDEL = 0x1100


def structures(path):
    data = open(path, "rb").read()
    found = {}
    name = None
    element = []
    offset = 0
    while offset + 4 <= len(data):
        length, record = struct.unpack(">HH", data[offset:offset + 4])
        if length < 4:
            break
        body = data[offset + 4:offset + length]
        offset += length

        # Dates stand in BGNLIB and BGNSTR, which are left out
        if record == STRNAME:
            name = body
            found[name] = []
        elif record == ENDSTR:
            name = None
        elif name is not None and record != BGNSTR:
            element.append(struct.pack(">H", record) + body)
            if record == ENDEL:
                found[name].append(b"".join(element))
                element = []
    if not found:
        sys.exit(f"gds_same: no structure read from {path}")
    return found


def digest(found):
    total = hashlib.sha256()
    for name in sorted(found):
        total.update(name)
        for element in sorted(found[name]):
            total.update(element)
    return total.hexdigest()


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: gds_same.py A.gds B.gds")
    first, second = (structures(path) for path in sys.argv[1:])
    for path, found in zip(sys.argv[1:], (first, second)):
        count = sum(len(elements) for elements in found.values())
        print(f"{digest(found)}  {len(found)} structures  {count} elements  {path}")
    if digest(first) != digest(second):
        names = sorted(set(first) ^ set(second))
        changed = [name for name in sorted(set(first) & set(second))
                   if sorted(first[name]) != sorted(second[name])]
        print(f"gds_same: differ; structures in one only: {len(names)}, "
              f"with other elements: {len(changed)} "
              f"({', '.join(n.decode(errors='replace') for n in changed[:5])})")
        sys.exit(1)
    print("gds_same: same structures and elements")


if __name__ == "__main__":
    main()
