#!/usr/bin/env python3

import argparse
import cmath
import random
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "model"))

import czt  # noqa: E402
import tables  # noqa: E402

RTL = [
    "rtl/common/prach_coef_pkg.sv",
    "rtl/part/engine_pkg.sv",
    "rtl/common/clk_gate.sv",
    "rtl/part/dft_ctrl.sv",
    "rtl/part/bank_xbar.sv",
    "rtl/part/bfly_lane.sv",
    "rtl/part/twiddle_rom.sv",
    "rtl/part/bank_ram.sv",
    "tb/models/fakeram_256x128.sv",
    "tb/models/ICGx1_ASAP7_75t_L.sv",
    "tests/unit/engine/engine_harness.sv",
    "tests/unit/engine/tb_engine.sv",
]

# kind (0 transform, 1 no descriptor, 2 cut by a reset, 3 preceded by a stray
# command, 4 preceded by a command refused while the result queue is full),
# antenna, ring pages, dropped, read after the last transform, event cycle
# (stray command or reset, from the previous or own start, or the cycles that
# the queue stays full), reset length, input. The traced first transform has
# every page in the group that its premultiply writes and its postmultiply
# reads; the others mix both groups. A job's pages are never those of the two
# jobs before it, whose blocks may still be read while it is loaded, nor those
# of a job read after the last transform.
def make_plan(n_points, lanes, rng):
    words = -(-n_points // 4)
    count = -(-words // 16)
    length = czt.schedule_figures(n_points, lanes)["T"]
    plan = [
        (0, 0, 0, 1, 0, 0, "random"),
        (0, 3, 0, 0, 0, 0, "tone"),
        (0, 0, 1, 0, 0, 0, None),
        (1, 2, 0, 0, 0, 0, None),
        (0, 1, 0, 0, 0, 0, "random"),
        (0, 2, 0, 0, 0, 0, "corner"),
        (0, 1, 0, 0, 0, 0, "random"),
        (3, 3, 0, 0, rng.randint(length // 3, length - 2), 0, "random"),
        (3, 2, 0, 0, length - 1, 0, "random"),
        (2, 1, 0, 0, rng.randint(length // 5, length - 2), rng.randint(1, 4), "random"),
        (0, 3, 0, 0, 0, 0, "random"),
        (4, 2, 0, 0, rng.randint(8, 40), 0, "random"),
        (0, 3, 0, 0, 0, 0, "random"),
    ]
    chains = []
    for number, (kind, antenna, _, late, *_rest) in enumerate(plan):
        if number == 0:
            pages = rng.sample(range(32, 64), count)
        else:
            kept = {p for chain in chains[-2:] for p in chain}
            kept |= {p for chain, entry in zip(chains, plan) if entry[3] for p in chain}
            pages = rng.sample([p for p in range(64) if p not in kept], count)
        chains.append(pages)
    return [(kind, antenna, pages, *rest) for (kind, antenna, *rest), pages in zip(plan, chains)]


def samples_for(kind, n_points, rng):
    if kind == "random":
        return [(rng.randint(-2**15, 2**15 - 1), rng.randint(-2**15, 2**15 - 1)) for _ in range(n_points)]
    if kind == "tone":
        bin_number = rng.randrange(n_points)
        values = []
        for n in range(n_points):
            z = 32767 * cmath.exp(2j * cmath.pi * bin_number * n / n_points)
            values.append((round(z.real), round(z.imag)))
        return values
    return [(-2**15, -2**15)] * n_points


def pack_word(values):
    word = 0
    for slot, (real, imag) in enumerate(values):
        word |= ((real & 0xFFFF) | ((imag & 0xFFFF) << 16)) << (32 * slot)
    return word


def ring_words(values):
    padded = list(values) + [(0, 0)] * (-len(values) % 4)
    return [pack_word(padded[4 * w:4 * w + 4]) for w in range(len(padded) // 4)]


def table_pairs(entries):
    words = tables.table_words(entries)
    return [(words[2 * k + 1] << 39) | words[2 * k] for k in range(len(words) // 2)]


def build(lanes, work):
    """Verilates the bench with LANES set in a copy of the package."""
    work.mkdir(parents=True, exist_ok=True)
    package = (ROOT / "rtl/common/prach_pkg.sv").read_text()
    package, count = re.subn(r"LANES = \d+;", f"LANES = {lanes};", package)
    if count != 1:
        raise RuntimeError("LANES not found in the package")
    (work / "prach_pkg.sv").write_text(package)
    command = ["verilator", "--binary", "--timing", "-j", "2", "--timescale", "1ps/100fs",
               "--x-assign", "unique", "--x-initial", "unique",
               "--top-module", "tb_engine", "-Mdir", str(work / "obj"), "-o", "tb_engine",
               str(work / "prach_pkg.sv")] + [str(ROOT / f) for f in RTL]
    subprocess.run(command, check=True, stdout=subprocess.DEVNULL)
    return work / "obj" / "tb_engine"


def write_case(case, plan, n_points, rng):
    case.mkdir(parents=True, exist_ok=True)
    chirp = tables.chirp(n_points) + [(0, 0)]
    spectrum, _ = tables.filter_spectrum(n_points)
    (case / "chirp.hex").write_text("".join(f"{p:020x}\n" for p in table_pairs(chirp)))
    (case / "filter.hex").write_text("".join(f"{p:020x}\n" for p in table_pairs(spectrum)))
    expected = {}
    lines = [f"{1 if n_points == 839 else 0} {len(plan)}"]
    for number, (kind, antenna, pages, dropped, late, event, span, data) in enumerate(plan):
        padded = pages + [0] * (14 - len(pages))
        lines.append(f"{kind} {antenna} {dropped} {late} {event} {span} " + " ".join(str(p) for p in padded))
        if data is None:
            continue
        values = samples_for(data, n_points, rng)
        (case / f"ring_{number}.hex").write_text("".join(f"{w:032x}\n" for w in ring_words(values)))
        bins, exponent = czt.transform(values, n_points)
        expected[number] = (ring_words(bins), exponent)
    (case / "plan.txt").write_text("\n".join(lines) + "\n")
    return expected


def check_accesses(antenna, pages, reads, writes, n_points, lanes):
    """Checks one transform's bank accesses phase by phase."""
    failures = []
    own_group = antenna >> 1
    size = tables.SIZES[n_points]
    ring_words = -(-n_points // 4)
    starts, total = czt.schedule_starts(n_points, lanes)
    bounds = starts + [total]
    phases = czt.phase_plan(n_points)

    def ring_address(word):
        page = pages[word // 16]
        word %= 16
        return ((page >> 5) << 10) | ((word & 3) << 8) | ((page & 31) << 2) | (word >> 2)

    def work_address(group, word):
        return (group << 10) | ((word & 3) << 8) | 128 | (word >> 2)

    read_cycles = {cycle: address for cycle, address in reads}
    for cycle, address in writes:
        if cycle in read_cycles and read_cycles[cycle] >> 8 == address >> 8:
            failures.append(f"cycle {cycle}: engine reads and writes bank {address >> 8}")
    for number, (name, *_rest) in enumerate(phases):
        first, last = bounds[number], bounds[number + 1]
        read_group = own_group ^ (number & 1)
        write_group = 1 - read_group
        if name == "premultiply":
            targets = [work_address(write_group, w) for w in range(ring_words)]
            sources = {ring_address(w) for w in range(ring_words)}
        elif name == "postmultiply":
            targets = [ring_address(w) for w in range(ring_words)]
            sources = {work_address(read_group, w) for w in range(ring_words)}
        else:
            targets = [work_address(write_group, w) for w in range(size // 4)]
            sources = {work_address(read_group, w) for w in range(size // 4)}
        written = sorted(a for c, a in writes if first <= c < last)
        if written != sorted(targets):
            failures.append(f"{name}: {len(written)} writes do not cover its {len(targets)} target words once each")
        stray = [a for c, a in reads if first <= c < last and a not in sources]
        if stray:
            failures.append(f"{name}: {len(stray)} reads outside its source words")
    return failures


def check(case, plan, n_points, expected, lanes):
    """Returns a list of failure messages."""
    failures = []
    reads = {}
    writes = {}
    jobs = {}
    words = {}
    overruns = []
    pops = []
    starts = {}
    strays = {}
    busy_strays = {}
    resets = []
    held = {}
    busy = []
    schedule = None
    waits = [0, 0, 0]
    idle = None
    gate_edges = []
    for line in (case / "result.txt").read_text().split("\n"):
        fields = line.split()
        if not fields:
            continue
        values = [int(f) for f in fields[1:]] if fields[0] != "word" else []
        if fields[0] == "job":
            jobs[values[0]] = values[1:]
        elif fields[0] == "word":
            words.setdefault(int(fields[1]), []).append(int(fields[2], 16))
        elif fields[0] == "overrun":
            overruns.append(values[0])
        elif fields[0] == "pop":
            pops.append(tuple(values))
        elif fields[0] == "start":
            starts[values[0]] = values[1]
        elif fields[0] == "stray":
            strays[values[0]] = values[1]
        elif fields[0] == "busy_stray":
            busy_strays[values[0]] = values[1]
        elif fields[0] == "reset":
            resets.append(tuple(values))
        elif fields[0] == "held":
            held[values[0]] = values[1:]
        elif fields[0] == "busy":
            busy.append(values)
        elif fields[0] in ("rd", "wr"):
            target = reads if fields[0] == "rd" else writes
            target.setdefault(values[0], []).append((values[1], values[2]))
        elif fields[0] == "waits":
            waits = values
        elif fields[0] == "idle":
            idle = values
        elif fields[0] == "schedule":
            schedule = values
        elif fields[0] == "reset_edges":
            gate_edges = values

    figures = czt.schedule_figures(n_points, lanes)
    if schedule != [figures["S_filt"], figures["S_post"], figures["T"]]:
        failures.append(f"schedule {schedule} differs from the model's {figures}")
    length = figures["T"]

    # accesses of the first transform and of the one after the reset
    traced = [0] + [n + 1 for n, p in enumerate(plan) if p[0] == 2]
    for number in traced:
        if number not in reads:
            failures.append(f"job {number}: no accesses traced")
            continue
        for message in check_accesses(plan[number][1], plan[number][2], reads[number], writes.get(number, []),
                                      n_points, lanes):
            failures.append(f"job {number}: {message}")
    if waits[0] == 0 or waits[1] == 0:
        failures.append(f"capture and result ports never waited for the engine ({waits})")

    # blocks, each in the cycle after the transform's length
    producing = [n for n, p in enumerate(plan) if p[0] in (0, 3, 4) and p[3] == 0]
    if sorted(jobs) != producing:
        failures.append(f"blocks for jobs {sorted(jobs)}, expected {producing}")
    for number in producing:
        _, antenna, pages, _, _, _, _, _ = plan[number]
        want_words, want_exp = expected[number]
        if number not in jobs:
            continue
        ant, first, long_size, occ, rep, exp, cycle = jobs[number]
        want = [antenna, pages[0], int(n_points == 839), (number * 17 + 3) & 255, number & 15, want_exp,
                starts[number] + length]
        got = [ant, first, long_size, occ, rep, exp, cycle]
        if got != want:
            failures.append(f"job {number}: fields {got}, expected {want}")
        got_words = words.get(number, [])
        if got_words != want_words:
            bad = [w for w in range(len(want_words)) if w >= len(got_words) or got_words[w] != want_words[w]]
            failures.append(f"job {number}: {len(bad)} of {len(want_words)} words differ, first at word {bad[:1]}")

    # A command with no repetition, one sent into a running transform or
    # while a discarded repetition's pages go back, or one that meets a full
    # result queue is refused. Only the last takes a repetition, to discard it.
    want_overruns = sorted([starts[n] + 1 for n, p in enumerate(plan) if p[0] == 1]
                           + [strays[n] + 1 for n, p in enumerate(plan) if p[0] == 3]
                           + [held[n][0] + 1 for n, p in enumerate(plan) if p[0] == 4 and n in held]
                           + [busy_strays[n] + 1 for n, p in enumerate(plan) if p[0] == 4 and n in busy_strays])
    if sorted(overruns) != want_overruns:
        failures.append(f"overrun pulses in cycles {sorted(overruns)}, expected {want_overruns}")
    want_pops = []
    for n, p in enumerate(plan):
        if p[0] == 4 and n in held:
            want_pops.append((p[1], held[n][0] + 1, 1))
        if p[0] != 1:
            want_pops.append((p[1], starts[n] + 1, 0))
    if pops != want_pops:
        failures.append(f"descriptor pops {pops}, expected {want_pops}")
    for number in [n for n, p in enumerate(plan) if p[0] == 4]:
        if number not in held or number not in busy_strays:
            failures.append(f"job {number}: the full queue was never held")
            continue
        cycle, accesses, held_pops, active = held[number]
        if accesses or held_pops != 1 or active:
            failures.append(f"job {number}: {accesses} bank accesses, {held_pops} pops and clock enable "
                            f"{active} while the result queue was full")
        if starts[number] != cycle + plan[number][5]:
            failures.append(f"job {number}: started in cycle {starts[number]}, expected {cycle + plan[number][5]}")

    # the reset cut the transform, and the engine was idle with its clocks
    # stopped after it and after the last transform
    want_resets = [n for n, p in enumerate(plan) if p[0] == 2]
    if [r[0] for r in resets] != want_resets:
        failures.append(f"resets {resets}, expected during jobs {want_resets}")
    for number, cycle, span in resets:
        if not starts[number] < cycle < starts[number] + length:
            failures.append(f"reset at cycle {cycle} is outside job {number}")
    if busy:
        failures.append(f"{len(busy)} cycles of activity while idle, first {busy[0]}")
    if idle is None or idle[0] < 100 or any(idle[1:]):
        failures.append(f"idle cycles and gated clock edges in them: {idle}")
    failures += check_gate_edges(gate_edges)
    return failures


def check_gate_edges(gate_edges):
    """Every gated clock must run through every cycle of reset."""
    if len(gate_edges) < 2 or gate_edges[0] == 0:
        return ["no gated clock edges counted in reset"]
    closed = [gate for gate, edges in enumerate(gate_edges[1:]) if edges != gate_edges[0]]
    if closed:
        return [f"gated clocks {closed} missed some of the {gate_edges[0]} reset edges: {gate_edges[1:]}"]
    return []


def check_powerup(binary, case, seed, runs=16):
    """Resets from random states and checks that the engine is then idle."""
    failures = []
    for run in range(runs):
        state_seed = seed * runs + run
        status = subprocess.run([str(binary), f"+dir={case}", f"+verilator+seed+{state_seed}",
                                 "+verilator+rand+reset+2", "+powerup"],
                                stdout=subprocess.DEVNULL, stderr=subprocess.STDOUT, cwd=case).returncode
        lines = (case / "powerup.txt").read_text().split("\n") if status == 0 else []
        busy = [line for line in lines if line.startswith("busy")]
        idle = [line.split()[1:] for line in lines if line.startswith("idle")]
        edges = [[int(f) for f in line.split()[1:]] for line in lines if line.startswith("reset_edges")]
        gates = check_gate_edges(edges[0] if edges else [])
        if status != 0 or busy or not idle or any(int(f) for f in idle[0][1:]) or gates:
            failures.append(f"reset from random state {state_seed}: {busy[:1] or gates or idle or 'no result'}")
    return failures


def main():
    parser = argparse.ArgumentParser(description="DFT engine unit test against the reference model")
    parser.add_argument("--lanes", type=int, nargs="+", default=[2, 1])
    parser.add_argument("--sizes", type=int, nargs="+", default=[839, 139])
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--work", type=Path, default=ROOT / "build" / "engine")
    args = parser.parse_args()

    passed = 0
    failed = 0
    for lanes in args.lanes:
        binary = build(lanes, args.work / f"lanes{lanes}")
        for n_points in args.sizes:
            case = args.work / f"lanes{lanes}_n{n_points}"
            if case.exists():
                shutil.rmtree(case)
            rng = random.Random(args.seed * 7919 + n_points * 10 + lanes)
            plan = make_plan(n_points, lanes, rng)
            expected = write_case(case, plan, n_points, rng)
            # Every run starts from its own random state, which shows a flop
            # that misses the reset behind a closed clock gate.
            log = case / "sim.log"
            state_seed = args.seed * 100 + lanes * 10 + int(n_points == 839)
            with open(log, "w") as handle:
                status = subprocess.run([str(binary), f"+dir={case}", f"+verilator+seed+{state_seed}",
                                         "+verilator+rand+reset+2"],
                                        stdout=handle, stderr=subprocess.STDOUT, cwd=case).returncode
            if status != 0:
                failures = [f"simulation stopped: {log.read_text().strip().splitlines()[-1:]}"]
            else:
                failures = check(case, plan, n_points, expected, lanes)
            failures += check_powerup(binary, case, args.seed * 100 + lanes * 10 + int(n_points == 839))
            name = f"LANES={lanes} N={n_points}"
            if failures:
                failed += 1
                print(f"FAIL {name}")
                for message in failures:
                    print(f"  {message}")
            else:
                passed += 1
                print(f"ok   {name}")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
