import pathlib
import sys

import numpy as np
import pytest

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent.parent / "model"))

import czt  # noqa: E402
import frontend  # noqa: E402
import partition  # noqa: E402
import tables  # noqa: E402

SCHEDULE = {(839, 2): (5717, 12565, 13001), (139, 2): (1239, 2807, 2893),
            (839, 1): (11257, 24761, 25617), (139, 1): (2333, 5309, 5465)}


# ENGINE SCHEDULE

@pytest.mark.parametrize("n_points,lanes", sorted(SCHEDULE))
def test_schedule(n_points, lanes):
    phases = czt.check_schedule(n_points, lanes)
    figures = czt.schedule_figures(n_points, lanes)
    assert (figures["S_filt"], figures["S_post"], figures["T"]) == SCHEDULE[(n_points, lanes)]
    assert phases[0]["read_group"] == phases[-1]["write_group"] == 0
    for antenna, start in ((1, 250), (2, 0), (3, 37)):
        phases = czt.check_schedule(n_points, lanes, antenna, start)
        assert phases[0]["reads"][-1][3] == (start + -(-n_points // 4) - 1) % 256
        assert {r[4] // 4 for r in phases[0]["reads"]} == {antenna // 2}


def test_schedule_check_catches_a_wrong_layout(monkeypatch):
    plan = czt.phase_plan(139)
    broken = [p if p[0] != "inverse 3" else (p[0], p[1], p[2] + 1, p[3], p[4]) for p in plan]
    monkeypatch.setattr(czt, "phase_plan", lambda n_points: broken)
    with pytest.raises(AssertionError):
        czt.check_schedule(139, 2)


def test_bank_address():
    assert czt.bank_address("ring", 1, 0x8B) == (3, 64 + 0x22)
    assert czt.bank_address("ring", 2, 5) == (5, 1)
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
