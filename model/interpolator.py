import argparse
import itertools
import sys

import numpy as np

# HALF-BAND COEFFICIENTS
# Pair k of each half-band multiplies the two taps at distance 2k-1 from the centre.
HB1_PAIRS = (161, -48, 23, -11, 5, -2)
HB1_SHIFT = 8
HB2_PAIRS = (76, -14, 2)
HB2_SHIFT = 7

# Design targets as fractions of each half-band's output rate.
HB1_EDGE = 0.1875
HB2_EDGE = 0.09375
HB1_DIGITS = 3
HB2_DIGITS = 3

# CIC AND OUTPUT
CIC_RATE = 8
CIC_ORDER = 4
CIC_SHIFT = 9
V_DROP = 2                    # HB2 output in units of 4 input LSBs
OUT_SHIFT = CIC_SHIFT + 4 - V_DROP
OUT_MAX = 2047
MIX_SIGN = (1, -1, -1, 1)     # k mod 4, I on even k and Q on odd k
LATENCY = 13                  # z_valid cycle to the cycle u_data holds u(32n)
PHASES = 8


def cic_taps():
    box = np.ones(CIC_RATE, dtype=np.int64)
    taps = np.array([1], dtype=np.int64)
    for _ in range(CIC_ORDER):
        taps = np.convolve(taps, box)
    return taps


def csd_digits(value):
    value = int(value)
    count = 0
    while value:
        if value & 1:
            value -= 2 - (value & 3)
            count += 1
        value >>= 1
    return count


# COEFFICIENT DESIGN
def halfband_response(pairs, scale, freq):
    odd = 2 * np.arange(1, len(pairs) + 1) - 1
    basis = np.cos(2 * np.pi * np.outer(freq, odd))
    return 0.5 + basis @ (np.asarray(pairs, dtype=float) / scale)


def remez_halfband(pairs, edge, grid=8000):
    """Minimax fit of sum b_k cos((2k-1)w) to 1/2 over the passband."""
    omega = np.linspace(0.0, 2 * np.pi * edge, grid)
    odd = 2 * np.arange(1, pairs + 1) - 1
    basis = np.cos(np.outer(omega, odd))
    extremal = np.linspace(0, grid - 1, pairs + 1).astype(int)
    for _ in range(100):
        system = np.hstack([basis[extremal], ((-1.0) ** np.arange(pairs + 1))[:, None]])
        solution = np.linalg.solve(system, 0.5 * np.ones(pairs + 1))
        error = basis @ solution[:pairs] - 0.5
        turning = [0]
        for i in range(1, grid - 1):
            if (error[i] - error[i - 1]) * (error[i + 1] - error[i]) <= 0:
                turning.append(i)
        turning.append(grid - 1)
        chosen = []
        for i in turning:
            if chosen and np.sign(error[i]) == np.sign(error[chosen[-1]]):
                if abs(error[i]) > abs(error[chosen[-1]]):
                    chosen[-1] = i
            else:
                chosen.append(i)
        while len(chosen) > pairs + 1:
            if abs(error[chosen[0]]) < abs(error[chosen[-1]]):
                chosen.pop(0)
            else:
                chosen.pop()
        if len(chosen) == pairs + 1 and list(chosen) == list(extremal):
            break
        if len(chosen) == pairs + 1:
            extremal = np.array(chosen)
    return solution[:pairs], float(np.max(np.abs(error)))


def quantise_halfband(ideal, shift, digits, edge, candidates=7):
    """Best pair set of at most `digits` signed powers of two each, with exact unity DC gain."""
    scale = 1 << shift
    omega = np.linspace(0.0, 2 * np.pi * edge, 1500)
    odd = 2 * np.arange(1, len(ideal) + 1) - 1
    basis = np.cos(np.outer(omega, odd))
    choices = []
    for coefficient in ideal:
        target = coefficient * scale
        near = range(int(round(target)) - 64, int(round(target)) + 65)
        allowed = [v for v in near if v != 0 and csd_digits(v) <= digits]
        choices.append(sorted(allowed, key=lambda v: (abs(v - target), v))[:candidates])
    best_error = np.inf
    best = None
    for head in itertools.product(*choices[:2]):
        tail = np.array(list(itertools.product(*choices[2:])), dtype=np.int64)
        sets = np.hstack([np.tile(np.array(head), (len(tail), 1)), tail])
        sets = sets[2 * sets.sum(axis=1) == scale]
        if len(sets) == 0:
            continue
        error = np.max(np.abs(basis @ (sets.T / scale) - 0.5), axis=0)
        index = int(np.argmin(error))
        if error[index] < best_error:
            best_error = error[index]
            best = tuple(int(v) for v in sets[index])
    return best


