import math
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "model"))

import adaptation as model  # noqa: E402
from predistorter import GAIN_UNITY, gain_word, idx, sat16  # noqa: E402

SAMPLES = model.CAP_SAMPLES
EDGE_VALUES = [-32768, -32767, -16384, -1, 0, 1, 16383, 32766, 32767]


# SIGNALS

def baseband(rng, envelope):
    """Complex samples with the given magnitude envelope and random phase."""
    samples = []
    for k in range(SAMPLES):
        angle = rng.uniform(0.0, 2.0 * math.pi)
        radius = envelope(k) * rng.uniform(0.6, 1.0)
        samples.append((sat16(round(radius * math.cos(angle))), sat16(round(radius * math.sin(angle)))))
    return samples


def amplifier(sample, gain=0.9, knee=24000.0):
    """Memoryless compression with a small phase turn."""
    i, q = sample
    radius = math.hypot(i, q)
    scale = gain / math.sqrt(1.0 + (radius / knee) ** 4)
    turn = 0.05 * radius / 32768.0
    out_i = scale * (i * math.cos(turn) - q * math.sin(turn))
    out_q = scale * (i * math.sin(turn) + q * math.cos(turn))
    return sat16(round(out_i)), sat16(round(out_q))


def feedback(z, lag, rng, noise=40):
    """y(k) = PA(z(k - lag)) plus noise, so lag is the aligned lag."""
    y = []
    for k in range(SAMPLES):
        source = z[k - lag] if 0 <= k - lag < SAMPLES else (0, 0)
        i, q = amplifier(source)
        y.append((sat16(i + rng.randint(-noise, noise)), sat16(q + rng.randint(-noise, noise))))
    return y


# TABLES

def unity_tables():
    return [[gain_word(GAIN_UNITY, 0)] * 256, [0] * 256, [0] * 256]


def small_tables(rng):
    return [[gain_word(GAIN_UNITY + rng.randint(-800, 800), rng.randint(-800, 800)) for _ in range(256)],
            [gain_word(rng.randint(-600, 600), rng.randint(-600, 600)) for _ in range(256)],
            [gain_word(rng.randint(-300, 300), rng.randint(-300, 300)) for _ in range(256)]]


def random_word(rng):
    if rng.random() < 0.3:
        return gain_word(rng.choice(EDGE_VALUES), rng.choice(EDGE_VALUES))
    return rng.getrandbits(32)


def random_tables(rng):
    return [[random_word(rng) for _ in range(256)] for _ in range(3)]


def physical(active, shadow, role):
    """Six tables, t = 2 * tap + copy, copy table_role active."""
    tables = []
    for tap in range(3):
        pair = [None, None]
        pair[role] = active[tap]
        pair[1 - role] = shadow[tap]
        tables.extend(pair)
    return tables


# CASES

cases = []


def add_pass(name, z, y, active, shadow, role, mu, freeze=(), expect_lag=None):
    lag, tables, error = model.adaptation(z, y, active, shadow, mu)
    if expect_lag is not None and lag != expect_lag:
        raise SystemExit(f"{name}: the model picks lag {lag}, the signal is aligned at {expect_lag}")
    cases.append(dict(name=name, op="pass", role=role, mu=mu, lag=lag, error=error, freeze=list(freeze),
                      ref=z, fb=y, before=physical(active, shadow, role), after=physical(active, tables, role)))


def add_refresh(name, active, shadow, role, rng, freeze=()):
    z = baseband(rng, lambda k: 8000)
    cases.append(dict(name=name, op="refresh", role=role, mu=0, lag=0, error=0, freeze=list(freeze),
                      ref=z, fb=z, before=physical(active, shadow, role),
                      after=physical(active, model.refresh(active), role)))


