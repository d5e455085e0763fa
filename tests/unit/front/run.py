#!/usr/bin/env python3
import argparse
import random
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "model"))

import frontend  # noqa: E402
import partition  # noqa: E402

BUILD = ROOT / "build" / "front"
SOURCES = [
    "rtl/common/prach_pkg.sv",
    "rtl/common/prach_coef_pkg.sv",
    "tb/models/fakeregfile_128x64.sv",
    "rtl/part/hist_ram.sv",
    "rtl/part/front_mul.sv",
    "rtl/part/smp_in.sv",
    "rtl/part/cp_strip.sv",
    "rtl/part/nco_mixer.sv",
    "rtl/part/decim_chain.sv",
    "rtl/part/capture_wr.sv",
    "tests/unit/front/front_chain.sv",
    "tests/unit/front/front_tb.sv",
]
SYMBOL = 2192
LONG_SYMBOL = 2224
NEVER = 0

# TEST CASES
# Occasions are (arm group, format, prefix, long prefix). Symbol starts are
# listed by group, each with the antennas whose words carry the bit and the
# antennas whose word has bad parity. As from the sequencer, a second arm comes
# 32 groups after the start of the symbol before its occasion, once the
# previous occasion's repetitions have ended.
CASES = {
    "a1": dict(
        occasions=[(20, 8, 288, False), (150 + 2 * SYMBOL + 32, 8, 288, True)],
        starts=[(50, [2], [2]), (150, [2], [])] + [(150 + k * SYMBOL, [0], []) for k in range(1, 4)],
        parity_errors=12,
        wrong_tags=[(2000, 1, 3)],
        rel_delay=20,
    ),
    "fmt3": dict(
        occasions=[(10, 3, 6336, False)],
        starts=[(40, [0, 1, 2, 3], [])] + [(40 + k * SYMBOL, [1], []) for k in range(1, 26)],
        parity_errors=20,
        wrong_tags=[(30000, 2, 0)],
        rel_delay=20,
    ),
    "fmt0": dict(
        occasions=[(10, 0, 6336, False)],
        starts=[(60, [3], [])] + [(60 + k * SYMBOL, [0], []) for k in range(1, 26)],
        parity_errors=20,
        wrong_tags=[],
        rel_delay=20,
    ),
    "fmt1": dict(
        occasions=[(10, 1, 42048, False)],
        starts=[(40, [2], [])] + [(40 + k * SYMBOL, [0, 3], []) for k in range(1, 66)],
        parity_errors=20,
        wrong_tags=[],
        rel_delay=20,
    ),
    "back": dict(
        occasions=[(40, 8, 288, True), (100 + LONG_SYMBOL + 32, 8, 288, False),
                   (100 + LONG_SYMBOL + 2 * SYMBOL + 32, 8, 288, False)],
        starts=[(100, [0], []), (100 + LONG_SYMBOL, [1, 3], [])]
        + [(100 + LONG_SYMBOL + k * SYMBOL, [0], []) for k in range(1, 8)],
        parity_errors=12,
        wrong_tags=[],
        rel_delay=20,
    ),
    "drop": dict(
        occasions=[(10, 12, 936, False), (40 + 11 * SYMBOL + 32, 8, 288, True)],
        starts=[(40, [0], [])] + [(40 + k * SYMBOL, [0], []) for k in range(1, 16)],
        parity_errors=0,
        wrong_tags=[],
        rel_delay=NEVER,
    ),
}


def stream_words(case, rng):
    """Stream words, arm word numbers and the settings of each arm."""
    last_group = 0
    for group, code, prefix, long_prefix in case["occasions"]:
        fmt = frontend.FORMATS[code]
        span = prefix + 32 + fmt.reps * fmt.rep_len + fmt.tail
        last_group = max(last_group, group) + SYMBOL * 2 + span
    groups = last_group + 200
    starts = {group: (set(marked), set(bad)) for group, marked, bad in case["starts"]}
    wrong = {(group, antenna): tag for group, antenna, tag in case["wrong_tags"]}

    # noise plus a slow tone, so the mixer output moves through every quadrant
    words = []
    phase = [rng.random() for _ in range(4)]
    for group in range(groups):
        marked, bad = starts.get(group, (set(), set()))
        for antenna in range(4):
            phase[antenna] += 0.0013 * (antenna + 1)
            level = 12000 if antenna % 2 else 26000
            real = int(level * _cos(phase[antenna])) + rng.randint(-4000, 4000)
            imag = int(level * _cos(phase[antenna] - 0.25)) + rng.randint(-4000, 4000)
            real = max(-32768, min(32767, real))
            imag = max(-32768, min(32767, imag))
            tag = wrong.get((group, antenna), antenna)
            words.append(frontend.make_word(real, imag, tag, antenna in marked, antenna in bad))

    # scattered parity errors away from the symbol-start groups
    protected = {4 * group + a for group in starts for a in range(4)}
    protected |= {4 * group + a for group, _, _ in case["wrong_tags"] for a in range(4)}
    for _ in range(case["parity_errors"]):
        number = rng.randrange(4, len(words))
        while number in protected:
            number = rng.randrange(4, len(words))
        words[number] ^= 1 << 35
        protected.add(number)

    arms = []
    for group, code, prefix, long_prefix in case["occasions"]:
        increments = [rng.randrange(1 << 24) for _ in range(4)]
        arms.append((4 * group, code, prefix, long_prefix, increments))
    return words, arms


