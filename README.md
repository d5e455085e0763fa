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

![The routed top: eight partitions in mirrored pairs beside the spine, with the table macros in the middle of the spine](runs/top-route-3.png)

The picture is the routed top (run top-route-3), with the partitions drawn as
their abstracts. The routed partition is in `runs/part-route-2.png`.

## Targets and results

| target | limit | measured | run or check |
|---|---|---|---|
| setup at SS, placed, partition | WNS no worse than -45 ps (5%) | -33.9 ps | part-route-2, placement |
| setup and hold, routed partition, extracted | 0 ps | setup +56.4 ps at SS, hold +14.6 ps at FF | part-route-2, full sign-off, repeated at 321517f (estimate: typical-only memory views) |
| setup and hold, routed top, extracted | 0 ps | setup +43.3 ps at SS, hold +3.9 ps at FF | top-route-3, second full sign-off (estimate: typical-only memory views) |
| flat timing across both levels | 0 ps | setup +56.4 ps, hold +2.8 ps in both modes; no net without parasitics | flat-4, `make flat-timing` |
| scaler-to-write slack (DR-8) | 200 ps | +619.4 ps | part-route-2, placement |
| 839-point DFT, cycles x lanes | 30,000 | 26,467 x 1 | bench, workload run |
| 139-point DFT, cycles x lanes | 6,400 | 5,615 x 1 | bench, workload run |
| four short transforms in a symbol | 36,864 cycles | 22,585 | bench, workload run |
| broadcast latency, equal at all eight | 5 cycles | 5 at all eight, 13,932 pairs | `make check-broadcast` |
| partition cells | 26,000 planned | 36,855 (one lane) | synthesis |
| top cells | 15,000 planned | 27,686 | synthesis |
| partition utilization | 52% | 52.3% placed, 54.0% routed | `make check-utilization` |
| SLVT share | 28% at most | 8.2% partition, 5.3% top | `make check-vt check-vt-top` |
| static drop, partition | 1.0% | 0.50% VDD, 0.50% VSS | part-route-2, full sign-off (estimate) |
| static drop, top | 2.0% | 1.63% VDD, 1.57% VSS, with each partition's 48.95 mW | top-route-3, second full sign-off (estimate) |
| channels between stacked partitions | 10 um | 9.86 um | top placement report |
| partition ports | east edge only | all on the east edge | floorplan check |
| reserved M6 tracks | every third track free | 1,273 tracks, no partition wire or via on them | `make check-m6` |
| scan | every chain shifts | 8 partition chains and 16 top chains (through all 64 partition chains) shift a flush and a pattern | `make check-scan check-scan-top` |
| reset from an unknown state | no control output unknown | none at either level, RTL and routed partition netlist | `make check-reset` |
| coverage | 90% of lines and branches | partition 98.5% lines, 97.5% branches; top 97.3% lines, 95.8% branches | sign-off coverage, in CI |
| mutants | 85% over all modules | partition 26 of 30, top 25 of 30 | sign-off mutants, in CI |
| bins against an exact DFT | | -35 to -42 dB peak error | `model/float_ref.py` |

Figures come from the partition's layout at commit e11bf53 with its full
sign-off repeated at commit 321517f, the top's layout from the flow of
commit 03b2b21 with its full sign-off at commit 6566922 (the RTL's last
change, the sequencer's slip level, is in both), flat timing on those two
runs, the own checks on those layouts, and the CI run of the bench,
coverage and mutants. Each run is recorded in `runs/`, with excerpts of the
sign-off reports in `runs/excerpts/`. Timing and power figures that include
the memories rest on their single, typical view (with a 10% derate) and are
estimates, and so are the drop figures: the memories count what their
Liberty states, 3.1 mW a bank and 6.1 mW a history file, against the 3.0 and
1.5 mW of the plan, since sign-off can only add to that.

## Status

RTL freeze: the RTL is frozen at commit 395b613, whose change (the
sequencer's slip level from a register of its own) came from sign-off's
crossing check. A later RTL change needs a reason from a report, a review or
a failing test.

Closed: the specification and interface, the design review table, the
bit-accurate reference model, the full RTL of both levels at full size (one
lane, chosen to come nearest the planned cells), the self-checking bench,
constraints by mode, both levels placed and routed to GDS, the partition
signed off in full, the top's full sign-off (SIGNOFF OPEN: every check
passes but the mutants, open on their pending row; an earlier run failed
only ``levels``, on the partition's report from before the RTL freeze, and
the partition was signed off again), flat timing across both levels (FLAT
PASS), coverage in CI, and the project's own checks
(scan shift, four-state reset, Vt mix, utilization, clock slew, M6 tracks,
broadcast latency), each shown to fail on a bad input.

Open:

- the top's mutant check catches 25 of 30 against 26; the five survivors
  change nothing that the interface defines (see `signoff/pending`);
- the top's hold margins are thin: +3.9 ps at FF in its sign-off and
  +2.8 ps flat on the result-ready input, and the repair at global route
  buys 4,000 to 5,500 hold buffers, nearly all on scan inputs;
- format 3 loses repetitions of the later antennas (second review, R-2);
- the bench takes 50 to 63 s in the sign-off tool's own count, over its
  40 s advice;
- the late rounding change, which follows sign-off of the frozen design.

Sign-off excerpts: the partition in `runs/excerpts/part-signoff-2.txt`, the
top in `runs/excerpts/top-signoff-3.txt` and, for the first run,
`runs/excerpts/top-signoff-2.txt` (records `runs/top-route-3.rst`,
`runs/flat-3.rst` and `runs/flat-4.rst`).

## Using the repository

| command | what it does |
|---|---|
| `make test` | the test command that CI runs: model and unit benches, sign-off front checks with coverage and mutants at both levels, the partition through placement, equivalence, early sign-off, the floorplan check, both levels to GDS and the project's own checks with their self-tests |
| `make part-final part-views` | the partition to GDS and its views |
| `make top-final` | the top to GDS, with the partitions merged |
| `make part-signoff` | the partition's whole sign-off |
| `make checks checks-top` | the project's own checks of both routed levels |
| `make flat-timing` | both levels timed flat from their sign-off runs |
| `make part-handoff` | the partition's hand-off views |
| `make equiv` | the placed partition proved equal to the RTL |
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