def halfband_figures(pairs, shift, edge):
    scale = 1 << shift
    passband = np.linspace(0.0, edge, 4000)
    stopband = np.linspace(0.5 - edge, 0.5, 4000)
    gain = halfband_response(pairs, scale, passband)
    leak = halfband_response(pairs, scale, stopband)
    ripple = max(20 * np.log10(gain.max()), -20 * np.log10(gain.min()))
    attenuation = -20 * np.log10(np.abs(leak).max())
    return ripple, attenuation


def cic_gain(freq):
    """CIC magnitude at freq, a fraction of the CIC input rate, normalised to DC."""
    freq = np.asarray(freq, dtype=float)
    with np.errstate(invalid="ignore", divide="ignore"):
        ratio = np.sin(np.pi * freq) / (CIC_RATE * np.sin(np.pi * freq / CIC_RATE))
    return np.where(np.isfinite(ratio), np.abs(ratio), 1.0) ** CIC_ORDER


def halfband_taps():
    """HB1 taps and the HB1-HB2 cascade at four times the input rate, centre taps one."""
    hb1 = np.zeros(23)
    hb1[11] = 1.0
    for k, c in enumerate(HB1_PAIRS, start=1):
        hb1[11 - (2 * k - 1)] = hb1[11 + (2 * k - 1)] = c / (1 << HB1_SHIFT)
    hb2 = np.zeros(11)
    hb2[5] = 1.0
    for k, c in enumerate(HB2_PAIRS, start=1):
        hb2[5 - (2 * k - 1)] = hb2[5 + (2 * k - 1)] = c / (1 << HB2_SHIFT)
    up = np.zeros(2 * len(hb1) - 1)
    up[::2] = hb1
    return hb1, np.convolve(up, hb2)


def peak_values():
    """Largest |w| exactly, and a bound on |v| from the HB1-HB2 polyphase sums."""
    positive = sum(c for c in HB1_PAIRS if c > 0)
    negative = -sum(c for c in HB1_PAIRS if c < 0)
    half = 1 << (HB1_SHIFT - 1)
    w_high = (2 * (positive * 32767 + negative * 32768) + half) >> HB1_SHIFT
    w_low = (-2 * (positive * 32768 + negative * 32767) + half) >> HB1_SHIFT
    w_peak = max(w_high, -w_low, 32768)
    _, chain = halfband_taps()
    chain_sum = max(np.abs(chain[p::4]).sum() for p in range(4))
    hb2_sum = 2 * sum(abs(c) for c in HB2_PAIRS) / (1 << HB2_SHIFT)
    v_peak = int(np.floor((chain_sum * 32768 + 0.5 * hb2_sum) / (1 << V_DROP) + 0.5))
    return w_peak, v_peak


