# Owyhee-PRACH

Owyhee-PRACH is the PRACH front end of a 32T32R massive-MIMO radio unit, in
ASAP7 at 1.10592 GHz (904.2 ps). Eight copies of one hardened partition,
`prach_part`, each take a 36-bit sample stream of four antennas, remove the
cyclic prefix, shift the PRACH allocation to DC with a per-antenna NCO,
decimate to 839 or 139 samples and run a chirp-z DFT on a radix-2 butterfly
lane out of eight 256x128 banks. The top, `prach_top`, holds the AHB-Lite
register file, the occasion sequencer, the chirp and filter tables (two
2048x39 macros, broadcast to all partitions in lockstep) and the result
stream to the fronthaul framer.

![The top placed: eight partitions in mirrored pairs beside the spine, the table macros in the middle of the spine](runs/top-place-3.png)

The picture is the top after global placement (run top-place-3); the design
is not yet routed and not signed off.

## Targets and results

| target | limit | measured | run or check |
|---|---|---|---|
| setup at SS, placed, partition | WNS no worse than -45 ps (5%) | -24.8 ps, TNS -153.4 ps | part-place-7 |
| setup and hold, routed partition, extracted | 0 ps | setup +31.1 ps at SS, hold +2.9 ps at FF | part-route-1, first full sign-off (estimate: typical-only memory views) |
| setup at SS, placed, top | WNS no worse than -45 ps (5%) | clk +151.6 ps, hclk +831.8 ps | top-place-3 |
| scaler-to-write slack (DR-8) | 200 ps | +644.6 ps | part-place-7 |
| 839-point DFT, cycles x lanes | 30,000 | 26,467 x 1 | bench, workload run |
| 139-point DFT, cycles x lanes | 6,400 | 5,615 x 1 | bench, workload run |
| four short transforms in a symbol | 36,864 cycles | 22,585 | bench, workload run |
| broadcast latency, equal at all eight | 5 cycles | 5 at all eight, 25,116 pairs | top unit bench `tb_top` |
| partition cells | 26,000 planned | 36,855 (one lane) | synthesis for part-place-7 |
| top cells | 15,000 planned | 27,607 | synthesis for top-place-3 |
| partition utilization | 52% | 52.3% | part-place-7, floorplan check |
| channels between stacked partitions | 10 um | 9.86 um | top-place-3 |
| partition ports | east edge only | all on the east edge | floorplan check |
| reserved M6 tracks | every third track free | 1,291 tracks free in the abstract | part views |
| equivalence, placed partition against RTL | proved | proved in 13 to 16 s | `make equiv` |
| bins against an exact DFT | | -35 to -42 dB peak error | `model/float_ref.py` |
| static drop at the top | 2.0% | 1.78% VDD, 1.54% VSS (estimate, assumed power) | top flow's analysis, top-place-1 |

Figures come from commit 7402cde (partition placement, bench, equivalence),
1d255fb (top placement; the top's RTL and flow have not changed since) and
899734e (the routed partition, built from the RTL of 14:50, before the result
queue's refusal rule and the three-part multipliers); each run is recorded in
`runs/`. Timing figures that include the memories rest on their single,
typical view (with 10% derate) and are estimates. The mutant check catches 25 of 30 over all modules at each level,
against 26 (control logic passes); the survivors are listed in
`signoff/pending`.

## Status

Closed: the specification and interface, the design review table, the
bit-accurate reference model, the full RTL of both levels at full size (one
lane, chosen to come nearest the planned cells), the self-checking bench in
three runs, constraints by mode, and both levels placed on their designed
floorplans within 5% of the period.

Open:

- the first full pass: the partition has been routed to GDS and signed off
  once (part-route-1; structure, mutants, one DRC rule, power, drop and the
  record fail, see `signoff/pending`); still to do are the routed
  partition's views, the top's clock tree, routing and GDS, sign-off of the
  top, flat timing across the hierarchy, coverage, the scan shift and
  four-state reset simulations, the Vt mix and clock-slew scripts, and RTL
  freeze;
- mutants, where the bench does not yet reach the bar at every level (see
  `signoff/pending`);
- format 3 loses repetitions of the later antennas (second review, R-2);
- the late rounding change, which follows sign-off of the frozen design.

The design is not signed off.

## Using the repository

| command | what it does |
|---|---|
| `make test` | the test command that CI runs: model and unit benches, sign-off front checks with mutants at both levels, the partition through placement, equivalence, early sign-off and the floorplan check |
| `make part-place part-report` | synthesis and placement of the partition, with its timing views |
| `make top-place top-report top-image` | placement of the top and its picture |
| `make equiv` | the placed partition proved equal to the RTL |
| `python3 scripts/gen_vectors.py` | the bench cases from the reference model |

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog of the partition (`rtl/part`), the top (`rtl/top`) and shared parts (`rtl/common`) |
| `tb/` | the top-level testbench and the memory and clock-gate models it uses |
| `model/` | the bit-accurate reference model and the table generator |
| `tests/` | model tests, unit benches (`tests/unit`) and the generated bench cases |
| `constraints/` | SDC by level, with both modes |
| `flow/` | floorplan, power grid, pin, scan and placement scripts by level |
| `tools/` | everything that names the synthesis, place-and-route, simulation and equivalence tools |
| `signoff/` | sign-off configuration, locked limits and pending items |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | the table of runs and records of those that decided something |

## Tools

The project needs the machine's `signoff` command (sign-off), the ASAP7 kit,
OpenROAD-flow-scripts, OpenROAD, Verilator and Python 3 with NumPy and
pytest, and the tools listed in `tools/README.rst`, which says which tool
runs each step.