def _cos(turns):
    import math
    return math.cos(2 * math.pi * turns)


# EXPECTED RESULT

def expected(words, arms):
    """Each antenna's repetitions in order, as (long, occasion, repetition, ring words), and the error pulses.

    The bench pops every descriptor at once, so only the pool can drop a
    repetition here. Which one it drops once the pool runs dry depends on the
    cycles in which the antennas ask for pages, so the comparison checks the
    drop rule against the pages in use instead of predicting the drops.
    """
    stream = frontend.parse_stream(words)
    reps = [[] for _ in range(4)]
    for number, (arm_word, code, prefix, long_prefix, increments) in enumerate(arms):
        fmt = frontend.FORMATS[code]
        # an arm is seen by groups whose antenna-0 word is at most three words older
        start = frontend.symbol_start_after(stream, arm_word - 4)
        if start is None:
            raise ValueError("no symbol start for occasion %d" % number)
        _, indices = start
        for antenna in range(4):
            u, _ = frontend.window(stream, antenna, indices[antenna], fmt, prefix, long_prefix)
            for rep, samples in enumerate(frontend.antenna_chain(u, fmt, increments[antenna])):
                reps[antenna].append((int(fmt.n_points == 839), number % 256, rep, frontend.rep_words(samples)))
    errors = {"P": len(stream.parity_errors), "S": len(stream.sequence_errors)}
    return reps, errors


# SIMULATION

def build():
    obj = BUILD / "obj"
    command = ["verilator", "--binary", "--timing", "-j", "2", "-Wno-fatal", "--top-module", "front_tb",
               "--Mdir", str(obj), "-o", "front_tb"] + [str(ROOT / source) for source in SOURCES]
    subprocess.run(command, check=True, cwd=BUILD, stdout=subprocess.DEVNULL)
    return obj / "front_tb"


def simulate(binary, name, words, arms, rel_delay, seed):
    stim = BUILD / (name + ".hex")
    arm_file = BUILD / (name + ".arms")
    out = BUILD / (name + ".out")
    stim.write_text("".join("%09x\n" % word for word in words))
    arm_file.write_text("".join("%d %d %d %d %s\n" % (word, code, prefix, int(long_prefix),
                                                      " ".join(str(x) for x in increments))
                                for word, code, prefix, long_prefix, increments in arms))
    subprocess.run([str(binary), "+stim=" + str(stim), "+arms=" + str(arm_file), "+out=" + str(out),
                    "+words=%d" % len(words), "+rel_delay=%d" % rel_delay, "+verilator+seed+%d" % seed],
                   check=True, cwd=BUILD, stdout=subprocess.DEVNULL)
    log = []
    errors = {"P": 0, "S": 0, "D": 0}
    for line in out.read_text().splitlines():
        fields = line.split()
        if fields[0] == "W":
            address = int(fields[3], 16)
            if address & 0x80:
                raise ValueError("ring write outside the ring rows: %03x" % address)
            page = ((address >> 10) << 5) | ((address >> 2) & 31)
            word = ((address & 3) << 2) | ((address >> 8) & 3)
            log.append((int(fields[1]), "W", int(fields[2]), page, word, int(fields[4], 16)))
        elif fields[0] == "D":
            log.append((int(fields[1]), "D", *(int(x) for x in fields[2:8])))
        elif fields[0] in ("R", "F", "C"):
            log.append((int(fields[1]), fields[0], int(fields[2])))
        elif fields[0] == "T":
            log.append((int(fields[1]), "T", int(fields[2]), int(fields[3])))
        elif fields[0] == "E":
            errors[fields[1]] += 1
    return log, errors