def report():
    lines = []
    for name, pairs, shift, edge, digits in (
        ("HB1", HB1_PAIRS, HB1_SHIFT, HB1_EDGE, HB1_DIGITS),
        ("HB2", HB2_PAIRS, HB2_SHIFT, HB2_EDGE, HB2_DIGITS),
    ):
        ideal, ideal_error = remez_halfband(len(pairs), edge)
        designed = quantise_halfband(ideal, shift, digits, edge)
        if designed != pairs:
            sys.exit(f"{name}: design gives {designed}, model uses {pairs}")
        ripple, attenuation = halfband_figures(pairs, shift, edge)
        lines.append(f"{name}: {2 * len(pairs) * 2 - 1} taps, band edge {edge} of its output rate")
        lines.append(f"  minimax unquantised: {-20 * np.log10(ideal_error):.1f} dB")
        lines.append(f"  pairs / 2^{shift}: {' '.join(str(c) for c in pairs)}"
                     f"  ({sum(csd_digits(c) for c in pairs)} signed digits)")
        lines.append(f"  passband ripple +-{ripple:.4f} dB, stopband attenuation {attenuation:.1f} dB")
    edge = HB2_EDGE
    droop = -20 * np.log10(cic_gain(edge))
    images = np.concatenate([np.linspace(m - edge, m + edge, 801) for m in range(1, CIC_RATE)])
    rejection = -20 * np.log10(cic_gain(images).max())
    lines.append(f"CIC: order {CIC_ORDER}, x{CIC_RATE}, droop {droop:.3f} dB at the band edge,"
                 f" image attenuation {rejection:.1f} dB")
    band = np.linspace(0.0, 2 * HB1_EDGE, 2001)
    chain = (halfband_response(HB1_PAIRS, 1 << HB1_SHIFT, band / 2)
             * halfband_response(HB2_PAIRS, 1 << HB2_SHIFT, band / 4)
             * cic_gain(band / 4))
    lines.append(f"chain passband (0 to {2 * HB1_EDGE} of the input rate): "
                 f"{20 * np.log10(chain.min()):.3f} to {20 * np.log10(chain.max()):.3f} dB")
    w_peak, v_peak = peak_values()
    y_peak = v_peak << CIC_SHIFT
    r_peak = (y_peak + (1 << (OUT_SHIFT - 1))) >> OUT_SHIFT
    for name, peak in (("w", w_peak), ("v", v_peak), ("y", y_peak), ("rounded y", r_peak)):
        lines.append(f"peak |{name}| {peak}, {int(peak).bit_length() + 1} bits signed")
    return "\n".join(lines)


# BIT-EXACT CHAIN
def delayed(x, d):
    return np.concatenate([np.zeros(d, dtype=np.int64), x])[: len(x)]


def hb1(x):
    x = np.asarray(x, dtype=np.int64)
    acc = np.zeros(len(x), dtype=np.int64)
    for k, c in enumerate(HB1_PAIRS, start=1):
        acc += c * (delayed(x, 6 - k) + delayed(x, 5 + k))
    w = np.empty(2 * len(x), dtype=np.int64)
    w[0::2] = (acc + (1 << (HB1_SHIFT - 1))) >> HB1_SHIFT
    w[1::2] = delayed(x, 5)
    return w


def hb2(w):
    acc = np.zeros(len(w), dtype=np.int64)
    for k, c in enumerate(HB2_PAIRS, start=1):
        acc += c * (delayed(w, 3 - k) + delayed(w, 2 + k))
    shift = HB2_SHIFT + V_DROP
    v = np.empty(2 * len(w), dtype=np.int64)
    v[0::2] = (acc + (1 << (shift - 1))) >> shift
    v[1::2] = (delayed(w, 2) + (1 << (V_DROP - 1))) >> V_DROP
    return v


def cic(v):
    up = np.zeros(CIC_RATE * len(v), dtype=np.int64)
    up[::CIC_RATE] = v
    return np.convolve(up, cic_taps())[: len(up)]


def mix(y_i, y_q):
    rounded_i = np.clip((y_i + (1 << (OUT_SHIFT - 1))) >> OUT_SHIFT, -OUT_MAX, OUT_MAX)
    rounded_q = np.clip((y_q + (1 << (OUT_SHIFT - 1))) >> OUT_SHIFT, -OUT_MAX, OUT_MAX)
    k = np.arange(len(y_i))
    sign = np.array(MIX_SIGN)[k % 4]
    return np.where(k % 2 == 0, rounded_i, rounded_q) * sign


def interpolate(z_i, z_q):
    """u(k) for k = 0 .. 32N-1 from N samples, as an array of N*4 cycles by 8 phases."""
    for part in (z_i, z_q):
        if np.min(part, initial=0) < -32768 or np.max(part, initial=0) > 32767:
            raise ValueError("z outside 16-bit range")
    y_i = cic(hb2(hb1(z_i)))
    y_q = cic(hb2(hb1(z_q)))
    return mix(y_i, y_q).reshape(-1, PHASES)


def pack(row):
    word = 0
    for p, value in enumerate(row):
        word |= (int(value) & 0xFFF) << (12 * p)
    return word


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", action="store_true")
    args = parser.parse_args()
    if args.report:
        print(report())


if __name__ == "__main__":
    main()
