#!/usr/bin/env python3
"""Self-checks of the reference model against floating point and against tone levels."""
import math
import os
import sys
import time

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import prach_model as pm  # noqa: E402

NCO_PLUS_1MHZ = 279_620_267
failures = []


def check(name, passed, detail):
    print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")
    if not passed:
        failures.append(name)


def as_complex(pairs):
    return pm.as_complex(pairs)


def db(value):
    return 20.0 * math.log10(max(value, 1e-12))


# Rounding rules

def test_rounding():
    cases = [((3, 1), 2), ((-3, 1), -1), ((-1, 1), 0), ((1, 1), 1), ((-5, 2), -1), ((-6, 2), -1), ((7, 0), 7)]
    wrong = [(args, pm.rnd(*args), want) for args, want in cases if pm.rnd(*args) != want]
    check("rnd ties towards plus infinity", not wrong, f"{len(cases)} cases, wrong {wrong}")
    sat = (pm.sat16(40000), pm.sat16(-40000), pm.sat16(-32768))
    check("sat16", sat == (32767, -32768, -32768), f"{sat}")


# Step by step against floating point

def stepwise_input(count):
    signal = (pm.tone_signal(16.36e6, 6000, count, 0.3)
              + pm.tone_signal(-29.0e6, 4000, count, 1.1)
              + pm.tone_signal(47.0e6, 3000, count)
              + pm.noise_signal(2500, count, seed=7))
    return pm.quantize(signal)


def test_steps():
    samples = stepwise_input(4096)
    carriers = [(1, NCO_PLUS_1MHZ), (6, 123_456_789), (3, 0), (7, -NCO_PLUS_1MHZ)]

    frames = pm.filter_bank_frames(samples)
    float_frames = pm.float_filter_bank(samples)
    error = max(np.max(np.abs(frames[:, :, 0] - float_frames.real)),
                np.max(np.abs(frames[:, :, 1] - float_frames.imag)))
    check("filter bank against float", error <= 0.5 + 1e-6,
          f"{len(frames)} frames, max error {error:.3f} LSB, tolerance 0.5")

    for channel, word in carriers:
        label = f"k={channel} W={word}"

        # rotation differs only by rnd(C D, 15) and C = 23170 for 23170.475
        y = pm.rotate(frames, channel)
        float_y = pm.float_rotate(frames[:, :, 0] + 1j * frames[:, :, 1], channel)
        odd_sum = np.abs(frames[:, 1::2, :]).sum(axis=(1, 2))
        tolerance = 0.5 + 1.5e-5 * odd_sum
        error = np.maximum(np.abs(y[:, 0] - float_y.real), np.abs(y[:, 1] - float_y.imag))
        check(f"rotation against float {label}", np.all(error <= tolerance),
              f"max error {np.max(error):.3f} LSB, tolerance {np.max(tolerance):.3f}")

        # NCO phase is cut to 10 bits and sin and cos are Q15
        z = pm.nco_mix(y, word)
        float_z = pm.float_nco_mix(y[:, 0] + 1j * y[:, 1], word)
        magnitude = np.hypot(y[:, 0], y[:, 1])
        tolerance = 0.5 + magnitude * 2 * math.pi / 1024 + (np.abs(y[:, 0]) + np.abs(y[:, 1])) * 1.5 / 32768
        error = np.maximum(np.abs(z[:, 0] - float_z.real), np.abs(z[:, 1] - float_z.imag))
        check(f"NCO mix against float {label}", np.all(error <= tolerance),
              f"max error {np.max(error):.3f} LSB at |y| up to {np.max(magnitude):.0f}, "
              f"worst use of tolerance {np.max(error / tolerance):.2f}")

        o = pm.half_band(z)
        float_o = pm.float_half_band(z[:, 0] + 1j * z[:, 1])
        error = max(np.max(np.abs(o[:, 0] - float_o.real)), np.max(np.abs(o[:, 1] - float_o.imag)))
        check(f"half-band against float {label}", error <= 0.5 + 1e-6,
              f"{len(o)} outputs, max error {error:.3f} LSB, tolerance 0.5")


