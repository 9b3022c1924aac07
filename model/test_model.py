# ==========================================================================
# test_model.py : model self-checks against the transmitter
# ==========================================================================

import pathlib
import sys

import numpy as np

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import gen_cases
import isdbt_tables as tables
from jibe_model import Receiver, Symbol, carrier_map, equalize
from transmitter import Channel, Layout, Transmitter


def signed6(value):
    return value - 64 if value >= 32 else value


def decode(word):
    return signed6((word >> 10) & 63), signed6((word >> 4) & 63), word & 15


def mode_register(layout):
    return layout.mode | (0x04 if layout.segments == 3 else 0) | (0x10 if layout.interleave else 0)


def run(layout, symbols, old_direction=False, modulation="qpsk", phase=1, seed=5):
    """Clean channel from the transmitter through the model."""
    transmitter = Transmitter(seed=seed, phase=phase, channel=Channel(rotation=0.5),
                              old_direction=old_direction)
    length = (layout.first + layout.segments) * layout.ns + 128
    stream = []
    for n in range(symbols):
        writes = [(0x02, mode_register(layout)), (0x03, layout.first)] if n == 0 else []
        stream.append(Symbol(transmitter.symbol(layout, modulation, length), writes))
    receiver = Receiver()
    receiver.run_symbols(stream)
    return transmitter, receiver


def compare(transmitter, receiver, tolerance=1.0):
    """Counts of matching, wrong and filled data carriers, and of head carriers."""
    output = receiver.output
    cursor = 0
    counts = {"match": 0, "wrong": 0, "fill": 0, "head": 0, "head_wrong": 0, "symbols": 0,
              "unknown": 0}
    emitted = 0
    restart = None

    for n, config, phase, locked, symbol_restart, head, emit in receiver.trace:
        d = n - 3
        if symbol_restart != restart:
            restart = symbol_restart
            emitted = 0
        if emit:
            counts["symbols"] += 1
            sent = transmitter.sent[d]
            length = tables.INTERLEAVE_LENGTH[config.mode] if config.interleave else 0
            source = d - 95 * length
            for g in range(config.segments):
                for origin in sent["positions"][g][1]:
                    g_o, i = origin[0], origin[1]
                    ring = 95 - tables.delay_class(i)
                    value = decode(output[cursor][1])
                    cursor += 1
                    if length and ring and emitted < length * ring:
                        counts["fill" if value == (0, 0, 0) else "wrong"] += 1
                        continue
                    if source < 0 or transmitter.sent[source]["layout"] != sent["layout"]:
                        counts["unknown"] += 1
                        continue
                    expected = transmitter.sent[source]["data"][g_o, i] * 16
                    close = (abs(value[0] - expected.real) <= tolerance
                             and abs(value[1] - expected.imag) <= tolerance and value[2] > 0)
                    counts["match" if close else "wrong"] += 1
            emitted += 1
        if head:
            sent = transmitter.sent[d]
            assert output[cursor][0] == 1
            for g in range(config.segments):
                for value in sent["control"][g][1]:
                    got = decode(output[cursor][1])
                    cursor += 1
                    good = abs(got[0] - 16 * value) <= tolerance and abs(got[1]) <= tolerance
                    counts["head" if good else "head_wrong"] += 1
    assert cursor == len(output)
    return counts


# --------------------------------------------------------------------------
# Tests
# --------------------------------------------------------------------------

def test_tables():
    for mode in (1, 2, 3):
        nd = tables.DATA_CARRIERS_PER_SEGMENT[mode]
        ns = tables.CARRIERS_PER_SEGMENT[mode]
        assert sorted(tables.RANDOMIZE[mode]) == list(range(nd))
        for segment in range(33):
            ac = tables.ac_positions(mode, segment)
            tmcc = tables.tmcc_positions(mode, segment)
            assert len(set(ac) | set(tmcc)) == len(ac) + len(tmcc)
            assert all(k % 3 != 0 and k < ns for k in ac + tmcc)
            assert ns - ns // 12 - len(ac) - len(tmcc) == nd

        # The initial values continue one sequence across the band in the
        # frequency order of the 13-segment spectrum, from all ones.
        stages = tables.prbs_initial_stages(mode, tables.TABLE_COLUMN_SEGMENTS[0])
        for segment in tables.TABLE_COLUMN_SEGMENTS:
            assert stages == tables.prbs_initial_stages(mode, segment), (mode, segment)
            for _ in range(ns):
                _, stages = tables.prbs_step(stages)


def test_equalizer_points():
    y = np.array([[300, 0], [0, 300], [212, -212], [5, 5], [100, 100]], dtype=np.int64)
    h = np.array([[300, 0], [300, 0], [300, 0], [0, 0], [1, 0]], dtype=np.int64)
    words = [decode(int(w)) for w in equalize(y, h)]
    assert words[0] == (16, 0, 10)
    assert words[1] == (0, 16, 10)
    assert words[2] == (11, -11, 10)
    assert words[3] == (0, 0, 0)
    assert words[4] == (31, 31, 0)


def test_roundtrip_mode1_three_segments():
    layout = Layout(1, 3, 5, False)
    transmitter, receiver = run(layout, 16)
    counts = compare(transmitter, receiver)
    assert counts["symbols"] == 5 and counts["wrong"] == 0 and counts["head_wrong"] == 0, counts
    assert counts["match"] == 5 * 288 and counts["head"] == 6 * 9, counts


