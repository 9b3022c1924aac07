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

# Two equal taps: deep nulls, where the estimate reaches zero, and peaks near
# full scale, where |H|^2 needs all 23 bits and the CSI saturates
ECHO = Channel(taps=((1.0, 0.0, 0.0), (1.0, 60.0, 0.0)), rotation=0.785, snr_db=None)
ECHO_SCALE = 1100.0

# The same multipath with segment 1 not transmitted: its estimates are zero,
# so the equalizer takes its zero-power branch and sends erasures
SILENT = Channel(taps=MULTIPATH.taps, rotation=MULTIPATH.rotation, snr_db=MULTIPATH.snr_db, silent=(1,))


def mode_register(layout):
    return layout.mode | (0x04 if layout.segments == 3 else 0) | (0x10 if layout.interleave else 0)


# --------------------------------------------------------------------------
# Case plans
# --------------------------------------------------------------------------
# A plan holds one step a symbol. A symbol that is not whole ends at the
# earliest bin that keeps 128 bins before the next symbol's group.
#
# Lock is gained on the fourth symbol and restarts at the fifth din_start,
# so a case locks on short first-group symbols and changes its group at that
# same din_start. After a restart at symbol R the first output symbol (head
# of R+3, data of R+4) is complete with input symbol R+7, so a group is kept
# for eight symbols, or twelve when it also acquires lock.

LOCK_SYMBOLS = 4
GROUP_SYMBOLS = 8
LAST_ONE = tables.SEGMENTS_IN_BAND - 1
LAST_THREE = tables.SEGMENTS_IN_BAND - 3


def step(layout, fir_set=0, modulation="qpsk", written_first=None, pause_before=0, pause_inside=0):
    return {"layout": layout, "fir_set": fir_set, "modulation": modulation,
            "written_first": layout.first if written_first is None else written_first,
            "pause_before": pause_before, "pause_inside": pause_inside}


def group(layout, count, fir_set=0, modulation="qpsk", written_first=None):
    return [step(layout, fir_set, modulation, written_first) for _ in range(count)]


def lock_prefix(mode, modulation="qpsk"):
    return group(Layout(mode, 1, 0, False), LOCK_SYMBOLS, modulation=modulation)


def pause_compared(plan):
    # din_valid pauses in the last three symbols of a group, whose delayed
    # sides give the compared output symbol
    plan[-3]["pause_inside"] = 40
    plan[-2]["pause_inside"] = 25
    plan[-1]["pause_before"] = 40
    plan[-1]["pause_inside"] = 60


def workload():
    # Mode 3 groups at the band's end, so every symbol after the lock runs
    # to the band's end; the run makes din_clk fast
    plan = lock_prefix(3, "64qam")
    plan += group(Layout(3, 1, LAST_ONE, False), GROUP_SYMBOLS, 2, "64qam")
    plan += group(Layout(3, 3, LAST_THREE, False), GROUP_SYMBOLS, 0, "64qam")
    return plan


def edges(mode):
    # First and last group of the band for G = 1 and 3
    configs = [
        (Layout(mode, 1, 0, False), 0, None, "16qam"),
        (Layout(mode, 3, 0, False), 1, None, "qpsk"),
        (Layout(mode, 1, LAST_ONE, False), 2, None, "64qam"),
        (Layout(mode, 3, LAST_THREE, False), 3, LAST_ONE if mode == 2 else None, "16qam"),
    ]
    plan = []
    for number, (layout, fir_set, written, modulation) in enumerate(configs):
        count = LOCK_SYMBOLS + GROUP_SYMBOLS if number == 0 else GROUP_SYMBOLS
        plan += group(layout, count, fir_set, modulation, written)
        if mode == 1:
            pause_compared(plan)
    return plan


def slow_input():
    # Mode 3 first groups for G = 1 and 3 with paused input; the run makes
    # din_clk slow
    plan = group(Layout(3, 1, 0, False), LOCK_SYMBOLS + GROUP_SYMBOLS, 0, "16qam")
    pause_compared(plan)
    plan += group(Layout(3, 3, 0, False), GROUP_SYMBOLS, 3, "qpsk")
    pause_compared(plan)
    return plan


