import functools

import numpy as np

import frontend
import tables

DRAIN = 16
WRITE_LATENCY = 8
RING_WRITE_LATENCY = 9          # last read of a word to its write, premultiply and postmultiply

# SCALER
# The frozen design truncates. The rounding change rounds half to even, which
# removes truncation's bias of about -1/2 LSB (lecture "Basic Adders and
# Counters", sections "Bias in two's complement truncation" and "Round to
# Nearest Even").
ROUNDINGS = ("truncate", "even")
rounding = "truncate"
tally = None
ERROR_UNIT_BITS = 20               # tally unit: 2^-20 output LSB, exact for shifts up to 19


def set_rounding(name):
    global rounding
    if name not in ROUNDINGS:
        raise ValueError(f"rounding must be one of {ROUNDINGS}")
    rounding = name


class ScalerTally:
    """Sum of the scaler's errors (result minus exact quotient) and count of values scaled.

    Each transform's share is kept under its result, (exponent, bins), so
    that a block can be looked up however often the model ran it.
    """

    def __init__(self):
        self.total = 0
        self.count = 0
        self.by_result = {}

    def add(self, kept, value, shift):
        error = (kept << shift) - value
        self.total += int(np.sum(error << (ERROR_UNIT_BITS - shift)))
        self.count += int(np.size(value))


def start_tally():
    """Counts every value scaled from here on, and returns the tally."""
    global tally
    tally = ScalerTally()
    return tally


def scale(value, shift):
    """The lanes' scaler: value / 2^shift to an integer, with the set rounding."""
    kept = value >> shift
    if rounding == "even":
        dropped = value - (kept << shift)
        half = 1 << (shift - 1)
        kept = kept + ((dropped > half) | ((dropped == half) & ((kept & 1) == 1)))
    if tally is not None:
        tally.add(kept, value, shift)
    return kept


@functools.lru_cache(maxsize=None)
def engine_tables(n_points):
    """Chirp (entry N appended as 0), filter spectrum in bit-reversed order, E_H, twiddles."""
    chirp = np.array(tables.chirp(n_points) + [(0, 0)], dtype=np.int64)
    spectrum, exponent = tables.filter_spectrum(n_points)
    tw_re, tw_im = tables.twiddle_table()
    return (chirp, np.array(spectrum, dtype=np.int64), exponent,
            np.array(tw_re, dtype=np.int64), np.array(tw_im, dtype=np.int64))


def scale_shift(largest):
    if largest < 2**13:
        return 0
    if largest < 2**14:
        return 1
    return 2


def cmul(a_re, a_im, b_re, b_im):
    return a_re * b_re - a_im * b_im, a_re * b_im + a_im * b_re


def largest(re, im):
    return int(max(np.max(np.abs(re)), np.max(np.abs(im))))


def check16(name, re, im):
    if largest(re, im) > 2**15 or min(int(re.min()), int(im.min())) < -2**15 \
            or max(int(re.max()), int(im.max())) > 2**15 - 1:
        raise OverflowError(f"{name}: value outside 16 bits")


