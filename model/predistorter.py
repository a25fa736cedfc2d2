import math

import numpy as np

TAPS = 3
TABLE_DEPTH = 256
GAIN_UNITY = 0x4000
CMUL_LATENCY = 3
INDEX_LATENCY = 6
TABLE_READ_LATENCY = 3
LATENCY = 19  # x_valid to z_valid


# ARITHMETIC

def sat16(value):
    return max(-32768, min(32767, int(value)))


def round14(value):
    return (int(value) + 8192) >> 14


def to_signed16(value):
    value = int(value) & 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


def idx(i, q):
    """Magnitude index of the complex sample (i, q)."""
    energy = int(i) * int(i) + int(q) * int(q)
    return min(255, math.isqrt(energy >> 14))


def idx_array(i, q):
    i = np.asarray(i, dtype=np.int64)
    q = np.asarray(q, dtype=np.int64)
    energy = (i * i + q * q) >> 14
    root = np.floor(np.sqrt(energy.astype(np.float64))).astype(np.int64)
    root -= (root * root > energy)
    root += ((root + 1) * (root + 1) <= energy)
    return np.minimum(root, 255)


def cmul(a_i, a_q, b_i, b_q):
    """Exact complex product (a_i + j a_q)(b_i + j b_q), 33 bits a part."""
    a_i, a_q, b_i, b_q = int(a_i), int(a_q), int(b_i), int(b_q)
    return a_i * b_i - a_q * b_q, a_i * b_q + a_q * b_i


# TABLE WORDS

def gain_word(gain_i, gain_q):
    return ((int(gain_i) & 0xFFFF) << 16) | (int(gain_q) & 0xFFFF)


def word_gain(word):
    return to_signed16(int(word) >> 16), to_signed16(word)


def unity_table():
    return [gain_word(GAIN_UNITY, 0)] * TABLE_DEPTH


def zero_table():
    return [0] * TABLE_DEPTH


def init_tables():
    """Contents of the six physical tables after the init engine, table t = 2*tap + copy."""
    return [unity_table() if t // 2 == 0 else zero_table() for t in range(2 * TAPS)]


# PREDISTORTER

def pd_sample(history, tables):
    """z(n) from history = [x(n), x(n-1), x(n-2)] and the active table of each tap."""
    total_i = 0
    total_q = 0
    for tap in range(TAPS):
        x_i, x_q = history[tap]
        gain_i, gain_q = word_gain(tables[tap][idx(x_i, x_q)])
        product_i, product_q = cmul(x_i, x_q, gain_i, gain_q)
        total_i += product_i
        total_q += product_q
    return sat16(round14(total_i)), sat16(round14(total_q))


def pd_output(samples, tables, active=True):
    """Predistorter output for a sequence of (i, q) samples from the first after reset.

    tables is either the three active tables (one per tap, 256 words each) or a
    function of the sample number returning them, and active is either a bool
    or a function of the sample number.  In the RTL both are those of the tap 0
    request cycle of sample n, which is the x_valid cycle of sample n + 2.
    Samples before the first are zero.
    """
    history = [(0, 0)] * TAPS
    output = []
    for number, sample in enumerate(samples):
        history = [(int(sample[0]), int(sample[1]))] + history[:-1]
        if not (active(number) if callable(active) else active):
            output.append(history[0])
            continue
        current = tables(number) if callable(tables) else tables
        output.append(pd_sample(history, current))
    return output


def active_tables(physical, role):
    """Active table of each tap from the six physical tables and table_role."""
    return [physical[2 * tap + role] for tap in range(TAPS)]


# INGRESS

class Ingress:
    """Cycle model of the ingress after reset.

    step() takes the inputs of one cycle (bb_valid, (bb_i, bb_q), window) and
    returns the outputs of that cycle: bb_ready, sample_phase, x_valid,
    (x_i, x_q) and underrun.
    """

    def __init__(self):
        self.reset()

    def reset(self):
        self.entries = []
        self.ready = False
        self.phase = 0
        self.x = (0, 0)
        self.x_empty = True
        self.stream_seen = False
        self.underrun = False

    def step(self, bb_valid, sample, window):
        outputs = (int(self.ready), self.phase, int(self.phase == 0), self.x, int(self.underrun))
        take = self.phase == 3 and len(self.entries) > 0
        push = bool(bb_valid) and self.ready

        if self.phase == 0 and window and self.x_empty and self.stream_seen:
            self.underrun = True
        if not window:
            self.stream_seen = False
        elif take:
            self.stream_seen = True

        if self.phase == 3:
            self.x = self.entries[0] if take else (0, 0)
            self.x_empty = not take
        if take:
            self.entries.pop(0)
        if push:
            self.entries.append((int(sample[0]), int(sample[1])))
        self.ready = bool(window) and len(self.entries) != 2
        self.phase = (self.phase + 1) % 4
        return outputs