def transform_tolerance(words):
    # Every butterfly keeps the largest magnitude M, rounds by up to 0.5 in I
    # and Q, and the Q15 twiddle is off by at most 1.5 sqrt(2) / 32768.
    largest = np.max(np.abs(as_complex(words)))
    return 8 * (0.5 * math.sqrt(2) + largest * 6.5e-5)


def test_transform():
    generator = np.random.default_rng(11)
    words = [tuple(int(v) for v in generator.integers(-400_000, 400_000, 2)) for _ in range(256)]
    bins = pm.transform(words)
    error = np.max(np.abs(as_complex(bins) - pm.float_transform(words)))
    tolerance = transform_tolerance(words)
    check("transform against numpy FFT", error <= tolerance,
          f"max error {error:.2f} LSB, tolerance {tolerance:.2f}")

    constant = pm.transform([(1234, -777)] * 256)
    exact = constant[0] == (1234, -777) and all(value == (0, 0) for value in constant[1:])
    check("transform of a constant", exact, f"bin 0 {constant[0]}, others zero {exact}")

    impulse = pm.transform([(25600, -12800)] + [(0, 0)] * 255)
    spread = max(max(abs(i - 100), abs(q + 50)) for i, q in impulse)
    check("transform of an impulse", spread <= 1, f"every bin within {spread} LSB of (100, -50)")

    stages = pm.transform_stages(words)
    check("transform stage images", len(stages) == 8 and stages[-1] == bins, "8 images, the last one in bin order")

    sent = pm.unload(bins, 5)
    float_sent = pm.float_unload(as_complex(bins), 5)
    error = np.max(np.abs(as_complex(sent) - float_sent))
    check("unload rounding at S=5", error <= 0.5 * math.sqrt(2) + 1e-9, f"max error {error:.3f} LSB")

    loud = [(40_000, -40_000)] * 256
    saturated = pm.unload(loud, 8) == [(32767, -32768)] * 139 and pm.unload(loud, 12) == pm.unload(loud, 8)
    halved = pm.unload(loud, 7)[0] == (20000, -20000)
    check("unload saturation and shift above 8", saturated and halved, f"S=8 saturates, S=12 acts as 8, S=7 gives {pm.unload(loud, 7)[0]}")


def test_accumulate():
    outputs = [(-32768, 32767)] * 4096
    words = pm.accumulate(outputs, 0, 16)
    exact = all(word == (-16 * 32768, 16 * 32767) for word in words)
    check("accumulate 16 full-scale symbols", exact, f"word 0 {words[0]}")

    ramp = [(n, -n) for n in range(1000)]
    words = pm.accumulate(ramp, 10, 3)
    exact = words[5] == (3 * 15 + 256 + 512, -(3 * 15 + 256 + 512))
    check("accumulate start and symbol order", exact, f"word 5 {words[5]}")

    try:
        pm.accumulate(ramp, 800, 1)
        short = False
    except ValueError:
        short = True
    check("accumulate past the end is refused", short, "ValueError raised" if short else "no error")


def test_widths():
    # one frame with every product at its largest
    samples = [(0, 0)] * 800
    frame = 90
    for p in range(12):
        for branch in range(8):
            sign = 1 if pm.PFB_COEFF[8 * p + branch] >= 0 else -1
            samples[8 * (frame - p) - branch] = (32767 * sign, -32767 * sign)
    try:
        outputs = pm.lane_outputs(samples, [(channel, 0) for channel in range(8)])
        largest = max(max(abs(i), abs(q)) for carrier in outputs for i, q in carrier)
        check("worst-case frame within the stated widths", True, f"largest output {largest}")
    except OverflowError as error:
        check("worst-case frame within the stated widths", False, str(error))

    try:
        pm.lane_outputs([(40000, 0)] * 16, [(0, 0)])
        refused = False
    except OverflowError:
        refused = True
    check("17-bit lane sample is refused", refused, "OverflowError raised" if refused else "no error")


# End to end against floating point

