#!/usr/bin/env python3
import argparse
import pathlib
import re
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[3]
BUILD = ROOT / "build" / "part"
HERE = ROOT / "tests" / "unit" / "part"

PARTITION = (
    ["rtl/common/prach_coef_pkg.sv", "rtl/part/engine_pkg.sv", "rtl/common/clk_gate.sv",
     "rtl/common/sync_cell.sv"]
    + sorted(str(p.relative_to(ROOT)) for p in (ROOT / "rtl" / "part").glob("*.sv")
             if p.name != "engine_pkg.sv")
    + sorted(str(p.relative_to(ROOT)) for p in (ROOT / "tb" / "models").glob("*.sv"))
)

BENCHES = {
    "part_cfg": ["rtl/part/part_cfg.sv"],
    "result_out": ["rtl/part/result_out.sv"],
    "prach_part": PARTITION,
}

# Runs of a bench with other stimulus: the bench, the stimulus options and the plusargs.
VARIANTS = {
    "prach_part_refuse": ("prach_part", ["--occasions", "2"], ["+refuse"]),
    "prach_part_owe": ("prach_part", [], ["+owe"]),
    "prach_part_mismatch": ("prach_part", [], ["+mismatch"]),
    "prach_part_flush": ("prach_part", ["--occasions", "2"], ["+flush"]),
    "prach_part_cut": ("prach_part", ["--occasions", "2", "--late"], ["+cut"]),
    "prach_part_replace": ("prach_part", ["--occasions", "2", "--missed"], ["+replace"]),
}

VERILATOR_FLAGS = [
    "--binary", "--timing", "-j", "2", "--timescale", "1ns/1ps",
    "-Wno-fatal", "-Wno-INITIALDLY", "-Wno-UNUSEDPARAM",
]


def package(lanes):
    """The shared package, or a copy in the build folder with another LANES."""
    source = ROOT / "rtl" / "common" / "prach_pkg.sv"
    if lanes is None:
        return source
    copy = BUILD / f"lanes{lanes}" / "prach_pkg.sv"
    copy.parent.mkdir(parents=True, exist_ok=True)
    text = re.sub(r"LANES = \d+;", f"LANES = {lanes};", source.read_text())
    copy.write_text(text)
    return copy


def build(name, lanes):
    top = f"tb_{name}"
    sources = [str(package(lanes))]
    sources += [str(ROOT / f) for f in BENCHES[name]]
    sources.append(str(HERE / f"{top}.sv"))
    obj = BUILD / (name if lanes is None else f"{name}_lanes{lanes}")
    obj.mkdir(parents=True, exist_ok=True)
    command = ["verilator", *VERILATOR_FLAGS, "--top-module", top, "-Mdir", str(obj), *sources]
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode != 0:
        print(result.stdout + result.stderr)
        return None
    return obj / f"V{top}"


def run(name, binary, seed):
    bench, options, plusargs = VARIANTS.get(name, (name, [], []))
    command = [str(binary), f"+verilator+seed+{seed}", "+verilator+error+limit+50", *plusargs]
    if bench == "prach_part":
        data = BUILD / f"{name}_seed{seed}"
        subprocess.run([sys.executable, str(HERE / "gen_smoke.py"), str(data), "--seed", str(seed), *options],
                       check=True, capture_output=True)
        command.append(f"+dir={data}")
    result = subprocess.run(command, capture_output=True, text=True)
    passed = result.returncode == 0 and "PASS" in result.stdout
    return passed, result.stdout + result.stderr


def main():
    global BUILD
    parser = argparse.ArgumentParser(
        description="Build and run the partition unit testbenches and the partition smoke test in Verilator.")
    parser.add_argument("benches", nargs="*", default=list(BENCHES) + list(VARIANTS))
    parser.add_argument("--seeds", type=int, default=5, help="runs per bench, seeds 1 to N")
    parser.add_argument("--lanes", type=int, choices=(1, 2), help="override LANES in a copy of the package")
    parser.add_argument("--work", type=pathlib.Path, default=BUILD, help="build folder")
    args = parser.parse_args()
    BUILD = args.work.resolve()

    failures = 0
    binaries = {}
    for name in args.benches:
        bench = VARIANTS.get(name, (name,))[0]
        if bench not in binaries:
            binaries[bench] = build(bench, args.lanes)
        binary = binaries[bench]
        if binary is None:
            print(f"{name}: build failed")
            failures += 1
            continue
        for seed in range(1, args.seeds + 1):
            passed, log = run(name, binary, seed)
            print(f"{name} seed {seed}: {'pass' if passed else 'FAIL'}")
            if not passed:
                print(log[-3000:])
                failures += 1

    print("all passed" if failures == 0 else f"{failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
