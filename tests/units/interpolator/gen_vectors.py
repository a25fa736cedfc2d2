import argparse
import pathlib
import sys

import numpy as np

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[3] / "model"))
import interpolator as model  # noqa: E402

FULL_SCALE = 32767
MOST_NEGATIVE = -32768
MIN_RESET = 4


def worst_case_inputs():
    """Sign patterns that drive each HB1 and HB2 output phase to its largest magnitude."""
    hb1, chain = model.halfband_taps()
    patterns = [hb1[0::2][::-1], chain[0::4][::-1], chain[2::4][::-1], chain[1::4][::-1]]
    samples = []
    for pattern in patterns:
        for sign in (1, -1):
            block = np.where(sign * pattern >= 0, FULL_SCALE, MOST_NEGATIVE)
            samples.extend(block.tolist())
            samples.extend([0] * 8)
    return np.array(samples, dtype=np.int64)


def cases(rng):
    tone_n = np.arange(160)
    tone = 0.9 * FULL_SCALE * np.exp(2j * np.pi * 0.3 * tone_n)
    worst = worst_case_inputs()
    flipped = np.select([worst > 0, worst < 0], [MOST_NEGATIVE, FULL_SCALE], 0)
    random_i = rng.integers(MOST_NEGATIVE, FULL_SCALE + 1, 160)
    random_q = rng.integers(MOST_NEGATIVE, FULL_SCALE + 1, 160)
    cut_i = rng.integers(MOST_NEGATIVE, FULL_SCALE + 1, 40)
    cut_q = rng.integers(MOST_NEGATIVE, FULL_SCALE + 1, 40)
    # name, I, Q, reset cycles, cycles from reset release to the first z_valid, cycles to run
    return [
        ("impulse_i_full_scale", [FULL_SCALE], [0], 8, 0, None),
        ("impulse_q_most_negative", [0], [MOST_NEGATIVE], 6, 1, None),
        ("dc_full_scale", [FULL_SCALE] * 40, [FULL_SCALE] * 40, 5, 2, None),
        ("dc_most_negative", [MOST_NEGATIVE] * 40, [MOST_NEGATIVE] * 40, 5, 3, None),
        ("step_mixed_signs", [FULL_SCALE] * 20 + [MOST_NEGATIVE] * 20,
         [MOST_NEGATIVE] * 20 + [FULL_SCALE] * 20, 4, 7, None),
        ("worst_case_overshoot", worst, flipped, 4, 0, None),
        ("random_full_scale", random_i, random_q, 4, 5, None),
        ("tone", np.round(tone.real).astype(int), np.round(tone.imag).astype(int), 4, 2, None),
        ("reset_mid_stream", cut_i, cut_q, 4, 0, 4 * 25 + 3),
        ("restart_first_cycle", random_q[:60], random_i[:60], MIN_RESET, 0, None),
    ]


def drain_cycles():
    """Cycles after the last nonzero sample's z_valid until u_data is zero for good."""
    z = np.zeros(40, dtype=np.int64)
    z[0] = FULL_SCALE
    rows = model.interpolate(z, z)
    nonzero = np.nonzero(np.any(rows != 0, axis=1))[0]
    return model.LATENCY + int(nonzero[-1]) + 1


def build(rng):
    lines = []
    names = []
    drain = drain_cycles()
    for index, (name, data_i, data_q, reset, offset, run) in enumerate(cases(rng)):
        data_i = np.asarray(data_i, dtype=np.int64)
        data_q = np.asarray(data_q, dtype=np.int64)
        if run is None:
            run = offset + 4 * len(data_i) + drain + 8
        samples = (run - offset + 3) // 4
        z_i = np.zeros(samples, dtype=np.int64)
        z_q = np.zeros(samples, dtype=np.int64)
        z_i[: min(samples, len(data_i))] = data_i[:samples]
        z_q[: min(samples, len(data_q))] = data_q[:samples]
        rows = model.interpolate(z_i, z_q)
        names.append(name)

        # The first reset cycle still shows the previous case, so it is not checked.
        for cycle in range(reset):
            check = 1 if cycle > 0 else 0
            lines.append(f"0 0 0000 0000 {check} {0:024x} {index}")

        for cycle in range(run):
            valid = cycle >= offset and (cycle - offset) % 4 == 0
            sample = (cycle - offset) // 4
            zi = int(z_i[sample]) & 0xFFFF if valid else 0
            zq = int(z_q[sample]) & 0xFFFF if valid else 0
            row = cycle - offset - model.LATENCY
            expect = model.pack(rows[row]) if 0 <= row < len(rows) else 0
            check = 1 if row < len(rows) else 0
            lines.append(f"1 {int(valid)} {zi:04x} {zq:04x} {check} {expect:024x} {index}")
    return lines, names


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out_dir")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    out = pathlib.Path(args.out_dir)
    out.mkdir(parents=True, exist_ok=True)
    lines, names = build(np.random.default_rng(args.seed))
    (out / "vectors.txt").write_text("\n".join(lines) + "\n")
    (out / "cases.txt").write_text("".join(f"{i} {n}\n" for i, n in enumerate(names)))
    print(f"{len(lines)} cycles, {len(names)} cases, drain {drain_cycles()} cycles")


if __name__ == "__main__":
    main()
