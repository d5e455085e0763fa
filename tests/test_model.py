import functools
import pathlib
import random
import subprocess
import sys

import numpy as np
import pytest

ROOT = pathlib.Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

import czt  # noqa: E402
import frontend  # noqa: E402
import partition  # noqa: E402
import tables  # noqa: E402
import top  # noqa: E402

SCHEDULE = {(839, 2): (5717, 12565, 13001), (139, 2): (1239, 2807, 2893),
            (839, 1): (11257, 24761, 25617), (139, 1): (2333, 5309, 5465)}


# ENGINE SCHEDULE

def page_sets(count, rng):
    """Ring pages in group A, in group B, alternating, and at random."""
    return [list(range(count)), list(range(32, 32 + count)),
            [k // 2 + (32 if k % 2 else 0) for k in range(count)]] + [rng.sample(range(64), count) for _ in range(3)]


@pytest.mark.parametrize("n_points,lanes", sorted(SCHEDULE))
def test_schedule(n_points, lanes):
    phases = czt.check_schedule(n_points, lanes)
    figures = czt.schedule_figures(n_points, lanes)
    assert (figures["S_filt"], figures["S_post"], figures["T"]) == SCHEDULE[(n_points, lanes)]
    rng = random.Random(n_points + lanes)
    count = -(-(-(-n_points // 4)) // frontend.PAGE_WORDS)
    for antenna in range(4):
        for pages in page_sets(count, rng):
            phases = czt.check_schedule(n_points, lanes, antenna, pages)
            assert phases[0]["write_group"] == phases[-1]["read_group"] == 1 - antenna // 2
            assert [r[2] for r in phases[0]["reads"][::4 // lanes]] == [p for p in pages for _ in range(16)][:-(-n_points // 4)]
            assert {w[2] for w in phases[-1]["writes"]} == set(pages)


def test_schedule_check_catches_a_page_bank_clash(monkeypatch):
    # Ring words moved by one bank meet the working buffer on the same bank
    # when the pages lie in the group that the premultiply writes.
    layout = czt.bank_address

    def moved(kind, owner, word):
        bank, row = layout(kind, owner, word)
        return ((bank & 4) | ((bank + 1) & 3), row) if kind == "ring" else (bank, row)

    monkeypatch.setattr(czt, "bank_address", moved)
    czt.check_schedule(839, 1, 0, list(range(14)))
    with pytest.raises(AssertionError, match="premultiply"):
        czt.check_schedule(839, 1, 0, list(range(32, 46)))


def test_schedule_check_catches_a_wrong_layout(monkeypatch):
    plan = czt.phase_plan(139)
    broken = [p if p[0] != "inverse 3" else (p[0], p[1], p[2] + 1, p[3], p[4]) for p in plan]
    monkeypatch.setattr(czt, "phase_plan", lambda n_points: broken)
    with pytest.raises(AssertionError):
        czt.check_schedule(139, 2)


def test_bank_address():
    assert czt.bank_address("ring", 1, 11) == (3, 6)
    assert czt.bank_address("ring", 63, 15) == (7, 127)
    assert czt.bank_address("ring", 32, 4) == (4, 1)
    assert czt.bank_address("work", 1, 511) == (7, 255)
    assert czt.bank_address("work", 0, 4) == (0, 129)


# ENGINE ARITHMETIC

def measured(samples, n_points):
    bins, exponent = czt.transform(samples, n_points)
    return np.array([complex(i, q) for i, q in bins]) * 2.0 ** exponent, exponent


@pytest.mark.parametrize("n_points", [839, 139])
def test_transform_tone(n_points):
    tone = 17
    n = np.arange(n_points)
    signal = 8000 * np.exp(2j * np.pi * tone * n / n_points)
    samples = list(zip(np.round(signal.real).astype(int).tolist(), np.round(signal.imag).astype(int).tolist()))
    values, _ = measured(samples, n_points)
    exact = czt.reference_bins(samples, n_points)
    assert int(np.argmax(np.abs(values))) == tone
    # truncation in 2L + 2 phases leaves the largest error about 57 dB below the tone
    assert np.max(np.abs(values - exact)) < np.max(np.abs(exact)) * 10 ** (-50 / 20)


@pytest.mark.parametrize("n_points", [839, 139])
def test_transform_noise(n_points):
    rng = np.random.default_rng(11)
    samples = [(int(a), int(b)) for a, b in rng.integers(-8192, 8192, (n_points, 2))]
    values, exponent = measured(samples, n_points)
    exact = czt.reference_bins(samples, n_points)
    error = values - exact
    # noise-like input: 4 to 8 LSB RMS and 35 to 43 dB below the largest bin
    assert np.sqrt(np.mean(np.abs(error) ** 2)) / 2.0 ** exponent < 10
    assert np.max(np.abs(error)) < np.max(np.abs(exact)) * 10 ** (-33 / 20)


@pytest.mark.parametrize("n_points", [839, 139])
def test_transform_impulse(n_points):
    samples = [(20000, -12000)] + [(0, 0)] * (n_points - 1)
    values, exponent = measured(samples, n_points)
    error = np.abs(values - czt.reference_bins(samples, n_points)) / 2.0 ** exponent
    # Every bin is about 2,900 LSB. Truncation bias leaves a spur of up to 70 LSB in
    # the lowest bins, and elsewhere the error stays under 16 LSB.
    assert np.max(error[:4]) < 100
    assert np.max(error[4:]) < 24


def test_tables_match_their_definitions():
    for n_points, size in tables.SIZES.items():
        chirp, spectrum, exponent, _, _ = czt.engine_tables(n_points)
        n = np.arange(n_points)
        ideal = 2**17 * np.exp(-1j * np.pi * (n * n % (2 * n_points)) / n_points)
        assert np.max(np.abs(chirp[:n_points, 0] - ideal.real)) <= 0.5 + 1e-9
        assert np.max(np.abs(chirp[:n_points, 1] - ideal.imag)) <= 0.5 + 1e-9
        h = np.zeros(size, dtype=complex)
        h[:n_points] = np.exp(1j * np.pi * (n * n % (2 * n_points)) / n_points)
        h[size - n[1:]] = h[1:n_points]
        response = np.fft.fft(h)
        assert 2.0 ** (exponent - 1) < np.max(np.abs(response)) <= 2.0 ** exponent
        order = [tables.bitrev(p, size.bit_length() - 1) for p in range(size)]
        ideal = response[order] * 2.0 ** (17 - exponent)
        assert np.max(np.abs(spectrum[:, 0] - ideal.real)) <= 0.5 + 1e-6
        assert np.max(np.abs(spectrum[:, 1] - ideal.imag)) <= 0.5 + 1e-6
        twiddle_re, twiddle_im = tables.twiddle_table()
        e = np.arange(1024)
        assert np.max(np.abs(np.array(twiddle_re) - 32767 * np.cos(np.pi * e / 1024))) <= 0.5 + 1e-9
        assert np.max(np.abs(np.array(twiddle_im) + 32767 * np.sin(np.pi * e / 1024))) <= 0.5 + 1e-9


def test_transform_full_scale_stays_in_16_bits():
    for n_points in (839, 139):
        for value in (32767, -32768):
            bins, _ = czt.transform([(value, value)] * n_points, n_points)
            assert max(max(abs(i), abs(q)) for i, q in bins) < 2**15


def test_exponent_is_the_sum_of_shifts():
    rng = np.random.default_rng(5)
    samples = [(int(a), int(b)) for a, b in rng.integers(-20000, 20000, (139, 2))]
    trace = czt.phase_trace(samples, 139)
    _, exponent = czt.transform(samples, 139)
    assert exponent == sum(phase["sh"] for phase in trace)
    assert len(trace) == 2 * 9 + 2
    for before, after in zip(trace, trace[1:-1]):
        assert after["sh"] == czt.scale_shift(before["max"])


# SCALER ROUNDING

@pytest.mark.parametrize("rounding,expected", [
    ("truncate", [1, 2, 2, -2, -3, -3, 0, -1]),
    ("even", [2, 2, 3, -2, -2, -2, 0, 0]),
])
def test_scaler_rounding(monkeypatch, rounding, expected):
    # quarters: 1.5, 2.5, 2.75, -1.5, -2.5, -2.25, 0.25, -0.5
    monkeypatch.setattr(czt, "rounding", rounding)
    quarters = np.array([6, 10, 11, -6, -10, -9, 1, -2], dtype=np.int64)
    assert czt.scale(quarters << 16, 18).tolist() == expected


def test_rounding_keeps_full_scale_in_16_bits(monkeypatch):
    monkeypatch.setattr(czt, "rounding", "even")
    for n_points in (839, 139):
        for value in (32767, -32768):
            bins, _ = czt.transform([(value, value)] * n_points, n_points)
            assert max(max(abs(i), abs(q)) for i, q in bins) < 2**15


def workload_scaler_error(rounding, folder):
    """Mean scaler error in LSB, and the values scaled, over the blocks of the bench's workload case."""
    subprocess.run([sys.executable, str(ROOT / "scripts/gen_vectors.py"), "--rounding", rounding,
                    "--out", str(folder), "change"], check=True, stdout=subprocess.DEVNULL)
    lines = [int(line, 16) for line in (folder / "change/scaler.hex").read_text().splitlines()
             if line and not line.startswith("//")]
    total = sum((line & (2**64 - 1)) - ((line >> 63 & 1) << 64) for line in lines)
    values = sum(line >> 64 for line in lines)
    return total / 2.0 ** czt.ERROR_UNIT_BITS / values, values


def test_round_half_to_even_mean_error_on_the_workload(tmp_path):
    mean, values = workload_scaler_error("even", tmp_path)
    assert values > 7_000_000
    assert abs(mean) <= 1 / 256


def test_truncation_bias_on_the_workload(tmp_path):
    # Forward-stage sums scaled by sh = 0 lose nothing, so the mean stays above -1/2.
    mean, _ = workload_scaler_error("truncate", tmp_path)
    assert -0.5 < mean < -0.3


# FRONT END

def test_nco_wraparound():
    # The phase register is 24 bits and wraps modulo 2^24 with no correction, as in the lecture
    # "Basic Adders and Counters", section "Two's Complement Wraparound Property".
    increment = (1 << 24) - 12345
    phases = frontend.nco_phases(5000, increment)
    accumulator = 0
    for i in range(5000):
        assert phases[i] == accumulator
        accumulator = (accumulator + increment) & ((1 << 24) - 1)
    assert frontend.nco_phases(3, increment + (1 << 24)).tolist() == phases[:3].tolist()


def test_nco_moves_a_tone_to_dc():
    steps = 20
    n = np.arange(4096)
    signal = 8000 * np.exp(2j * np.pi * steps * n / 2048)
    u = np.stack([np.round(signal.real), np.round(signal.imag)], axis=1).astype(int)
    w_re, w_im = frontend.mix(u, 8192 * steps)
    assert np.max(np.abs(w_re - 8000)) < 40 and np.max(np.abs(w_im)) < 40


@pytest.mark.parametrize("code", [0, 3, 8])
@pytest.mark.parametrize("value", [0, 5, -7, 8192, -16384, 16383])
def test_resampler_constant(code, value):
    fmt = frontend.FORMATS[code]
    u = [(value, -value)] * frontend.window_length(fmt)
    for rep in frontend.antenna_chain(u, fmt, 0):
        assert set(rep) == {((value + 2) >> 2, (-value + 2) >> 2)}


def words_for(values):
    return [frontend.make_word(*v) for v in values]


def test_parse_parity_on_symbol_start_word():
    values = [(10 * n + a, -a, a, n == 1, n == 1 and a == 2) for n in range(3) for a in range(4)]
    stream = frontend.parse_stream(words_for(values))
    assert stream.parity_errors == [6]
    assert stream.sequence_errors == []
    assert stream.starts == [(4, {0: 1, 1: 1, 2: 1, 3: 1})]
    assert stream.samples[2] == [(2, -2), (0, 0), (22, -2)]


def test_parse_start_only_from_good_words():
    values = [(1, 1, a, a == 1, a == 1) for a in range(4)] + [(2, 2, a, False, False) for a in range(4)]
    stream = frontend.parse_stream(words_for(values))
    assert stream.starts == []
    assert stream.parity_errors == [1]


def test_parse_wrong_tag():
    values = [(n, a, a, False, False) for n in range(2) for a in range(4)]
    values[5] = (99, 99, 2, False, False)             # antenna 1's word carries tag 2
    stream = frontend.parse_stream(words_for(values))
    assert stream.sequence_errors == [5, 6]
    assert [len(s) for s in stream.samples] == [2, 1, 3, 2]
    assert stream.samples[2] == [(0, 2), (99, 99), (1, 2)]


def test_parse_bad_parity_counts_for_the_predicted_antenna():
    values = [(n, a, a, False, False) for n in range(2) for a in range(4)]
    values[5] = (5, 5, 3, False, True)
    stream = frontend.parse_stream(words_for(values))
    assert stream.sequence_errors == []
    assert stream.samples[1] == [(0, 1), (0, 0)]


# RESULTS

def test_block_words():
    bins = [(1, -1), (2, -2), (3, -3)]
    block = partition.Block(5, 3, 200, 7, 33, 139, 0x05, bins)
    words = block.words()
    header = words[0][1]
    assert header >> 60 == 0xA and (header >> 56) & 7 == 5 and (header >> 54) & 3 == 3
    assert (header >> 46) & 255 == 200 and (header >> 42) & 15 == 7 and (header >> 36) & 63 == 33
    assert (header >> 24) & 0xFFF == 139 and (header >> 16) & 255 == 5 and header & 0xFFFF == 0
    assert words[1] == (0, 0xFFFE_0002_FFFF_0001)
    assert words[2] == (1, 0x0000_0000_FFFD_0003)


def test_chirp_tables_close_the_pairs():
    for n_points in (839, 139):
        chirp, spectrum, exponent, _, _ = czt.engine_tables(n_points)
        assert len(chirp) == n_points + 1 and tuple(chirp[-1]) == (0, 0)
        assert np.max(np.abs(spectrum)) <= 2**17 and len(spectrum) == tables.SIZES[n_points]


# CAPTURE POOL AND REFUSED TRANSFORMS

SLOT = 30720


def symbol_sample(slot, symbol):
    return slot * SLOT + (0 if symbol == 0 else 2224 + (symbol - 1) * 2192)


def symbol_words(count, seed, moved=None):
    """Noise on four antennas for count sampling instants, with the slot's symbol starts.

    moved maps a symbol start to the sample that carries it instead.
    """
    rng = random.Random(seed)
    starts = {symbol_sample(slot, s) for slot in range(count // SLOT + 1) for s in range(14)}
    starts = {(moved or {}).get(n, n) for n in starts}
    return [frontend.make_word(rng.randint(-3000, 3000), rng.randint(-3000, 3000), antenna, n in starts)
            for n in range(count) for antenna in range(4)]


def bad_starts(words, samples):
    """The stream with bad parity on the four words of the group at each of the samples."""
    damaged = list(words)
    for n in samples:
        for antenna in range(4):
            damaged[4 * n + antenna] ^= 1 << 35
    return damaged


def settings(fmt, cp_len, occ):
    increments = [(top.nco_address(p, a), (8192 * (a - 2) + 17 * p) & 0xFFFFFF) for p in range(8) for a in range(4)]
    return increments + [(top.FORMAT, fmt), (top.CP_LEN, cp_len), (top.OCC, occ), (top.CTRL, 1), (top.COMMIT, 1)]


@pytest.fixture(scope="module")
def format3_stream():
    # format 3 at symbol 0 of slot 1, ending just after the fourth repetition is queued
    return symbol_words(SLOT + 6336 + 4 * 12288 + 64 + 32 + 16, 3)


def test_format3_sends_every_repetition(format3_stream):
    blocks, seq = top.run_top([format3_stream] * 8, settings(3, 6336, 0), lanes=1)
    stream = frontend.parse_stream(format3_stream)
    occasion = seq.occasions[0]
    _, indices = frontend.symbol_start_after(stream, stream.word_of[0][occasion.decide_sample])
    for part, sent in enumerate(blocks):
        assert [(b.rep, b.antenna) for b in sent] == [(r, a) for r in range(4) for a in range(4)]
        assert all(b.flags == 0 and b.occasion == 0 for b in sent)
        for antenna in range(4):
            u, _ = frontend.window(stream, antenna, indices[antenna], frontend.FORMATS[3], 6336, False)
            reps = frontend.antenna_chain(u, 3, (8192 * (antenna - 2) + 17 * part) & 0xFFFFFF)
            for block in sent[antenna::4]:
                assert (block.bins, block.exponent) == czt.transform(reps[block.rep], 839)


def test_format3_page_margin(format3_stream, monkeypatch):
    # Every block's send may end 3,400 cycles later than the result path allows,
    # with the first block of each round read at the premultiply's rate, and
    # the pages are still back in time.
    monkeypatch.setattr(partition, "SEND_LATENCY", partition.SEND_LATENCY + 3400)
    blocks, _ = top.run_top([format3_stream], settings(3, 6336, 0), lanes=1)
    assert len(blocks[0]) == 16


def test_refused_transform_discards_its_repetition(monkeypatch):
    # A2 at symbol 2 of slot 0, with the framer stalled from the start until
    # shortly before repetition 2's transforms. The fifth block fills the job
    # queue, so the commands of repetition 1 on antennas 1 to 3 are refused
    # and take their repetitions with them.
    words = symbol_words(2 * SLOT, 5)
    regs = settings(9, 576, 2 | (1 << 4) | (1 << 8))
    _, seq = top.run_top([words], regs, lanes=1)
    starts = [job.start_cycle for job in seq.jobs if not job.lost]
    record = {}
    monkeypatch.setattr(partition, "run_partition", functools.partial(partition.run_partition, record=record))
    blocks, _ = top.run_top([words], regs, lanes=1, stall_until=starts[8] - 6000)
    sent = [(b.rep, b.antenna) for b in blocks[0]]
    assert sent == [(0, a) for a in range(4)] + [(1, 0)] + [(r, a) for r in (2, 3) for a in range(4)]
    assert [(r.rep, r.antenna) for r in record["discards"]] == [(1, 1), (1, 2), (1, 3)]
    assert [b.flags >> partition.FLAG_OVERRUN & 1 for b in blocks[0]] == [0] + [1] * 12


def a2_jobs_changed(monkeypatch, change, occasions=1, **options):
    """A2 at symbol 2 of slot 0 and the symbols after, with the sequencer's jobs changed by change(jobs)."""
    words = symbol_words(2 * SLOT, 5)
    regs = settings(9, 576, 2 | (occasions << 4) | (1 << 8))
    record = {}
    run = partition.run_partition

    def changed(part_id, stream, word_cycle, occasions, jobs, config, lanes=2, **rest):
        jobs, flushes = change(sorted(jobs))
        return run(part_id, stream, word_cycle, occasions, jobs, config, lanes, record=record, flushes=flushes,
                   **options)

    monkeypatch.setattr(partition, "run_partition", changed)
    blocks, _ = top.run_top([words], regs, lanes=1)
    return blocks[0], record


def test_early_command_is_owed_the_next_repetition(monkeypatch):
    # Antenna 1's first command comes 10,000 cycles before its queue point,
    # while repetition 0 is still being captured. It is refused, repetition 0
    # is discarded on arrival, and repetition 1's command takes repetition 1.
    def early(jobs):
        jobs[1] = (jobs[1][0] - 10000,) + jobs[1][1:]
        return jobs, ()
    blocks, record = a2_jobs_changed(monkeypatch, early)
    assert [(b.rep, b.antenna) for b in blocks] == [(r, a) for r in range(4) for a in range(4) if (r, a) != (0, 1)]
    assert [(r.rep, r.antenna) for r in record["discards"]] == [(0, 1)]
    assert all(b.flags == 1 << partition.FLAG_OVERRUN for b in blocks)


def test_size_mismatch_discards_the_repetition(monkeypatch):
    # Antenna 2's first command has the long size. Later commands are moved
    # 2,000 cycles on, so that antenna 1's block leaves before the flag is set.
    def mismatch(jobs):
        jobs = jobs[:2] + [(cycle + 2000, antenna, long) for cycle, antenna, long in jobs[2:]]
        jobs[2] = (jobs[2][0], jobs[2][1], True)
        return jobs, ()
    blocks, record = a2_jobs_changed(monkeypatch, mismatch)
    assert [(b.rep, b.antenna) for b in blocks] == [(r, a) for r in range(4) for a in range(4) if (r, a) != (0, 2)]
    assert [(r.rep, r.antenna) for r in record["discards"]] == [(0, 2)]
    assert [b.flags for b in blocks] == [0, 0] + [1 << partition.FLAG_OVERRUN] * 13


def test_flush_drops_queued_and_captured_repetitions(monkeypatch):
    # CTRL[0] is cleared 1,000 cycles into repetition 1's transform of antenna
    # 1. That transform's block is sent, repetition 1 of antennas 2 and 3 is
    # discarded from the queue, repetition 2 is dropped in capture and
    # repetition 3 never starts. Every page comes back.
    def flush(jobs):
        at = jobs[5][0] + partition.COMMAND_LATENCY + 1000
        return [job for job in jobs if job[0] < at], [(at, at)]
    blocks, record = a2_jobs_changed(monkeypatch, flush)
    assert [(b.rep, b.antenna) for b in blocks] == [(0, a) for a in range(4)] + [(1, 0), (1, 1)]
    assert all(b.flags == 0 for b in blocks)
    assert [(r.rep, r.antenna) for r in record["discards"]] == [(1, 2), (1, 3)]
    assert sorted((r.rep, r.antenna) for r in record["flushed"]) == [(2, a) for a in range(4)]
    assert not [r for r in record["reps"] if r.rep == 3]
    pool = record["pool"]
    assert len(pool.returned) == len(pool.taken)


def test_clear_of_ctrl_flushes_and_a_new_enable_locks_again():
    # A1 at symbols 2 and 4. CTRL[0] is cleared during repetition 0's transform
    # of antenna 1 and set again with a commit in slot 1. The other antennas'
    # jobs are dropped, the waiting second occasion keeps its count 1 though no
    # window carries it, and slot 1's first occasion is sent whole as occasion 2.
    words = symbol_words(SLOT + 4416 + 288 + 2 * 2048 + 112, 7)
    regs = settings(8, 288, 2 | (2 << 4))
    _, seq = top.run_top([words], regs, lanes=1)
    clear_word = 2 * (seq.jobs[1].start_cycle + 500) // 9
    blocks, seq = top.run_top([words], regs, lanes=1, update=[(top.CTRL, 0)], update_word=clear_word,
                              follow=[(top.CTRL, 1), (top.COMMIT, 1)], follow_word=4 * (SLOT - 2000))
    assert [(j.occasion, j.rep, j.antenna) for j in seq.dropped] == [(0, 0, 2), (0, 0, 3)]
    assert len(seq.flushes) == 1
    assert [(b.occasion, b.rep, b.antenna) for b in blocks[0]] == \
        [(0, 0, 0), (0, 0, 1)] + [(2, r, a) for r in range(2) for a in range(4)]
    assert all(b.flags == 0 for b in blocks[0])


# OCCASION COUNTS AND COMMAND IDENTITY

def test_reserved_format_takes_no_count():
    occasions = [(0, 1000, True, False), (4000, 5000, True, False), (8000, 9000, True, False)]
    config = [(0, 10, 0x20, 8), (0, 10, 0x21, 288), (2000, 2100, 0x20, 15), (6000, 6100, 0x20, 9)]
    arms = partition.take_arms(0, occasions, config)
    assert [(arm.count, arm.fmt.code) for arm in arms] == [(0, 8), (1, 9)]


def test_stale_compares_counts_over_half_the_range():
    last = (3, 1)
    assert [partition.is_stale(partition.Rep(c, r, 0, False), last) for c, r in
            [(3, 0), (3, 1), (3, 2), (2, 11), (4, 0), (0x83, 0), (0x84, 0)]] == \
        [True, True, False, True, False, False, True]
    assert not partition.is_stale(partition.Rep(0, 0, 0, False), None)


def block_fields(blocks):
    return [(b.occasion, b.rep, b.antenna, b.exponent, b.bins) for b in blocks]


def test_replaced_arm_takes_a_count_and_the_next_occasion_is_in_step():
    # A1 at symbols 2, 4, ..., 12 of slot 0. Partition 1 has bad parity on the
    # four words of the groups that start symbols 2 and 3, so occasion 1's
    # OCC_START replaces occasion 0's before a symbol start reaches it. Occasion
    # 0's commands find nothing and are refused, and occasions 1 to 5 are sent
    # whole under their own counts.
    words = symbol_words(symbol_sample(0, 12) + 288 + 2 * 2048 + 112, 11)
    damaged = bad_starts(words, [symbol_sample(0, 2), symbol_sample(0, 3)])
    regs = settings(8, 288, 2 | (6 << 4))
    records = []
    blocks, seq = top.run_top([words, damaged], regs, lanes=1, records=records)
    clean, _ = top.run_top([words, words], regs, lanes=1)
    assert [o.number for o in seq.occasions] == list(range(6))
    assert [(b.occasion, b.rep, b.antenna) for b in blocks[0]] == \
        [(o, r, a) for o in range(6) for r in range(2) for a in range(4)]
    assert block_fields(blocks[1]) == block_fields([b for b in clean[1] if b.occasion > 0])
    record = records[1]
    assert [arm.count for arm in record["arms"]] == list(range(6))
    assert [identity for _, _, identity in record["refused"]] == [(0, r) for r in range(2) for _ in range(4)]
    assert not record["stale"] and record["arm_depth"] <= 4
    assert record["flags"] == (1 << partition.FLAG_PARITY) | (1 << partition.FLAG_OVERRUN)
    assert all(b.flags == record["flags"] for b in blocks[1])
    assert all(b.flags == 0 for b in blocks[0])


def test_window_late_by_a_symbol_is_stale():
    # C0 at symbols 2 and 4. Partition 1 misses the start of symbol 2 and opens
    # the first window at symbol 3. Each of its repetitions arrives after its
    # command, which was refused, and is discarded as stale; the second
    # occasion is in step.
    words = symbol_words(symbol_sample(0, 4) + 1240 + 2048 + 112, 12)
    damaged = bad_starts(words, [symbol_sample(0, 2)])
    regs = settings(13, 1240, 2 | (2 << 4))
    records = []
    blocks, _ = top.run_top([words, damaged], regs, lanes=1, records=records)
    clean, _ = top.run_top([words, words], regs, lanes=1)
    assert [(b.occasion, b.rep, b.antenna) for b in blocks[1]] == [(1, 0, a) for a in range(4)]
    assert block_fields(blocks[1]) == block_fields(clean[1][4:])
    assert [(r.occasion, r.rep, r.antenna) for r in records[1]["stale"]] == [(0, 0, a) for a in range(4)]
    assert [identity for _, _, identity in records[1]["refused"]] == [(0, 0)] * 4


def test_ten_missed_starts_leave_only_stale_repetitions():
    # B4 at symbol 2 of slots 0 and 2. Partition 0 misses the starts of symbols
    # 2 to 11 of slot 0 and opens occasion 0's window at symbol 12. Every one of
    # its repetitions arrives after its command and is discarded, and slot 2's
    # occasion is sent whole, with no stale block.
    words = symbol_words(symbol_sample(2, 2) + 936 + 12 * 2048 + 112, 13)
    damaged = bad_starts(words, [symbol_sample(0, s) for s in range(2, 12)])
    regs = settings(12, 936, 2 | (1 << 4) | (1 << 8))
    records = []
    blocks, seq = top.run_top([damaged, words], regs, lanes=1, records=records)
    clean, _ = top.run_top([words], regs, lanes=1)
    assert len(seq.occasions) == 2
    assert [(b.occasion, b.rep, b.antenna) for b in clean[0]] == \
        [(o, r, a) for o in range(2) for r in range(12) for a in range(4)]
    assert block_fields(blocks[0]) == block_fields(clean[0][48:])
    assert all(b.flags == 1 << partition.FLAG_PARITY | 1 << partition.FLAG_OVERRUN for b in blocks[0])
    record = records[0]
    assert sorted((r.rep, r.antenna) for r in record["stale"]) == [(r, a) for r in range(12) for a in range(4)]
    assert all(r.occasion == 0 for r in record["stale"])
    assert len(record["refused"]) == 48 and record["arm_depth"] <= 4
    pool = record["pool"]
    assert len(pool.returned) == len(pool.taken)


def test_full_queue_drops_and_later_commands_take_their_own(monkeypatch):
    # A2 at symbols 2 and 6. Antenna 0's commands come 130,000 cycles late, so its
    # queue still holds the first occasion's four repetitions when the second
    # occasion's repetition 0 starts, which is dropped with no descriptor. Its
    # command finds repetition 1 at the head and is refused, and every other
    # command takes its own repetition.
    def late(jobs):
        return [(cycle + (130000 if antenna == 0 else 0), antenna, long) for cycle, antenna, long in jobs], ()
    blocks, record = a2_jobs_changed(monkeypatch, late, occasions=2)
    assert sorted((b.occasion, b.rep, b.antenna) for b in blocks) == \
        [(o, r, a) for o in range(2) for r in range(4) for a in range(4) if (o, r, a) != (1, 0, 0)]
    assert [(r.occasion, r.rep, r.antenna) for r in record["drops"]] == [(1, 0, 0)]
    assert [(antenna, identity) for _, antenna, identity in record["refused"]] == [(0, (1, 0))]
    assert not record["stale"] and not record["discards"]


def test_window_that_opens_early_cuts_the_open_repetition():
    # A1 at symbols 2 and 4, with the start of symbol 3 marked 200 samples late
    # on every stream. The sequencer ignores it, and the second window opens
    # there, 280 samples into the first window's repetition 1. That repetition
    # is cut: its page goes back, its descriptor is queued as dropped and its
    # command takes it. Repetition 0 of the first occasion and both of the
    # second are sent, the second's from the window that opened at the late
    # start, with the drop flag and no overrun.
    late = symbol_sample(0, 3)
    words = symbol_words(symbol_sample(0, 4) + 288 + 2 * 2048 + 112, 9, moved={late: late + 200})
    records = []
    blocks, seq = top.run_top([words], settings(8, 288, 2 | (2 << 4)), lanes=1, records=records)
    record = records[0]
    assert len(seq.occasions) == 2
    assert [(b.occasion, b.rep, b.antenna) for b in blocks[0]] == \
        [(0, 0, a) for a in range(4)] + [(1, r, a) for r in range(2) for a in range(4)]
    assert [(r.occasion, r.rep, r.antenna) for r in record["cuts"]] == [(0, 1, a) for a in range(4)]
    assert all(r.held == 1 for r in record["cuts"])
    assert record["flags"] == 1 << partition.FLAG_DROP and not record["refused"]
    assert all(b.flags == 1 << partition.FLAG_DROP for b in blocks[0][4:])
    pool = record["pool"]
    assert len(pool.returned) == len(pool.taken)

    stream = frontend.parse_stream(words)
    _, indices = next(s for s in stream.starts if s[1][0] == late + 200)
    for block in blocks[0][4:]:
        u, _ = frontend.window(stream, block.antenna, indices[block.antenna], frontend.FORMATS[8], 288, False)
        rep = frontend.antenna_chain(u, 8, (8192 * (block.antenna - 2)) & 0xFFFFFF)[block.rep]
        assert (block.bins, block.exponent) == czt.transform(rep, 139)