def test_roundtrip_mode2_one_segment_high():
    layout = Layout(2, 1, 32, False)
    transmitter, receiver = run(layout, 14, modulation="64qam", phase=3)
    counts = compare(transmitter, receiver)
    assert counts["symbols"] == 3 and counts["wrong"] == 0 and counts["head_wrong"] == 0, counts


def test_roundtrip_mode1_interleaved():
    layout = Layout(1, 3, 7, True)
    symbols = 11 + 4 * 95 + 6
    transmitter, receiver = run(layout, symbols, modulation="16qam", phase=0)
    counts = compare(transmitter, receiver)
    assert counts["wrong"] == 0 and counts["head_wrong"] == 0, counts
    assert counts["match"] > 6 * 288 and counts["fill"] > 0, counts


def test_roundtrip_mode3_interleaved():
    layout = Layout(3, 3, 14, True)
    transmitter, receiver = run(layout, 11 + 95 + 3, modulation="64qam", phase=2)
    counts = compare(transmitter, receiver)
    assert counts["wrong"] == 0 and counts["head_wrong"] == 0, counts
    assert counts["match"] > 2 * 1152 and counts["fill"] > 0, counts


def test_restarts_and_band_edges():
    plan = gen_cases.edges(1)
    symbols, _, transmitter = gen_cases.build(plan, seed=9, phase=3, channel=Channel(rotation=0.5))
    receiver = Receiver()
    receiver.run_symbols(symbols)
    counts = compare(transmitter, receiver)
    restarts = sorted({entry[4] for entry in receiver.trace})
    assert restarts == [0, 4, 12, 20, 28], restarts
    assert counts["symbols"] == 4 and counts["wrong"] == 0 and counts["head_wrong"] == 0, counts


def test_old_direction_is_detected():
    # The old-direction transmitter runs inter-segment interleaving and
    # rotation the opposite way. Without time interleaving the output keeps
    # received order, so the direction shows only through the delay classes.
    layout = Layout(3, 3, 14, True)
    transmitter, receiver = run(layout, 11 + 95 + 3, old_direction=True)
    counts = compare(transmitter, receiver)
    assert counts["wrong"] > counts["match"], counts


# --------------------------------------------------------------------------
# Frequency interleaving against an outside receiver
# --------------------------------------------------------------------------
# The values below were worked out by hand from a reading of the open-source
# ISDB-T receiver gr-isdbt, its frequency deinterleaver block (the
# derandomize, derotate and inter-segment deinterleave steps, in that
# order). That receiver rotates a segment by its number in the layer; this
# part numbers its segments S = F + g. The last step of each value is a
# lookup in the randomization table at the rotated carrier, for example
# mode 1, F = 7, origin (0, 0): group index 0 is carrier 0 of group segment
# 0, which rotation by S = 7 puts at carrier (0 - 7) mod 96 = 89, and entry
# 89 of the mode 1 table is 32.

# mode, G, F, origin segment, index before interleaving, received group segment, data-carrier rank
OUTSIDE_MAPPING = (
    (1, 3, 7,  0, 0,   0, 32),
    (1, 3, 7,  0, 1,   1, 33),
    (1, 3, 7,  1, 0,   0, 34),
    (1, 3, 7,  1, 50,  2, 7),
    (1, 3, 7,  2, 95,  2, 90),
    (3, 3, 14, 0, 0,   0, 292),
    (3, 3, 14, 1, 0,   0, 108),
    (3, 3, 14, 1, 127, 1, 161),
    (3, 3, 14, 2, 383, 2, 250),
    (1, 1, 20, 0, 0,   0, 27),
    (1, 1, 20, 0, 95,  0, 79),
    (3, 1, 20, 0, 19,  0, 51),
    (3, 1, 20, 0, 383, 0, 327),
)


def received_rank(mode, segments, first, phase):
    """(origin, index) -> (group segment, data-carrier rank) of the receiver's map."""
    data, origin, index = carrier_map(mode, segments, first, phase)
    segment = data // tables.CARRIERS_PER_SEGMENT[mode]
    found = {}
    for g in range(segments):
        mine = np.nonzero(segment == g)[0]
        for rank, j in enumerate(mine):
            found[(int(origin[j]), int(index[j]))] = (g, rank)
    return found


def test_receiver_mapping_matches_outside_reading():
    for mode, segments, first, g_o, i, g, rank in OUTSIDE_MAPPING:
        for phase in range(4):
            found = received_rank(mode, segments, first, phase)
            assert len(found) == segments * tables.DATA_CARRIERS_PER_SEGMENT[mode]
            assert found[(g_o, i)] == (g, rank), (mode, segments, first, g_o, i, phase)


def test_transmitter_mapping_matches_outside_reading():
    layouts = sorted({entry[:3] for entry in OUTSIDE_MAPPING})
    for mode, segments, first in layouts:
        transmitter = Transmitter(seed=3)
        transmitter.symbol(Layout(mode, segments, first, False))
        positions = transmitter.sent[-1]["positions"]
        for entry in OUTSIDE_MAPPING:
            if entry[:3] != (mode, segments, first):
                continue
            g_o, i, g, rank = entry[3:]
            assert tuple(positions[g][1][rank][:2]) == (g_o, i), entry


def main():
    passed = failed = 0
    for name, test in sorted(globals().items()):
        if name.startswith("test_") and callable(test):
            try:
                test()
                passed += 1
                print(f"PASS {name}")
            except Exception as error:
                failed += 1
                print(f"FAIL {name}: {error}")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
