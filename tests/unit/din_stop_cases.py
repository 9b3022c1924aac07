#!/usr/bin/env python3
# ==========================================================================
# din_stop_cases.py : model vectors for the din_clk stop bench
# ==========================================================================

import argparse
import pathlib
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2] / "model"))

from gen_cases import MULTIPATH, mode_register  # noqa: E402
from jibe_model import REG_FIR_SET, REG_FIRST_SEG, REG_MODE, Receiver, Symbol, output_words  # noqa: E402
from transmitter import Layout, Transmitter  # noqa: E402

LAYOUT = Layout(1, 1, 4, False)
SYMBOLS = 16
SYMBOL_BINS = (LAYOUT.first + LAYOUT.segments) * LAYOUT.ns
STOP_FROM = 11
STOP_US = 20
SEED = 41
PHASE = 1

# Stream words
#   0: bin, bit 24 start, 23:12 I, 11:0 Q
#   1: register write, 22:16 address, 7:0 data
#   2: din_clk stop after the last bin, 27:16 length in us, 15:0 carriers
#      that must have left before din_clk runs again
#   3: end of stream
BIN_WORD = 0
WRITE_WORD = 1
STOP_WORD = 2
END_WORD = 3


def group_stop_case():
    transmitter = Transmitter(seed=SEED, phase=PHASE, channel=MULTIPATH)
    receiver = Receiver()
    registers = {REG_MODE: mode_register(LAYOUT), REG_FIRST_SEG: LAYOUT.first, REG_FIR_SET: 0}
    words = [(WRITE_WORD << 30) | (address << 16) | value for address, value in registers.items()]
    stops = []

    # Whole symbols back to back: the 432 bins ahead of the next group
    # already exceed the 128-bin gap, so each start bin follows the previous
    # group's last bin at once
    for n in range(SYMBOLS):
        bins = transmitter.symbol(LAYOUT, "qpsk", SYMBOL_BINS)
        receiver.input_symbol(Symbol(bins, list(registers.items()) if n == 0 else []))
        for k, (i, q) in enumerate(bins):
            words.append((BIN_WORD << 30) | ((1 if k == 0 else 0) << 24) | ((int(i) & 0xFFF) << 12)
                         | (int(q) & 0xFFF))
        if n >= STOP_FROM:
            words.append((STOP_WORD << 30) | (STOP_US << 16) | len(receiver.output))
            stops.append((n, len(receiver.output)))
    words.append(END_WORD << 30)

    restarts = sorted({step.restart for step in receiver.trace})
    if restarts != [0, 4]:
        raise RuntimeError(f"restarts at {restarts}, expected at symbols 0 and 4")
    if not all(step.locked for step in receiver.trace[4:]):
        raise RuntimeError("lock not held from symbol 4 on")
    return words, output_words(receiver.output), stops


def main():
    parser = argparse.ArgumentParser(description="Write the vectors of the din_clk stop bench.")
    parser.add_argument("--out", type=pathlib.Path, required=True, help="directory for the case files")
    arguments = parser.parse_args()
    arguments.out.mkdir(parents=True, exist_ok=True)

    name = "group_stop"
    words, expected, stops = group_stop_case()
    (arguments.out / f"{name}_in.hex").write_text("".join(f"{word:08X}\n" for word in words))
    (arguments.out / f"{name}_out.hex").write_text("".join(f"{word:08X}\n" for word in expected + [0xFFFFFFFF]))
    summary = ", ".join(f"symbol {n} {count}" for n, count in stops)
    print(f"{name}: {SYMBOLS} symbols of {SYMBOL_BINS} bins, {len(expected)} carriers, "
          f"carriers out by each stop: {summary}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
