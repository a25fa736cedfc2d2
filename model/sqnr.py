import argparse
import pathlib
import sys

import numpy as np

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import modulator  # noqa: E402

SAMPLE_RATE = 8.5e9
BAND_HZ = 100e6                  # half width of the band around fs/4
TONE_OFFSET_HZ = 23e6            # nominal tone offset from fs/4, moved to the nearest bin
FFT_LENGTH = 65536
TONE_BINS = 4                    # bins on each side of the tone counted as signal
FULL_SCALE = 2047


def blackman_harris(length):
    n = np.arange(length)
    a = (0.35875, 0.48829, 0.14128, 0.01168)
    return (a[0] - a[1] * np.cos(2 * np.pi * n / length) + a[2] * np.cos(4 * np.pi * n / length)
            - a[3] * np.cos(6 * np.pi * n / length))


def test_tone(amplitude, length):
    cycles = round((SAMPLE_RATE / 4 + TONE_OFFSET_HZ) / SAMPLE_RATE * length)
    n = np.arange(length)
    return np.round(amplitude * np.cos(2 * np.pi * cycles * n / length)).astype(int)


def in_band_sqnr(bits):
    levels = 2.0 * np.asarray(bits, dtype=float) - 1.0
    spectrum = np.abs(np.fft.rfft(levels * blackman_harris(len(levels)))) ** 2
    frequency = np.arange(len(spectrum)) * SAMPLE_RATE / len(levels)
    band = np.abs(frequency - SAMPLE_RATE / 4) <= BAND_HZ
    peak = int(np.argmax(np.where(band, spectrum, 0.0)))
    signal = spectrum[peak - TONE_BINS:peak + TONE_BINS + 1].sum()
    noise = spectrum[band].sum() - signal
    return 10 * np.log10(signal / noise)


def largest_clean_amplitude(length, step):
    """Largest tone amplitude, in steps, that the serial loop runs without a state saturation."""
    amplitude = FULL_SCALE
    while True:
        loop = modulator.Loop()
        for x in test_tone(amplitude + step, length):
            loop.step(x)
        if loop.saturations:
            return amplitude
        amplitude += step


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--length", type=int, default=FFT_LENGTH)
    args = parser.parse_args()

    print(f"band fs/4 +/- {BAND_HZ / 1e6:.0f} MHz at {SAMPLE_RATE / 1e9:.1f} GS/s, "
          f"{args.length}-point FFT, 4-term Blackman-Harris window")
    print(f"tone at fs/4 + {TONE_OFFSET_HZ / 1e6:.0f} MHz (nearest bin), feedback level {modulator.FEEDBACK}")
    print(f"{'level dBFS':>10} {'amplitude':>9} {'serial dB':>9} {'block dB':>9} {'saturations':>11}")
    for level in (0.0, -6.0, -20.0):
        amplitude = round(FULL_SCALE * 10 ** (level / 20))
        tone = test_tone(amplitude, args.length)
        serial = in_band_sqnr(modulator.serial_modulate(tone))
        stats = []
        block = in_band_sqnr(modulator.block_modulate(tone, stats)[:args.length])
        print(f"{level:10.0f} {amplitude:9d} {serial:9.1f} {block:9.1f} {sum(stats):11d}")
    print(f"largest tone amplitude without a state saturation: {largest_clean_amplitude(args.length, 50)}")


if __name__ == "__main__":
    main()
