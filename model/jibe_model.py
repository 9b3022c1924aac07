# ==========================================================================
# jibe_model.py : bit-exact model of the Jibe-DEM receive path
# ==========================================================================

from collections import namedtuple
from dataclasses import dataclass, field
from functools import lru_cache

import numpy as np

import isdbt_tables as tables
from coefficients import coefficients

REG_MODE = 0x02
REG_FIRST_SEG = 0x03
REG_FIR_SET = 0x04
RESET_REGISTERS = {REG_MODE: 0x17, REG_FIRST_SEG: 0x0F, REG_FIR_SET: 0x00}

DEFAULT_TAPS = 8
PHASE_ACCUMULATOR_BITS = 20
LOCK_RUN = 4
UNLOCK_RUN = 4
DELAYED_LAG = 3
HEAD_START = 3
OUTPUT_START = 4

KIND_DATA = 0
KIND_PILOT = 1
KIND_CONTROL = 2

RING_WORDS = 4560


Step = namedtuple("Step", "n config phase locked restart head emit")


@dataclass
class Symbol:
    """One input symbol: register writes taken before its din_start, then its bins."""
    bins: np.ndarray
    writes: list = field(default_factory=list)


def saturate(values, bits):
    limit = 1 << (bits - 1)
    return np.clip(values, -limit, limit - 1)


# --------------------------------------------------------------------------
# Configuration
# --------------------------------------------------------------------------

@dataclass(frozen=True)
class Config:
    mode: int
    segments: int
    first: int
    interleave: bool
    fir_set: int

    @staticmethod
    def from_registers(registers):
        mode = registers[REG_MODE] & 3
        if mode == 0:
            mode = 1
        segments = 3 if registers[REG_MODE] & 0x04 else 1
        first = min(registers[REG_FIRST_SEG] & 0x3F, tables.SEGMENTS_IN_BAND - segments)
        interleave = bool(registers[REG_MODE] & 0x10)
        return Config(mode, segments, first, interleave, registers[REG_FIR_SET] & 3)

    @property
    def group_key(self):
        return (self.mode, self.segments, self.first, self.interleave)

    @property
    def ns(self):
        return tables.CARRIERS_PER_SEGMENT[self.mode]

    @property
    def nd(self):
        return tables.DATA_CARRIERS_PER_SEGMENT[self.mode]

    @property
    def positions(self):
        return self.segments * self.ns

    @property
    def length(self):
        return tables.INTERLEAVE_LENGTH[self.mode] if self.interleave else 0


# --------------------------------------------------------------------------
# Group geometry
# --------------------------------------------------------------------------

@dataclass
class Geometry:
    segment: np.ndarray
    local: np.ndarray
    control: np.ndarray
    prbs: np.ndarray
    pilot: np.ndarray


@lru_cache(maxsize=None)
def geometry(mode, segments, first):
    ns = tables.CARRIERS_PER_SEGMENT[mode]
    position = np.arange(segments * ns)
    segment = position // ns
    local = position % ns
    control = np.zeros(segments * ns, dtype=bool)
    prbs = np.zeros(segments * ns, dtype=np.int64)
    for g in range(segments):
        absolute = first + g
        for k in tables.ac_positions(mode, absolute) + tables.tmcc_positions(mode, absolute):
            control[g * ns + k] = True
        prbs[g * ns:(g + 1) * ns] = tables.prbs_sequence(mode, absolute)
    return Geometry(segment, local, control, prbs, position % 3 == 0)


def classify(config, phase):
    """Kind of every group position in a symbol of pilot phase phi."""
    geo = geometry(config.mode, config.segments, config.first)
    kind = np.full(config.positions, KIND_DATA, dtype=np.int64)
    kind[geo.control] = KIND_CONTROL
    kind[geo.local % 12 == 3 * phase] = KIND_PILOT
    return kind


@lru_cache(maxsize=None)
def carrier_map(mode, segments, first, phase):
    """Origin segment g_o and index i before frequency interleaving of each data position."""
    config = Config(mode, segments, first, False, 0)
    geo = geometry(mode, segments, first)
    kind = classify(config, phase)
    nd = config.nd
    derandomize = np.array(tables.derandomize(mode))
    data = np.nonzero(kind == KIND_DATA)[0]
    g = geo.segment[data]
    rank = np.zeros(len(data), dtype=np.int64)
    for s in range(segments):
        rank[g == s] = np.arange(np.count_nonzero(g == s))
    u = derandomize[rank]
    v = (u + first + g) % nd
    t = v * segments + g
    return data, t // nd, t % nd


