#!/usr/bin/env python3
# ==========================================================================
# di_cases.py : model vectors for the pointer-walk reset bench
# ==========================================================================

import argparse
import pathlib
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2] / "model"))

from gen_cases import GROUP_SYMBOLS, group, lock_prefix, write_case  # noqa: E402
from transmitter import Layout  # noqa: E402

# Symbols after lock: the group emits from its fifth symbol on, and mode 1
# walks after every fourth emitted symbol, so each mode walks at least four
# times within the group
AFTER_LOCK = {1: GROUP_SYMBOLS + 12, 2: GROUP_SYMBOLS + 8, 3: GROUP_SYMBOLS + 6}
SEEDS = {1: 31, 2: 32, 3: 33}


def plan(mode):
    return lock_prefix(mode) + group(Layout(mode, 3, 0, True), AFTER_LOCK[mode], 0, "16qam")


def main():
    parser = argparse.ArgumentParser(description="Write the vectors of the pointer-walk reset bench.")
    parser.add_argument("--out", type=pathlib.Path, required=True, help="directory for the case files")
    arguments = parser.parse_args()
    arguments.out.mkdir(parents=True, exist_ok=True)
    for mode in (1, 2, 3):
        name = f"di_walk_mode{mode}"
        summary = write_case(arguments.out, name, plan(mode), SEEDS[mode], 0)
        print(f"{name}: {summary['symbols']} symbols, {summary['bins']} bins, {summary['carriers']} carriers, "
              f"restarts at {summary['restarts']}, output symbols {summary['emitted']}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
