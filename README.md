# Owyhee-PRACH

Owyhee-PRACH is the PRACH front end of a 32T32R massive-MIMO radio unit, in
ASAP7 at 1.10592 GHz (904.2 ps). Eight copies of one hardened partition,
`prach_part`, each take a 36-bit sample stream of four antennas, remove the
cyclic prefix, shift the PRACH allocation to DC with a per-antenna NCO,
decimate to 839 or 139 samples and run a chirp-z DFT on radix-2 butterfly
lanes out of eight 256x128 banks. The top, `prach_top`, holds the AHB-Lite
register file, the occasion sequencer, the chirp and filter tables (two
2048x39 macros, broadcast to all partitions in lockstep) and the result
stream to the fronthaul framer.

Layout picture: not yet made (see Status).

## Targets and results

| target | limit | measured | run |
|---|---|---|---|
| core clock | 904.2 ps | not yet placed | |
| placed WNS at SS, partition | within 45 ps of the period | not yet placed | |
| placed WNS at SS, top | within 45 ps of the period | not yet placed | |
| 839-point DFT, lane cycles | 30,000 | schedule 13,001 x 2 lanes | model |
| 139-point DFT, lane cycles | 6,400 | schedule 2,893 x 2 lanes | model |
| four short transforms in a symbol | 36,864 cycles | schedule 11,572 | model |
| bins against an exact DFT | | -35 to -42 dB peak error | model/float_ref.py |

Figures come from commit (see git log) and the run named in each row.

## Status

Open: everything past the trial netlist (see `doc/` and `signoff/pending`).

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog of the partition (`rtl/part`), the top (`rtl/top`) and shared parts (`rtl/common`) |
| `tb/` | the top-level testbench and the macro and clock-gate models it uses |
| `model/` | the bit-accurate reference model and the table generator |
| `tests/` | model tests, unit benches and the generated bench cases |
| `constraints/` | SDC by level and mode |
| `flow/` | floorplan, power grid, pin, scan and placement scripts by level |
| `tools/` | everything that names the synthesis, place-and-route, simulation and equivalence tools |
| `signoff/` | sign-off configuration and limits, pending items |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | the table of runs and records of those that decided something |

## Tools

The project needs the machine's `signoff` command (sign-off), the ASAP7 kit
and OpenROAD-flow-scripts, and the tools listed in `tools/README.rst`, which
says which tool runs each step. `make test` is the test command that CI runs.