# --------------------------------------------------------------------------
# Equalizer
# --------------------------------------------------------------------------

SEED = np.array([(2 * 65536 * 128 + (129 + 2 * index)) // (2 * (129 + 2 * index))
                 for index in range(64)], dtype=np.int64)


def equalize(y, h):
    """16-bit output words (I 15:10, Q 9:4, CSI 3:0) for carriers y and channel h."""
    yi, yq = y[:, 0], y[:, 1]
    hi, hq = h[:, 0], h[:, 1]
    power = hi * hi + hq * hq
    exponent = np.zeros_like(power)
    for bit in range(1, 24):
        exponent += (power >> bit) > 0
    normal = power << (23 - exponent)
    r0 = SEED[(normal >> 17) & 63]
    t = ((normal >> 8) * r0) >> 15
    r1 = (r0 * (131072 - t)) >> 16

    zi = yi * hi + yq * hq
    zq = yq * hi - yi * hq
    half = np.left_shift(1, 11 + exponent)
    out_i = saturate((zi * r1 + half) >> (12 + exponent), 6)
    out_q = saturate((zq * r1 + half) >> (12 + exponent), 6)
    csi = np.clip(exponent - 6, 0, 15)

    zero = power == 0
    out_i[zero] = 0
    out_q[zero] = 0
    csi[zero] = 0
    return ((out_i & 63) << 10) | ((out_q & 63) << 4) | csi


# --------------------------------------------------------------------------
# Receiver
# --------------------------------------------------------------------------