def deep_mode3():
    # Every class of every origin segment read back after its whole delay,
    # with a FIR_SET change half way, which is no restart
    plan = lock_prefix(3, "16qam")
    plan += group(Layout(3, 3, 0, True), GROUP_SYMBOLS + 95 * tables.INTERLEAVE_LENGTH[3], 1, "16qam")
    for item in plan[len(plan) // 2:]:
        item["fir_set"] = 2
    return plan


def deep_mode12():
    # Words shared over symbols: mode 1 keeps one symbol in each quarter,
    # mode 2 two symbols in each half. Rings of up to four words (classes 91
    # to 94) are read back, the rest is compared as erasures.
    plan = lock_prefix(1, "16qam")
    plan += group(Layout(1, 3, 0, True), GROUP_SYMBOLS + 4 * 4, 3, "16qam")
    plan += group(Layout(2, 1, 0, True), GROUP_SYMBOLS + 2 * 4, 0, "64qam")
    return plan


def short_mode1():
    # Resets, framing and register accesses around compared symbols
    return group(Layout(1, 1, 0, False), 2 * (LOCK_SYMBOLS + GROUP_SYMBOLS), 0, "qpsk")


CASES = {
    "workload": (workload, 11, 1),
    "edges_mode1": (lambda: edges(1), 12, 2, ECHO, ECHO_SCALE),
    "edges_mode2": (lambda: edges(2), 13, 3),
    "slow_input": (slow_input, 17, 3, SILENT),
    "deep_mode3": (deep_mode3, 15, 2),
    "deep_mode12": (deep_mode12, 16, 1),
    "short_mode1": (short_mode1, 18, 0),
}


def expected_restarts(plan):
    """Restarts planned: the first symbol, each change of group, and lock."""
    restarts = {0, LOCK_SYMBOLS}
    for index in range(1, len(plan)):
        if plan[index]["layout"] != plan[index - 1]["layout"]:
            restarts.add(index)
    return sorted(restarts)


# --------------------------------------------------------------------------
# Stimulus
# --------------------------------------------------------------------------

def symbol_length(plan, index):
    layout = plan[index]["layout"]
    full = tables.band_carriers(layout.mode)
    group_end = (layout.first + layout.segments) * layout.ns
    if index + 1 == len(plan):
        return min(full, group_end + SEPARATION)
    following = plan[index + 1]["layout"]
    ahead = following.first * following.ns
    return min(full, group_end + max(0, SEPARATION - ahead))


def build(plan, seed, phase, channel=MULTIPATH, scale=256.0):
    transmitter = Transmitter(seed=seed, phase=phase, channel=channel, scale=scale)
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


def write_case(directory, name, plan, seed, phase, channel=MULTIPATH, scale=256.0):
    symbols, stimulus, _ = build(plan, seed, phase, channel, scale)
    receiver = Receiver()
    output = receiver.run_symbols(symbols)

    first_output = next((step.n for step in receiver.trace if step.emit), None)
    if first_output is None:
        raise RuntimeError(f"{name}: the model never enables the output")
    restarts = sorted({step.restart for step in receiver.trace})
    if restarts != expected_restarts(plan):
        raise RuntimeError(f"{name}: restarts at {restarts}, planned at {expected_restarts(plan)}")

    # Emitted symbols of each group; the last has fill count c = emitted - 1
    emitted = [sum(1 for step in receiver.trace if step.emit and step.restart == restart)
               for restart in restarts]
    if 0 in emitted[1:]:
        raise RuntimeError(f"{name}: a group emits no output symbol ({emitted})")

    (directory / f"{name}_in.hex").write_text("".join(f"{word:08X}\n" for word in stimulus))
    expected = output_words(output) + [0xFFFFFFFF]
    (directory / f"{name}_out.hex").write_text("".join(f"{word:08X}\n" for word in expected))
    bins = sum(len(symbol.bins) for symbol in symbols)
    (directory / f"{name}_info.txt").write_text(
        f"# written by model/gen_cases.py from the reference model\n"
        f"{name}: {len(symbols)} symbols, {bins} bins, {len(output)} expected carriers, "
        f"restarts at {restarts}, output symbols a restart {emitted}\n")
    return {"symbols": len(symbols), "bins": bins, "carriers": len(output),
            "first_output": first_output, "restarts": restarts, "emitted": emitted}


def main():
    parser = argparse.ArgumentParser(description="Write the testbench vectors from the model.")
    parser.add_argument("--out", type=pathlib.Path,
                        default=pathlib.Path(__file__).resolve().parent.parent / "tests" / "cases",
                        help="directory for the case files")
    parser.add_argument("cases", nargs="*", help="cases to write (default: all)")
    arguments = parser.parse_args()
    arguments.out.mkdir(parents=True, exist_ok=True)

    for name in arguments.cases or CASES:
        plan_builder, seed, phase, *transmission = CASES[name]
        began = time.time()
        summary = write_case(arguments.out, name, plan_builder(), seed, phase, *transmission)
        print(f"{name:<12s} {summary['symbols']:4d} symbols {summary['bins']:8d} bins "
              f"{summary['carriers']:7d} carriers  output from input symbol {summary['first_output']}  "
              f"restarts at {summary['restarts']}  output symbols {summary['emitted']}  "
              f"({time.time() - began:.1f} s)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