def compare(name, got, want, drops):
    """Checks the log against the repetitions and the drop rule.

    Every page taken must be free, and a repetition may be cut only when no
    page is free. Pages returned in a cycle are free from the next one. Each
    repetition must write its words in order on its own pages, 16 to a page,
    up to its end or its cut, and its descriptor must follow.
    """
    failures = []
    log, got_errors = got
    want_reps, want_errors = want
    free = set(range(frontend.POOL_PAGES))
    returned = []
    state = [dict(index=0, written=0, pages=[], cut=False) for _ in range(4)]
    cuts = 0

    def current(antenna):
        s = state[antenna]
        return want_reps[antenna][s["index"]] if s["index"] < len(want_reps[antenna]) else None

    for entry in sorted(log, key=lambda e: (e[0], e[1] in ("R", "F"))):
        cycle, kind = entry[0], entry[1]
        if returned and returned[0][0] < cycle:
            free.update(page for when, page in returned if when < cycle)
            returned = [(when, page) for when, page in returned if when >= cycle]
        if kind in ("R", "F"):
            if entry[2] in free or entry[2] in (page for _, page in returned):
                failures.append("page %d returned while free (%s at cycle %d)" % (entry[2], kind, cycle))
            returned.append((cycle, entry[2]))
            continue
        antenna = entry[2]
        s = state[antenna]
        rep = current(antenna)
        if rep is None:
            failures.append("antenna %d: %s at cycle %d after its last repetition" % (antenna, kind, cycle))
            continue
        if kind == "T":
            if entry[3] not in free:
                failures.append("antenna %d takes page %d at cycle %d, which is not free" % (antenna, entry[3], cycle))
            if s["written"] != frontend.PAGE_WORDS * len(s["pages"]) or s["cut"]:
                failures.append("antenna %d takes a page at word %d" % (antenna, s["written"]))
            free.discard(entry[3])
            s["pages"].append(entry[3])
        elif kind == "C":
            cuts += 1
            s["cut"] = True
            if free:
                failures.append("antenna %d cut at cycle %d with %d pages free" % (antenna, cycle, len(free)))
        elif kind == "W":
            _, _, _, page, word, value = entry
            x = s["written"]
            if x >= len(rep[3]) or x // frontend.PAGE_WORDS >= len(s["pages"]):
                failures.append("antenna %d word %d written without its page" % (antenna, x))
                continue
            if page != s["pages"][x // frontend.PAGE_WORDS] or word != x % frontend.PAGE_WORDS \
                    or value != rep[3][x]:
                failures.append("antenna %d repetition %d word %d: page %d word %d, %s, expected page %d, %s"
                                % (antenna, rep[2], x, page, word, frontend.unpack_word(value),
                                   s["pages"][x // frontend.PAGE_WORDS], frontend.unpack_word(rep[3][x])))
            s["written"] += 1
        else:
            _, _, _, page, long_size, occ, rep_number, dropped = entry
            complete = s["written"] == len(rep[3])
            if [long_size, occ, rep_number] != list(rep[:3]) or dropped != int(s["cut"]) \
                    or (not dropped and (not complete or page != s["pages"][0])):
                failures.append("antenna %d descriptor %s on page %d, expected %s, %s, %d of %d words"
                                % (antenna, [long_size, occ, rep_number, dropped], page, list(rep[:3]),
                                   "cut" if s["cut"] else "whole", s["written"], len(rep[3])))
            state[antenna] = dict(index=s["index"] + 1, written=0, pages=[], cut=False)
    for antenna in range(4):
        if state[antenna]["index"] != len(want_reps[antenna]):
            failures.append("antenna %d: %d descriptors, %d expected" % (antenna, state[antenna]["index"],
                                                                         len(want_reps[antenna])))
    if dict(got_errors, D=0) != dict(want_errors, D=0) or got_errors["D"] != cuts:
        failures.append("error pulses %s, expected %s and %d drops" % (got_errors, want_errors, cuts))
    if (cuts > 0) != drops:
        failures.append("%d repetitions cut, %s expected" % (cuts, "some" if drops else "none"))
    for message in failures[:12]:
        print("%s: %s" % (name, message))
    words = sum(len(r[3]) for reps in want_reps for r in reps)
    print("%s: %s (%d words, %d repetitions, %d cut, errors %s)"
          % (name, "PASS" if not failures else "FAIL", words, sum(len(r) for r in want_reps), cuts, got_errors))
    return len(failures)


def main():
    global BUILD
    parser = argparse.ArgumentParser()
    parser.add_argument("cases", nargs="*", default=list(CASES))
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--work", type=Path, default=BUILD, help="build folder")
    args = parser.parse_args()
    BUILD = args.work.resolve()
    BUILD.mkdir(parents=True, exist_ok=True)
    binary = build()
    failures = 0
    for name in args.cases:
        case = CASES[name]
        rng = random.Random("%s-%d" % (name, args.seed))
        words, arms = stream_words(case, rng)
        want = expected(words, arms)
        got = simulate(binary, name, words, arms, case["rel_delay"], args.seed)
        failures += compare(name, got, want, case["rel_delay"] == NEVER)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
