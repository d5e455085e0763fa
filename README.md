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

![The routed top: eight partitions in mirrored pairs beside the spine, with the table macros in the middle of the spine](runs/top-route-4.png)

The picture is the routed top (run top-route-4), with the partitions drawn as
their abstracts. The routed partition is in `runs/part-route-3.png`.

## Targets and results

| target | limit | measured | run or check |
|---|---|---|---|
| setup at SS, placed, partition | WNS no worse than -45 ps (5%) | -35.7 ps | part-route-3, placement |
| setup and hold, routed partition, extracted | 0 ps | setup +22.4 ps at SS, hold +9.2 ps at FF | part-route-3, full sign-off at 0f3bd55 (estimate: typical-only memory views) |
| setup and hold, routed top, extracted | 0 ps | setup +38.3 ps at SS, hold +3.5 ps at FF | top-route-4, full sign-off at 259f3d8 (estimate: typical-only memory views) |
| flat timing across both levels | 0 ps | setup +22.0 ps, hold +6.4 ps functional and +0.4 ps in shift mode, in both orientations; no net without parasitics | flat-5, `make flat-timing` |
| scaler-to-write slack (DR-8) | 200 ps | +622.4 ps | part-route-3, placement |
| 839-point DFT, cycles x lanes | 30,000 | 26,451 x 1 | bench, workload run |
| 139-point DFT, cycles x lanes | 6,400 | 5,615 x 1 | bench, workload run |
| four short transforms in a symbol | 36,864 cycles | 22,585 | bench, workload run |
| format 3, every repetition of four antennas | all sent | 16 of 16 blocks in every partition, bit for bit | bench, fmt3 run |
| broadcast latency, equal at all eight | 5 cycles | 5 at all eight, 13,932 pairs | `make check-broadcast` |
| partition cells | 38,250 planned (one lane; the plan's first estimate was 26,000) | 38,250 | synthesis, `make cell-counts` by unit |
| top cells | 27,540 planned (the plan's first estimate was 15,000) | 27,540 | synthesis, `make cell-counts` by unit |
| partition utilization | 52% | 53.2% placed, 53.7% routed | `make check-utilization` |
| hold buffers | | 1,485 partition, 4,307 top (were 6,462 and 13,366) | hold-1, final netlists |
| SLVT share | 28% at most | 7.6% partition, 8.4% top | `make check-vt check-vt-top` |
| static drop, partition | 1.0% | 0.50% VDD, 0.50% VSS | part-route-3, full sign-off (estimate) |
| static drop, top | 2.0% | 1.65% VDD, 1.59% VSS, with each partition's 49.58 mW | top-route-4, full sign-off (estimate) |
| channels between stacked partitions | 10 um | 9.86 um | top placement report |
| partition ports | east edge only | all on the east edge | floorplan check |
| reserved M6 tracks | every third track free | 1,273 tracks, no partition wire or via on them | `make check-m6` |
| scan | every chain shifts | 8 partition chains and 16 top chains (through all 64 partition chains) shift a flush and a pattern | `make check-scan check-scan-top` |
| reset from an unknown state | no control output unknown | none at either level, RTL and routed partition netlist | `make check-reset` |
| coverage | 90% of lines and branches | partition 99.4% lines, 98.5% branches; top 98.7% lines, 97.6% branches | sign-off coverage, in CI |
| mutants | 85% over all modules | partition 27 of 30, top 25 of 30 | sign-off mutants, in CI |
| scaler mean error (rounding ECO) | 1/256 LSB | -0.40 LSB truncating (frozen), -0.00018 LSB rounding half to even, over 7,851,904 values | model, workload stimulus |
| bins against an exact DFT | | -35 to -42 dB peak error | `model/float_ref.py` |

Figures come from the partition's layout built from the RTL of commit
aa925c7 with the flows of commit 331710b, signed off in full at commit
0f3bd55, the top's layout built on it and signed off in full at commit
259f3d8, flat timing on those two runs, and the own checks on those
layouts. Each run is recorded in `runs/`, with excerpts of the sign-off
reports in `runs/excerpts/`. Timing and power figures that include the
memories rest on their single, typical view (with a 10% derate) and are
estimates, and so are the drop figures: the memories count what their
Liberty states, 3.1 mW a bank and 6.1 mW a history file, against the 3.0 and
1.5 mW of the plan, since sign-off can only add to that.

## Status

The RTL was frozen at commit 395b613 and changed once after that, at commit
aa925c7, for the second review's finding R-2: format 3 lost repetitions of
the later antennas. Capture now takes its space from a pool of pages shared
by the four antennas, refused transforms discard their repetition, and an
owed count and a flush command keep commands and capture queues in step.
The changed specification was reviewed before the RTL was written, and its
findings (P-1 to P-7) are in `doc/design_review.rst`. A later RTL change
needs a reason from a report, a review or a failing test.

Closed: the specification and interface, the design review table, the
bit-accurate reference model, the full RTL of both levels at full size (one
lane, chosen to come nearest the first estimate of cells), the
self-checking bench, constraints by mode, both levels placed and routed to
GDS, the partition signed off in full (SIGNOFF PASS), the top's full
sign-off (SIGNOFF OPEN: every check passes but the mutants, open on
their pending row), flat timing across both levels (FLAT PASS),
coverage and mutants in CI, hold buffers cut at their cause (the chains
threaded along the clock tree, margins from the measured loss), the cell
count by unit, and the project's own checks (scan shift, four-state reset,
Vt mix, utilization, clock slew, M6 tracks, broadcast latency), each shown
to fail on a bad input.

Open:

- the top's mutant check catches 25 of 30 against 26. The five survivors
  change nothing that the interface defines (see `signoff/pending`), so the
  top is not signed off;
- the hold margins at the top are thin: +3.5 ps at FF in its sign-off and
  +0.4 ps flat on the AHB reset input in shift mode;
- the bench's eight runs take 130 to 170 s, far over the sign-off tool's
  40 s advice, so gate-level simulation and mutants fill most of each full
  run, and CI takes 47 minutes instead of the 20 aimed at;
- the rounding ECO: the model, patch, layout stages and configuration are
  in place, and a first run passes the slack, electrical and frozen checks
  (eco-1). Its whole sign-off, the top with the ECO partition, flat timing
  with it, the hand-off views and the release are not done, and its four
  new round registers are outside the scan chains;
- where a window opens while the previous one is still open (every symbol
  start moved late), the model and the RTL label the repetitions
  differently, and the specification does not say which is right. A bench
  trial showed it; no listed run covers it;
- the size-mismatch discard is covered by the model and the partition's
  unit bench, not by a run at the top.

Sign-off excerpts: the partition in `runs/excerpts/part-signoff-3.txt` and
the top in `runs/excerpts/top-signoff-4.txt` (records `runs/part-route-3.rst`,
`runs/top-route-4.rst`, `runs/flat-5.rst`, `runs/hold-1.rst` and
`runs/capture-pool.rst`).

## Using the repository

| command | what it does |
|---|---|
| `make test` | the test command that CI runs: model and unit benches, sign-off front checks with coverage and mutants at both levels, the partition through placement, equivalence, early sign-off at both levels, the floorplan and scan check, and the self-tests of the own checks (47 minutes from a clean checkout of commit f924b9b, 37 of them in the front checks of the two levels side by side) |
| `make signoff` | both levels from a clean checkout to GDS, the full sign-off of each, the own checks of the routed layouts and flat timing |
| `make part-final part-views` | the partition to GDS and its views |
| `make top-final` | the top to GDS, with the partitions merged |
| `make part-signoff` | the partition's whole sign-off |
| `make checks checks-top` | the project's own checks of both routed levels |
| `make flat-timing` | both levels timed flat from their sign-off runs |
| `make part-handoff` | the partition's hand-off views |
| `make equiv` | the placed partition proved equal to the RTL |
| `make cell-counts` | synthesis with every module kept, for the cell count by unit (`scripts/cell_counts.py`) |
| `make eco-src eco-layout` | the rounding ECO: the patched copy of the sources and the ECO on the frozen routed partition |
| `make eco-signoff` | the ECO partition's sign-off (`signoff/prach_part_eco.toml`) |
| `python3 scripts/gen_vectors.py` | the bench cases from the reference model |

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog of the partition (`rtl/part`), the top (`rtl/top`) and shared parts (`rtl/common`) |
| `tb/` | the top-level testbench, the memory and clock-gate models, and the harnesses of the own checks |
| `model/` | the bit-accurate reference model and the table generator |
| `tests/` | model tests, unit benches (`tests/unit`), self-tests of the own checks and flat timing, and the bench cases |
| `constraints/` | SDC by level, with both modes |
| `flow/` | floorplan, power grid, pin, scan, clock tree and routing scripts by level |
| `scripts/` | the own checks, flat timing, the partition's views and the CI steps |
| `tools/` | everything that names the synthesis, place-and-route, simulation and equivalence tools |
| `signoff/` | sign-off configuration, locked limits and pending items |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | the table of runs, records of those that decided something, pictures and report excerpts |

## Tools

The project needs the machine's `signoff` command (sign-off), the ASAP7 kit,
OpenROAD-flow-scripts, OpenROAD, Verilator and Python 3 with NumPy and
pytest, and the tools listed in `tools/README.rst`, which says which tool
runs each step.
