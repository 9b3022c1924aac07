#!/usr/bin/env python3
# ==========================================================================
# gen_cases.py : writes the testbench vectors in tests/cases
# ==========================================================================

import argparse
import pathlib
import sys
import time

import isdbt_tables as tables
from jibe_model import REG_FIR_SET, REG_FIRST_SEG, REG_MODE, Receiver, Symbol, output_words
from transmitter import Channel, Layout, Transmitter

SEPARATION = 128
MULTIPATH = Channel(taps=((1.0, 0.0, 0.0), (0.45, 7.0, 0.0015), (0.2, 23.0, -0.001)),
                    rotation=0.6, snr_db=30.0)


def mode_register(layout):
    return layout.mode | (0x04 if layout.segments == 3 else 0) | (0x10 if layout.interleave else 0)


# --------------------------------------------------------------------------
# Case plans
# --------------------------------------------------------------------------
# A plan holds one step a symbol. A symbol that is not whole ends at the
# earliest bin that keeps 128 bins before the next symbol's group.

def step(layout, fir_set=0, modulation="qpsk", whole=False, written_first=None,
         pause_before=0, pause_inside=0):
    return {"layout": layout, "fir_set": fir_set, "modulation": modulation, "whole": whole,
            "written_first": layout.first if written_first is None else written_first,
            "pause_before": pause_before, "pause_inside": pause_inside}


def workload():
    layout = Layout(3, 3, 15, False)
    return [step(layout, modulation="64qam") for _ in range(11)] + \
           [step(layout, modulation="64qam", whole=True) for _ in range(4)]


def edges(mode):
    last_one = tables.SEGMENTS_IN_BAND - 1
    last_three = tables.SEGMENTS_IN_BAND - 3
    configs = [
        (Layout(mode, 1, 0, False), 0, None, "16qam"),
        (Layout(mode, 3, 0, False), 1, None, "qpsk"),
        (Layout(mode, 1, last_one, False), 2, None, "64qam"),
        (Layout(mode, 3, last_three, False), 3, last_one if mode == 2 else None, "16qam"),
    ]
    plan = []
    for number, (layout, fir_set, written, modulation) in enumerate(configs):
        count = 13 if number == 0 else 9
        for index in range(count):
            pause_before = 40 if mode == 1 and index == 5 else 0
            pause_inside = 25 if mode == 1 and index == 6 else 0
            plan.append(step(layout, fir_set, modulation, written_first=written,
                             pause_before=pause_before, pause_inside=pause_inside))
    # FIR_SET change without a restart
    plan[-2]["fir_set"] = 0
    plan[-1]["fir_set"] = 0
    return plan


def deep(mode, segments, first):
    layout = Layout(mode, segments, first, True)
    length = tables.INTERLEAVE_LENGTH[mode]
    return [step(layout, fir_set=1, modulation="16qam") for _ in range(11 + 95 * length + 5)]


CASES = {
    "workload": (workload, 11, 1),
    "edges_mode1": (lambda: edges(1), 12, 2),
    "edges_mode2": (lambda: edges(2), 13, 3),
    "edges_mode3": (lambda: edges(3), 14, 0),
    "deep_mode3": (lambda: deep(3, 3, 0), 15, 2),
    "deep_mode1": (lambda: deep(1, 1, 0), 16, 1),
}


# --------------------------------------------------------------------------
# Stimulus
# --------------------------------------------------------------------------

def symbol_length(plan, index):
    layout = plan[index]["layout"]
    full = tables.band_carriers(layout.mode)
    if plan[index]["whole"]:
        return full
    group_end = (layout.first + layout.segments) * layout.ns
    if index + 1 == len(plan):
        return min(full, group_end + SEPARATION)
    following = plan[index + 1]["layout"]
    ahead = following.first * following.ns
    return min(full, group_end + max(0, SEPARATION - ahead))


def build(plan, seed, phase, channel=MULTIPATH):
    transmitter = Transmitter(seed=seed, phase=phase, channel=channel)
    symbols = []
    words = []
    written = {}
    for index, item in enumerate(plan):
        layout = item["layout"]
        registers = {REG_MODE: mode_register(layout), REG_FIRST_SEG: item["written_first"],
                     REG_FIR_SET: item["fir_set"]}
        writes = [(address, value) for address, value in registers.items() if written.get(address) != value]
        written.update(registers)

        bins = transmitter.symbol(layout, item["modulation"], symbol_length(plan, index))
        symbols.append(Symbol(bins, writes))

        if item["pause_before"]:
            words.append((2 << 30) | item["pause_before"])
        for address, value in writes:
            words.append((1 << 30) | (address << 16) | value)
        inside = layout.first * layout.ns + layout.ns // 2
        for k, (i, q) in enumerate(bins):
            if item["pause_inside"] and k == inside:
                words.append((2 << 30) | item["pause_inside"])
            words.append(((1 if k == 0 else 0) << 24) | ((int(i) & 0xFFF) << 12) | (int(q) & 0xFFF))
    words.append(3 << 30)
    return symbols, words, transmitter


def write_case(directory, name, plan, seed, phase):
    symbols, stimulus, _ = build(plan, seed, phase)
    receiver = Receiver()
    output = receiver.run_symbols(symbols)

    first_output = next((step.n for step in receiver.trace if step.emit), None)
    if first_output is None:
        raise RuntimeError(f"{name}: the model never enables the output")
    restarts = sorted({step.restart for step in receiver.trace})

    (directory / f"{name}_in.hex").write_text("".join(f"{word:08X}\n" for word in stimulus))
    expected = output_words(output) + [0xFFFFFFFF]
    (directory / f"{name}_out.hex").write_text("".join(f"{word:08X}\n" for word in expected))
    bins = sum(len(symbol.bins) for symbol in symbols)
    (directory / f"{name}_info.txt").write_text(
        f"{name}: {len(symbols)} symbols, {bins} bins, {len(output)} expected carriers\n")
    return {"symbols": len(symbols), "bins": bins, "carriers": len(output),
            "first_output": first_output, "restarts": restarts}


def main():
    parser = argparse.ArgumentParser(description="Write the testbench vectors from the model.")
    parser.add_argument("--out", type=pathlib.Path,
                        default=pathlib.Path(__file__).resolve().parent.parent / "tests" / "cases",
                        help="directory for the case files")
    parser.add_argument("cases", nargs="*", help="cases to write (default: all)")
    arguments = parser.parse_args()
    arguments.out.mkdir(parents=True, exist_ok=True)

    for name in arguments.cases or CASES:
        plan_builder, seed, phase = CASES[name]
        began = time.time()
        summary = write_case(arguments.out, name, plan_builder(), seed, phase)
        print(f"{name:<12s} {summary['symbols']:4d} symbols {summary['bins']:8d} bins "
              f"{summary['carriers']:7d} carriers  output from input symbol {summary['first_output']}  "
              f"restarts at {summary['restarts']}  ({time.time() - began:.1f} s)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
