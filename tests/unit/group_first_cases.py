#!/usr/bin/env python3
# ==========================================================================
# group_first_cases.py : model vectors of groups at odd first segments
# ==========================================================================
# A bin's segment within its group is its segment less the group's first
# segment, in two bits. The vectors in tests/cases send output only from
# groups at first segments 0, 30 and 32, where adding F gives the same two
# bits as subtracting it. Their sweeps start groups at odd segments, but for
# one symbol each, which sends no output. These cases hold three- and
# one-segment groups at first segments of 1 and 3 modulo 4 long enough to
# be compared, in each mode, one of them interleaved.

import argparse
import pathlib
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2] / "model"))

from gen_cases import GROUP_SYMBOLS, group, lock_prefix, write_case  # noqa: E402
from transmitter import Layout  # noqa: E402

# Mode 1 reads its interleaved words back after four symbols a class step
INTERLEAVED_EXTRA = 4 * 4


def plan(mode):
    if mode == 1:
        return (lock_prefix(1)
                + group(Layout(1, 3, 1, False), GROUP_SYMBOLS, 1, "qpsk")
                + group(Layout(1, 1, 3, False), GROUP_SYMBOLS, 2, "16qam")
                + group(Layout(1, 3, 7, True), GROUP_SYMBOLS + INTERLEAVED_EXTRA, 0, "64qam"))
    if mode == 2:
        return (lock_prefix(2, "16qam")
                + group(Layout(2, 3, 5, False), GROUP_SYMBOLS, 3, "16qam")
                + group(Layout(2, 1, 11, False), GROUP_SYMBOLS, 0, "qpsk"))
    return (lock_prefix(3, "64qam")
            + group(Layout(3, 3, 1, False), GROUP_SYMBOLS, 2, "64qam")
            + group(Layout(3, 1, 3, False), GROUP_SYMBOLS, 1, "16qam"))


SEEDS = {1: 51, 2: 52, 3: 53}


def main():
    parser = argparse.ArgumentParser(description="Write the vectors of groups at odd first segments.")
    parser.add_argument("--out", type=pathlib.Path, required=True, help="directory for the case files")
    arguments = parser.parse_args()
    arguments.out.mkdir(parents=True, exist_ok=True)
    for mode in (1, 2, 3):
        name = f"group_first_mode{mode}"
        steps = plan(mode)
        firsts = sorted({step["layout"].first for step in steps[len(lock_prefix(mode)):]})
        summary = write_case(arguments.out, name, steps, SEEDS[mode], 0)
        print(f"{name}: first segments {firsts}, {summary['symbols']} symbols, {summary['bins']} bins, "
              f"{summary['carriers']} carriers, restarts at {summary['restarts']}, "
              f"output symbols {summary['emitted']}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