class Receiver:

    def __init__(self, taps=DEFAULT_TAPS):
        self.taps = taps
        self.fir = {s: np.array(coefficients(taps, s), dtype=np.int64) for s in range(4)}
        self.registers = dict(RESET_REGISTERS)
        self.symbol_index = 0
        self.config = None
        self.restart = 0
        self.lock = False
        self.locked = False
        self.offset = 0
        self.candidate = None
        self.run = 0
        self.mismatch = 0
        self.history = np.zeros((3, 144, 2, 2), dtype=np.int64)
        self.stored = {}
        self.fill_count = 0
        self.deinterleaver = np.zeros((14336, 4), dtype=np.int64)
        self.output = []
        self.trace = []

    def phase(self, n):
        return (n + self.offset) % 4

    def run_symbols(self, symbols):
        for symbol in symbols:
            self.input_symbol(symbol)
        return self.output

    def input_symbol(self, symbol):
        n = self.symbol_index
        self.symbol_index += 1

        for address, data in symbol.writes:
            if address in self.registers:
                self.registers[address] = data & 0xFF

        # din_start: configuration copy, lock and restart
        # The pilot history and the deinterleaver keep their contents over a
        # restart. No value written before the restart symbol reaches an
        # enabled output, so neither needs clearing.
        previous = self.config
        config = Config.from_registers(self.registers)
        self.config = config
        gained = self.lock and not self.locked
        self.locked = self.lock
        if previous is None or previous.group_key != config.group_key or gained:
            self.restart = n
            self.fill_count = 0

        # group bins
        start = config.first * config.ns
        end = start + config.positions
        bins = np.asarray(symbol.bins, dtype=np.int64)
        if len(bins) < end or len(bins) > tables.band_carriers(config.mode):
            raise ValueError(f"symbol {n}: {len(bins)} bins is a framing error for {config}")
        y = bins[start:end]

        # input side, with phi from the last offset while unlocked
        phase = self.phase(n)
        kind = classify(config, phase)
        estimates = self.pilot_path(config, phase, y)
        self.phase_search(n, config, y)
        self.stored[n] = (config, phase, y, kind)
        self.stored.pop(n - DELAYED_LAG - 1, None)

        # delayed side, enabled by the restart count alone (lock is not a condition)
        d = n - DELAYED_LAG
        head = d >= self.restart + HEAD_START
        emit = d >= self.restart + OUTPUT_START
        self.trace.append(Step(n, config, phase, self.locked, self.restart, head, emit))
        if head or emit:
            self.delayed_symbol(d, config, estimates, head, emit)

    # ----------------------------------------------------------------------
    # Pilot path
    # ----------------------------------------------------------------------

    def pilot_path(self, config, phase, y):
        geo = geometry(config.mode, config.segments, config.first)
        pilot = np.nonzero(geo.pilot)[0]
        g = geo.segment[pilot]
        word = geo.local[pilot] // 3
        residue = geo.local[pilot] % 12 // 3
        delta = (phase - residue) % 4

        h0 = self.history[g, word, 0]
        h1 = self.history[g, word, 1]
        new = y[pilot]
        obs = np.where(geo.prbs[pilot][:, None] == 0, new, saturate(-new, 12))

        estimate = np.empty_like(new)
        weights = {0: (3, h1, 1, obs), 1: (2, h0, 2, h1), 2: (1, h0, 3, h1)}
        for value, (a, u, b, v) in weights.items():
            chosen = delta == value
            estimate[chosen] = saturate((a * u[chosen] + b * v[chosen] + 2) >> 2, 12)
        estimate[delta == 3] = h1[delta == 3]

        sp = delta == 0
        self.history[g[sp], word[sp], 0] = h1[sp]
        self.history[g[sp], word[sp], 1] = obs[sp]
        return estimate

    def phase_search(self, n, config, y):
        geo = geometry(config.mode, config.segments, config.first)
        magnitude = np.abs(y[:, 0]) + np.abs(y[:, 1])
        energy = [int(magnitude[geo.local % 12 == 3 * c].sum()) % (1 << PHASE_ACCUMULATOR_BITS)
                  for c in range(4)]
        candidate = energy.index(max(energy))

        if self.candidate is not None and candidate == (self.candidate + 1) % 4:
            self.run += 1
        else:
            self.run = 1
        self.candidate = candidate

        # The candidate is known only after the group, so lock and the phase
        # offset take effect at the next din_start.
        if self.lock:
            self.mismatch = self.mismatch + 1 if candidate != self.phase(n) else 0
            if self.mismatch >= UNLOCK_RUN:
                self.lock = False
                self.mismatch = 0
        elif self.run >= LOCK_RUN:
            self.lock = True
            self.mismatch = 0
            self.offset = (candidate - n) % 4

    # ----------------------------------------------------------------------
    # Delayed side
    # ----------------------------------------------------------------------

    def frequency_interpolate(self, config, estimates):
        count = len(estimates)
        position = np.arange(config.positions)
        base = position // 3
        phase = position % 3
        taps = np.arange(self.taps)
        index = np.clip(base[:, None] - self.taps // 2 + 1 + taps[None, :], 0, count - 1)
        weight = self.fir[config.fir_set][phase]
        h = np.empty((config.positions, 2), dtype=np.int64)
        for component in range(2):
            total = (weight * estimates[index, component]).sum(axis=1)
            h[:, component] = saturate((total + 512) >> 10, 12)
        return h

    def delayed_symbol(self, d, config, estimates, head, emit):
        stored_config, phase, y, kind = self.stored[d]
        assert stored_config.group_key == config.group_key
        h = self.frequency_interpolate(config, estimates)
        words = equalize(y, h)

        if emit:
            data, origin, index = carrier_map(config.mode, config.segments, config.first, phase)
            carriers = self.deinterleave(config, words[data], origin, index)
            self.output.extend((0, int(word)) for word in carriers)
            self.fill_count += 1

        if head:
            control = np.nonzero(kind == KIND_CONTROL)[0]
            self.output.extend((int(j == 0), int(words[p])) for j, p in enumerate(control))

    def deinterleave(self, config, carriers, origin, index):
        length = config.length
        c = self.fill_count
        m = (5 * index) % 96
        q = index // 96
        ring = 95 - m
        banked = (m != 95) & (length != 0)

        if config.mode == 1:
            quarter = np.full_like(m, c % 4)
            slot = c // 4
        elif config.mode == 2:
            quarter = 2 * (c % 2) + q
            slot = c // 2
        else:
            quarter = q
            slot = c
        address = (RING_WORDS * origin + 95 * m - m * (m - 1) // 2 + slot % np.maximum(ring, 1))[banked]
        part = quarter[banked]
        assert len(set(zip(address.tolist(), part.tolist()))) == len(address)

        result = carriers.copy()
        read = self.deinterleaver[address, part]
        self.deinterleaver[address, part] = carriers[banked]
        result[banked] = np.where(c < length * ring[banked], 0, read)
        return result


def output_words(output):
    """Output words as in the case files: bit 16 start, 15:0 carrier."""
    return [(start << 16) | word for start, word in output]