def end_to_end_tolerance(samples, channel, word, repetitions, shift, words):
    # Per output sample: 8 branch roundings and the rotation rounding, the
    # NCO phase cut to 10 bits, then the half-band gain and its rounding.
    frames = pm.filter_bank_frames(samples)
    y = pm.rotate(frames, channel)
    largest_y = np.max(np.hypot(y[:, 0], y[:, 1]))
    rotation_error = 8 * 0.5 * math.sqrt(2) + 0.5 * math.sqrt(2) + 3e-5 * largest_y
    nco_error = rotation_error + largest_y * (2 * math.pi / 1024 + 3.2 / 32768) + 0.5 * math.sqrt(2)
    half_band_gain = np.abs(pm.HB_COEFF).sum() / 32768
    output_error = half_band_gain * nco_error + 0.5 * math.sqrt(2)
    word_error = repetitions * output_error + transform_tolerance(words)
    return word_error * 2.0 ** (min(shift, 8) - 8) + 0.5 * math.sqrt(2)


def test_end_to_end():
    count = 20000
    samples = stepwise_input(count)
    for channel, word, repetitions, shift, start in [(1, NCO_PLUS_1MHZ, 3, 8, 40), (6, 0, 4, 6, 100), (7, -NCO_PLUS_1MHZ, 1, 8, 17)]:
        outputs = pm.lane_outputs(samples, [(channel, word)])[0]
        words = pm.accumulate(outputs, start, repetitions)
        sent = as_complex(pm.unload(pm.transform(words), shift))

        float_outputs = pm.float_lane_channel(samples, channel, word)
        float_sent = pm.float_unload(pm.float_transform(pm.float_accumulate(float_outputs, start, repetitions)), shift)
        error = np.max(np.abs(sent - float_sent))
        tolerance = end_to_end_tolerance(samples, channel, word, repetitions, shift, words)
        check(f"end to end against float k={channel} W={word} R={repetitions} S={shift}", error <= tolerance,
              f"max bin error {error:.2f} LSB (largest bin {np.max(np.abs(float_sent)):.0f}), tolerance {tolerance:.1f}")


# Tone positions and levels, computed from the tone and the filter responses

def expected_level(amplitude, offset_hz, repetitions, shift):
    gain = pm.pfb_response(offset_hz) * pm.half_band_response(offset_hz)
    return amplitude * repetitions * 2.0 ** (shift - 8) * gain


def tone_in_bin(name, samples, channel, word, bin_number, amplitude, offset_hz, repetitions=2, shift=8, start=64):
    outputs = pm.lane_outputs(samples, [(channel, word)])[0]
    sent = np.abs(as_complex(pm.occasion_bins(outputs, start, repetitions, shift)))
    peak = int(np.argmax(sent))
    level = sent[peak]
    want = expected_level(amplitude, offset_hz, repetitions, shift)
    others = np.delete(sent, peak)
    spur = db(np.max(others) / level)
    passed = pm.BIN_ORDER[peak] == bin_number and abs(db(level / want)) <= 0.1 and spur <= -50
    check(name, passed, f"peak in bin {pm.BIN_ORDER[peak]} (want {bin_number}), level {level:.1f} against "
          f"{want:.1f} ({db(level / want):+.3f} dB), next bin {spur:.1f} dBc")


def test_r1():
    count = 8 * 2 * (64 + 2 * 256) + 64
    amplitude = 8000
    samples = pm.tone(16.36e6, amplitude, count, 0.7)
    tone_in_bin("R1 +16.36 MHz with k=1 W=+279,620,267 in bin 0", samples, 1, NCO_PLUS_1MHZ, 0, amplitude, 1.0e6)
    samples = pm.tone(-16.36e6, amplitude, count, 2.1)
    tone_in_bin("R1 -16.36 MHz with k=7 W=-279,620,267 in bin 0", samples, 7, -NCO_PLUS_1MHZ, 0, amplitude, -1.0e6)

    # the mirror channel must not pass the tone
    samples = pm.tone(16.36e6, amplitude, count, 0.7)
    outputs = pm.lane_outputs(samples, [(7, -NCO_PLUS_1MHZ)])[0]
    sent = np.abs(as_complex(pm.occasion_bins(outputs, 64, 2, 8)))
    leak = db(np.max(sent) / expected_level(amplitude, 0.0, 2, 8))
    check("R1 +16.36 MHz rejected by k=7 W=-279,620,267", leak <= -60, f"largest bin {leak:.1f} dBc")


