"""Fixed-point tables of the PRACH front end: NCO, filters, twiddles, chirp and filter spectrum."""

import math

import numpy as np

SIZES = {839: 2048, 139: 512}


def round_away(x):
    return int(math.floor(abs(x) + 0.5)) * (1 if x >= 0 else -1)


def nco_table():
    cos_table = [round_away(32767 * math.cos(2 * math.pi * a / 1024)) for a in range(1024)]
    sin_table = [round_away(32767 * math.sin(2 * math.pi * a / 1024)) for a in range(1024)]
    return cos_table, sin_table


def twiddle_table():
    real = [round_away(32767 * math.cos(2 * math.pi * e / 2048)) for e in range(1024)]
    imag = [round_away(-32767 * math.sin(2 * math.pi * e / 2048)) for e in range(1024)]
    return real, imag


def lowpass(taps, cutoff, beta):
    """Kaiser-windowed sinc, 18-bit, sum exactly 2^17 (centre tap takes the rounding error)."""
    centre = (taps - 1) / 2
    ideal = [2 * cutoff * (np.sinc(2 * cutoff * (t - centre))) for t in range(taps)]
    window = np.kaiser(taps, beta)
    real = np.array(ideal) * window
    real = real / real.sum()
    coef = [round_away(v * 2**17) for v in real]
    coef[taps // 2] += 2**17 - sum(coef)
    return coef


def fir1():
    return lowpass(31, 1 / 16, 5.0)


def fir2():
    return lowpass(15, 1 / 8, 4.0)


def chirp(n_points):
    table = []
    for n in range(n_points):
        angle = -math.pi * ((n * n) % (2 * n_points)) / n_points
        table.append((round_away(2**17 * math.cos(angle)), round_away(2**17 * math.sin(angle))))
    return table


def bitrev(value, bits):
    result = 0
    for _ in range(bits):
        result = (result << 1) | (value & 1)
        value >>= 1
    return result


def filter_spectrum(n_points):
    """Returns (table in bit-reversed order, E_H)."""
    size = SIZES[n_points]
    bits = size.bit_length() - 1
    h = np.zeros(size, dtype=complex)
    for m in range(n_points):
        value = np.exp(1j * math.pi * ((m * m) % (2 * n_points)) / n_points)
        h[m] = value
        if m:
            h[size - m] = value
    spectrum = np.fft.fft(h)
    exponent = math.ceil(math.log2(np.max(np.abs(spectrum))))
    scale = 2.0 ** (17 - exponent)
    table = []
    for p in range(size):
        value = spectrum[bitrev(p, bits)] * scale
        table.append((round_away(value.real), round_away(value.imag)))
    return table, exponent


def table_words(entries):
    """Packs (I, Q) entries as 39-bit words: I[18:0], Q[37:19], even parity [38]."""
    words = []
    for real, imag in entries:
        assert -2**18 <= real < 2**18 and -2**18 <= imag < 2**18
        word = (real & 0x7FFFF) | ((imag & 0x7FFFF) << 19)
        parity = bin(word).count("1") & 1
        words.append(word | (parity << 38))
    return words