def build(seed):
    rng = random.Random(seed)

    # refresh in both roles
    add_refresh("refresh_role0", random_tables(rng), random_tables(rng), 0, rng)
    add_refresh("refresh_role1", random_tables(rng), random_tables(rng), 1, rng, freeze=[(100, 7), (260, 3)])

    # a pass on a compressing amplifier
    z = baseband(rng, lambda k: 6000 + 20000 * (0.5 + 0.5 * math.sin(k / 37.0)))
    active = small_tables(rng)
    add_pass("pass_amplifier", z, feedback(z, 0, rng), active, [list(t) for t in active], 0, 4, expect_lag=0)
    add_pass("pass_role1_frozen", z, feedback(z, 0, rng), active, [list(t) for t in active], 1, 3,
             freeze=[(5, 4), (40, 1), (97, 11), (700, 25), (1500, 2)], expect_lag=0)

    # rising and falling envelopes at each lag
    rising = lambda k: 1500 + 400 * min(k, 70)
    falling = lambda k: 29500 - 400 * min(k, 70)
    for shape, envelope in (("rising", rising), ("falling", falling)):
        for lag in (-1, 0, 1):
            z = baseband(rng, envelope)
            name = f"lag_{shape}_{'m1' if lag < 0 else ('p1' if lag > 0 else '0')}"
            add_pass(name, z, feedback(z, lag, rng), unity_tables(), unity_tables(), rng.randint(0, 1),
                     rng.randint(2, 6), expect_lag=lag)

    # runs of equal indices, and repeats at distance 2 and 3
    levels = [3000, 9000, 15000, 21000]
    pattern = []
    while len(pattern) < SAMPLES:
        kind = rng.random()
        if kind < 0.4:
            pattern += [rng.choice(levels)] * rng.randint(2, 12)
        elif kind < 0.7:
            first, second = rng.sample(levels, 2)
            pattern += [first, second] * rng.randint(2, 5)
        else:
            first, second, third = rng.sample(levels, 3)
            pattern += [first, second, third] * rng.randint(2, 4)
    pattern = pattern[:SAMPLES]
    y = []
    for level in pattern:
        angle = rng.uniform(0.0, 2.0 * math.pi)
        y.append((sat16(round(level * math.cos(angle))), sat16(round(level * math.sin(angle)))))
    z = [(sat16(i + rng.randint(-3000, 3000)), sat16(q + rng.randint(-3000, 3000))) for i, q in y]
    add_pass("equal_indices", z, y, small_tables(rng), small_tables(rng), 0, 0)
    indices = [idx(i, q) for i, q in y]
    repeats = sum(1 for n in range(1, SAMPLES) if indices[n] == indices[n - 1])
    if repeats < 200:
        raise SystemExit("equal_indices: too few repeated indices")

    # saturation of the estimate, the error and the shadow entries
    z = [(rng.choice([-32768, 32767]), rng.choice([-32768, 32767])) for _ in range(SAMPLES)]
    y = [(rng.choice([-32768, -32767, 32767, rng.randint(-32768, 32767)]),
          rng.choice([-32768, 32767, rng.randint(-32768, 32767)])) for _ in range(SAMPLES)]
    big = [[gain_word(rng.choice([-32768, 32767]), rng.choice([-32768, 32767])) for _ in range(256)]
           for _ in range(3)]
    edge_shadow = [[gain_word(rng.choice([-32768, -32700, 32700, 32767]), rng.choice([-32768, 32767]))
                    for _ in range(256)] for _ in range(3)]
    add_pass("saturation", z, y, big, edge_shadow, 1, 0)
    add_pass("saturation_mu15", z, y, big, edge_shadow, 0, 15)

    # zero energy at lags 0 and -1, so +1 wins on its correlation alone
    z = baseband(rng, lambda k: 12000)
    y = baseband(rng, lambda k: 12000)
    y = [(0, 0) if k <= 66 else sample for k, sample in enumerate(y)]
    add_pass("zero_energy", z, y, unity_tables(), unity_tables(), 0, 5, expect_lag=1)
    y = [(0, 0)] * SAMPLES
    add_pass("all_zero", z, y, unity_tables(), unity_tables(), 1, 5, expect_lag=0)
    y = baseband(rng, lambda k: 12000)
    y = [(0, 0) if 3 <= k <= 67 else sample for k, sample in enumerate(y)]
    add_pass("zero_energy_minus", z, y, unity_tables(), unity_tables(), 0, 5, expect_lag=-1)

    # small magnitudes, where the products differ only in their low half
    z = baseband(rng, lambda k: 9000)
    y = [(i // 24, q // 24) for i, q in feedback(z, 1, rng, noise=0)]
    add_pass("small_magnitudes", z, y, unity_tables(), unity_tables(), 0, 6, expect_lag=1)

    # exact ties: equal ratios keep the earlier candidate
    rotations = [(1, 0), (0, 1), (-1, 0), (0, -1)]
    z = baseband(rng, lambda k: 15000)
    y = [(12800 * c, 12800 * s) for c, s in (rng.choice(rotations) for _ in range(SAMPLES))]
    add_pass("tie_all", z, y, unity_tables(), unity_tables(), 1, 4, expect_lag=0)
    levels = (6000, 20000)
    z = [(levels[k % 2], 0) for k in range(SAMPLES)]
    y = [(levels[(k + 1) % 2], 0) for k in range(SAMPLES)]
    add_pass("tie_minus_plus", z, y, unity_tables(), unity_tables(), 0, 4, expect_lag=-1)

    # random everything
    z = [(rng.choice(EDGE_VALUES + [rng.randint(-32768, 32767)] * 3),
          rng.choice(EDGE_VALUES + [rng.randint(-32768, 32767)] * 3)) for _ in range(SAMPLES)]
    y = [(rng.randint(-32768, 32767), rng.randint(-32768, 32767)) for _ in range(SAMPLES)]
    add_pass("random", z, y, random_tables(rng), random_tables(rng), 0, rng.randint(0, 15),
             freeze=[(3, 1), (2000, 9)])


# OUTPUT

def write(directory):
    os.makedirs(directory, exist_ok=True)
    with open(os.path.join(directory, "cases.txt"), "w") as summary:
        for number, case in enumerate(cases):
            base = os.path.join(directory, f"case{number}")
            with open(base + "_ref.hex", "w") as out:
                for w in range(SAMPLES // 2):
                    low = gain_word(*case["ref"][2 * w])
                    high = gain_word(*case["ref"][2 * w + 1])
                    out.write(f"{high:08x}{low:08x}\n")
            with open(base + "_fb.hex", "w") as out:
                for w in range(SAMPLES // 2):
                    low = gain_word(*case["fb"][2 * w])
                    high = gain_word(*case["fb"][2 * w + 1])
                    out.write(f"{high:08x}{low:08x}\n")
            for which in ("before", "after"):
                with open(f"{base}_{which}.hex", "w") as out:
                    for table in case[which]:
                        for word in table:
                            out.write(f"{word & 0xFFFFFFFF:08x}\n")
            freeze = case["freeze"] + [(0, 0)] * (6 - len(case["freeze"]))
            fields = [case["name"], 0 if case["op"] == "refresh" else 1, case["role"], case["mu"],
                      case["lag"] & 3, case["error"]] + [value for pair in freeze for value in pair]
            summary.write(" ".join(str(f) for f in fields) + "\n")


if __name__ == "__main__":
    build(int(os.environ.get("SEED", "7")))
    write(sys.argv[1])
    print(f"{len(cases)} cases written to {sys.argv[1]}")
