from dataclasses import dataclass, field

import numpy as np
from numpy.lib.stride_tricks import sliding_window_view

import tables

PHASE_MASK = (1 << 24) - 1
PAGE_WORDS = 16
POOL_PAGES = 64                    # all 1,024 ring words of both groups


@dataclass(frozen=True)
class Format:
    code: int
    prefix: int
    reps: int
    rep_len: int
    n_points: int
    decimation: int
    symbols: int                       # occasion length in symbols, short formats

    @property
    def long(self):
        return self.code < 8

    @property
    def two_stage(self):
        return self.decimation == 32

    @property
    def priming(self):
        return 256 if self.two_stage else 64

    @property
    def tail(self):
        return self.priming

    @property
    def block(self):
        return self.rep_len // self.decimation

    @property
    def words(self):
        return -(-self.n_points // 4)

    @property
    def pages(self):
        return -(-self.words // PAGE_WORDS)


FORMATS = {
    0: Format(0, 6336, 1, 49152, 839, 32, 0),
    1: Format(1, 42048, 2, 49152, 839, 32, 0),
    2: Format(2, 9376, 4, 49152, 839, 32, 0),
    3: Format(3, 6336, 4, 12288, 839, 8, 0),
    8: Format(8, 288, 2, 2048, 139, 8, 2),
    9: Format(9, 576, 4, 2048, 139, 8, 4),
    10: Format(10, 864, 6, 2048, 139, 8, 6),
    11: Format(11, 216, 2, 2048, 139, 8, 2),
    12: Format(12, 936, 12, 2048, 139, 8, 12),
    13: Format(13, 1240, 1, 2048, 139, 8, 2),
    14: Format(14, 2048, 4, 2048, 139, 8, 6),
}

K_RESAMPLE = {839: (1 << 24) // 839, 139: (1 << 24) // 139}


def window_length(fmt):
    """Samples u[0] to u[P + R*L + T - 1] that the chain takes."""
    return fmt.priming + fmt.reps * fmt.rep_len + fmt.tail


# SAMPLE WORDS

def parity_bit(value35):
    return bin(value35 & ((1 << 35) - 1)).count("1") & 1


def make_word(i, q, tag, symbol_start=False, bad_parity=False):
    value = (i & 0xFFFF) | ((q & 0xFFFF) << 16) | ((tag & 3) << 32) | (int(symbol_start) << 34)
    parity = parity_bit(value) ^ int(bad_parity)
    return value | (parity << 35)


def word_fields(word):
    i = word & 0xFFFF
    q = (word >> 16) & 0xFFFF
    i -= (i & 0x8000) << 1
    q -= (q & 0x8000) << 1
    return i, q, (word >> 32) & 3, (word >> 34) & 1, bin(word & ((1 << 36) - 1)).count("1") & 1 == 0


@dataclass
class Stream:
    samples: list = field(default_factory=lambda: [[] for _ in range(4)])   # (I, Q) per antenna
    word_of: list = field(default_factory=lambda: [[] for _ in range(4)])   # stream word of each sample
    starts: list = field(default_factory=list)     # (first word of the group, {antenna: sample index})
    own_starts: list = field(default_factory=list)  # antenna-0 samples of good words with the bit set
    parity_errors: list = field(default_factory=list)
    sequence_errors: list = field(default_factory=list)


def parse_stream(words):
    """Antenna order, zeroing and group symbol starts of one stream.

    A group runs from a word counted for antenna 0 to the next such word. A
    word of the group carries the group's symbol start when a good word with
    the bit set is among the group's words up to three words after it (the
    four-word delay), and a group has a symbol start when its antenna-0 word
    carries it. Every word of such a group that carries the flag is sample 0
    of its antenna's symbol.
    """
    stream = Stream()
    expected = 0
    group = []

    for number, word in enumerate(words):
        i, q, tag, start_bit, good = word_fields(word)
        if good:
            if tag != expected:
                stream.sequence_errors.append(number)
            antenna = tag
        else:
            stream.parity_errors.append(number)
            antenna = expected
            i = q = 0
            start_bit = 0
        expected = (antenna + 1) & 3
        if antenna == 0:
            close_group(stream, group)
            group = []
            stream.own_starts.extend([len(stream.samples[0])] if start_bit else [])
        group.append((number, antenna, (i, q), bool(start_bit)))
    close_group(stream, group)
    return stream


def close_group(stream, group):
    leading = bool(group) and group[0][1] == 0
    marks = [any(g[3] for g in group[:k + 4]) for k in range(len(group))]
    if leading and marks[0]:
        indices = {}
        for k, (number, antenna, _, _) in enumerate(group):
            if marks[k] and antenna not in indices:
                indices[antenna] = len(stream.samples[antenna]) + sum(1 for g in group[:k] if g[1] == antenna)
        stream.starts.append((group[0][0], indices))
    for number, antenna, value, _ in group:
        stream.samples[antenna].append(value)
        stream.word_of[antenna].append(number)


def symbol_start_after(stream, word_number):
    """First symbol start whose group begins after stream word word_number."""
    for first, indices in stream.starts:
        if first > word_number:
            return first, indices
    return None


def window(stream, antenna, start_index, fmt, cp_len, long_prefix):
    """u[0] onwards for one antenna, from its sample index at the window's symbol start."""
    prefix = cp_len + (32 if long_prefix else 0)
    first = start_index + prefix - fmt.priming
    count = window_length(fmt)
    samples = stream.samples[antenna][first:first + count]
    if len(samples) < count:
        raise ValueError("stream ends inside the window")
    return samples, stream.word_of[antenna][first + count - 1]


# CHAIN

def nco_phases(count, increment):
    """phi_i = i * inc modulo 2^24 for i < count."""
    return (np.arange(count, dtype=np.int64) * (increment & PHASE_MASK)) & PHASE_MASK


def mix(u, increment):
    cos_table, sin_table = nco_tables()
    u = np.asarray(u, dtype=np.int64).reshape(-1, 2)
    address = nco_phases(len(u), increment) >> 14
    cos_value = cos_table[address]
    sin_value = sin_table[address]
    m_re = u[:, 0] * cos_value + u[:, 1] * sin_value
    m_im = u[:, 1] * cos_value - u[:, 0] * sin_value
    return (m_re + (1 << 14)) >> 15, (m_im + (1 << 14)) >> 15


def nco_tables():
    if not hasattr(nco_tables, "cache"):
        cos_table, sin_table = tables.nco_table()
        nco_tables.cache = (np.array(cos_table, dtype=np.int64), np.array(sin_table, dtype=np.int64))
    return nco_tables.cache


def sat(values, bits):
    return np.clip(values, -(1 << (bits - 1)), (1 << (bits - 1)) - 1)


def decimate(values, coef, factor, first):
    """y[j] = sat18((sum_t h[t] x[factor*j - half + t] + 2^16) >> 17) for first <= j; y[j < first] is 0."""
    coef = np.array(coef, dtype=np.int64)
    half = len(coef) // 2
    last = (len(values) - 1 - half) // factor
    windows = sliding_window_view(values, len(coef))
    positions = np.arange(first, last + 1) * factor - half
    out = np.zeros(last + 1, dtype=np.int64)
    out[first:] = sat((windows[positions] @ coef + (1 << 16)) >> 17, 18)
    return out


def resample(v, fmt, rep):
    n_points = fmt.n_points
    block = fmt.block
    k = np.arange(n_points, dtype=np.int64)
    base = 8 + rep * block + (k * block) // n_points
    remainder = (k * block) % n_points
    mu = (remainder * K_RESAMPLE[n_points]) >> 8
    x_m, x_0, x_1, x_2 = v[base - 1], v[base], v[base + 1], v[base + 2]
    a3 = (x_2 - x_m) + 3 * (x_0 - x_1)
    a2 = 3 * (x_1 + x_m) - 6 * x_0
    a1 = 6 * (x_1 - x_0) - a2 - a3
    t = a3
    t = a2 + ((t * mu) >> 16)
    t = a1 + ((t * mu) >> 16)
    y6 = 6 * x_0 + ((t * mu) >> 16)
    y = (y6 * 10923 + (1 << 15)) >> 16
    return sat((y + 2) >> 2, 16)


def chain_outputs(u, fmt, nco_inc):
    """Mixer and decimation stages: w, y1 and v (v is y2 or y1)."""
    w_re, w_im = mix(u, nco_inc)
    y1_re = decimate(w_re, tables.fir1(), 8, 2)
    y1_im = decimate(w_im, tables.fir1(), 8, 2)
    if fmt.two_stage:
        v_re = decimate(y1_re, tables.fir2(), 4, 3)
        v_im = decimate(y1_im, tables.fir2(), 4, 3)
    else:
        v_re, v_im = y1_re, y1_im
    return (w_re, w_im), (y1_re, y1_im), (v_re, v_im)


def antenna_chain(u, fmt, nco_inc, n_reps=None):
    """Captured repetitions of one antenna's window, each N samples (I, Q)."""
    if isinstance(fmt, int):
        fmt = FORMATS[fmt]
    n_reps = fmt.reps if n_reps is None else n_reps
    if len(u) < fmt.priming + n_reps * fmt.rep_len + fmt.tail:
        raise ValueError("window too short")
    _, _, (v_re, v_im) = chain_outputs(u, fmt, nco_inc)
    reps = []
    for rep in range(n_reps):
        out_re = resample(v_re, fmt, rep)
        out_im = resample(v_im, fmt, rep)
        reps.append(list(zip(out_re.tolist(), out_im.tolist())))
    return reps


# CAPTURE

def pack_word(samples):
    value = 0
    for slot, (i, q) in enumerate(samples):
        value |= ((i & 0xFFFF) | ((q & 0xFFFF) << 16)) << (32 * slot)
    return value


def unpack_word(value):
    samples = []
    for slot in range(4):
        part = value >> (32 * slot)
        i = part & 0xFFFF
        q = (part >> 16) & 0xFFFF
        samples.append((i - ((i & 0x8000) << 1), q - ((q & 0x8000) << 1)))
    return samples


def rep_words(samples):
    padded = list(samples) + [(0, 0)] * (-len(samples) % 4)
    return [pack_word(padded[x:x + 4]) for x in range(0, len(padded), 4)]


def page_writes(words, pages):
    """Ring writes of one repetition on its pages: (page, word in page, 128-bit value) per word.

    Word x of a repetition is word x mod 16 of its page x div 16. Which pages
    a repetition gets depends on the pool and is decided in the partition
    model.
    """
    if len(pages) * PAGE_WORDS < len(words):
        raise ValueError("too few pages for the repetition")
    return [(pages[x // PAGE_WORDS], x % PAGE_WORDS, value) for x, value in enumerate(words)]
