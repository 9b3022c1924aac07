#!/usr/bin/env python3
# ==========================================================================
# gen_cases.py : writes the testbench vectors in tests/cases
# ==========================================================================

import argparse
import pathlib
import sys
import time
from dataclasses import dataclass
from types import SimpleNamespace

import numpy as np

import isdbt_tables as tables
from coefficients import coefficients
from jibe_model import (DEFAULT_TAPS, REG_FIR_SET, REG_FIRST_SEG, REG_MODE, Receiver, Symbol, equalize,
                        output_words)
from transmitter import Channel, Layout, Transmitter, constellation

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


class PilotPattern(Channel):
    """Flat channel whose sign follows a pattern over the pilot index k div 3."""

    def __init__(self, signs):
        super().__init__(rotation=np.pi / 4)
        self.signs = np.array(signs, dtype=float)

    def response(self, mode, n, k):
        index = np.minimum(np.asarray(k) // 3, len(self.signs) - 1)
        return self.signs[index] * np.exp(1j * self.rotation)


def saturating_signs():
    # Estimates of 1,900 with the signs of a phase-1 tap row of FIR set 0,
    # whose magnitudes sum to 1,177/1,024, drive the FIR past 2,047, and the
    # negated row past -2,048. The rows repeat over the 36 pilots of a
    # mode-1 segment.
    row = [1.0 if value > 0 else -1.0 for value in coefficients(DEFAULT_TAPS, 0)[1]]
    negated = [-value for value in row]
    return [1.0] * 4 + (row + negated) * 2 + [1.0]


# Pilots of 4/3 turned by 45 degrees arrive as 1,900 in I and in Q
PATTERN = PilotPattern(saturating_signs())
PATTERN_SCALE = 2015.0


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
RELOCK_RESTART = 5
LAST_ONE = tables.SEGMENTS_IN_BAND - 1
LAST_THREE = tables.SEGMENTS_IN_BAND - 3


# Three-segment groups of the middle of the band, one symbol each, so every
# symbol is a restart. The delayed side still walks every position of each
# group through the AC and TMCC tables.
SWEEP_FIRSTS = (3, 6, 9, 12, 15, 18, 21)


def step(layout, fir_set=0, modulation="qpsk", written_first=None, pause_before=0, pause_inside=0,
         phase_jump=0):
    return {"layout": layout, "fir_set": fir_set, "modulation": modulation,
            "written_first": layout.first if written_first is None else written_first,
            "pause_before": pause_before, "pause_inside": pause_inside, "phase_jump": phase_jump,
            "cut_at": None}


def group(layout, count, fir_set=0, modulation="qpsk", written_first=None):
    return [step(layout, fir_set, modulation, written_first) for _ in range(count)]


def lock_prefix(mode, modulation="qpsk"):
    return group(Layout(mode, 1, 0, False), LOCK_SYMBOLS, modulation=modulation)


def sweep(mode, modulation="qpsk"):
    # Lock is gained on the sweep's fourth symbol
    return [step(Layout(mode, 3, first, False), modulation=modulation) for first in SWEEP_FIRSTS]


def pause_compared(plan):
    # din_valid pauses in the last three symbols of a group, whose delayed
    # sides give the compared output symbol
    plan[-3]["pause_inside"] = 40
    plan[-2]["pause_inside"] = 25
    plan[-1]["pause_before"] = 40
    plan[-1]["pause_inside"] = 60


def workload():
    # A mode-3 group at the band's end, so every symbol after the lock runs
    # to the band's end; the run makes din_clk fast
    plan = lock_prefix(3, "64qam")
    plan += group(Layout(3, 3, LAST_THREE, False), GROUP_SYMBOLS, 0, "64qam")
    return plan


def edges(mode):
    # First and last group of the band. A single segment at the band's end
    # is taken in mode 1 only, because three segments there end on the same
    # carrier in every mode.
    configs = [
        (Layout(mode, 1, 0, False), 0, None, "16qam"),
        (Layout(mode, 3, 0, False), 1, None, "qpsk"),
        (Layout(mode, 1, LAST_ONE, False), 2, None, "64qam"),
        (Layout(mode, 3, LAST_THREE, False), 3, LAST_ONE if mode == 2 else None, "16qam"),
    ]
    if mode != 1:
        del configs[2]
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
    # with a FIR_SET change half way, which is no restart. Lock is gained
    # in the sweep.
    plan = sweep(3, "16qam")
    plan += group(Layout(3, 3, 0, True), GROUP_SYMBOLS + 95 * tables.INTERLEAVE_LENGTH[3], 1, "16qam")
    for item in plan[len(plan) // 2:]:
        item["fir_set"] = 2
    return plan


def deep_mode12():
    # Words shared over symbols: mode 1 keeps one symbol in each quarter,
    # mode 2 two symbols in each half. Rings of up to four words (classes 91
    # to 94) are read back, the rest is compared as erasures.
    plan = sweep(1, "16qam")
    plan += group(Layout(1, 3, 0, True), GROUP_SYMBOLS + 4 * 4, 3, "16qam")
    plan += sweep(2, "64qam")
    plan += group(Layout(2, 1, 0, True), GROUP_SYMBOLS + 2 * 4, 0, "64qam")
    return plan


def short_mode1():
    # Resets, framing and register accesses around compared symbols
    return group(Layout(1, 1, 0, False), 2 * (LOCK_SYMBOLS + GROUP_SYMBOLS), 0, "qpsk")


def pilots_mode1():
    # Estimates that saturate the FIR in both directions, then a jump of the
    # pilot phase by two symbols: lock is lost after four symbols, regained
    # on the fifth, and the sixth restarts
    plan = group(Layout(1, 1, 0, False), LOCK_SYMBOLS + GROUP_SYMBOLS, 0, "qpsk")
    plan += group(Layout(1, 1, 0, False), RELOCK_RESTART + GROUP_SYMBOLS, 0, "qpsk")
    plan[LOCK_SYMBOLS + GROUP_SYMBOLS]["phase_jump"] = 2
    return plan


def abort_mode1():
    # The next start bin cuts a group at position 80, while the delayed
    # symbol is at its position 48: a framing error, and the next symbol
    # restarts
    plan = group(Layout(1, 1, 0, False), LOCK_SYMBOLS + GROUP_SYMBOLS + 1, 0, "16qam")
    plan[-1]["cut_at"] = 80
    plan += group(Layout(1, 1, 0, False), GROUP_SYMBOLS, 0, "16qam")
    return plan


CASES = {
    "workload": (workload, 11, 1),
    "edges_mode1": (lambda: edges(1), 12, 2, ECHO, ECHO_SCALE),
    "edges_mode2": (lambda: edges(2), 13, 3),
    "slow_input": (slow_input, 17, 3, SILENT),
    "deep_mode3": (deep_mode3, 15, 2),
    "deep_mode12": (deep_mode12, 16, 1),
    "short_mode1": (short_mode1, 18, 0),
    "pilots_mode1": (pilots_mode1, 19, 1, PATTERN, PATTERN_SCALE),
    "abort_mode1": (abort_mode1, 20, 2),
}


def expected_restarts(plan):
    """Restarts planned: the first symbol, each change of group, lock and relock."""
    restarts = {0, LOCK_SYMBOLS}
    for index in range(1, len(plan)):
        if plan[index]["layout"] != plan[index - 1]["layout"]:
            restarts.add(index)
        if plan[index]["phase_jump"]:
            restarts.add(index + RELOCK_RESTART)
        if plan[index - 1]["cut_at"] is not None:
            restarts.add(index)
    return sorted(restarts)


# --------------------------------------------------------------------------
# Stimulus
# --------------------------------------------------------------------------

def symbol_length(plan, index):
    layout = plan[index]["layout"]
    if plan[index]["cut_at"] is not None:
        return layout.first * layout.ns + plan[index]["cut_at"]
    full = tables.band_carriers(layout.mode)
    group_end = (layout.first + layout.segments) * layout.ns
    if index + 1 == len(plan):
        return min(full, group_end + SEPARATION)
    following = plan[index + 1]["layout"]
    ahead = following.first * following.ns
    return min(full, group_end + max(0, SEPARATION - ahead))


@dataclass
class CutSymbol(Symbol):
    """A symbol whose group the next start bin cuts."""


# Expected-output word: carriers up to the next start are not compared
SKIP = (2, 0)


def run_model(symbols):
    receiver = Receiver()
    for symbol in symbols:
        if isinstance(symbol, CutSymbol):
            # The delayed symbol in progress stops part way, so the carriers
            # that it has sent are not compared. The incomplete group leaves
            # the phase search as it was, and the next symbol restarts.
            receiver.symbol_index += 1
            receiver.config = None
            receiver.output.append(SKIP)
        else:
            receiver.input_symbol(symbol)
    return receiver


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

        transmitter.phase0 += item["phase_jump"]
        bins = transmitter.symbol(layout, item["modulation"], symbol_length(plan, index))
        symbols.append((Symbol if item["cut_at"] is None else CutSymbol)(bins, writes))

        if item["pause_before"]:
            words.append((2 << 30) | item["pause_before"])
        for address, value in writes:
            words.append((1 << 30) | (address << 16) | value)
        inside = layout.first * layout.ns + layout.ns // 2
        for k, (i, q) in enumerate(bins):
            if item["pause_inside"] and k == inside:
                words.append((2 << 30) | item["pause_inside"])
            words.append(((1 if k == 0 else 0) << 24) | ((int(i) & 0xFFF) << 12) | (int(q) & 0xFFF))
    # The end word holds the number of framing errors
    words.append((3 << 30) | sum(item["cut_at"] is not None for item in plan))
    return symbols, words, transmitter


def write_case(directory, name, plan, seed, phase, channel=MULTIPATH, scale=256.0):
    symbols, stimulus, _ = build(plan, seed, phase, channel, scale)
    receiver = run_model(symbols)
    output = receiver.output

    first_output = next((step.n for step in receiver.trace if step.emit), None)
    if first_output is None:
        raise RuntimeError(f"{name}: the model never enables the output")
    restarts = sorted({step.restart for step in receiver.trace})
    if restarts != expected_restarts(plan):
        raise RuntimeError(f"{name}: restarts at {restarts}, planned at {expected_restarts(plan)}")
    if not any(step.n == LOCK_SYMBOLS and step.locked for step in receiver.trace):
        raise RuntimeError(f"{name}: no lock at symbol {LOCK_SYMBOLS}")

    # Emitted symbols of each group; the last has fill count c = emitted - 1.
    # A group held for GROUP_SYMBOLS symbols emits, a shorter one never does.
    emitted = [sum(1 for step in receiver.trace if step.emit and step.restart == restart)
               for restart in restarts]
    held = [later - restart for restart, later in zip(restarts, restarts[1:] + [len(plan)])]
    for restart, count, length in zip(restarts, emitted, held):
        if restart > 0 and (count > 0) != (length >= GROUP_SYMBOLS):
            raise RuntimeError(f"{name}: the group from symbol {restart} is held {length} symbols "
                               f"and emits {count} output symbols")

    (directory / f"{name}_in.hex").write_text("".join(f"{word:08X}\n" for word in stimulus))
    expected = output_words(output) + [0xFFFFFFFF]
    (directory / f"{name}_out.hex").write_text("".join(f"{word:08X}\n" for word in expected))
    bins = sum(len(symbol.bins) for symbol in symbols)
    carriers = len(output) - output.count(SKIP)
    (directory / f"{name}_info.txt").write_text(
        f"# written by model/gen_cases.py from the reference model\n"
        f"{name}: {len(symbols)} symbols, {bins} bins, {carriers} expected carriers, "
        f"restarts at {restarts}, output symbols a restart {emitted}\n")
    return {"symbols": len(symbols), "bins": bins, "carriers": carriers,
            "first_output": first_output, "restarts": restarts, "emitted": emitted}


# --------------------------------------------------------------------------
# eq_core vectors
# --------------------------------------------------------------------------
# Symbols for the eq_core bench, which chooses when each estimate arrives:
# the estimates, a token for every position with or without a carrier, and
# the model's equalized word for each carrier. Most carriers are points of
# the channel in use, so that results stay inside the 6-bit range and every
# rounding shows. A symbol is positions, coefficient set and estimate style.

EQ_STYLES = ("smooth", "random", "pattern", "null")
EQ_POSITIONS = (108, 324, 216, 324, 648, 324, 1296, 324)
EQ_SYMBOLS = [(EQ_POSITIONS[n % len(EQ_POSITIONS)], n % 4, EQ_STYLES[n % 3 if n % 5 else 3]) for n in range(36)]
EQ_CARRIER_SHARE = 0.85
EQ_CASES = {"eq_core": 21}


def eq_core_estimates(random, count, style):
    if style == "random":
        return random.integers(-2048, 2048, size=(count, 2))
    if style == "pattern":
        signs = np.resize(saturating_signs()[4:-1], count)
        return np.stack([signs * 1900, -signs * 1900], axis=1).astype(np.int64)
    # A slowly turning channel, with a run of zero estimates for "null"
    turn = np.exp(1j * (random.uniform(0, 2 * np.pi) + np.arange(count) * random.uniform(0.05, 0.4)))
    h = turn * random.uniform(300, 1900)
    estimates = np.stack([np.round(h.real), np.round(h.imag)], axis=1).astype(np.int64)
    if style == "null":
        start = count // 3
        estimates[start:start + count // 4] = 0
    return estimates


def eq_core_carriers(random, h):
    # Channel times a 64QAM point, with one carrier in ten at random full
    # scale and one in twenty zero
    count = len(h)
    points = constellation("64qam")[random.integers(64, size=count)]
    y = (h[:, 0] + 1j * h[:, 1]) * points
    y = np.clip(np.stack([np.round(y.real), np.round(y.imag)], axis=1), -2048, 2047).astype(np.int64)
    wild = random.random(count) < 0.1
    y[wild] = random.integers(-2048, 2048, size=(np.count_nonzero(wild), 2))
    y[random.random(count) < 0.05] = 0
    return y


def write_eq_core_case(directory, name, seed):
    random = np.random.default_rng(seed)
    receiver = Receiver()
    words = []
    expected = []
    for positions, fir_set, style in EQ_SYMBOLS:
        estimates = eq_core_estimates(random, positions // 3, style)
        # The interpolator reads only these two fields of the configuration
        shape = SimpleNamespace(positions=positions, fir_set=fir_set)
        h = receiver.frequency_interpolate(shape, estimates)
        carrier = random.random(positions) < EQ_CARRIER_SHARE
        y = eq_core_carriers(random, h)
        tags = random.integers(0, 1 << 16, size=positions)
        out = equalize(y[carrier], h[carrier])

        words.append((1 << 30) | (fir_set << 16) | positions)
        words += [(2 << 30) | ((int(i) & 0xFFF) << 12) | (int(q) & 0xFFF) for i, q in estimates]
        for p in range(positions):
            words.append((3 << 30) | (int(carrier[p]) << 24) | ((int(y[p, 0]) & 0xFFF) << 12)
                         | (int(y[p, 1]) & 0xFFF))
            words.append(int(tags[p]))
        expected += [(int(tag) << 16) | int(word) for tag, word in zip(tags[carrier], out)]
    words.append(0)

    (directory / f"{name}_in.hex").write_text("".join(f"{word:08X}\n" for word in words))
    (directory / f"{name}_out.hex").write_text("".join(f"{word:08X}\n" for word in [len(expected)] + expected))
    (directory / f"{name}_info.txt").write_text(
        f"# written by model/gen_cases.py from the reference model\n"
        f"{name}: {len(EQ_SYMBOLS)} eq_core symbols, {sum(s[0] for s in EQ_SYMBOLS)} positions, "
        f"{len(expected)} expected carriers\n")
    return len(expected)


def main():
    parser = argparse.ArgumentParser(description="Write the testbench vectors from the model.")
    parser.add_argument("--out", type=pathlib.Path,
                        default=pathlib.Path(__file__).resolve().parent.parent / "tests" / "cases",
                        help="directory for the case files")
    parser.add_argument("cases", nargs="*", help="cases to write (default: all)")
    arguments = parser.parse_args()
    arguments.out.mkdir(parents=True, exist_ok=True)

    for name in arguments.cases or list(CASES) + list(EQ_CASES):
        if name in EQ_CASES:
            print(f"{name:<12s} {write_eq_core_case(arguments.out, name, EQ_CASES[name]):7d} carriers")
            continue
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
