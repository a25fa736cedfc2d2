import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "model"))

import predistorter as model  # noqa: E402

ARITH_COUNT = 4096
STREAM_LENGTH = 640
RING_WRITES = 12

EDGE_VALUES = [-32768, -32767, -16384, -129, -128, -1, 0, 1, 127, 128, 16384, 32766, 32767]


def edge_or_random(rng):
    if rng.random() < 0.25:
        return rng.choice(EDGE_VALUES)
    return rng.randint(-32768, 32767)


def random_gain(rng):
    kind = rng.random()
    if kind < 0.5:
        return rng.randint(-3000, 3000) + 0x4000, rng.randint(-3000, 3000)
    if kind < 0.8:
        return edge_or_random(rng), edge_or_random(rng)
    return rng.randint(-2000, 2000), rng.randint(-2000, 2000)


def write_lines(path, values, digits):
    with open(path, "w") as handle:
        for value in values:
            handle.write("%0*x\n" % (digits, value))


# GENERATE

def generate(directory, seed):
    rng = random.Random(seed)
    os.makedirs(directory, exist_ok=True)

    cmul_in = []
    cmul_out = []
    index_in = []
    index_out = []
    for _ in range(ARITH_COUNT):
        operands = [edge_or_random(rng) for _ in range(4)]
        product_i, product_q = model.cmul(*operands)
        cmul_in.append(sum((value & 0xFFFF) << (48 - 16 * k) for k, value in enumerate(operands)))
        cmul_out.append(((product_i & (2**33 - 1)) << 33) | (product_q & (2**33 - 1)))
        sample_i = edge_or_random(rng)
        sample_q = edge_or_random(rng)
        if rng.random() < 0.3:
            radius = rng.randint(0, 260) * 128 + rng.randint(-3, 3)
            sample_i = max(-32768, min(32767, radius))
            sample_q = 0
        index_in.append(((sample_i & 0xFFFF) << 16) | (sample_q & 0xFFFF))
        index_out.append(model.idx(sample_i, sample_q))
    write_lines(os.path.join(directory, "cmul_in.hex"), cmul_in, 16)
    write_lines(os.path.join(directory, "cmul_out.hex"), cmul_out, 17)
    write_lines(os.path.join(directory, "index_in.hex"), index_in, 8)
    write_lines(os.path.join(directory, "index_out.hex"), index_out, 2)

    # Copy 1 holds gains in steps of 0x2000 (tap 0) and 0x4000 (taps 1 and 2), so about half of
    # its sums sit exactly halfway between two outputs and test the rounding direction.
    tables = []
    for number in range(6):
        if number % 2 == 0:
            tables.append([model.gain_word(*random_gain(rng)) for _ in range(model.TABLE_DEPTH)])
        else:
            step = 0x2000 if number == 1 else 0x4000
            tables.append([model.gain_word(step * rng.randint(-32768 // step, 32767 // step),
                                           step * rng.randint(-32768 // step, 32767 // step))
                           for _ in range(model.TABLE_DEPTH)])
    write_lines(os.path.join(directory, "tables.hex"), [word for table in tables for word in table], 8)

    ring_writes = []
    for number in range(RING_WRITES):
        shadow = number % 2
        tap = (number // 2) % 3
        entry = rng.randint(0, 255)
        word = model.gain_word(*random_gain(rng))
        ring_writes.append((shadow << 10) | (tap << 8) | entry)
        ring_writes.append(word)
    write_lines(os.path.join(directory, "ring_writes.hex"), ring_writes, 8)

    stream = []
    for _ in range(STREAM_LENGTH):
        if rng.random() < 0.2:
            stream.append((rng.choice([-32768, 32767]), rng.choice([-32768, 32767, 0])))
        else:
            radius = rng.choice([30000, 16000, 4000, 32767])
            stream.append((rng.randint(-radius, radius), rng.randint(-radius, radius)))
    write_lines(os.path.join(directory, "stream.hex"),
                [((i & 0xFFFF) << 16) | (q & 0xFFFF) for i, q in stream], 8)


# CHECK

def read_words(path):
    with open(path) as handle:
        return [int(line, 16) for line in handle if line.strip()]


def stream_tables(directory):
    words = read_words(os.path.join(directory, "tables.hex"))
    tables = [words[256 * t:256 * (t + 1)] for t in range(6)]
    ring = read_words(os.path.join(directory, "ring_writes.hex"))
    for number in range(0, len(ring), 2):
        address, word = ring[number], ring[number + 1]
        shadow = (address >> 10) & 1
        tap = (address >> 8) & 3
        tables[2 * tap + shadow][address & 0xFF] = word
    return tables


def read_segments(path):
    """Trace lines split at each reset release, as lists of integer fields."""
    segments = []
    with open(path) as handle:
        for line in handle:
            if line.startswith("reset"):
                segments.append([])
            elif line.strip():
                segments[-1].append([int(field, 16) for field in line.split()])
    return segments


def check_ingress(directory):
    failures = 0
    cycles = 0
    for segment in read_segments(os.path.join(directory, "ingress_trace.txt")):
        ingress = model.Ingress()
        for fields in segment:
            (bb_valid, bb_word, window, bb_ready, phase, x_valid, x_word, underrun) = fields[1:]
            sample = (model.to_signed16(bb_word >> 16), model.to_signed16(bb_word))
            expected = ingress.step(bb_valid, sample, window)
            observed = (bb_ready, phase, x_valid,
                        (model.to_signed16(x_word >> 16), model.to_signed16(x_word)), underrun)
            cycles += 1
            if expected != observed:
                if failures < 5:
                    print("ingress cycle %d: expected %s observed %s" % (fields[0], expected, observed))
                failures += 1
    print("ingress: %d cycles, %d mismatches" % (cycles, failures))
    return failures == 0 and cycles > 1000


def check_predistorter(directory):
    tables = stream_tables(directory)
    failures = 0
    total = 0
    predistorted = 0
    swapped = 0
    after_reset = 0
    sample_segments = read_segments(os.path.join(directory, "x_trace.txt"))
    output_segments = read_segments(os.path.join(directory, "z_trace.txt"))
    for segment, (samples, outputs) in enumerate(zip(sample_segments, output_segments)):
        history = [(0, 0)] * model.TAPS
        count = min(len(outputs), len(samples) - 2)
        for number in range(count):
            cycle, word, _, _ = samples[number]
            history = [(model.to_signed16(word >> 16), model.to_signed16(word))] + history[:-1]
            # The tap 0 request of sample n is the x_valid cycle of sample n + 2.
            _, _, active, role = samples[number + 2]
            if active:
                expected = model.pd_sample(history, model.active_tables(tables, role))
                predistorted += 1
                swapped += role
                after_reset += segment > 0 and number < 3
            else:
                expected = history[0]
            z_cycle, z_word = outputs[number]
            observed = (model.to_signed16(z_word >> 16), model.to_signed16(z_word))
            total += 1
            if observed != expected or z_cycle - cycle != model.LATENCY:
                if failures < 5:
                    print("z %d/%d: x cycle %d z cycle %d expected %s observed %s"
                          % (segment, number, cycle, z_cycle, expected, observed))
                failures += 1
    print("predistorter: %d samples (%d predistorted, %d with role 1, %d first after a reset), %d mismatches"
          % (total, predistorted, swapped, after_reset, failures))
    return failures == 0 and predistorted > 400 and 0 < swapped < predistorted and after_reset == 3


def check(directory):
    results = [("ingress", check_ingress(directory)), ("predistorter", check_predistorter(directory))]
    for name, passed in results:
        print("CHECK %s %s" % (name, "pass" if passed else "fail"))


if __name__ == "__main__":
    if sys.argv[1] == "generate":
        generate(sys.argv[2], int(sys.argv[3]) if len(sys.argv) > 3 else 1)
    else:
        check(sys.argv[2])
