import pathlib
import sys

import numpy as np

ROOT = pathlib.Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "model"))

import modulator  # noqa: E402

SAMPLE_RATE = 8.5e9
RESET = 0x1
IDLE = 0x2
CHECK = 0x4
CASE_START = 0x8
INVERT = 0x10


def tone(cycles, amplitude, offset_hz, phase=0.0):
    n = np.arange(cycles * modulator.PHASES)
    frequency = (SAMPLE_RATE / 4 + offset_hz) / SAMPLE_RATE
    return np.round(amplitude * np.cos(2 * np.pi * frequency * n + phase)).astype(int)


def groups_of(samples):
    return [samples[i:i + modulator.PHASES] for i in range(0, len(samples), modulator.PHASES)]


def write_case(lines, rng, samples, idle, reset_cycles, stats, invert=None):
    groups = groups_of(samples)
    if invert is None:
        invert = np.zeros(len(groups), dtype=bool)
    expected = modulator.modulate(groups, idle, stats, invert)
    for cycle in range(reset_cycles):
        inverted = bool(invert.any() and rng.integers(2))
        flags = CHECK | (CASE_START if cycle == 0 else 0) | (IDLE if rng.integers(2) else 0) | (INVERT if inverted else 0)
        junk = [int(x) for x in rng.integers(-2048, 2048, modulator.PHASES)]
        lines.append(f"{flags:x} {modulator.pack_group(junk):024x} {modulator.SER_IDLE ^ (0xFF if inverted else 0):02x}")
    for cycle, group in enumerate(groups):
        flags = RESET | CHECK | (IDLE if idle[cycle] else 0) | (INVERT if invert[cycle] else 0)
        lines.append(f"{flags:x} {modulator.pack_group(group):024x} {expected[cycle]:02x}")


def idle_runs(rng, cycles, busy):
    idle = np.zeros(cycles, dtype=bool)
    if busy:
        return idle
    cycle = 60
    while cycle < cycles:
        length = int(rng.choice([1, 2, 3, 17, 40]))
        idle[cycle:cycle + length] = True
        cycle += length + int(rng.integers(1, 60))
    return idle


def main():
    build = ROOT / "build" / "modulator"
    build.mkdir(parents=True, exist_ok=True)
    rng = np.random.default_rng(2024)
    lines = []
    names = []

    # FULL-SCALE TONE
    samples = tone(800, 2047, 23.3e6)
    names.append("full_scale_tone")
    write_case(lines, rng, samples, idle_runs(rng, 800, True), 3, [])

    # EXTREME CODES
    samples = rng.choice([-2048, -2047, 2047, 0, 1, -1], 600 * modulator.PHASES)
    mixed = rng.integers(-2048, 2048, samples.size)
    samples = np.where(rng.integers(2, size=samples.size) == 1, samples, mixed)
    names.append("extreme_codes")
    write_case(lines, rng, samples, idle_runs(rng, 600, True), 2, [])

    # STATE SATURATION
    # A full-scale fs/4 carrier whose phase flips every 8 to 20 samples drives both states into saturation.
    samples = []
    sign = 1
    while len(samples) < 1500 * modulator.PHASES:
        samples += [2047 * sign, 2047 * sign, -2047 * sign, -2047 * sign] * int(rng.integers(2, 6))
        sign = -sign
    samples = np.array(samples[:1500 * modulator.PHASES])
    stats = []
    names.append("state_saturation")
    write_case(lines, rng, samples, idle_runs(rng, 1500, True), 2, stats)
    if sum(stats) == 0:
        sys.exit("state_saturation: no saturation in the model")

    # SER_IDLE
    samples = tone(600, 1448, -41.5e6, 0.3)
    names.append("ser_idle")
    write_case(lines, rng, samples, idle_runs(rng, 600, False), 2, [])

    # SER_INVERT
    # Runs of one cycle and longer, across idle runs and the reset, as ring writes of CTRL set it.
    samples = tone(600, 1448, 31.7e6, 0.7)
    names.append("ser_invert")
    write_case(lines, rng, samples, idle_runs(rng, 600, False), 3, [], ~idle_runs(rng, 600, False))

    # ONE-CYCLE RESET IN TRAFFIC
    samples = tone(500, 2047, -20.1e6, 1.1)
    names.append("short_reset")
    write_case(lines, rng, samples, idle_runs(rng, 500, True), 1, [])

    (build / "vectors.txt").write_text("\n".join(lines) + "\n")
    (build / "cases.txt").write_text("\n".join(names) + "\n")
    print(f"{len(lines)} cycles in {len(names)} cases")


if __name__ == "__main__":
    main()
