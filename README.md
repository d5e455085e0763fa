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

![The routed top: eight partitions in mirrored pairs beside the spine, with the table macros in the middle of the spine](runs/release-1-top.png)

The picture is the routed top of the release runs (release-1, and byte for
byte release-2), with the partitions drawn as their abstracts. The routed partition is in `runs/part-route-3.png`.

## Targets and results

The frozen design is the one signed off before the late change of the
scaler's rounding. The ECO column is that change, made on the frozen
routed partition (record eco-2); the ECO top is the frozen top's layout with
the ECO partition. Where the ECO column is empty the ECO changes nothing
that the figure measures.

| target | limit | frozen | ECO | run or check |
|---|---|---|---|---|
| setup at SS, placed, partition | WNS no worse than -45 ps (5%) | -35.7 ps | | part-route-3, placement |
| setup and hold, routed partition, extracted | 0 ps | setup +22.4 ps at SS, hold +9.2 ps at FF | setup +37.0 ps, hold +9.2 ps | release-2, `--release` at 5ad39aa (estimates: typical-only memory views) |
| setup and hold, routed top, extracted | 0 ps | setup +46.9 ps at SS, hold +8.1 ps at FF | setup +46.9 ps, hold +8.1 ps | release-2, `--release` at 5ad39aa (estimates) |
| flat timing across both levels | 0 ps | setup +22.0 ps, hold +6.3 ps in both modes | setup +36.2 ps, hold +5.6 ps in both modes | release-2, `make flat-timing` and `make eco-flat`, both modes, SS and FF, all eight copies in both orientations |
| scaler-to-write slack (DR-8) | 200 ps | +622.4 ps at placement, +603.1 ps at sign-off | +600.9 ps at sign-off | part-route-3, eco-2 |
| scaler mean error over the workload | 1/256 LSB (ECO) | -0.3998 LSB, truncating (model) | -0.00018 LSB over 7,851,904 values, rounding half to even (bench, both levels; model -0.00018) | model test, sign-off goals of both ECO configurations, release-2 |
| ECO cells added | 600 at most (own bound) | | 512 added, 205 removed, 45 resized, 8 moved; none at the top | sign-off frozen check, release-2 |
| 839-point DFT, cycles x lanes | 30,000 | 26,451 x 1 | 26,451 x 1 | bench, workload run |
| 139-point DFT, cycles x lanes | 6,400 | 5,615 x 1 | 5,615 x 1 | bench, workload run |
| four short transforms in a symbol | 36,864 cycles | 22,585 | 22,585 | bench, workload run |
| format 3, every repetition of four antennas | all sent | 16 of 16 blocks in every partition, bit for bit | as frozen | bench, fmt3 run |
| broadcast latency, equal at all eight | 5 cycles | 5 at all eight, 13,932 pairs | | `make check-broadcast` |
| partition cells | 38,250 planned (one lane; the plan's first estimate was 26,000) | 38,250 | 38,506 after synthesis of the patched RTL | synthesis, `make cell-counts` by unit |
| top cells | 27,540 planned (the plan's first estimate was 15,000) | 27,540 | | synthesis, `make cell-counts` by unit |
| partition utilization | 52% | 53.2% placed, 53.7% routed | 53.8% routed | `make check-utilization`, `make checks-eco` |
| hold buffers | | 1,485 partition, 4,307 top (were 6,462 and 13,366) | 3 more in the partition | hold-1, eco-2 |
| SLVT share | 28% at most | 7.6% partition, 9.0% top | 7.8% partition, 9.0% top | `make check-vt check-vt-top`, `make checks-eco checks-top-eco`, release-2 |
| static drop, partition | 1.0% | 0.50% VDD, 0.50% VSS | 0.50% | release-2 (estimates) |
| static drop, top | 2.0% | 1.65%, with each partition's 49.58 mW | 1.65%, with each partition's 49.65 mW | release-2 (estimates) |
| channels between stacked partitions | 10 um | 9.86 um | | top placement report |
| partition ports | east edge only | all on the east edge | kept (sign-off frozen: pins, pin order) | floorplan check |
| reserved M6 tracks | every third track free | 1,273 tracks, no partition wire or via on them | as frozen | `make check-m6`, `make checks-eco` |
| scan | every chain shifts | 8 partition chains and 16 top chains (through all 64 partition chains) shift a flush and a pattern | the same, with the four round registers on chain 5 (1,054 flops) | `make check-scan check-scan-top`, `make checks-eco checks-top-eco` |
| reset from an unknown state | no control output unknown | none at either level, RTL and routed partition netlist | none, patched RTL and ECO netlist | `make check-reset`, `make checks-eco` |
| coverage | 90% of lines and branches | partition 99.4% lines, 98.5% branches; top 98.7% lines, 97.6% branches | the same | sign-off coverage, in CI |
| mutants | 85% over all modules | partition 27 of 30, top 26 of 30 (25 before the bench's test-mode check, now in the flush run) | partition 27 of 30, top 26 of 30 | release-2, sign-off mutants, in CI |
| bins against an exact DFT | | -35 to -42 dB peak error | | `model/float_ref.py` |

Figures come from the release run of release 1.0 (record release-2),
where the run column names no other: `make signoff` from a fresh clone of
commit 5ad39aa, in which all four configurations (both partitions, the
frozen top and the ECO top) were signed off with `--release`, with flat
timing, the own checks and the hand-off of all four designs on those runs.
The frozen top's layout is that of top-slew-1, and the ECO top's is the
same with the ECO partition. Each run is recorded in `runs/`,
with excerpts of the sign-off reports in `runs/excerpts/`. Timing and power figures that include the memories rest
on their single, typical view (with a 10% derate) and are estimates, and so
are the drop figures: the memories count what their Liberty states, 3.1 mW
a bank and 6.1 mW a history file, against the 3.0 and 1.5 mW of the plan,
since sign-off can only add to that.

## Status

Release 1.0 is commit 5ad39aa: `make signoff` from a fresh clone of it
(record release-2) gave SIGNOFF PASS with the release bars for
`prach_part`, `prach_part_eco`, `prach_top` and `prach_top_eco`, the own
checks and flat timing passed for both designs, and `make handoff
handoff-sta` completed for all four. The commits after it add the release
record, its excerpts and documents, and change no design, flow or check.

The RTL was frozen at commit 395b613 and changed once after that, at commit
aa925c7, for the second review's finding R-2: format 3 lost repetitions of
the later antennas. Capture now takes its space from a pool of pages shared
by the four antennas, refused transforms discard their repetition, and an
owed count and a flush command keep commands and capture queues in step.
The changed specification was reviewed before the RTL was written, and its
findings (P-1 to P-7) are in `doc/design_review.rst`. A later RTL change
needs a reason from a report, a review or a failing test.

The late change of the requirements, the butterfly scaler rounding half to
even instead of truncating (lecture "Basic Adders and Counters", sections
"Bias in two's complement truncation" and "Round to Nearest Even"), is an
ECO on the frozen routed partition. `eco/rounding.patch` is applied by make
to a copy of the sources under `build/eco`, and the frozen sources, flows
and layouts stay as they are. The scaler's latency is unchanged: the
decision to round up is taken a cycle early into four one-bit registers
beside the last stage, which are scan flops on chain 5. The lane's outputs
are registered ports, so the increment sits in the scaler's own stage and
the carry does not reach the scaler-to-write paths. The top takes the ECO
partition's views and GDS and keeps its own layout unchanged.

Closed: the specification and interface, the design review table, the
bit-accurate reference model with the scaler's rounding as a setting, the
full RTL of both levels at full size (one lane, chosen to come nearest the
first estimate of cells), the self-checking bench, constraints by mode,
both levels placed and routed to GDS, release 1.0 (`make signoff` from
a fresh clone of 5ad39aa, record release-2), in which both partitions and
both tops pass sign-off with the release bars
(SIGNOFF PASS, with the scaler's mean error and the ECO's size as goals and
`[frozen]` against the frozen partition), flat timing across both levels for
the frozen design and for the ECO (FLAT PASS each, both modes, SS and FF,
both orientations), the own checks on every layout of that run, the
hand-off (`make handoff`, with resolved SDCs and the sign-off runs'
parasitics, timed again in plain sta by `make handoff-sta`), coverage and
mutants in CI, hold buffers cut at their cause (the chains threaded along
the clock tree, margins from the measured loss), the test nets' slew
repaired in the top's flow (top-slew-1), the cell count by unit, and the
project's own checks (scan shift, four-state reset, Vt mix, utilization,
clock slew, M6 tracks, broadcast latency), each shown to fail on a bad
input.

Open:

- `make signoff` takes about six hours (6.2 in release-2), most of it in
  the sign-off runs' gate-level simulation and mutants, which the long
  bench makes slow (below);
- four mutants survive at the top and three in the partition. The top's
  four change nothing that any input of the interface shows: capture's fill
  count reset, capture's word assembly reset, the stage-1 accumulator's reset
  address and the history memory's inverted write clock;
- the bench's eight runs take 175 to 190 s, far over the sign-off tool's
  40 s advice, because nearly all of each run is the stream that its case
  needs (`runs/bench-time.rst`), so gate-level simulation and mutants fill
  most of each full run, and CI takes about 50 minutes instead of the 20
  aimed at;
- where a window opens while the previous one is still open (a symbol
  start marked late), the specification now drops the previous window's
  unfinished repetitions, each with a dropped descriptor and the drop flag.
  Neither the model nor the RTL does so, and no listed run covers it. In a
  bench trial (A1 at symbols 2 and 4, the start of symbol 3 marked 200
  samples late on every stream) the model sends all 16 blocks of each
  partition, occasion 0 repetition 1 among them, where the rule gives 12
  with the drop flag. The RTL loses that repetition with no descriptor and
  does not return one page per antenna (60 of 64 free at the end). Its
  commands take occasion 1 repetition 0 on antennas 1 to 3, antenna 0's is
  refused and that antenna's occasion 1 repetition 0 discarded, the
  commands of occasion 1 repetition 0 take repetition 1, and the last four
  are refused. Each partition sends 11 blocks with the overrun flag and
  ends owing one repetition on every antenna. Clearing and setting
  `CTRL[0]` (a flush) clears what is owed, and the next occasion's 8 blocks
  come back in step and equal the model's but for the overrun bit in
  their headers, while the pool stays at 60 of 64
  pages, so that a format 3 occasion after it drops repetitions (a trial);
  only a core reset returns them, at the cost of the occasion count,
  the core's settings and the flags (`doc/integration.rst`);
- the size-mismatch discard is covered by the model and the partition's
  unit bench, not by a run at the top. From the ports it needs a format
  write timed into the few cycles between the sequencer's decision and the
  partitions' `OCC_START`, which a bench trial showed but the model cannot
  place (`doc/integration.rst`).

Sign-off excerpts of the release run: `runs/excerpts/part-release-2.txt`,
`runs/excerpts/eco-part-release-2.txt`, `runs/excerpts/top-release-2.txt`
and `runs/excerpts/eco-top-release-2.txt` (record `runs/release-2.rst`).
Earlier runs: release-1 (`runs/release-1.rst`, without the ECO top), the
ECO top on the earlier top in `runs/excerpts/eco-top-signoff-1.txt`, and
the records `runs/part-route-3.rst`,
`runs/top-route-4.rst`, `runs/top-slew-1.rst`, `runs/flat-5.rst`,
`runs/eco-2.rst`, `runs/top-eco-1.rst`, `runs/hold-1.rst`,
`runs/capture-pool.rst` and `runs/bench-time.rst`.

## Using the repository

| command | what it does |
|---|---|
| `make test` | the test command that CI runs: model and unit benches, the ECO's source copy and unit benches, sign-off front checks with coverage and mutants at both levels, the partition through placement, equivalence, early sign-off at both levels, the floorplan and scan check, and the self-tests of the own checks and of the hand-off's timing check (about 50 minutes: 3,032 s in CI at the last landing, most of it in the front checks of the two levels side by side) |
| `make signoff` | the release run: the four layouts from a clean checkout, then the frozen and ECO chains side by side at 7 cores each, every configuration signed off with `--release` (each top after its partition), the own checks, flat timing, the hand-off and its plain timing check; stage times in `build/release/times.csv` (release-2: layouts 10 minutes, the partitions 168 minutes side by side, the tops 170 minutes side by side, checks and flat timing 6 minutes, the hand-off 19 minutes; 6.2 hours in all) |
| `make part-final part-views` | the partition to GDS and its views |
| `make top-final` | the top to GDS, with the partitions merged |
| `make part-signoff` | the partition's whole sign-off |
| `make checks checks-top` | the project's own checks of both routed levels |
| `make flat-timing` | both levels timed flat from their sign-off runs |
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
