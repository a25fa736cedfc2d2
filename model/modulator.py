import numpy as np

PHASES = 8
INTERP_W = 12
UNITS = 10
KEEP = 32
OVERLAP = 8
BLOCK = KEEP + OVERLAP
BLOCK_CYCLES = KEEP // PHASES            # cycles between block starts
ROTATION = UNITS * BLOCK_CYCLES          # cycles between blocks of one unit
FEEDBACK = 3072                          # decision level
STATE_MIN = -8192
STATE_MAX = 8191
SER_IDLE = 0x55
LATENCY = 43                             # u_data edge to ser_data edge


# LOOP

def saturate(value):
    return min(STATE_MAX, max(STATE_MIN, value))


class Loop:
    """Register-exact fourth-order bandpass loop, one sample a step."""

    def __init__(self):
        self.first_state = 0
        self.second_state = 0
        self.first_partial = 0
        self.second_partial = 0
        self.decision = 0
        self.saturations = 0

    def step(self, sample):
        feedback = FEEDBACK // 2 if self.decision else -(FEEDBACK // 2)
        first_sum = self.first_partial - feedback
        second_sum = self.second_partial + feedback
        first_state = saturate(first_sum)
        second_state = saturate(second_sum)
        self.saturations += (first_state != first_sum) + (second_state != second_sum)

        decision = 1 if self.second_state >= 0 else 0
        self.first_partial = (int(sample) >> 1) - self.first_state
        self.second_partial = (self.first_state >> 1) - self.second_state

        self.first_state = first_state
        self.second_state = second_state
        self.decision = decision
        return decision


def serial_modulate(samples):
    """Single-loop reference: one decision per input sample, from the zero state."""
    loop = Loop()
    return np.array([loop.step(x) for x in samples], dtype=np.int8)


# BLOCK SCHEDULE

def unit_start(unit):
    """First cycle whose loop input is a sample taken after reset."""
    return OVERLAP if unit == 0 else unit * BLOCK_CYCLES


def unit_sample(unit, cycle):
    """Input sample index at the loop input of a unit in the cycle after edge `cycle`."""
    block = unit + UNITS * ((cycle - unit * BLOCK_CYCLES) // ROTATION)
    position = cycle - BLOCK_CYCLES * block
    return KEEP * block - OVERLAP + position


def unit_decisions(samples, unit, cycles, stats=None):
    """Decision registered at edge c + 1 for c = -1 .. cycles - 1 (index c + 1)."""
    loop = Loop()
    decisions = np.zeros(cycles + 1, dtype=np.int8)
    decisions[0] = loop.step(0)
    for cycle in range(cycles):
        sample = 0
        if cycle >= unit_start(unit):
            index = unit_sample(unit, cycle)
            sample = samples[index] if index < len(samples) else 0
        decisions[cycle + 1] = loop.step(sample)
    if stats is not None:
        stats.append(loop.saturations)
    return decisions


def block_modulate(samples, stats=None):
    """Block-parallel output bits for every input sample that has left the modulator."""
    samples = [int(x) for x in samples]
    blocks = len(samples) // KEEP
    cycles = BLOCK_CYCLES * blocks + BLOCK
    decisions = [unit_decisions(samples, unit, cycles, stats) for unit in range(UNITS)]
    bits = np.zeros(blocks * KEEP, dtype=np.int8)
    for block in range(blocks):
        unit_bits = decisions[block % UNITS]
        first = BLOCK_CYCLES * block + OVERLAP + 1
        bits[KEEP * block:KEEP * (block + 1)] = unit_bits[first:first + KEEP]
    return bits


# PORTS

def pack_group(samples):
    """u_data word of eight samples, phase p in bits 12p+11:12p."""
    word = 0
    for p, x in enumerate(samples):
        word |= (int(x) & 0xFFF) << (INTERP_W * p)
    return word


def modulate(groups, ser_idle=None, stats=None, ser_invert=None):
    """ser_data after each edge from reset, for u_data groups sampled at the same edges.

    ser_invert, sampled at the same edges as ser_idle, complements the byte that the port
    register takes, the idle word included.
    """
    cycles = len(groups)
    samples = [int(x) for group in groups for x in group]
    bits = block_modulate(samples, stats)
    output = []
    for edge in range(cycles):
        group = edge - LATENCY
        idle = ser_idle is not None and ser_idle[edge]
        mask = 0xFF if ser_invert is not None and ser_invert[edge] else 0
        if idle or group < 0:
            output.append(SER_IDLE ^ mask)
            continue
        byte = 0
        for p in range(PHASES):
            byte |= int(bits[PHASES * group + p]) << p
        output.append(byte ^ mask)
    return output
