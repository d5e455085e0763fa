#!/usr/bin/env python3
"""Writes the test cases in tests/cases/ from the reference model."""

import argparse
import pathlib
import sys
from dataclasses import replace

import numpy as np

ROOT = pathlib.Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

import czt  # noqa: E402
import frontend  # noqa: E402
import partition  # noqa: E402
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


def make_stream(count, long_from, seed, errors=(), late=None, cut=None):
    """Stream words for count sampling instants; errors are (sample, antenna, kind) with kind parity or tag.

    The short-format preamble is sent up to sample long_from and the long-format one from there on.
    With late = (sample, shift), the symbol start at that sample is marked shift samples later. With cut = (first, end), samples first to end - 1 are left out, and the stream goes on
    from sample end as the slot timing gives it.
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
    if late is not None:
        starts = {n + late[1] if n == late[0] else n for n in starts}
    kept = range(count) if cut is None else [n for n in range(count) if not cut[0] <= n < cut[1]]
    faults = {(sample % SLOT, antenna): kind for sample, antenna, kind in errors}
    words = []
    for n in kept:
        for antenna in range(4):
            i, q = signals[antenna][n]
            kind = faults.get((n % SLOT, antenna))
            tag = 2 if kind == "tag" else antenna
            words.append(frontend.make_word(i, q, tag, n in starts, kind == "parity"))
    return words


def silence(words):
    """The stream with every symbol-start bit cleared and the parity kept."""
    return [word ^ (0xC << 32) if word >> 34 & 1 else word for word in words]


def bad_parity(words, samples):
    """The stream with bad parity on the four words of the group at each of the samples."""
    damaged = list(words)
    for n in samples:
        for antenna in range(4):
            damaged[4 * n + antenna] ^= 1 << 35
    return damaged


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


HEADER = "// Generated by scripts/gen_vectors.py from the reference model. Do not edit.\n"


def write_hex(path, values, digits):
    path.write_text(HEADER + "".join(f"{v:0{digits}x}\n" for v in values))


def write_case(directory, name, words, regs, entries, expect, update=None, update_word=None, follow=None,
               release=None, drop=None, silent=None, damaged=None, race=None, lanes2=None):
    case = directory / name
    case.mkdir(parents=True, exist_ok=True)
    for old in list(case.glob("*.hex")) + list(case.glob("*/expect.hex")):
        old.unlink()
    meta = [len(regs), len(entries), len(words), len(expect)] + [0] * 21
    if update is not None:
        meta[5] = update_word
        write_hex(case / "regs2.hex", [(a << 32) | d for a, d in update], 12)
    if follow is not None:
        follow_regs, follow_word, follow_blocks = follow
        meta[6:8] = [follow_word, follow_blocks]
        write_hex(case / "regs3.hex", [(a << 32) | d for a, d in follow_regs], 12)
    if release is not None:
        meta[8] = release
    if drop is not None:
        meta[9:14] = drop
    if silent is not None:
        parts, flags = silent
        meta[14] = sum(1 << p for p in parts)
        meta[15] = sum(f << (8 * p) for p, f in enumerate(flags))
    if damaged is not None:
        parts, samples = damaged
        meta[16] = sum(1 << p for p in parts)
        meta[17] = len(samples)
        meta[18:18 + len(samples)] = [4 * n for n in samples]
    if race is not None:
        alt_expect, commands = race
        meta[9:12] = [len(alt_expect)] + list(commands)
        (case / "alt").mkdir(exist_ok=True)
        write_hex(case / "alt/expect.hex", alt_expect, 17)
    if lanes2 is not None:
        meta[24] = len(lanes2)
        (case / "lanes2").mkdir(exist_ok=True)
        write_hex(case / "lanes2/expect.hex", lanes2, 17)
    while len(meta) > 5 and meta[-1] == 0:
        meta.pop()
    write_hex(case / "meta.hex", meta, 8)
    write_hex(case / "regs.hex", [(a << 32) | d for a, d in regs], 12)
    write_hex(case / "tables.hex", [(s << 50) | (i << 38) | ((q & 0x7FFFF) << 19) | (v & 0x7FFFF)
                                    for s, i, (v, q) in entries], 13)

    # Every partition gets the same stream, so the bench reads one file for all eight.
    write_hex(case / "stream.hex", words, 9)
    write_hex(case / "expect.hex", expect, 17)


def write_scaler_errors(case, blocks, tally, rounding):
    """One line a block, in the order of expect.hex: values scaled, and their error sum in 2^-20 LSB.

    The sum is 64-bit two's complement, in the low 64 bits of the line.
    """
    errors = [tally.by_result[(block.exponent, tuple(block.bins))] for partition_blocks in blocks
              for block in partition_blocks]
    write_hex(case / "scaler.hex", [(count << 64) | (total & (2**64 - 1)) for total, count in errors], 24)
    total = sum(t for t, _ in errors)
    values = sum(c for _, c in errors)
    if values == 0:
        return
    print(f"{case.name}: scaler mean error {total / 2.0 ** czt.ERROR_UNIT_BITS / values:+.6f} LSB "
          f"over {values} values ({rounding})")


def expected_words(blocks):
    lines = []
    for partition_blocks in blocks:
        for block in partition_blocks:
            lines += [(last << 64) | data for last, data in block.words()]
    return lines


def same_blocks(one, other):
    fields = ("partition", "antenna", "occasion", "rep", "exponent", "n_points", "flags", "bins")
    return len(one) == len(other) and all(getattr(a, name) == getattr(b, name)
                                          for a, b in zip(one, other) for name in fields)


def every_repetition(words, seq, nco):
    """Blocks of every queued repetition as a partition sends them when none is dropped or discarded.

    Each block is the model's front end and transform of that repetition, with
    no status flag set, so it serves only for a stream without errors and with
    every setting written before the stream.
    """
    stream = frontend.parse_stream(words)
    outputs = {}
    blocks = [[] for _ in range(PARTITIONS)]
    for job in seq.jobs:
        if job.lost:
            continue
        occasion = seq.occasions[job.occasion]
        fmt = occasion.format
        for part in range(PARTITIONS):
            key = (job.occasion, job.antenna, part)
            if key not in outputs:
                _, indices = frontend.symbol_start_after(stream, stream.word_of[0][occasion.decide_sample])
                u, _ = frontend.window(stream, job.antenna, indices[job.antenna], fmt,
                                       occasion.settings.cp_len, occasion.long_prefix)
                outputs[key] = frontend.antenna_chain(u, fmt, nco[part][job.antenna])
            bins, exponent = czt.transform(outputs[key][job.rep], fmt.n_points)
            blocks[part].append(partition.Block(part, job.antenna, job.occasion, job.rep, exponent,
                                                fmt.n_points, 0, bins))
    return blocks


def build(fmt, cp_len, occ, count, errors=(), update=None, update_word=None, sizes=(139,), seed=1,
          long_from=None, release=None, follow=None, follow_word=None, late=None, cut=None, silent=(),
          flags=None, damaged=((), ()), regs=None, two_lanes=None, records=None):
    """Stream, settings, tables and the model's blocks of one case, which must not depend on LANES.

    The partitions in silent get the stream without symbol starts, and those
    in damaged[0] get it with bad parity on the groups at the samples in
    damaged[1]. regs replaces the settings written before the stream. If flags
    is a list, it receives each partition's status flags at the end of the
    run, and records each partition's record. The blocks are those of one
    lane and the sequencer's result that of two. If two_lanes is a list, it
    receives the blocks of two lanes, which may then differ in the flags of
    their headers alone.
    """
    if long_from is None:
        long_from = 0 if fmt < 8 else count
    words = make_stream(count, long_from, seed, errors, late, cut)
    quiet = silence(words)
    bad = bad_parity(words, damaged[1])
    streams = [quiet if p in silent else bad if p in damaged[0] else words for p in range(PARTITIONS)]
    if regs is None:
        regs = settings_writes(fmt, cp_len, occ, increments()) + [(top.CTRL, 1), (top.COMMIT, 1)]
    lane_records = ([], [])
    runs = [top.run_top(streams, regs, lanes=lanes, update=update, update_word=update_word, follow=follow,
                        follow_word=follow_word, stall_until=release or 0, records=record)
            for lanes, record in zip((1, 2), lane_records)]
    if two_lanes is None and expected_words(runs[0][0]) != expected_words(runs[1][0]):
        raise SystemExit("the blocks differ between one and two lanes")
    if two_lanes is not None:
        unflagged = [[replace(b, flags=0) for b in part] for part in runs[0][0]]
        if expected_words(unflagged) != expected_words([[replace(b, flags=0) for b in part] for part in runs[1][0]]):
            raise SystemExit("the blocks differ between one and two lanes in more than their flags")
        two_lanes[:] = runs[1][0]
    if [r["flags"] for r in lane_records[0]] != [r["flags"] for r in lane_records[1]]:
        raise SystemExit("the status flags differ between one and two lanes")
    if flags is not None:
        flags[:] = [r["flags"] for r in lane_records[0]]
    if records is not None:
        records[:] = lane_records[0]
    return words, regs, table_entries(sizes), runs[0][0], runs[1][1]


def page_starts(words, occasion, rep, page):
    """(earliest, latest) cycle of the write that starts a page of a repetition, for each antenna.

    This is the model's capture timing: the cycle of the last input sample of
    the page's first word, plus the front end's latency.
    """
    stream = frontend.parse_stream(words)
    fmt = occasion.format
    _, indices = frontend.symbol_start_after(stream, stream.word_of[0][occasion.decide_sample])
    k = min(4 * frontend.PAGE_WORDS * page + 3, fmt.n_points - 1)
    starts = []
    for antenna in range(4):
        first = indices[antenna] + occasion.prefix - fmt.priming
        cycle = 9 * stream.word_of[antenna][first + partition.last_input(fmt, rep, k)] // 2
        starts.append((cycle + partition.FRONT_LATENCY[0], cycle + partition.FRONT_LATENCY[1]))
    return starts


def not_sent(words, seq, blocks):
    """Per partition, the (occasion, repetition, antenna) of every queued repetition that sends no block."""
    sent = [{(b.occasion, b.rep, b.antenna) for b in part_blocks} for part_blocks in blocks]
    full = every_repetition(words, seq, increments())
    return [[(b.occasion, b.rep, b.antenna) for b in full[part]
             if (b.occasion, b.rep, b.antenna) not in sent[part]] for part in range(PARTITIONS)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default=str(ROOT / "tests/cases"))
    parser.add_argument("--rounding", choices=czt.ROUNDINGS,
                        help="the scaler's rounding (default: the frozen design's truncation); "
                             "also writes scaler.hex with each block's scaler errors")
    parser.add_argument("cases", nargs="*", default=["errors", "change", "drop", "fmt3", "refuse", "flush", "late",
                                                      "overlap", "missed", "race"])
    args = parser.parse_args()
    out = pathlib.Path(args.out)
    if args.rounding is not None:
        czt.set_rounding(args.rounding)
        tally = czt.start_tally()

    for name in args.cases:
        update = None
        update_word = None
        follow = None
        release = None
        drop = None
        silent = None
        damaged = None
        race = None
        lanes2 = None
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
            # Format 3 at symbol 0 of slot 1 with the framer held throughout. Repetition
            # 0 keeps its 56 pages, since none of its blocks can leave, so repetition 1
            # gets two pages on each antenna and the first word of its third page finds
            # none free. The model does not take a repetition that the stream cuts off,
            # so the drop is placed from its capture timing, and the stream ends once
            # every antenna has reached that word.
            fmt = frontend.FORMATS[3]
            page = (frontend.POOL_PAGES - 4 * fmt.pages) // 4
            occ = occ_field(0, 0, 1, 0)
            count = SLOT + fmt.prefix + fmt.rep_len + 4096
            words = make_stream(count, 0, 1)
            regs = settings_writes(3, fmt.prefix, occ, increments()) + [(top.CTRL, 1), (top.COMMIT, 1)]
            commands = []
            for lanes in (1, 2):
                kept, seq = top.run_top([words], regs, lanes=lanes, stall_until=1 << 40)
                if [(b.rep, b.flags) for b in kept[0]] != [(0, 0)] * 4:
                    raise SystemExit(f"the held framer changes the blocks of repetition 0 with {lanes} lanes")
                commands += [job.start_cycle + partition.COMMAND_LATENCY for job in seq.jobs]
            starts = page_starts(words, seq.occasions[0], 1, page)
            early, late = min(s[0] for s in starts), min(s[1] for s in starts)

            # status reads between the commands of either lane count
            before = [c for c in commands if c < early]
            after = [c for c in commands if c > late]
            if not before or not after or len(before) + len(after) < len(commands) \
                    or early - max(before) < 4000 or min(after) - late < 4000:
                raise SystemExit(f"no room for the status reads around the drop in cycles {early} to {late}")
            reads = (max(before) + 100, min(after))
            drop = (min(commands), reads[0], early, late, reads[1])
            words = words[:4 * -(-max(s[1] for s in starts) // 18)]
            entries = table_entries((839,))
            blocks = [[] for _ in range(PARTITIONS)]
            print(f"{name}: page {page} of repetition 1 due in cycles {early} to {late}, "
                  f"{early - min(commands)} after the first command; status reads from cycle {reads[0]}, "
                  f"next command in cycle {reads[1]}")
        elif name == "fmt3":
            # Format 3 at symbol 0 of slot 1, the first long occasion after the lock,
            # on all four antennas of every partition. The stream ends just after the
            # fourth repetition is queued, and every repetition must be sent.
            count = SLOT + 6336 + 4 * 12288 + 64 + 32 + 16
            words, regs, entries, blocks, seq = build(3, 6336, occ_field(0, 0, 1, 0), count, sizes=(839,))
            if not same_blocks(sum(blocks, []), sum(every_repetition(words, seq, increments()), [])):
                raise SystemExit("the model's format 3 blocks are not those of every repetition")
        elif name == "refuse":
            # A2 at symbols 2, 6 and 10 of slot 0. The framer holds res_ready low from
            # the start until 6,000 cycles before the first transform of the second
            # occasion's third repetition. From the first occasion's second repetition
            # on, 19 commands find the result queue full and discard their
            # repetitions, more pages than the pool holds if they were not returned,
            # and every later command must take its own repetition.
            count = symbol_start(10) + 576 + 4 * 2048 + 64 + 32 + 16
            occ = occ_field(2, 3, 1, 0)
            _, _, _, _, seq = build(9, 576, occ, count)
            release = [job for job in seq.jobs if not job.lost][24].start_cycle - 6000
            words, regs, entries, blocks, seq = build(9, 576, occ, count, release=release)
            missing = not_sent(words, seq, blocks)
            if not any(missing):
                raise SystemExit("the framer's stall refuses no transform")
            print(f"{name}: framer released at cycle {release}; partition 0 sends no block of "
                  + " ".join(f"o{o}r{r}a{a}" for o, r, a in missing[0]))
        elif name == "flush":
            # A1 at symbols 2 and 4 of slot 0. CTRL[0] is cleared during repetition 0's
            # transform of antenna 1, after the second occasion's OCC_START and before
            # its window opens, so that count 1 is carried by no window. The stream
            # then leaves out most of the slot, CTRL[0] is set again with a commit, and
            # the first occasion of slot 1 is sent whole as occasion 2.
            occ = occ_field(2, 2, 1, 0)
            count = SLOT + symbol_start(2) + 288 + 2 * 2048 + 64 + 32 + 16
            cut = (symbol_start(4) + 100, SLOT - 300)
            follow = [(top.CTRL, 1), (top.COMMIT, 1)]
            follow_word = 4 * (cut[0] + 50)
            words = make_stream(count, count, 1, cut=cut)
            regs = settings_writes(8, 288, occ, increments()) + [(top.CTRL, 1), (top.COMMIT, 1)]
            starts = [[job.start_cycle for job in top.run_top([words], regs, lanes=lanes)[1].jobs]
                      for lanes in (1, 2)]

            # the clear must reach the core after antenna 1's command with one lane
            # and before antenna 2's with two
            first, last = starts[0][1] + 40, starts[1][2] - top.WRITE_CYCLES - 40
            if first > last:
                raise SystemExit("no room for the clear between the two lanes' commands")
            update = [(top.CTRL, 0)]
            update_word = -(-2 * (first + last) // 2 // 9)
            words, regs, entries, blocks, seq = build(8, 288, occ, count, update=update, update_word=update_word,
                                                      follow=follow, follow_word=follow_word, cut=cut)
            sent = [(b.occasion, b.rep, b.antenna) for b in blocks[0]]
            if sent != [(0, 0, 0), (0, 0, 1)] + [(2, r, a) for r in range(2) for a in range(4)] \
                    or any(b.flags for part in blocks for b in part):
                raise SystemExit(f"the flush case sends {sent}")
            if not seq.dropped or len(seq.flushes) != 1:
                raise SystemExit("the clear drops no job")
            follow = (follow, follow_word, 0)
        elif name == "late":
            # C0 at symbols 2 and 4 of slot 0, with the start of symbol 2 marked 100
            # samples late. The sequencer ignores that one start, the first window opens
            # late and its repetition reaches capture after antenna 0's command, and
            # the second occasion is back on time.
            # Partitions 1, 2 and 4 get no symbol start at all. They capture nothing,
            # so every command is refused, sets their overrun flag and sends no block,
            # while the others send theirs.
            count = symbol_start(4) + 1240 + 2048 + 64 + 32 + 16
            quiet = (1, 2, 4)
            flags = []
            words, regs, entries, blocks, seq = build(13, 1240, occ_field(2, 2, 1, 0), count,
                                                      late=(symbol_start(2), 100), silent=quiet, flags=flags)
            if any(blocks[p] or flags[p] != 1 << partition.FLAG_OVERRUN for p in quiet):
                raise SystemExit(f"the silent partitions send {[len(blocks[p]) for p in quiet]} blocks "
                                 f"with the flags {[flags[p] for p in quiet]}")
            missing = not_sent(words, seq, blocks)
            if not any(missing[p] for p in range(PARTITIONS) if p not in quiet):
                raise SystemExit("no command of the late occasion is refused")
            print(f"{name}: partition 0 sends no block of " + " ".join(f"o{o}r{r}a{a}" for o, r, a in missing[0]))
            silent = (quiet, flags)
        elif name == "overlap":
            # A1 at symbols 2 and 4 of slot 0, with the start of symbol 3 marked 200
            # samples late on every stream. The sequencer ignores that start, and every
            # partition opens the second window there, 280 samples into the first
            # window's repetition 1, which is cut. The stream ends once the second
            # occasion's repetition 1 is queued.
            count = symbol_start(4) + 288 + 2 * 2048 + 64 + 32 + 16
            records = []
            two = []
            words, regs, entries, blocks, seq = build(8, 288, occ_field(2, 2, 1, 0), count,
                                                      late=(symbol_start(3), 200), records=records,
                                                      two_lanes=two)
            drop_flag = 1 << partition.FLAG_DROP
            for part, (sent, record) in enumerate(zip(blocks, records)):
                listed = [(b.occasion, b.rep, b.antenna) for b in sent]
                if listed != [(0, 0, a) for a in range(4)] + [(1, r, a) for r in range(2) for a in range(4)]:
                    raise SystemExit(f"the overlap case sends {listed} in partition {part}")
                if record["flags"] != drop_flag or any(b.flags & ~drop_flag for b in sent + two[part]) \
                        or any(b.flags != drop_flag for b in sent[4:]):
                    raise SystemExit(f"the overlap case gives partition {part} the flags {record['flags']}")
                if sorted((r.occasion, r.rep, r.antenna) for r in record["cuts"]) != [(0, 1, a) for a in range(4)] \
                        or len(record["pool"].taken) != len(record["pool"].returned):
                    raise SystemExit(f"the overlap case cuts no repetition or keeps pages in partition {part}")
            if expected_words(two) != expected_words(blocks):
                lanes2 = expected_words(two)
                print(f"{name}: with two lanes the headers of "
                      + " ".join(f"o{a.occasion}r{a.rep}a{a.antenna}" for a, b in zip(blocks[0], two[0])
                                 if a.flags != b.flags) + " differ")
        elif name == "missed":
            # A1 at symbols 2, 4, ..., 12 of slot 0. Partition 6 gets bad parity on the
            # four words of the groups that start symbols 2 and 3, so the second
            # occasion's OCC_START replaces the first before a symbol start reaches it.
            # That partition sends occasions 1 to 5 and the others all six.
            bad = (symbol_start(2), symbol_start(3))
            part = 6
            count = symbol_start(12) + 288 + 2 * 2048 + 64 + 32 + 16
            records = []
            words, regs, entries, blocks, seq = build(8, 288, occ_field(2, 6, 1, 0), count,
                                                      damaged=((part,), bad), records=records)
            every = [(o, r, a) for o in range(6) for r in range(2) for a in range(4)]
            for p, sent in enumerate(blocks):
                listed = [(b.occasion, b.rep, b.antenna) for b in sent]
                if listed != (every[8:] if p == part else every):
                    raise SystemExit(f"the missed case sends {listed} in partition {p}")
            if any(r["arm_depth"] > 4 for r in records):
                raise SystemExit("the missed case holds more than four arms")
            damaged = ((part,), bad)
            print(f"{name}: partition {part} refuses " + " ".join(
                f"o{identity[0]}r{identity[1]}a{antenna}" for _, antenna, identity in records[part]["refused"]))
        elif name == "race":
            # Format 3 committed about 4,000 cycles before the sequencer's decision for
            # symbol 0 of slot 1, then FORMAT = 0 written around that decision. The
            # sequencer and the partitions must agree, so the occasion is sent whole as
            # format 3, which the case holds, or as format 0, in alt/expect.hex. The
            # model gives them from the write placed after the OCC_START and well
            # before the decision; the bench places it at the decision.
            count = SLOT + 6336 + 49152 + 256 + 32 + 16
            regs = [(top.nco_address(p, a), increments()[p][a]) for p in range(PARTITIONS) for a in range(4)]
            regs += [(top.CTRL, 1)]
            update = settings_writes(3, 6336, occ_field(0, 1, 1, 0), increments())[-3:] + [(top.COMMIT, 1)]
            decide_sample = SLOT - SYMBOL_LEN + 32
            update_word = 4 * decide_sample - 2 * 4000 // 9
            follow = [(top.FORMAT, 0)]
            outcomes = []
            for follow_word in (4 * decide_sample + 40, 4 * (decide_sample - 60)):
                outcomes.append(build(3, 6336, 0, count, update=update, update_word=update_word, follow=follow,
                                      follow_word=follow_word, sizes=(839,), regs=regs))
            words, regs, entries, blocks, seq = outcomes[0]
            alt_blocks, alt_seq = outcomes[1][3], outcomes[1][4]
            if [o.decide_sample for o in seq.occasions] != [decide_sample] or len(alt_seq.occasions) != 1:
                raise SystemExit("the race case places no occasion at symbol 0 of slot 1")
            for sent, code in ((blocks, 3), (alt_blocks, 0)):
                fmt = frontend.FORMATS[code]
                for p, part_blocks in enumerate(sent):
                    if sorted((b.rep, b.antenna) for b in part_blocks) != \
                            [(r, a) for r in range(fmt.reps) for a in range(4)] or any(b.flags for b in part_blocks):
                        raise SystemExit(f"the race case's format {code} outcome is not whole in partition {p}")
            commands = [min(job.start_cycle for job in run.jobs) + partition.COMMAND_LATENCY for run in (seq, alt_seq)]
            race = (expected_words(alt_blocks), commands)
            follow = (follow, 4 * decide_sample, 0)
            print(f"{name}: decision at stream word {4 * decide_sample}, first DFT_START of format 3 "
                  f"in cycle {commands[0]} and of format 0 in cycle {commands[1]}")
        else:
            raise SystemExit(f"unknown case {name}")
        expect = expected_words(blocks)
        write_case(out, name, words, regs, entries, expect, update, update_word, follow, release, drop, silent,
                   damaged, race, lanes2)
        counts = [len(b) for b in blocks]
        print(f"{name}: {len(words)} stream words, {len(seq.occasions)} occasions, "
              f"{sum(counts)} blocks ({counts[0]} per partition), {len(expect)} result words")
        if args.rounding is not None:
            write_scaler_errors(out / name, blocks, tally, args.rounding)


if __name__ == "__main__":
    main()
