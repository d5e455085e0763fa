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

![The routed top: eight partitions in mirrored pairs beside the spine, with the table macros in the middle of the spine](runs/mend-1-top.png)

The picture is the routed top of the mended design (record mend-1), with the
partitions drawn as their abstracts. The routed partition is in
`runs/mend-1-part.png` and the ECO partition in `runs/mend-1-eco.png`.

## Targets and results

The frozen design is the one that takes the late change of the scaler's
rounding as an ECO. The ECO column is that change, made on the frozen
routed partition; the ECO top is the frozen top's layout with the ECO
partition. Where the ECO column is empty the ECO changes nothing that the
figure measures.

| target | limit | frozen | ECO | run or check |
|---|---|---|---|---|
| setup at SS, placed, partition | WNS no worse than -45 ps (5%) | -49.7 ps, missed (pending) | | mend-1, placement |
| setup and hold, routed partition, extracted | 0 ps | setup +26.8 ps at SS, hold +10.1 ps at FF | setup +33.9 ps, hold +10.1 ps | mend-1, sign-off slack and electrical, repeated by the release sign-offs of release-6 (estimates: typical-only memory views) |
| setup and hold, routed top, extracted | 0 ps | setup +56.8 ps at SS, hold +6.6 ps at FF | setup +56.8 ps, hold +6.6 ps | mend-1, sign-off slack and electrical, repeated by the release sign-offs of release-6 (estimates) |
| flat timing across both levels | 0 ps | setup +26.5 ps at SS, hold +21.6 ps at SS and +5.9 ps at FF | setup +33.6 ps, hold +21.6 ps at SS and +5.2 ps at FF | mend-1 and release-6, `make flat-timing` and `make eco-flat`, both modes, all eight copies in both orientations |
| scaler mean error over the workload | 1/256 LSB (ECO) | -0.3998 LSB, truncating (model) | -0.00018 LSB, rounding half to even (model and bench, 7.85 million values) | model test; release-6, the ECO partition's full sign-off with the release bars (SIGNOFF PASS) |
| ECO cells added | 600 at most (own bound) | | 493 added, 204 swept, 39 placed by repair; none at the top | mend-1, ECO stage, sign-off frozen check passes |
| 839-point DFT, cycles x lanes | 30,000 | 26,451 x 1 | 26,451 x 1 | bench, workload run |
| 139-point DFT, cycles x lanes | 6,400 | 5,615 x 1 | 5,615 x 1 | bench, workload run |
| four short transforms in a symbol | 36,864 cycles | 22,585 | 22,585 | bench, workload run |
| format 3, every repetition of four antennas | all sent | 16 of 16 blocks in every partition, bit for bit | as frozen | bench, fmt3 run |
| broadcast latency, equal at all eight | 5 cycles | 5 at all eight, 13,932 pairs | | `make check-broadcast`, mend-1 |
| partition cells | 38,950 planned (one lane; the plan's first estimate was 26,000) | 38,950 | | synthesis, `make cell-counts` by unit |
| top cells | 29,814 planned (the plan's first estimate was 15,000) | 29,814 | | synthesis, `make cell-counts` by unit |
| partition utilization | 50 to 54% | 53.5% placed, 54.2% routed | 54.3% routed | `make check-utilization`, `make checks-eco`, mend-1 |
| hold buffers inserted by the flow's repair | | 1,795 partition, 5,121 top | | mend-1, flow logs |
| SLVT share | 28% at most | 7.0% partition, 7.7% top | 7.1% partition | `make check-vt check-vt-top`, `make checks-eco`, mend-1 |
| static drop, partition | 1.0% | 0.50% VDD, 0.50% VSS (estimate) | 0.50% (estimate) | release-6, each partition's full sign-off with the release bars (SIGNOFF PASS) |
| static drop, top | 2.0% | 1.66% (10.4 mV, estimate), with 4.0 mW a table macro | 1.66% (estimate), 413.8 mW in all | release-6, each top's full sign-off with the release bars (SIGNOFF PASS) |
| partition ports | east edge only | all on the east edge | kept (sign-off frozen: pins, pin order) | floorplan check |
| reserved M6 tracks | every third track free | 1,273 tracks, no partition wire or via on them | as frozen | `make check-m6`, `make checks-eco`, mend-1 |
| scan | every chain shifts | 8 partition chains (8,460 flops) and 16 top chains (through all 64 partition chains) shift a flush and a pattern | the same, with the four round registers (8,464 flops) | `make check-scan check-scan-top`, `make checks-eco checks-top-eco`, mend-1 |
| reset from an unknown state | no control output unknown | none at either level, RTL and routed partition netlist | none, ECO netlist | `make check-reset`, `make checks-eco`, mend-1 |
| coverage | 90% of lines and branches | both levels pass | | sign-off coverage, `make test`, mend-1 |
| mutants | 26 of 30 over all modules, 14 of 20 in control | partition 26 of 30 and 18 of 20, top 28 of 30 and 18 of 20 | partition 27 of 30 and 18 of 20, top 28 of 30 and 18 of 20 | sign-off mutants, `make test`, mend-1; ECO release-6 |
| bins against an exact DFT | | -35 to -42 dB peak error | | `model/float_ref.py` |

Figures come from the runs of record mend-1 (`runs/mend-1.rst`) on the
layouts built from commit c4008fb, whose RTL, flows and constraints the
later commits keep; the bench and its cases are those of commit cf963db.
The layouts of release-3, built again from commit 62951ea, repeat them,
release-4 signed them off with the configuration of commit ff25673, and
release-5 built them again from commit 54c5f54 on a new machine, with the
same figures, and signed off both partitions there, and release-6 built
them again from commit 5bbfbfb (the files of 54c5f54 apart from documents
and run records) on another new machine, with the same figures, and
signed off all four configurations there.
Timing and power figures that include the memories rest on their single,
typical view (with a 10% derate) and are estimates.

## Status

Release 1.0 is commit 5ad39aa (record release-2), in which all four
configurations passed sign-off with the release bars. After it the RTL was
changed for five functional defects, each with a bench test that fails on
the RTL of release 1.0 (record mend-1):

- a window that opens while the previous one still takes samples now cuts
  the open repetition, with a dropped descriptor, its pages returned and
  the drop flag;
- the sequencer holds configuration writes around its decision, so that it
  and the partitions place every occasion with the same settings;
- every `OCC_START` takes its occasion count as it arrives, and each
  `DFT_START` takes only the repetition it was issued for, which replaces
  the owed count, so a partition that misses two symbol starts is back in
  step at the next occasion;
- the AHB slave keeps `hreadyout` high from the fifth `hclk` edge of a
  reset on and serves a transfer in the first cycles after `hresetn` rises;
- every reset changes only at an edge of its own clock.

The top's drop analysis now counts 4.0 mW for each table macro, and flat
timing also times hold at SS. Both levels and the ECO were laid out again
from the mended RTL. The mended design is signed off at every level:
release-6, from a fresh clone of commit 5bbfbfb on a new machine, built
the four layouts again with the figures of mend-1 and passed the release
sign-off of all four configurations there (SIGNOFF PASS with the release
bars: `runs/excerpts/part-release-6.txt`,
`runs/excerpts/top-release-6.txt`,
`runs/excerpts/eco-part-release-6.txt`,
`runs/excerpts/eco-top-release-6.txt`), with the ECO's scaler mean error
at -0.00018 LSB, static drop 1.66% at each top with 4.0 mW a table
macro, and the own checks and flat timing (FLAT PASS, hold at SS and FF)
of the frozen and the ECO design. The run was made in three sittings of
one session (`RELEASE_STAGES`, `runs/release-6.rst`). Its hand-off stage
stopped on a stale report name in the hand-off's make rules, mended at
commit 247f857; the hand-off then ran by hand from the same runs and is
complete, but its plain timing check misses at both tops (below).

Closed: the specification and interface, the design review table, the
bit-accurate reference model with the scaler's rounding as a setting, the
full RTL of both levels at full size (one lane, chosen to come nearest the
first estimate of cells), the self-checking bench with its runs for the
five defects, constraints by mode, both levels and the ECO placed and
routed to GDS from the mended RTL, the release sign-off of all four
configurations (release-6), flat timing of the
frozen and ECO designs with hold at SS and FF (FLAT PASS each), the own
checks on all four layouts, the bench runs with probes, coverage and
mutants at both levels, the hand-off of the four designs (`make handoff`),
and `make test` (19 of 19 steps).

Open:

- the hand-off's plain timing check (`make handoff-sta`): both
  partitions agree with their sign-off runs within 0.5 ps, but both tops
  read setup at SS 3.00 ps lower in plain sta than in sign-off (53.84
  against 56.84 ps in the functional mode), past the check's 1.5 ps
  tolerance, while hold at FF agrees (`runs/excerpts/handoff-sta-release-6.txt`).
  The cause is not yet found. The release script has not run the mended
  hand-off stage itself, since the mend changes every stage's key;
- the release run takes most of a session: 5.4 hours in release-6, in
  which a partition's sign-off took 77 minutes at 14 cores alone and 162
  at 7 beside the frozen top, most of it in the gate-level runs of all eight partitions as netlists, so the partition's
  sign-off leaves out the `ahb` and `race` runs, which test only the top;
- placement of the partition reads -49.7 ps at SS, past the -45 ps that we
  allow before routing (`signoff/pending`). The path is the resampler's
  third difference, a chain of 14 full adders after synthesis, and the
  repair after the clock tree closes it (+26.8 ps routed). Summing it over
  two cycles gave -25.7 ps placed, but the rounding ECO's repair on that
  layout then stopped at -15.0 ps, so the RTL was kept (record
  part-place-8);
- four mutants survive in the partition, three in the ECO partition and
  two at the top in the draw over all modules, and two in control logic
  at each level (`runs/release-4.rst`, `runs/release-5.rst`); the top's
  control survivor 108 (the latest index at which a held decision may be
  taken) needs a stream that stops before a decision, which only the top's
  unit bench drives;
- the top synthesizes to 29,814 cells, 2,274 more than before the mends,
  most of them in the result buffers (`res_collect`), whose RTL did not
  change. The cause is the register added after the core reset's
  synchronizer: with `core_rst_n` taken from the synchronizer's last
  stage, as before, `res_collect` comes to 13,944 cells instead of 16,149
  (`make cell-counts` on a scratch copy). The buffer words' registers are
  then named as enable flops without the merged synchronous reset, so the
  reset is built from gates; the function is the same;
- the size-mismatch discard is covered by the model and the partition's
  unit bench only, since the settings hold gives it no case at the top.

Sign-off excerpts of release 1.0: `runs/excerpts/part-release-2.txt`,
`runs/excerpts/eco-part-release-2.txt`, `runs/excerpts/top-release-2.txt`
and `runs/excerpts/eco-top-release-2.txt` (record `runs/release-2.rst`).
The records of the mended design's runs are in `runs/mend-1.rst`,
`runs/part-place-8.rst`, `runs/release-3.rst` to `runs/release-6.rst`,
and the earlier ones are
listed in `runs/README.rst`.

## Using the repository

| command | what it does |
|---|---|
| `make test` | the test command that CI runs: model and unit benches, the bench runs with probes, the ECO's source copy and unit benches, sign-off front checks with coverage and mutants at both levels, the partition through placement, equivalence, early sign-off at both levels, the floorplan and scan check, and the self-tests of the own checks and of the hand-off's timing check (80 minutes on this machine for the mended design, most of it in the front checks of the two levels side by side; 51 minutes in CI at release 1.0) |
| `make signoff` | the release run: the four layouts from a clean checkout, then the frozen and ECO chains side by side (`RELEASE_JOBS` cores each, 7 unless given), every configuration signed off with `--release` (each top after its partition), the own checks, flat timing, the hand-off and its plain timing check; stage times in `build/release/times.csv`. `RELEASE_STAGES` limits a sitting to the stages it names, and a later sitting keeps the passed stages whose inputs are unchanged: the committed files apart from documents and run records, the stage's command and, for a sign-off stage, its own configuration's rows of `runs/signoff.csv` (release-2 took 6.2 hours in one sitting; at 14 cores the partition's release run took 130 minutes, the top's 124) |
| `make part-final part-views` | the partition to GDS and its views |
| `make top-final` | the top to GDS, with the partitions merged |
| `make part-signoff` | the partition's whole sign-off |
| `make checks checks-top` | the project's own checks of both routed levels |
| `make flat-timing` | both levels timed flat from their sign-off runs |
| `make bench-probes` | the bench runs whose checks read inside the design (page pools, reset edges), on the RTL |
| `make equiv` | the placed partition proved equal to the RTL |
| `make cell-counts` | synthesis with every module kept, for the cell count by unit (`scripts/cell_counts.py`) |
| `make eco-src eco-layout` | the rounding ECO: the patched copy of the sources and the ECO on the frozen routed partition |
| `make eco-views eco-top` | the ECO partition's views, and the top's ECO stage on the frozen routed top with the ECO partition |
| `make checks-eco checks-top-eco eco-flat` | the own checks on both ECO layouts, and flat timing from the two ECO sign-off runs |
| `make eco-signoff` | the sign-off of the ECO partition and the ECO top (`signoff/prach_part_eco.toml`, `signoff/prach_top_eco.toml`) |
| `make handoff handoff-sta` | the four designs (frozen and ECO, partition and top) into `build/handoff`, with views, the sign-off runs' parasitics per corner, resolved SDC by mode, flat timing reports and a manifest; then each design timed from its hand-off alone in plain sta against its sign-off run |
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
| `eco/` | the rounding ECO's patch, the script that writes its design files, and the list of what its layout changed for sign-off's frozen check |

## Tools

The project needs the machine's `signoff` command (sign-off), the ASAP7 kit,
OpenROAD-flow-scripts, OpenROAD, Verilator and Python 3 with NumPy and
pytest, and the tools listed in `tools/README.rst`, which says which tool
runs each step.
