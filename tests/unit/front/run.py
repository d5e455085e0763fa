#!/usr/bin/env python3
import argparse
import random
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "model"))

import frontend  # noqa: E402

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

def expected(words, arms, rel_delay):
    stream = frontend.parse_stream(words)
    writes = [[] for _ in range(4)]
    descriptors = [[] for _ in range(4)]
    pointer = [0] * 4
    older = [0] * 4
    drops = 0
    for number, (arm_word, code, prefix, long_prefix, increments) in enumerate(arms):
        fmt = frontend.FORMATS[code]
        # an arm is seen by groups whose antenna-0 word is at most three words older
        start = frontend.symbol_start_after(stream, arm_word - 4)
        if start is None:
            raise ValueError("no symbol start for occasion %d" % number)
        _, indices = start
        for antenna in range(4):
            u, _ = frontend.window(stream, antenna, indices[antenna], fmt, prefix, long_prefix)
            reps = frontend.antenna_chain(u, fmt, increments[antenna])
            for rep, samples in enumerate(reps):
                words_of_rep = frontend.rep_words(samples)
                dropped = False
                for offset, value in enumerate(words_of_rep):
                    if older[antenna] + offset >= frontend.RING_WORDS:
                        dropped = True
                        break
                    writes[antenna].append(((pointer[antenna] + offset) % frontend.RING_WORDS, value))
                descriptors[antenna].append((pointer[antenna], int(fmt.n_points == 839), number % 256, rep,
                                             int(dropped)))
                if dropped:
                    drops += 1
                    continue
                pointer[antenna] = (pointer[antenna] + len(words_of_rep)) % frontend.RING_WORDS
                if rel_delay == NEVER:
                    older[antenna] += len(words_of_rep)
    errors = {"P": len(stream.parity_errors), "S": len(stream.sequence_errors), "D": drops}
    return writes, descriptors, errors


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
    writes = [[] for _ in range(4)]
    descriptors = [[] for _ in range(4)]
    errors = {"P": 0, "S": 0, "D": 0}
    for line in out.read_text().splitlines():
        fields = line.split()
        if fields[0] == "W":
            address = int(fields[2], 16)
            value = int(fields[3], 16)
            antenna = ((address >> 10) & 1) * 2 + ((address >> 6) & 1)
            bank = (address >> 8) & 3
            row = address & 0xFF
            if row & 0x80:
                raise ValueError("ring write outside the ring rows: %03x" % address)
            writes[antenna].append((((row & 63) << 2) | bank, value))
        elif fields[0] == "D":
            antenna, start, long_size, occ, rep, dropped = (int(x) for x in fields[2:8])
            descriptors[antenna].append((start, long_size, occ, rep, dropped))
        elif fields[0] == "E":
            errors[fields[1]] += 1
    return writes, descriptors, errors


def compare(name, got, want):
    failures = 0
    got_writes, got_descriptors, got_errors = got
    want_writes, want_descriptors, want_errors = want
    for antenna in range(4):
        if got_writes[antenna] != want_writes[antenna]:
            failures += 1
            print("%s: antenna %d writes differ (%d written, %d expected)"
                  % (name, antenna, len(got_writes[antenna]), len(want_writes[antenna])))
            for index, (g, w) in enumerate(zip(got_writes[antenna], want_writes[antenna])):
                if g != w:
                    print("  first difference at write %d:" % index)
                    print("    got  %02x %s" % (g[0], frontend.unpack_word(g[1])))
                    print("    want %02x %s" % (w[0], frontend.unpack_word(w[1])))
                    break
        if got_descriptors[antenna] != want_descriptors[antenna]:
            failures += 1
            print("%s: antenna %d descriptors differ" % (name, antenna))
            print("    got  %s" % got_descriptors[antenna])
            print("    want %s" % want_descriptors[antenna])
    if got_errors != want_errors:
        failures += 1
        print("%s: error pulses %s, expected %s" % (name, got_errors, want_errors))
    words = sum(len(w) for w in want_writes)
    reps = sum(len(d) for d in want_descriptors)
    print("%s: %s (%d words, %d repetitions, errors %s)" % (name, "PASS" if not failures else "FAIL", words,
                                                             reps, want_errors))
    return failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("cases", nargs="*", default=list(CASES))
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    BUILD.mkdir(parents=True, exist_ok=True)
    binary = build()
    failures = 0
    for name in args.cases:
        case = CASES[name]
        rng = random.Random("%s-%d" % (name, args.seed))
        words, arms = stream_words(case, rng)
        want = expected(words, arms, case["rel_delay"])
        got = simulate(binary, name, words, arms, case["rel_delay"], args.seed)
        failures += compare(name, got, want)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
