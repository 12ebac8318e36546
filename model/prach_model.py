"""Bit-accurate reference model of the Milkfish-PRACH datapath, with float counterparts for its self-check."""
import math

import numpy as np

try:
    from . import tables
except ImportError:
    import tables

LANE_RATE_HZ = 122.88e6
FRAME_RATE_HZ = 15.36e6
OUTPUT_RATE_HZ = 7.68e6
BIN_SPACING_HZ = OUTPUT_RATE_HZ / 256

BRANCHES = 8
PFB_TAPS = 96
HB_TAPS = 23
SYMBOL_LENGTH = 256
ROTATION_CONSTANT = 23170
BIN_ORDER = list(range(187, 256)) + list(range(0, 70))

PFB_COEFF = np.array(tables.pfb_coefficients(), dtype=np.int64)
HB_COEFF = np.array(tables.halfband_full(), dtype=np.int64)
TWIDDLE_COS, TWIDDLE_SIN = tables.twiddles()

# NCO lookup by the top 10 phase bits
_nco_pairs = [tables.nco_sin_cos(index << 22) for index in range(1024)]
NCO_COS = np.array([pair[0] for pair in _nco_pairs], dtype=np.int64)
NCO_SIN = np.array([pair[1] for pair in _nco_pairs], dtype=np.int64)
del _nco_pairs


# Rounding and saturation

def rnd(value, shift):
    """rnd(v, d) = (v + 2^(d-1)) >>> d, ties towards plus infinity; works on ints and int64 arrays."""
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


def sat16(value):
    """Clamp to -32768 .. 32767; works on ints and arrays."""
    if isinstance(value, np.ndarray):
        return np.clip(value, -32768, 32767)
    return min(max(value, -32768), 32767)


def _check_width(values, bits, name):
    # The specification sizes every step so that nothing wraps. A value
    # outside its width means the specification is wrong, so we stop here.
    limit = 1 << (bits - 1)
    low = int(np.min(values)) if np.size(values) else 0
    high = int(np.max(values)) if np.size(values) else 0
    if low < -limit or high >= limit:
        raise OverflowError(f"{name} leaves {bits} bits: {low} .. {high}")


def _as_pairs(samples):
    array = np.asarray(samples, dtype=np.int64).reshape(-1, 2)
    _check_width(array, 16, "lane sample")
    return array


def _to_tuples(array):
    return [(int(i), int(q)) for i, q in array]


# Lane chain

