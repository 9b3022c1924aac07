# ==========================================================================
# transmitter.py : ISDB-Tmm test-symbol generator with channel and noise
# ==========================================================================

from dataclasses import dataclass

import numpy as np

import isdbt_tables as tables

PILOT_AMPLITUDE = 4.0 / 3.0
FULL_SCALE = 2047


def constellation(name):
    if name == "qpsk":
        levels = np.array([-1.0, 1.0])
    elif name == "16qam":
        levels = np.array([-3.0, -1.0, 1.0, 3.0])
    elif name == "64qam":
        levels = np.array([-7.0, -5.0, -3.0, -1.0, 1.0, 3.0, 5.0, 7.0])
    else:
        raise ValueError(f"no constellation {name}")
    points = (levels[:, None] + 1j * levels[None, :]).ravel()
    return points / np.sqrt(np.mean(np.abs(points) ** 2))


@dataclass(frozen=True)
class Layout:
    mode: int
    segments: int
    first: int
    interleave: bool

    @property
    def ns(self):
        return tables.CARRIERS_PER_SEGMENT[self.mode]

    @property
    def nd(self):
        return tables.DATA_CARRIERS_PER_SEGMENT[self.mode]

    @property
    def length(self):
        return tables.INTERLEAVE_LENGTH[self.mode] if self.interleave else 0


@dataclass
class Channel:
    """Multipath taps: gain, delay in mode-1 samples, drift in cycles a symbol;
    silent segments are not transmitted."""
    taps: tuple = ((1.0, 0.0, 0.0),)
    rotation: float = 0.5
    snr_db: float = None
    silent: tuple = ()

    def response(self, mode, n, k):
        size = 4096 << (mode - 1)
        h = np.zeros(len(k), dtype=complex)
        for gain, delay, drift in self.taps:
            h += gain * np.exp(2j * np.pi * drift * n) * np.exp(
                -2j * np.pi * k * delay * (1 << (mode - 1)) / size)
        return h * np.exp(1j * self.rotation)


class Transmitter:

    def __init__(self, seed=1, phase=0, channel=None, scale=256.0, old_direction=False):
        self.random = np.random.default_rng(seed)
        self.phase0 = phase
        self.channel = channel or Channel()
        self.scale = scale
        self.old_direction = old_direction
        self.n = 0
        self.layout = None
        self.layout_start = 0
        self.history = {}
        self.control_state = {}
        self.sent = []

    def pilot_phase(self, n):
        return (n + self.phase0) % 4

    def symbol(self, layout, modulation="qpsk", length=None):
        """One symbol of the whole band as 12-bit (I, Q) bins, first `length` bins."""
        n = self.n
        self.n += 1
        mode = layout.mode
        ns, nd = layout.ns, layout.nd
        if layout != self.layout:
            if self.layout is None or self.layout.mode != mode:
                self.control_state = {}
            self.layout = layout
            self.layout_start = n
            self.history = {}

        carriers = np.zeros(tables.band_carriers(mode), dtype=complex)
        phase = self.pilot_phase(n)
        points = constellation(modulation)
        local = np.arange(ns)
        pilot = local % 12 == 3 * phase

        # group layer data before interleaving
        group = range(layout.first, layout.first + layout.segments)
        data = points[self.random.integers(len(points), size=(layout.segments, nd))]
        self.history[n] = data
        self.history.pop(n - 95 * layout.length - 1, None)

        # time interleaving, class delay I x m_i
        index = np.arange(nd)
        delay = layout.length * tables.delay_class(index)
        source = n - delay
        interleaved = np.empty_like(data)
        known = np.zeros((layout.segments, nd), dtype=bool)
        for i in range(nd):
            if source[i] >= self.layout_start:
                interleaved[:, i] = self.history[source[i]][:, i]
                known[:, i] = True
            else:
                interleaved[:, i] = points[self.random.integers(len(points), size=layout.segments)]

        # inter-segment interleaving, rotation and randomization
        group_segment = np.arange(layout.segments)[:, None]
        if self.old_direction:
            # Direction before DR-18, kept so that a test can show it fails
            place = index[None, :] * layout.segments + group_segment
            segment = place // nd
            v = place % nd
            u = (v + layout.first + segment) % nd
        else:
            group_index = group_segment * nd + index[None, :]
            segment = group_index % layout.segments
            v = group_index // layout.segments
            u = (v - (layout.first + segment)) % nd
        carrier = np.array(tables.RANDOMIZE[mode])[u]
        frame = np.zeros((layout.segments, nd), dtype=complex)
        frame[segment, carrier] = interleaved
        origin = np.full((layout.segments, nd, 3), -1, dtype=np.int64)
        origin[segment, carrier, 0] = np.arange(layout.segments)[:, None]
        origin[segment, carrier, 1] = index[None, :]
        origin[segment, carrier, 2] = np.where(known, source[None, :], -1)

        positions = {}
        control_values = {}
        for s in range(tables.SEGMENTS_IN_BAND):
            base = s * ns
            prbs = np.array(tables.prbs_sequence(mode, s))
            control = np.zeros(ns, dtype=bool)
            control[list(tables.ac_positions(mode, s) + tables.tmcc_positions(mode, s))] = True
            data_position = np.nonzero(~pilot & ~control)[0]

            carriers[base + local[pilot]] = PILOT_AMPLITUDE * (1 - 2 * prbs[pilot])

            # DBPSK on AC and TMCC, referenced to the PRBS
            state = self.control_state.get(s, prbs[control])
            state = state ^ self.random.integers(2, size=len(state))
            self.control_state[s] = state
            carriers[base + local[control]] = PILOT_AMPLITUDE * (1 - 2 * state)

            if s in group:
                g = s - layout.first
                carriers[base + data_position] = frame[g]
                positions[g] = (data_position, origin[g])
                control_values[g] = (local[control], PILOT_AMPLITUDE * (1 - 2 * state))
            else:
                carriers[base + data_position] = points[self.random.integers(len(points),
                                                                             size=len(data_position))]
        carriers[-1] = PILOT_AMPLITUDE

        k = np.arange(len(carriers))
        received = carriers * self.channel.response(mode, n, k)
        if self.channel.snr_db is not None:
            sigma = np.sqrt(10 ** (-self.channel.snr_db / 10) / 2)
            received += sigma * (self.random.standard_normal(len(k))
                                 + 1j * self.random.standard_normal(len(k)))
        # segments that are not transmitted arrive as zero bins
        for s in self.channel.silent:
            received[s * ns:(s + 1) * ns] = 0
        scaled = received * self.scale
        bins = np.stack([np.round(scaled.real), np.round(scaled.imag)], axis=1)
        bins = np.clip(bins, -FULL_SCALE - 1, FULL_SCALE).astype(np.int64)
        if length is not None:
            bins = bins[:length]

        self.sent.append({"layout": layout, "phase": phase, "data": data,
                          "positions": positions, "control": control_values})
        return bins
