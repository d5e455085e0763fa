#!/usr/bin/env python3
import argparse
import pathlib
import random
import sys

ROOT = pathlib.Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "model"))

import czt  # noqa: E402
import frontend  # noqa: E402
import tables  # noqa: E402

FORMAT = 8
CP_LEN = 288
SYMBOL = 2192
FIRST_START = 100        # sample instant of the first symbol start
ARM_SAMPLES = (40, FIRST_START + SYMBOL + 32)   # OCC_START goes out while these instants stream
STREAM_SAMPLES = (4700, 9100)                   # for one and for two occasions
LATE_SHIFT = 200         # samples by which --late moves the second symbol start
AMPLITUDE = 6000


def stream_words(rng, occasions, late=False, missed=False):
    """With late the second symbol start is marked LATE_SHIFT samples late, so
    that the second occasion's window opens while the first one's second
    repetition is taken. With missed the groups of the first two symbol
    starts have bad parity, so the first arm is replaced before its window
    opens."""
    starts = {FIRST_START + k * SYMBOL for k in range(STREAM_SAMPLES[occasions - 1] // SYMBOL + 1)}
    if late:
        starts = {n + LATE_SHIFT if n == FIRST_START + SYMBOL else n for n in starts}
    bad = {FIRST_START, FIRST_START + SYMBOL} if missed else set()
    words = []
    for instant in range(STREAM_SAMPLES[occasions - 1]):
        for antenna in range(4):
            i = rng.randint(-AMPLITUDE, AMPLITUDE)
            q = rng.randint(-AMPLITUDE, AMPLITUDE)
            words.append(frontend.make_word(i, q, antenna, symbol_start=instant in starts and antenna == 0,
                                            bad_parity=instant in bad))
    return words


def expected_blocks(words, increments, arms):
    """Blocks in command order, and each antenna's ring words in capture order."""
    fmt = frontend.FORMATS[FORMAT]
    stream = frontend.parse_stream(words)
    blocks = []
    ring = [[] for _ in range(4)]
    for arm in arms:
        _, indices = frontend.symbol_start_after(stream, arm * 4 + 3)
        reps = []
        for antenna in range(4):
            u, _ = frontend.window(stream, antenna, indices[antenna], fmt, CP_LEN, False)
            reps.append(frontend.antenna_chain(u, fmt, increments[antenna]))
            for samples in reps[antenna]:
                ring[antenna] += frontend.rep_words(samples)
        for rep in range(fmt.reps):
            for antenna in range(4):
                bins, exponent = czt.transform(reps[antenna][rep], fmt.n_points)
                blocks.append((antenna, rep, exponent, bins))
    return blocks, ring


def main():
    parser = argparse.ArgumentParser(
        description="Stimulus and expected blocks of the partition smoke test (format A1, one or two occasions).")
    parser.add_argument("out", type=pathlib.Path)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--occasions", type=int, choices=(1, 2), default=1)
    parser.add_argument("--late", action="store_true", help="mark the second symbol start late")
    parser.add_argument("--missed", action="store_true", help="bad parity on the first two symbol starts")
    args = parser.parse_args()
    args.out.mkdir(parents=True, exist_ok=True)
    rng = random.Random(args.seed)

    increments = [rng.randrange(1 << 24) for _ in range(4)]
    words = stream_words(rng, args.occasions, args.late, args.missed)
    # a replaced arm has no window, so only the second arm's blocks are due
    arms = ARM_SAMPLES[1:2] if args.missed else ARM_SAMPLES[:args.occasions]
    blocks, ring = expected_blocks(words, increments, arms)

    chirp, spectrum, _, _, _ = czt.engine_tables(139)
    chirp_words = tables.table_words([tuple(int(v) for v in e) for e in chirp])
    filter_words = tables.table_words([tuple(int(v) for v in e) for e in spectrum])

    with open(args.out / "stream.hex", "w") as f:
        f.writelines(f"{w:09x}\n" for w in words)
    with open(args.out / "chirp.hex", "w") as f:
        f.writelines(f"{w:010x}\n" for w in chirp_words)
    with open(args.out / "filter.hex", "w") as f:
        f.writelines(f"{w:010x}\n" for w in filter_words)
    with open(args.out / "settings.hex", "w") as f:
        f.write(f"{FORMAT:08x}\n{CP_LEN:08x}\n")
        f.writelines(f"{inc:08x}\n" for inc in increments)
        f.writelines(f"{arm if n < args.occasions else 0:08x}\n" for n, arm in enumerate(ARM_SAMPLES))
        f.write(f"{len(words):08x}\n")
    with open(args.out / "ring.hex", "w") as f:
        for antenna in range(4):
            f.writelines(f"{value:032x}\n" for value in ring[antenna])
    with open(args.out / "expect.hex", "w") as f:
        for antenna, rep, exponent, bins in blocks:
            f.write(f"{(antenna << 16) | (rep << 8) | exponent:016x}\n")
            padded = bins + [(0, 0)]
            for j in range(0, len(padded), 2):
                word = 0
                for half, (i, q) in enumerate(padded[j:j + 2]):
                    word |= ((i & 0xFFFF) | ((q & 0xFFFF) << 16)) << (32 * half)
                f.write(f"{word:016x}\n")
    print(f"{len(words)} words, {len(blocks)} blocks")


if __name__ == "__main__":
    main()