def filter_bank_frames(samples):
    """Polyphase bank frames v_r(m) as an int64 array [frame, branch, I/Q].

    Frame m is the one computed when x(8m) has been popped, with samples
    before x(0) taken as zero, so len(samples) samples give ceil(len / 8)
    frames.
    """
    x = _as_pairs(samples)
    frame_count = (len(x) + BRANCHES - 1) // BRANCHES
    padded = np.zeros((PFB_TAPS - 1 + len(x), 2), dtype=np.int64)
    padded[PFB_TAPS - 1:] = x

    # gather x(8m - i) for tap i = 8p + r
    frame_index = np.arange(frame_count, dtype=np.int64)[:, None]
    tap_index = np.arange(PFB_TAPS, dtype=np.int64)[None, :]
    window = padded[PFB_TAPS - 1 + BRANCHES * frame_index - tap_index]

    products = window * PFB_COEFF[None, :, None]
    sums = products.reshape(frame_count, PFB_TAPS // BRANCHES, BRANCHES, 2).sum(axis=1)
    frames = rnd(sums, 15)
    _check_width(frames, 18, "filter bank frame")
    return frames


# multiply by 1, j, -1, -j for even q, by (1 + j), (-1 + j), (-1 - j), (1 - j) for odd q
_ROTATION_FACTOR = {
    0: (1, 0), 2: (0, 1), 4: (-1, 0), 6: (0, -1),
    1: (1, 1), 3: (-1, 1), 5: (-1, -1), 7: (1, -1),
}


def rotate(frames, channel):
    """Carrier rotation y(m) of channel k as an int64 array [frame, I/Q]."""
    frames = np.asarray(frames, dtype=np.int64)
    even = np.zeros((len(frames), 2), dtype=np.int64)
    odd = np.zeros((len(frames), 2), dtype=np.int64)
    for branch in range(BRANCHES):
        q = (channel * branch) % BRANCHES
        real, imag = _ROTATION_FACTOR[q]
        v_i = frames[:, branch, 0]
        v_q = frames[:, branch, 1]
        target = even if q % 2 == 0 else odd
        target[:, 0] += real * v_i - imag * v_q
        target[:, 1] += real * v_q + imag * v_i

    y = even + rnd(ROTATION_CONSTANT * odd, 15)
    _check_width(y, 19, "rotation output")
    return y


def nco_phases(frame_count, word):
    """Phase accumulator value used by each frame: m * W mod 2^32."""
    if frame_count >= 1 << 31:
        raise OverflowError("too many frames for int64 phase arithmetic")
    frame_index = np.arange(frame_count, dtype=np.int64)
    return (frame_index * (int(word) % (1 << 32))) % (1 << 32)


def nco_mix(y, word):
    """NCO fine shift z(m) = y(m) turned down by the phase m * W."""
    y = np.asarray(y, dtype=np.int64)
    index = nco_phases(len(y), word) >> 22
    cos = NCO_COS[index]
    sin = NCO_SIN[index]
    z = np.empty_like(y)
    z[:, 0] = rnd(y[:, 0] * cos + y[:, 1] * sin, 15)
    z[:, 1] = rnd(y[:, 1] * cos - y[:, 0] * sin, 15)
    _check_width(z, 19, "NCO output")
    return z


def half_band(z):
    """Half-band outputs o(j), one after every odd frame 2j + 1, saturated to 16 bits."""
    z = np.asarray(z, dtype=np.int64)
    output_count = len(z) // 2
    padded = np.zeros((HB_TAPS - 1 + len(z), 2), dtype=np.int64)
    padded[HB_TAPS - 1:] = z

    output_index = np.arange(output_count, dtype=np.int64)[:, None]
    tap_index = np.arange(HB_TAPS, dtype=np.int64)[None, :]
    window = padded[HB_TAPS - 1 + 2 * output_index + 1 - tap_index]
    sums = (window * HB_COEFF[None, :, None]).sum(axis=1)
    return sat16(rnd(sums, 15))


def lane_outputs(samples, carriers):
    """Carrier outputs of one lane.

    samples: list of (I, Q) 16-bit ints, x(0) first.
    carriers: list of (channel_k, nco_word), one per carrier of the lane.
    Returns one list of (I, Q) outputs o(0), o(1), ... per carrier.
    Enable does not change the values, so the caller drops the outputs of
    a disabled carrier.
    """
    frames = filter_bank_frames(samples)
    result = []
    for channel, word in carriers:
        z = nco_mix(rotate(frames, channel), word)
        result.append(_to_tuples(half_band(z)))
    return result


# Occasion

def accumulate(outputs, start, repetitions):
    """Bank words of one occasion: word n = sum over s of o(start + 256 s + n)."""
    if not 1 <= repetitions <= 16:
        raise ValueError("repetitions must be 1 to 16")
    end = start + SYMBOL_LENGTH * repetitions
    if start < 0 or end > len(outputs):
        raise ValueError(f"occasion needs outputs {start} .. {end - 1}, have {len(outputs)}")

    words = []
    for n in range(SYMBOL_LENGTH):
        total_i = 0
        total_q = 0
        for symbol in range(repetitions):
            sample_i, sample_q = outputs[start + SYMBOL_LENGTH * symbol + n]
            total_i += sample_i
            total_q += sample_q
        words.append((total_i, total_q))
    _check_width(np.array(words), 24, "bank word")
    return words


def bit_reverse(address, bits=8):
    result = 0
    for _ in range(bits):
        result = (result << 1) | (address & 1)
        address >>= 1
    return result


def transform_stages(words):
    """Working SRAM contents after each of the 8 stages, in address order.

    Element s - 1 is what stage s wrote (W0 for odd s, W1 for even s).
    Stage 8 writes at bit-reversed addresses, so the last image holds
    bin b at word b.
    """
    memory = [(int(i), int(q)) for i, q in words]
    images = []
    for stage in range(1, 9):
        span = SYMBOL_LENGTH >> stage
        written = [None] * SYMBOL_LENGTH
        for address in range(SYMBOL_LENGTH):
            if address % (2 * span) >= span:
                continue
            a_i, a_q = memory[address]
            b_i, b_q = memory[address + span]
            # Stage 8 multiplies by Wc(0) = 32767 like the others, so b' is
            # not exactly rnd(a - b, 1) and a shortcut would not match.
            t = (address % span) << (stage - 1)
            wc = TWIDDLE_COS[t]
            ws = TWIDDLE_SIN[t]
            d_i = a_i - b_i
            d_q = a_q - b_q
            upper = (rnd(a_i + b_i, 1), rnd(a_q + b_q, 1))
            lower = (rnd(d_i * wc + d_q * ws, 16), rnd(d_q * wc - d_i * ws, 16))
            if stage == 8:
                written[bit_reverse(address)] = upper
                written[bit_reverse(address + span)] = lower
            else:
                written[address] = upper
                written[address + span] = lower
        _check_width(np.array(written), 24, f"transform stage {stage}")
        images.append(written)
        memory = written
    return images


def transform(words):
    """256 transform words X(b) in bin order."""
    return transform_stages(words)[-1]


def unload(bins, shift):
    """The 139 sent bins in send order (187 .. 255, 0 .. 69), out = sat16(rnd(X, 8 - S)).

    shift is the CTRL field of 0 to 15; values above 8 act as 8.
    """
    shift = min(shift, 8)
    return [(sat16(rnd(bins[b][0], 8 - shift)), sat16(rnd(bins[b][1], 8 - shift))) for b in BIN_ORDER]


def occasion_bins(outputs, start, repetitions, shift):
    """Bins of one occasion as sent on the formatter port.

    outputs: the carrier's (I, Q) outputs from lane_outputs.
    start: index in outputs of sample 0 of symbol 0.
    repetitions: R, 1 to 16.
    shift: output shift S (0 to 15, above 8 acts as 8).
    Returns 139 (I, Q) pairs, bin 187 first and bin 69 last.
    """
    return unload(transform(accumulate(outputs, start, repetitions)), shift)


# Stimulus

def _round_half_away(values):
    return np.sign(values) * np.floor(np.abs(values) + 0.5)


def quantize(signal):
    """Complex float array to a list of (I, Q) ints, rounded half away from zero and saturated."""
    signal = np.asarray(signal, dtype=complex)
    i = np.clip(_round_half_away(signal.real), -32768, 32767).astype(np.int64)
    q = np.clip(_round_half_away(signal.imag), -32768, 32767).astype(np.int64)
    return _to_tuples(np.stack([i, q], axis=1))


def tone_signal(freq_hz, amplitude, count, phase=0.0):
    """Complex float tone A exp(j (2 pi f n / 122.88 MHz + phase)), n = 0 .. count - 1."""
    n = np.arange(count)
    return amplitude * np.exp(1j * (2.0 * math.pi * freq_hz * n / LANE_RATE_HZ + phase))


def noise_signal(rms, count, seed=1):
    """Complex white Gaussian noise with the given rms of |x|, from a seeded generator."""
    generator = np.random.default_rng(seed)
    scale = rms / math.sqrt(2.0)
    return scale * (generator.standard_normal(count) + 1j * generator.standard_normal(count))


def tone(freq_hz, amplitude, count, phase=0.0):
    """Lane samples of one complex tone as (I, Q) 16-bit ints."""
    return quantize(tone_signal(freq_hz, amplitude, count, phase))


def noise(rms, count, seed=1):
    """Lane samples of seeded complex Gaussian noise as (I, Q) 16-bit ints."""
    return quantize(noise_signal(rms, count, seed))


def channel_centre_hz(channel):
    """Centre of channel k, with k = 4 to 7 at the negative frequencies."""
    return (channel - 8 if channel >= 4 else channel) * FRAME_RATE_HZ


def nco_offset_hz(word):
    return word * FRAME_RATE_HZ / 2 ** 32


# Floating-point counterparts

def as_complex(values):
    """(I, Q) pairs, or a complex array, as a complex float array."""
    if np.iscomplexobj(values):
        return np.asarray(values)
    array = np.asarray(values, dtype=np.float64).reshape(-1, 2)
    return array[:, 0] + 1j * array[:, 1]


def float_filter_bank(samples):
    """v_r(m) in floating point, complex array [frame, branch]."""
    x = as_complex(samples)
    frame_count = (len(x) + BRANCHES - 1) // BRANCHES
    padded = np.concatenate([np.zeros(PFB_TAPS - 1, dtype=complex), x])
    frame_index = np.arange(frame_count)
    frames = np.zeros((frame_count, BRANCHES), dtype=complex)
    for branch in range(BRANCHES):
        for p in range(PFB_TAPS // BRANCHES):
            coeff = PFB_COEFF[BRANCHES * p + branch] / 32768.0
            frames[:, branch] += coeff * padded[PFB_TAPS - 1 + BRANCHES * (frame_index - p) - branch]
    return frames


def float_rotate(frames, channel):
    """y(m) = sum_r v_r(m) exp(+j 2 pi k r / 8) with exact phases."""
    phases = np.exp(2j * math.pi * channel * np.arange(BRANCHES) / BRANCHES)
    return (np.asarray(frames) * phases[None, :]).sum(axis=1)


def float_nco_mix(y, word):
    """y(m) exp(-j 2 pi m W / 2^32) with the exact phase."""
    m = np.arange(len(y))
    return np.asarray(y) * np.exp(-2j * math.pi * m * (word / 2 ** 32))


def float_half_band(z):
    """Half-band outputs in floating point, saturation applied to I and Q."""
    z = np.asarray(z)
    full = np.convolve(z, HB_COEFF / 32768.0)
    o = full[1:2 * (len(z) // 2):2]
    return np.clip(o.real, -32768, 32767) + 1j * np.clip(o.imag, -32768, 32767)


def float_lane_channel(samples, channel, word):
    """Carrier outputs of one channel without the polyphase structure.

    The lane is mixed down by the exact channel centre and the NCO offset,
    filtered by the prototype, decimated by 8 at n = 8m, then half-band
    filtered and decimated at 2j + 1. Nothing is rounded.
    """
    x = as_complex(samples)
    n = np.arange(len(x))
    shifted = x * np.exp(-2j * math.pi * channel_centre_hz(channel) * n / LANE_RATE_HZ)
    filtered = np.convolve(shifted, PFB_COEFF / 32768.0)[:len(x)]
    y = filtered[::BRANCHES]
    return float_half_band(float_nco_mix(y, word))


def float_accumulate(outputs, start, repetitions):
    o = as_complex(outputs)
    return sum(o[start + SYMBOL_LENGTH * s:start + SYMBOL_LENGTH * (s + 1)] for s in range(repetitions))


def float_transform(words):
    """X(b) = DFT of the bank words divided by 256."""
    return np.fft.fft(as_complex(words)) / SYMBOL_LENGTH


def float_unload(bins, shift):
    values = np.asarray(bins)[BIN_ORDER] * 2.0 ** (min(shift, 8) - 8)
    return np.clip(values.real, -32768, 32767) + 1j * np.clip(values.imag, -32768, 32767)


def pfb_response(offset_hz):
    """Magnitude of the prototype at offset_hz from a channel centre, DC gain 1."""
    i = np.arange(PFB_TAPS)
    return abs(np.sum(PFB_COEFF * np.exp(-2j * math.pi * offset_hz * i / LANE_RATE_HZ))) / 32768.0


def half_band_response(offset_hz):
    """Magnitude of the half-band at offset_hz, DC gain about 1."""
    i = np.arange(HB_TAPS)
    return abs(np.sum(HB_COEFF * np.exp(-2j * math.pi * offset_hz * i / FRAME_RATE_HZ))) / 32768.0
