#!/usr/bin/env python3
"""Writes the test cases in tests/cases/ from the reference model."""

import argparse
import pathlib
import sys

import numpy as np

ROOT = pathlib.Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

import frontend  # noqa: E402
import tables  # noqa: E402
import top  # noqa: E402

SLOT = 30720
SYMBOL0_LEN = 2224
SYMBOL_LEN = 2192
PARTITIONS = 8
AMPLITUDE = 8192
NOISE = 96
OFFSETS = (-100, -40, 20, 80)      # antenna frequency offsets in 30 kHz steps
INC_PER_STEP = 8192                # NCO increment of 30 kHz
PARTITION_STEP = 17                # extra increment per partition, keeps every block distinct

SHORT_ROOTS = (1, 29, 61, 113)
LONG_ROOTS = (1, 13, 37, 79)


def symbol_start(symbol):
    return 0 if symbol == 0 else SYMBOL0_LEN + (symbol - 1) * SYMBOL_LEN


def zadoff_chu(length, root, shift):
    n = np.arange(length)
    sequence = np.exp(-1j * np.pi * root * n * (n + 1) / length)
    return np.roll(sequence, shift)


def antenna_signal(antenna, long, count, rng):
    """Slot-periodic sample sequence of one antenna: a Zadoff-Chu comb moved by the antenna's offset."""
    if long:
        # A 101-long sequence on a 10 kHz grid repeats every 6,144 samples, which divides
        # both the slot and the 49,152-sample repetition, so the stream stays slot-periodic.
        grid, length, root, step = 6144, 101, LONG_ROOTS[antenna], 3
    else:
        grid, length, root, step = 2048, 139, SHORT_ROOTS[antenna], 1
    spectrum = np.zeros(grid, dtype=complex)
    bins = (np.arange(length) - length // 2 + step * OFFSETS[antenna]) % grid
    spectrum[bins] = zadoff_chu(length, root, 7 * antenna)
    period = np.fft.ifft(spectrum)
    period *= AMPLITUDE / np.sqrt(np.mean(np.abs(period) ** 2))
    slot = np.tile(period, SLOT // grid)
    slot += rng.normal(0, NOISE, SLOT) + 1j * rng.normal(0, NOISE, SLOT)
    signal = np.resize(slot, count)
    i = np.clip(np.round(signal.real), -32768, 32767).astype(int)
    q = np.clip(np.round(signal.imag), -32768, 32767).astype(int)
    return list(zip(i.tolist(), q.tolist()))


def make_stream(count, long_from, seed, errors=()):
    """Stream words for count sampling instants; errors are (sample, antenna, kind) with kind parity or tag.

    The short-format preamble is sent up to sample long_from and the long-format one from there on.
    """
    rng = np.random.default_rng(seed)
    signals = []
    for antenna in range(4):
        short = antenna_signal(antenna, False, min(count, long_from), rng) if long_from > 0 else []
        long = antenna_signal(antenna, True, count, rng)[long_from:] if long_from < count else []
        signals.append(short + long)
    starts = set()
    slot = 0
    while slot * SLOT < count:
        starts.update(slot * SLOT + symbol_start(s) for s in range(14))
        slot += 1
    faults = {(sample % SLOT, antenna): kind for sample, antenna, kind in errors}
    words = []
    for n in range(count):
        for antenna in range(4):
            i, q = signals[antenna][n]
            kind = faults.get((n % SLOT, antenna))
            tag = 2 if kind == "tag" else antenna
            words.append(frontend.make_word(i, q, tag, n in starts, kind == "parity"))
    return words


def increments(offset_steps=OFFSETS, extra=0):
    return [[(INC_PER_STEP * offset_steps[a] + PARTITION_STEP * p + extra) & 0xFFFFFF
             for a in range(4)] for p in range(PARTITIONS)]


def settings_writes(fmt, cp_len, occ, nco):
    writes = [(top.nco_address(p, a), nco[p][a]) for p in range(PARTITIONS) for a in range(4)]
    writes += [(top.FORMAT, fmt), (top.CP_LEN, cp_len), (top.OCC, occ)]
    return writes


def occ_field(first, count, period, offset):
    return (first & 15) | ((count & 15) << 4) | (((period - 1) & 15) << 8) | ((offset & 15) << 12)


def table_entries(sizes):
    entries = []
    for n_points in sizes:
        chirp = tables.chirp(n_points) + [(0, 0)]
        spectrum, _ = tables.filter_spectrum(n_points)
        chirp_select = 0 if n_points == 839 else 1
        filter_select = 2 if n_points == 839 else 3
        entries += [(chirp_select, index, value) for index, value in enumerate(chirp)]
        entries += [(filter_select, index, value) for index, value in enumerate(spectrum)]
    return entries


def write_hex(path, values, digits):
    path.write_text("".join(f"{v:0{digits}x}\n" for v in values))


def write_case(directory, name, words, regs, entries, expect, update=None, update_word=None, follow=None):
    case = directory / name
    case.mkdir(parents=True, exist_ok=True)
    for old in case.glob("*.hex"):
        old.unlink()
    meta = [len(regs), len(entries), len(words), len(expect), 0]
    if update is not None or follow is not None:
        meta.append(update_word if update is not None else 0)
    if update is not None:
        write_hex(case / "regs2.hex", [(a << 32) | d for a, d in update], 12)
    if follow is not None:
        follow_regs, follow_word, follow_blocks = follow
        meta += [follow_word, follow_blocks]
        write_hex(case / "regs3.hex", [(a << 32) | d for a, d in follow_regs], 12)
    write_hex(case / "meta.hex", meta, 8)
    write_hex(case / "regs.hex", [(a << 32) | d for a, d in regs], 12)
    write_hex(case / "tables.hex", [(s << 50) | (i << 38) | ((q & 0x7FFFF) << 19) | (v & 0x7FFFF)
                                    for s, i, (v, q) in entries], 13)

    # Every partition gets the same stream, so the bench reads one file for all eight.
    write_hex(case / "stream.hex", words, 9)
    write_hex(case / "expect.hex", expect, 17)


def expected_words(blocks):
    lines = []
    for partition_blocks in blocks:
        for block in partition_blocks:
            lines += [(last << 64) | data for last, data in block.words()]
    return lines


def build(fmt, cp_len, occ, count, errors=(), update=None, update_word=None, sizes=(139,), seed=1,
          long_from=None):
    """Stream, settings, tables and the model's blocks of one case, which must not depend on LANES."""
    if long_from is None:
        long_from = 0 if fmt < 8 else count
    words = make_stream(count, long_from, seed, errors)
    nco = increments()
    regs = settings_writes(fmt, cp_len, occ, nco) + [(top.CTRL, 1), (top.COMMIT, 1)]
    runs = [top.run_top([words] * PARTITIONS, regs, lanes=lanes, update=update, update_word=update_word)
            for lanes in (2, 1)]
    if expected_words(runs[0][0]) != expected_words(runs[1][0]):
        raise SystemExit("the blocks differ between one and two lanes")
    blocks, seq = runs[0]
    return words, regs, table_entries(sizes), blocks, seq


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default=str(ROOT / "tests/cases"))
    parser.add_argument("cases", nargs="*", default=["errors", "change", "drop"])
    args = parser.parse_args()
    out = pathlib.Path(args.out)

    for name in args.cases:
        update = None
        update_word = None
        follow = None
        if name == "errors":
            # B1 at symbol 2 of slot 0, its first repetition, with a parity error on a
            # symbol-start word and parity and tag errors inside the sequence. The
            # stream runs on for 1,900 samples while the blocks are sent and the bench
            # resets the design, but stops before the second repetition is complete.
            errors = [(symbol_start(2), 2, "parity"),
                      (symbol_start(2) + 1000, 1, "parity"),
                      (symbol_start(2) + 1500, 1, "tag"),
                      (symbol_start(2) + 1800, 3, "parity")]
            count = symbol_start(2) + 216 + 2048 + 64 + 32 + 1900
            words, regs, entries, blocks, seq = build(11, 216, occ_field(2, 1, 1, 0), count, errors=errors)
        elif name == "change":
            # C2 at symbols 2 and 8, the second without a commit of its own. Format 0
            # with new increments is written during the second occasion and starts at
            # symbol 0 of slot 1.
            update_word = 4 * (symbol_start(8) + 1500)
            nco = increments(extra=5)
            update = settings_writes(0, 6336, occ_field(0, 0, 1, 0), nco) + [(top.COMMIT, 1)]

            # The bench then commits C2 at symbol 12 of slot 2, the first symbol after
            # the long occasion, with one set of increments for every partition, and
            # the stream ends once two repetitions are queued. The first is captured
            # while antenna 3 still protects its long repetition, and the second
            # reaches the long repetition's words after that block has been sent.
            # The model does not see these writes, so the bench compares the blocks
            # across partitions instead.
            same = [nco[0]] * PARTITIONS
            follow_regs = settings_writes(14, 2048, occ_field(12, 1, 1, 0), same) + [(top.COMMIT, 1)]
            follow_start = 2 * SLOT + symbol_start(12)
            follow = (follow_regs, 4 * (2 * SLOT + symbol_start(6)), PARTITIONS * 4 * 2)
            count = follow_start + 2048 + 2 * 2048 + 64 + 32 + 16
            words, regs, entries, blocks, seq = build(14, 2048, occ_field(2, 2, 1, 0), count,
                                                      update=update, update_word=update_word,
                                                      sizes=(139, 839), long_from=SLOT)
        elif name == "drop":
            # B4 at symbol 2 of slot 0. The bench stops the sequencer once the first
            # repetition's transforms are queued, so the stream needs to reach only a
            # little past the start of repetition 5, which finds the queues full.
            count = symbol_start(2) + 936 + 5 * 2048 + 700
            words, regs, entries, blocks, seq = build(12, 936, occ_field(2, 1, 1, 0), count)
        else:
            raise SystemExit(f"unknown case {name}")
        expect = expected_words(blocks)
        write_case(out, name, words, regs, entries, expect, update, update_word, follow)
        counts = [len(b) for b in blocks]
        print(f"{name}: {len(words)} stream words, {len(seq.occasions)} occasions, "
              f"{sum(counts)} blocks ({counts[0]} per partition), {len(expect)} result words")


if __name__ == "__main__":
    main()