def test_bin_positions():
    count = 8 * 2 * (64 + 256) + 64
    amplitude = 3000
    bins = [0, 1, 35, 69, 187, 200, 255]
    for run in range(len(bins)):
        signal = np.zeros(count, dtype=complex)
        placed = []
        for channel in range(8):
            bin_number = bins[(run + channel) % len(bins)]
            offset = pm.BIN_SPACING_HZ * (bin_number if bin_number < 128 else bin_number - 256)
            signal += pm.tone_signal(pm.channel_centre_hz(channel) + offset, amplitude, count, 0.4 * channel)
            placed.append((channel, bin_number, offset))
        samples = pm.quantize(signal)
        all_outputs = pm.lane_outputs(samples, [(channel, 0) for channel in range(8)])

        worst_level = 0.0
        worst_spur = -200.0
        misplaced = []
        for (channel, bin_number, offset), outputs in zip(placed, all_outputs):
            sent = np.abs(as_complex(pm.occasion_bins(outputs, 64, 1, 8)))
            peak = int(np.argmax(sent))
            want = expected_level(amplitude, offset, 1, 8)
            worst_level = max(worst_level, abs(db(sent[peak] / want)))
            worst_spur = max(worst_spur, db(np.max(np.delete(sent, peak)) / sent[peak]))
            if pm.BIN_ORDER[peak] != bin_number:
                misplaced.append((channel, bin_number, pm.BIN_ORDER[peak]))
        passed = not misplaced and worst_level <= 0.1 and worst_spur <= -50
        check(f"eight tones at k x 15.36 MHz + 30 kHz b, run {run}", passed,
              f"bins {[bin_number for _, bin_number, _ in placed]} for k=0..7, misplaced {misplaced}, "
              f"worst level {worst_level:.3f} dB, worst other bin {worst_spur:.1f} dBc")


def test_spread_level():
    # -30 dBFS spread evenly over the 139 bins of channel 2
    count = 8 * 2 * (64 + 256) + 64
    generator = np.random.default_rng(5)
    per_bin = 32768 * 10 ** (-30 / 20) / math.sqrt(139)
    signal = np.zeros(count, dtype=complex)
    offsets = []
    for bin_number in pm.BIN_ORDER:
        offset = pm.BIN_SPACING_HZ * (bin_number if bin_number < 128 else bin_number - 256)
        offsets.append(offset)
        signal += pm.tone_signal(pm.channel_centre_hz(2) + offset, per_bin, count, generator.uniform(0, 2 * math.pi))
    outputs = pm.lane_outputs(pm.quantize(signal), [(2, 0)])[0]
    sent = np.abs(as_complex(pm.occasion_bins(outputs, 64, 1, 8)))
    want = np.array([expected_level(per_bin, offset, 1, 8) for offset in offsets])
    error = np.max(np.abs(sent - want))
    # up to eight stage roundings of 0.5 in I and Q
    check("-30 dBFS over 139 bins gives about 88 LSB a bin", abs(np.mean(sent) - 88) <= 2 and error <= 6,
          f"mean {np.mean(sent):.1f} LSB, largest difference from the tone level {error:.2f} LSB")


def test_speed():
    samples = pm.noise(4000, 20_000, seed=3)
    begin = time.perf_counter()
    outputs = pm.lane_outputs(samples, [(1, NCO_PLUS_1MHZ), (5, -12345)])
    seconds = time.perf_counter() - begin
    check("lane_outputs speed", seconds < 10 and len(outputs[0]) == 1250,
          f"20,000 samples and 2 carriers in {seconds:.2f} s, {len(outputs[0])} outputs each")


if __name__ == "__main__":
    test_rounding()
    test_steps()
    test_transform()
    test_accumulate()
    test_widths()
    test_end_to_end()
    test_r1()
    test_bin_positions()
    test_spread_level()
    test_speed()
    print(f"{len(failures)} failed" if failures else "all checks passed")
    sys.exit(1 if failures else 0)