def run_phases(samples, n_points):
    """Runs the engine in index space and yields (name, sh, re, im) after every phase.

    sh of the premultiply and postmultiply is their fixed extra shift of 1, so
    the block exponent is the sum of sh over all phases.
    """
    size = tables.SIZES[n_points]
    bits = size.bit_length() - 1
    twiddle_step = 2048 // size
    chirp, spectrum, _, tw_re, tw_im = engine_tables(n_points)
    if len(samples) != n_points:
        raise ValueError(f"expected {n_points} samples, got {len(samples)}")
    count = -(-n_points // 2) * 2

    # premultiply
    x = np.array(samples, dtype=np.int64).reshape(n_points, 2)
    re = np.zeros(size, dtype=np.int64)
    im = np.zeros(size, dtype=np.int64)
    pre_re, pre_im = cmul(x[:, 0], x[:, 1], chirp[:n_points, 0], chirp[:n_points, 1])
    re[:n_points] = scale(pre_re, 18)
    im[:n_points] = scale(pre_im, 18)
    check16("premultiply", re, im)
    yield "premultiply", 1, re, im
    written = largest(re[:count], im[:count])

    # forward stages, decimation in frequency
    for stage in range(bits - 1):
        bit = bits - 1 - stage
        span = 1 << bit
        sh = scale_shift(written)
        a_re = re.reshape(-1, 2, span)[:, 0, :]
        a_im = im.reshape(-1, 2, span)[:, 0, :]
        b_re = re.reshape(-1, 2, span)[:, 1, :]
        b_im = im.reshape(-1, 2, span)[:, 1, :]
        exponent = (np.arange(span) << (bits - 1 - bit)) * twiddle_step
        d_re, d_im = cmul(a_re - b_re, a_im - b_im, tw_re[exponent], tw_im[exponent])
        out_re = np.stack([scale((a_re + b_re) << 15, 15 + sh), scale(d_re, 15 + sh)], axis=1).reshape(size)
        out_im = np.stack([scale((a_im + b_im) << 15, 15 + sh), scale(d_im, 15 + sh)], axis=1).reshape(size)
        re, im = out_re, out_im
        check16(f"forward {stage}", re, im)
        yield f"forward {stage}", sh, re, im
        written = largest(re, im)

    # filter stage
    sh = scale_shift(written)
    a_re, b_re = re[0::2], re[1::2]
    a_im, b_im = im[0::2], im[1::2]
    s_re, s_im = cmul(a_re + b_re, a_im + b_im, spectrum[0::2, 0], spectrum[0::2, 1])
    d_re, d_im = cmul(a_re - b_re, a_im - b_im, spectrum[1::2, 0], spectrum[1::2, 1])
    re = np.stack([scale(s_re, 17 + sh), scale(d_re, 17 + sh)], axis=1).reshape(size)
    im = np.stack([scale(s_im, 17 + sh), scale(d_im, 17 + sh)], axis=1).reshape(size)
    check16("filter", re, im)
    yield "filter", sh, re, im
    written = largest(re, im)

    # inverse stages, decimation in time
    for stage in range(bits):
        span = 1 << stage
        sh = scale_shift(written)
        a_re = re.reshape(-1, 2, span)[:, 0, :]
        a_im = im.reshape(-1, 2, span)[:, 0, :]
        b_re = re.reshape(-1, 2, span)[:, 1, :]
        b_im = im.reshape(-1, 2, span)[:, 1, :]
        exponent = (np.arange(span) << (bits - 1 - stage)) * twiddle_step
        u_re, u_im = cmul(b_re, b_im, tw_re[exponent], -tw_im[exponent])
        out_re = np.stack([scale(a_re * 2**15 + u_re, 15 + sh),
                           scale(a_re * 2**15 - u_re, 15 + sh)], axis=1).reshape(size)
        out_im = np.stack([scale(a_im * 2**15 + u_im, 15 + sh),
                           scale(a_im * 2**15 - u_im, 15 + sh)], axis=1).reshape(size)
        re, im = out_re, out_im
        check16(f"inverse {stage}", re, im)
        yield f"inverse {stage}", sh, re, im
        written = largest(re, im)

    # postmultiply
    post_re, post_im = cmul(re[:n_points], im[:n_points], chirp[:n_points, 0], chirp[:n_points, 1])
    re = np.zeros(size, dtype=np.int64)
    im = np.zeros(size, dtype=np.int64)
    re[:n_points] = scale(post_re, 18)
    im[:n_points] = scale(post_im, 18)
    check16("postmultiply", re, im)
    yield "postmultiply", 1, re, im


def transform(samples, n_points, lanes=2):
    """Bins X_hw[k] (k < N) as (I, Q) and the block exponent E.

    The arithmetic does not depend on the number of lanes, which only changes
    the schedule.
    """
    if lanes not in (1, 2):
        raise ValueError("lanes must be 1 or 2")
    before = (tally.total, tally.count) if tally is not None else None
    exponent = 0
    for _, sh, re, im in run_phases(samples, n_points):
        exponent += sh
    bins = list(zip(re[:n_points].tolist(), im[:n_points].tolist()))
    if tally is not None:
        tally.by_result[(exponent, tuple(bins))] = (tally.total - before[0], tally.count - before[1])
    return bins, exponent


def phase_trace(samples, n_points):
    """Per phase: name, sh, largest |I| or |Q| written, and all M values in index order."""
    trace = []
    for name, sh, re, im in run_phases(samples, n_points):
        trace.append({"name": name, "sh": sh, "max": largest(re, im),
                      "values": list(zip(re.tolist(), im.tolist()))})
    return trace


# BANK LAYOUT

def bank_address(kind, owner, word):
    """Bank (0 to 7) and row of a word of a pool page (owner = page) or of a working buffer (owner = group)."""
    if kind == "ring":
        if not (0 <= owner < frontend.POOL_PAGES and 0 <= word < frontend.PAGE_WORDS):
            raise ValueError("ring word out of range")
        return 4 * (owner >> 5) + (word & 3), 4 * (owner & 31) + (word >> 2)
    if kind == "work":
        if not (0 <= owner < 2 and 0 <= word < 512):
            raise ValueError("working-buffer word out of range")
        return 4 * owner + (word & 3), 128 + (word >> 2)
    raise ValueError(f"unknown kind {kind}")


def word_slot(index, layout):
    """Word and slot of an index; layout 1 is natural, layout p >= 2 is (p, 0)."""
    if layout == 1:
        return index >> 2, index & 3
    slot = (((index >> layout) & 1) << 1) | (index & 1)
    word = ((index >> (layout + 1)) << (layout - 1)) | ((index >> 1) & ((1 << (layout - 1)) - 1))
    return word, slot


def word_indices(word, layout):
    if layout == 1:
        return [4 * word + slot for slot in range(4)]
    low = word & ((1 << (layout - 1)) - 1)
    high = word >> (layout - 1)
    indices = []
    for slot in range(4):
        index = (high << (layout + 1)) | ((slot >> 1) << layout) | (low << 1) | (slot & 1)
        indices.append(index)
    return indices


def phase_plan(n_points):
    """(name, read layout, write layout, pair bit, kind) per phase; layout 1 is natural."""
    bits = tables.SIZES[n_points].bit_length() - 1
    plan = [("premultiply", 1, 1, None, "chirp")]
    plan.append(("forward 0", 1, bits - 2, bits - 1, "first"))
    for stage in range(1, bits - 2):
        plan.append((f"forward {stage}", bits - 1 - stage, bits - 2 - stage, bits - 1 - stage, "butterfly"))
    plan.append((f"forward {bits - 2}", 1, 1, 1, "butterfly"))
    plan.append(("filter", 1, 1, 0, "filter"))
    plan.append(("inverse 0", 1, 1, 0, "butterfly"))
    plan.append(("inverse 1", 1, 2, 1, "butterfly"))
    for stage in range(2, bits - 1):
        plan.append((f"inverse {stage}", stage, stage + 1, stage, "butterfly"))
    plan.append((f"inverse {bits - 1}", bits - 1, 1, bits - 1, "butterfly"))
    plan.append(("postmultiply", 1, 1, None, "chirp"))
    return plan


def phase_length(kind, n_points, lanes):
    cycles_per_pair = 2 // lanes
    size = tables.SIZES[n_points]
    if kind == "chirp":
        return (n_points + 1) // 2 * cycles_per_pair
    if kind == "filter":
        return size // 2 * cycles_per_pair
    return size // 4 * cycles_per_pair


def schedule_starts(n_points, lanes):
    """Start cycle of every phase after DFT_START (S_pre = 1) and the transform length T."""
    start = 1
    starts = []
    for _, _, _, _, kind in phase_plan(n_points):
        starts.append(start)
        start += phase_length(kind, n_points, lanes) + DRAIN
    return starts, start


def check_schedule(n_points, lanes, antenna=0, pages=None):
    """Builds and checks the engine's word accesses for one transform.

    Access order assumed for the engine:

    * Every phase is cut into units, taken in increasing order of their first
      read word. A unit is one read word when the read and write layouts are
      the same (premultiply, forward stage L-2, filter stage, inverse stage 0,
      postmultiply), else the two read words that differ only in the index bit
      that the write layout moves into the slot (bit L-2 in forward stage 0,
      bit 1 when writing natural order, bit p' when writing (p', 0)).
    * Forward stage 0 reads only natural words below ceil(N/4); its units run
      over the words below M/8 whether read or not, and each unit writes four
      words, because the partners at index M/2 and above are zero.
    * A unit takes U cycles: 2C for the premultiply, postmultiply and filter
      stage, C per read word elsewhere, 4C in forward stage 0. Its reads are
      in its first cycles, C apart, and its writes follow C apart, starting
      WRITE_LATENCY cycles after the unit's first cycle, in increasing order
      of the written word.
    * The premultiply and postmultiply follow the RTL's own timing, because a
      ring page may lie in the group that they write or read: every step
      reads its word, in each of its cycles, so a word is read in 2C cycles
      in a row, and its write comes RING_WRITE_LATENCY cycles after its last
      read.
    * Cycles are counted from each phase's start. Ring word x of the
      repetition is word x mod 16 of page pages[x // 16] (pages 0 onwards if
      not given). The premultiply reads it and the postmultiply writes it.

    Returns a list of phases, each a dict with name, start, length, sh-free
    access lists "reads" and "writes" of (cycle, kind, owner, word, bank, row),
    and "units" as (read words, write words). Raises AssertionError on a
    broken rule.
    """
    size = tables.SIZES[n_points]
    bits = size.bit_length() - 1
    cycles_per_pair = 2 // lanes
    ring_words = -(-n_points // 4)
    own_group = antenna // 2
    if pages is None:
        pages = list(range(-(-ring_words // frontend.PAGE_WORDS)))
    if len(pages) * frontend.PAGE_WORDS < ring_words or len(set(pages)) != len(pages):
        raise ValueError("the pages do not hold the repetition")

    def ring(word):
        return "ring", pages[word // frontend.PAGE_WORDS], word % frontend.PAGE_WORDS
    starts, _ = schedule_starts(n_points, lanes)
    phases = []
    contents = {}                  # (group, word) -> indices held, as written by the previous phase

    for number, (name, read_layout, write_layout, pair_bit, kind) in enumerate(phase_plan(n_points)):
        read_group = own_group if number % 2 == 0 else 1 - own_group
        write_group = 1 - read_group
        length = phase_length(kind, n_points, lanes)
        units = []

        # units of read and write words
        if kind == "chirp":
            for word in range(ring_words):
                units.append(([word], [word]))
        elif kind == "first":
            partner = 1 << (write_layout - 2)
            for word in range(size // 8):
                if word & partner:
                    continue
                group = [word, word | partner]
                indices = [i for w in group for i in word_indices(w, read_layout)]
                indices += [i | (1 << pair_bit) for i in indices]
                writes = sorted({word_slot(i, write_layout)[0] for i in indices})
                check_unit(name, indices, writes, write_layout)
                units.append(([w for w in group if w < ring_words], writes))
        elif read_layout == write_layout:
            for word in range(size // 4):
                indices = word_indices(word, read_layout)
                check_pairs(name, indices, pair_bit)
                check_unit(name, indices, [word], write_layout)
                units.append(([word], [word]))
        else:
            moved = write_layout if write_layout > 1 else 1
            seen = set()
            for word in range(size // 4):
                if word in seen:
                    continue
                target = word_indices(word, read_layout)[0] ^ (1 << moved)
                mate = word_slot(target, read_layout)[0]
                group = sorted([word, mate])
                seen.update(group)
                indices = [i for w in group for i in word_indices(w, read_layout)]
                if sorted({i ^ (1 << moved) for i in indices}) != sorted(indices):
                    raise AssertionError(f"{name}: read words {group} differ in more than bit {moved}")
                check_pairs(name, indices, pair_bit)
                writes = sorted({word_slot(i, write_layout)[0] for i in indices})
                check_unit(name, indices, writes, write_layout)
                units.append((group, writes))

        # cycles
        if kind == "chirp" or kind == "filter":
            unit_cycles = 2 * cycles_per_pair
        elif kind == "first":
            unit_cycles = 4 * cycles_per_pair
        else:
            unit_cycles = len(units[0][0]) * cycles_per_pair
        if unit_cycles * len(units) != length:
            raise AssertionError(f"{name}: {len(units)} units of {unit_cycles} cycles, phase is {length}")
        reads = []
        writes = []
        for number_in_phase, (read_words, write_words) in enumerate(units):
            base = number_in_phase * unit_cycles
            if kind == "chirp":
                read_at = [(base + k, read_words[0]) for k in range(unit_cycles)]
                write_at = [(base + unit_cycles - 1 + RING_WRITE_LATENCY, write_words[0])]
            else:
                read_at = [(base + k * cycles_per_pair, word) for k, word in enumerate(read_words)]
                write_at = [(base + WRITE_LATENCY + k * cycles_per_pair, word) for k, word in enumerate(write_words)]
            for cycle, word in read_at:
                kind_read, owner, address = ring(word) if name == "premultiply" else ("work", read_group, word)
                reads.append((cycle, kind_read, owner, address) + bank_address(kind_read, owner, address))
            for cycle, word in write_at:
                kind_write, owner, address = ring(word) if name == "postmultiply" else ("work", write_group, word)
                writes.append((cycle, kind_write, owner, address) + bank_address(kind_write, owner, address))

        # each phase reads what the one before wrote
        if name != "premultiply":
            for read_words, _ in units:
                for word in read_words:
                    if contents.get((read_group, word)) != word_indices(word, read_layout):
                        raise AssertionError(f"{name}: word {word} does not hold layout {read_layout}")
        if name != "postmultiply":
            for _, write_words in units:
                for word in write_words:
                    contents[(write_group, word)] = word_indices(word, write_layout)

        # every target word exactly once
        targets = [(w[2], w[3]) for w in writes]
        expected = [ring(w)[1:] for w in range(ring_words)] if name == "postmultiply" \
            else [(write_group, w) for w in range(ring_words if name == "premultiply" else size // 4)]
        if sorted(targets) != sorted(expected):
            raise AssertionError(f"{name}: target words not written exactly once")

        # at most one access per bank in a cycle, and per group where no ring page is in use
        per_cycle = {}
        for cycle, _, _, _, bank, _ in reads + writes:
            per_cycle.setdefault(cycle, []).append(bank)
        for cycle, banks in per_cycle.items():
            groups = [bank // 4 for bank in banks]
            if len(set(banks)) != len(banks) or (kind != "chirp" and len(set(groups)) != len(groups)):
                raise AssertionError(f"{name}: cycle {cycle} uses banks {banks}")
        last = max(w[0] for w in writes)
        if last >= length + DRAIN:
            raise AssertionError(f"{name}: write at cycle {last} after the drain")

        phases.append({"name": name, "start": starts[number], "length": length,
                       "read_group": read_group, "write_group": write_group,
                       "read_layout": read_layout, "write_layout": write_layout,
                       "units": units, "reads": reads, "writes": writes})
    return phases


def check_pairs(name, indices, pair_bit):
    members = set(indices)
    for index in indices:
        if index ^ (1 << pair_bit) not in members:
            raise AssertionError(f"{name}: index {index} read without its partner")


def check_unit(name, indices, write_words, layout):
    produced = sorted(indices)
    filled = sorted(i for w in write_words for i in word_indices(w, layout))
    if produced != filled:
        raise AssertionError(f"{name}: outputs do not fill write words {write_words}")


def reference_bins(samples, n_points):
    """Exact DFT of the samples scaled like the engine output (before the 2^E factor)."""
    x = np.array(samples, dtype=float).reshape(n_points, 2)
    _, _, exponent, _, _ = engine_tables(n_points)
    spectrum = np.fft.fft(x[:, 0] + 1j * x[:, 1])
    return spectrum * tables.SIZES[n_points] * 2.0 ** (-exponent)


def schedule_figures(n_points, lanes):
    starts, total = schedule_starts(n_points, lanes)
    names = [p[0] for p in phase_plan(n_points)]
    return {"S_filt": starts[names.index("filter")],
            "S_post": starts[names.index("postmultiply")], "T": total}
