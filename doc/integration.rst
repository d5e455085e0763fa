Integration notes
=================

``prach_top`` is 343.2 x 1,017.6 um and holds eight copies of the hardened
partition ``prach_part`` (146.6 x 244.4 um) in four stacked pairs beside a
40 um spine. Pair k holds ``u_part(2k)`` on the west, R0, and
``u_part(2k+1)`` on the east, MY, so every copy has its pin edge on the
spine. The two table macros stand in the spine between pairs 1 and 2. These
notes are for the chip integrator who places ``prach_top`` and for the team
that takes the partition's views into it. Ports, registers and resets are in
``doc/interface.rst``, and the function, floorplan and budgets in
``doc/spec.rst``.

Figures marked with a run name are measured in that run, whose record is in
``runs/``. Most were measured on the layouts of release 1.0: the partition
of part-route-3, the top built on its views in top-route-4 and the rounding
ECO at both levels (eco-2 and top-eco-1), each signed off. The layouts of
the mended RTL (mend-1) keep their outlines, pins, macros, grids and clock
structure, and the figures that mend-1 has measured on them are given with
its name. The others are not yet measured again.

Partition pins
--------------

All 263 signal pins of ``prach_part`` are on its east edge, on M4, each
0.024 um wide and 0.084 um deep. ``flow/part/pins.tcl`` puts the results
towards the north end of the spine, the samples towards the south end and
the broadcast and configuration inputs between them. Each chain's
``scan_out`` stands at the height of the band of flops that the chain
threads. The table gives the order from the south edge of an R0 copy, as
the abstract of part-route-3 places them. In
the MY copies the order is the same, on the edge that faces the spine.

.. list-table::
   :header-rows: 1

   * - ports
     - height from the south edge (um)
   * - ``scan_in[7:0]``
     - 4.9 to 5.6
   * - ``scan_out[0]`` to ``scan_out[3]``
     - 34.0, 61.1, 92.5, 106.3
   * - ``smp_valid``, ``smp_data``
     - 108.9 to 112.3
   * - ``clk``
     - 116.4
   * - ``test_mode``, ``scan_en``, ``scan_out[4]``, ``rst_n``
     - 121.9 to 123.2
   * - ``part_id``
     - 126.8 to 127.0
   * - ``bc_valid``, ``bc_cmd``, ``bc_word0``, ``bc_word1``, ``cfg_valid``,
       ``cfg_addr``, ``cfg_data`` (interleaved)
     - 127.1 to 175.9
   * - ``res_credit``, ``res_data``, ``scan_out[5]``, ``res_last``, ``res_valid``
     - 176.0 to 182.4
   * - ``sts_flags``, ``scan_out[6]``
     - 182.5 to 187.0
   * - ``scan_out[7]``
     - 210.3

The supply pins are the partition's M6 supply wires (see Power).

Top pins
--------

Every signal pin of ``prach_top`` is on M5 and lies within the spine's
40 um (x = 151.6 to 191.5 um), on the north or the south edge
(``flow/top/pins.tcl``). The scan ports are split by chain because the wire
from a partition's last flop to the port has only the test budget less the
partition's clock latency, so each half sits near its partitions. VDD and
VSS are the M9 straps under the bumps.

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - pins
   * - north
     - ``clk``, ``rst_n``, ``hclk``, ``hresetn``, the result stream
       (``res_valid``, ``res_last``, ``res_data``, ``res_ready``), the
       AHB-Lite slave and ``irq``, ``scan_in`` and ``scan_out`` of chains 8
       to 15
     - 178
   * - south
     - ``smpK_valid`` and ``smpK_data`` for K = 0 to 7, ``scan_en``,
       ``test_mode``, ``scan_in`` and ``scan_out`` of chains 0 to 7
     - 314

The top's port budgets (``constraints/prach_top.sdc``) are the delays
outside the top. Each counts from the mean clock arrival of the top's
registers at each corner, and the hold side is 0 throughout.

.. list-table::
   :header-rows: 1

   * - ports
     - functional mode
     - shift mode
   * - ``smpK_valid``, ``smpK_data``
     - 400 ps input
     - 40% of 5.0 ns
   * - ``res_ready`` / ``res_valid``, ``res_last``, ``res_data``
     - 450 ps input / 450 ps output
     - 40% of 5.0 ns
   * - AHB-Lite and ``irq``
     - 900 ps of the 2.5 ns ``hclk``
     - 40% of 5.0 ns
   * - ``scan_en``, ``test_mode``, scan chains 0 to 14
     - 40% of the ``clk`` period
     - 40% of 5.0 ns
   * - ``scan_in[15]``, ``scan_out[15]`` (the ``hclk`` chain)
     - 40% of the ``hclk`` period
     - 40% of 5.0 ns
   * - ``rst_n``, ``hresetn``
     - none, the wire to the synchronizers is bounded to one ``clk`` cycle
     - 40% of 5.0 ns, since the synchronizers are bypassed

Partition budgets
-----------------

Every partition port is registered on both sides, ``rst_n`` included, so a
port path is one register, its wire and the pin. The partition keeps 300 ps
of the 904.2 ps cycle (33%) for its side, the port register and its wire
to the pin. The top gets the other 604.2 ps (67%), because its spine stage
drives about 420 um in the longest case, which placement timed at +160 ps
or better. In shift mode the outside gets
40% of the 5.0 ns period. Both levels count their budgets from the mean
clock arrival of their own registers at each corner, so the partition's
insertion delay falls in neither share.

.. list-table::
   :header-rows: 1

   * - mode
     - period
     - inside the partition
     - input and output delay, max / min
     - driver and load
   * - ``func``
     - 904.2 ps
     - 300 ps
     - 604.2 ps / 0
     - ``BUFx4_ASAP7_75t_L``, 10 fF
   * - ``shift``
     - 5.0 ns
     - 3,000 ps
     - 2,000 ps (40%) / 0
     - ``BUFx4_ASAP7_75t_L``, 10 fF

The same budgets stand in ``constraints/prach_part.sdc`` and in the
``[[timing.port]]`` entries of ``signoff/prach_part.toml`` and
``signoff/prach_part_eco.toml``. Both modes take 27 ps of setup and 8 ps of
hold uncertainty and 5% derates, with 10% on the memories. Flat timing of
both levels (flat-5) reads +132.4 ps of setup and +32.7 ps of hold on the
paths that cross a partition's edge.

Partition clock latency
-----------------------

The partition's own tree lies behind its ``clk`` pin. Its timing views are
written with the clock propagated (``scripts/make_part_abstract.tcl``), so
they carry the insertion delay as the clock tree path from ``clk``.

.. list-table::
   :header-rows: 1

   * - corner
     - mean arrival at the registers, sign-off (part-route-3)
     - clock tree path in the view, min to max, rising ``clk`` at 20 ps
       transition
   * - SS
     - 202.0 ps
     - 173.7 to 212.8 ps
   * - TT
     - 151.0 ps
     - 131.3 to 162.8 ps
   * - FF
     - 122.7 ps
     - 107.0 to 135.8 ps

The ECO partition keeps the clock tree, and its views in
``build/eco/views`` give the same paths within 0.2 ps.

The top's tree reads that latency from the views and reaches the
partitions' clock pins early on purpose, so that the partitions' flops land
with the top's own. In the top's flow report for top-route-4 the top's
``clk`` registers see 620.6 to 661.1 ps at SS (mean 635.0 ps) and the eight
partition pins 396.1 to 468.2 ps, and at FF 399.4 to 438.2 ps against
267.5 to 320.2 ps. The top's sign-off reads a mean ``clk`` arrival of
663.0 ps at SS.

Clocks and resets
-----------------

- ``clk`` (904.2 ps) enters on the north edge at the spine, and its trunk
  runs down the spine. Each partition has its own tree behind its pin.
- ``hclk`` (2.5 ns) reaches only ``ahb_regs`` and the AHB side of
  ``cfg_cdc`` at the north end. It is asynchronous to ``clk``, and every
  path between the two is bounded to one ``clk`` cycle, with hold not
  checked.
- ``rst_n`` and ``hresetn`` may be asserted and released at any time, for
  at least 64 ``clk`` and 16 ``hclk`` cycles. Each is synchronized in
  ``rst_sync``. The core reset reaches the partitions through two
  registered stages in the spine and two more inside the partition, so a
  partition's units leave reset 4 cycles after the top's synchronizer.
- In scan shift both clocks run at 5.0 ns. ``test_mode`` opens every clock
  gate and makes the synchronized resets follow their pins. The partition
  has eight chains, and the top's 16 chains pass through all 64 partition
  chains. Chain 15 holds the ``hclk`` flops and no partition chain.

Power
-----

The partition's supply nets are ``VDD`` and ``VSS``. It has M1 and M2 rails,
M5 straps of 0.12 um every 2.7 um over cells and memories, which reach the
memories' M4 supply bars, and M6 supply wires that are its supply pins
(``flow/part/pdn.tcl``, ``flow/part/m6_layer.tcl``). Only a minimum-width
wire (0.032 um) fits between two reserved M6 tracks, so each M6 strap is a
group of four such wires, one in each gap, VDD in four gaps and VSS in the
next four. The groups repeat every 5.76 um, which gives 168 wires per net
across the core, each joined to the M5 straps below by single-cut vias.

The top's grid (``flow/top/pdn.tcl``) runs M5 and M6 straps in the spine
only. Over each partition it has M7 straps of its own, 0.544 um wide, in
VDD and VSS pairs 0.4 um apart every 10.8 um, with one pair astride the
partition's middle. The pattern is symmetric about that middle, so the R0
and MY copies get the same straps. V6 cuts join these straps to every M6
supply wire they cross, and V7 cuts join them to the M8 straps (2 um every
6 um). M9 carries 2 um straps, a VDD and VSS pair 4.8 um apart under each
bump column and a second pair midway between columns. While the grid is
built, M5 and M6 obstructions over the partitions keep the spine's straps
out, and ``flow/top/pdn_done.tcl`` takes them away again for the router.

Supplies enter at micro-bumps with 16 um pads on a 40 um checkerboard, VDD
where column and row add up to an even number. The grid step writes the
feed points, three on the M9 strap of each bump, 300 per net, and the
top's placement step copies them to ``signoff/prach_top.bumps.toml``, which
the top's sign-off includes for its drop analysis. The drop analysis at the
partition feeds the partition's own M6 pins.

.. list-table::
   :header-rows: 1

   * - level
     - static drop limit
     - measured
     - power, workload run
   * - partition
     - 1.0%
     - 0.50% on VDD and VSS (part-route-3)
     - 49.58 mW (part-route-3)
   * - top
     - 2.0%
     - 1.65% VDD, 1.59% VSS (top-route-4)
     - 410.6 mW with the eight partitions (top-route-4)

The two limits add up to the 3% allowed per rail. The top's analysis counts
each partition with the power of its own run, and each table macro at
4.0 mW: its Liberty gives 3.10 mW at 904.2 ps with the clock running, and
sign-off adds 0.9 mW. The measured figures above are from before that
addition, when a table macro counted 3.1 mW.

Routing and reserved M6 tracks
------------------------------

The partition routes signals on M2 to M6, with the clock on M4 and up. The
top routes on M2 to M7, and M8 and M9 carry power only. Over a partition the
top uses no layer below M4. The abstract covers M1 to M3 whole, keeps the
real shapes on M4 to M6 and leaves the reserved M6 tracks open. Wires that
cross a partition north to south, such as the north pairs' sample buses,
run on M7.

Every third M6 track is the top's, 0.192 um apart from 0.016 um, 1,273
tracks over the partition's height. M6 is the horizontal layer, so these
tracks are what the top has for east-west wires over a partition. The
partition flow puts a routing obstruction of one wire's width on each track
across the whole outline, and the abstract frees them again
(``scripts/make_part_abstract.tcl``). ``make check-m6`` reads the routed
DEF and fails on any partition wire or via, signal or supply, on a reserved
track. It passes on the frozen partition, and ``make checks-eco`` runs the
same check on the ECO layout.

Rounding ECO
------------

The scaler in the butterfly lane now rounds half to even instead of
truncating (lecture "Basic Adders and Counters", sections "Bias in two's
complement truncation" and "Round to Nearest Even"). Truncation biases the
transform's output. Over the 7,851,904 values that the workload scales, the
model gives a mean scaler error of -0.3998 LSB with truncation and
-0.00018 LSB with round half to even, against a goal of 1/256 LSB.

The change was made as an ECO on the routed, frozen partition.
``make eco-src`` applies ``eco/rounding.patch`` to a copy of the sources
under ``build/eco/``, and ``make eco-layout`` brings the patched netlist
into a copy of the routed database: the affected cones are rebuilt, the new
cells are placed with every other cell locked, and the nets are routed
incrementally, repaired and filled. Four new one-bit round-decision
registers per lane stand beside the scaler's last stage, so the increment
stays in the scaler's own stage and its latency is unchanged. They are
stitched into scan chain 5, which now holds 1,054 flops. Outline, pins,
macro placement and clock tree are kept, and the ECO's sign-off
(``signoff/prach_part_eco.toml``) checks that nothing else changed.

The integrator takes the ECO partition's views from ``build/eco/views`` and
its GDS. The top itself does not change: ``make eco-top`` takes the frozen
top's routed database, runs the flow's finish with the ECO partition's views
and streams the GDS with the ECO partition merged in, and the ECO top's DEF
is the frozen top's. The ECO view of ``test_mode`` has a slew limit 0.1 ps
lower than the frozen view, which the top meets with its own margin (62 ps
at ``u_part7/test_mode`` against 270 ps, record top-slew-1). An earlier top,
which met that limit by 0.3 ps, needed one buffer upsized by an ECO stage
(record top-eco-1). The partition's sign-off is recorded in
``runs/eco-2.rst`` and the top's in ``runs/top-eco-1.rst``.

Hand-off
--------

``make handoff`` copies the four designs into ``build/handoff/``, one folder
each: ``prach_part``, ``prach_part_eco``, ``prach_top`` and
``prach_top_eco``. It rebuilds nothing and stops on any missing input, so
the flows, the views, both sign-off runs of a pair and its flat timing must
have run first. ``build/handoff/MANIFEST.csv`` lists every file with its
size, SHA-256, the make target and step that made it, and its source.

.. list-table::
   :header-rows: 1

   * - view
     - partition folders
     - top folders
   * - database, GDS, DEF, netlist
     - ``DESIGN.odb``, ``.gds``, ``.def``, ``.v`` of the routed partition or
       of the ECO
     - the same for the routed top; the ECO top's database, DEF and netlist
       are the frozen top's, and its GDS has the ECO partition merged in
   * - abstract
     - ``DESIGN.lef`` (M1 to M3 covered, M4 to M6 as drawn, reserved M6
       tracks open, M6 supply pins)
     - ``prach_part.lef``, the partition abstract that the top's GDS and
       sign-off take (the ECO top was routed against the frozen one, and
       the two differ only inside the partition)
   * - timing views
     - ``DESIGN_slow.lib``, ``_typical.lib``, ``_fast.lib``, each written in
       a session of its own with the clock propagated and without the SDC's
       port drivers
     - none of its own
   * - parasitics
     - ``DESIGN_slow.spef``, ``_typical.spef``, ``_fast.spef``, as the views
       were extracted
     - ``DESIGN_slow.spef`` and the other corners, the sign-off run's own
       extraction
   * - constraints
     - ``DESIGN.func.sdc`` and ``DESIGN.shift.sdc``: the level's SDC in that
       mode as sta read it on the handed-off netlist, parasitics and Liberty,
       with every value literal (ps and fF), the port delays' reference
       register named and the mode's case analysis on ``scan_en`` and
       ``test_mode``
     - the same from ``constraints/prach_top.sdc``
   * - flat timing
     - ``flat/MODE.CORNER.paths.rpt``, ``.tsv`` and ``.log``, setup at SS
       and hold at FF in both modes, from the frozen pair or the ECO pair
     - as for the partition

ASAP7 has one set of extraction rules, so a design's three SPEF files differ
little or not at all.

Hand-off constraints
^^^^^^^^^^^^^^^^^^^^

The levels' SDCs count their port delays from the mean clock arrival at
their registers, which the sign-off tool's SDC procedures find anew in each
of its sessions. Chip integration has no such procedures, so the hand-off
SDCs name the reference register instead. ``make handoff`` reads each
level's SDC in sta at SS, TT and FF on the design's handed-off netlist, SPEF
and Liberty, and takes the register clock pin whose clock arrival is nearest
the mean at all three corners. Macros are left out of the mean, as in
sign-off. The SS session then writes the SDC back with every value literal:
clocks, the mode's case analysis, drivers, loads, derates, exceptions and the
port delays with their reference pin. The first lines of each file name that
pin with its arrival and the mean at each corner, and the pins that the
sign-off run took at each of its own corners. The last line sets on-chip
variation, which the early and late derates need. ``make handoff-sdc`` redoes
only this step and the manifest on a hand-off already in place.

Sign-off takes a register near the mean at each corner on its own, so the
pins differ from corner to corner and from ours. Ours is within 0.6 ps of
the mean at every corner, at both levels and for both clocks.

The partition's port budgets are set in its SDC. The ``[[timing.port]]``
entries of its sign-off configuration only bound them, so the hand-off SDC
carries the delays that sign-off timed (604.2 ps in functional mode and
2,000 ps in shift mode, 0 on the hold side).

Plain timing of the hand-off
^^^^^^^^^^^^^^^^^^^^^^^^^^^^

``make handoff-sta`` times each design in sta from its hand-off folder
alone: the netlist, the SPEF, the mode SDC and the Liberty of the kit, the
memories and, at the top, the partition's from the partition's hand-off
folder. The kit's register libraries are the run-time copies that flat
timing reads, without the clock gate's condition. Recovery and removal
checks and clock-gating checks are turned on in each session, as sign-off
does, since they are settings of the timer and not of the SDC. The target
reports setup at SS and hold at FF in both modes and fails when a figure is
more than 1.5 ps from the sign-off run's (``HANDOFF_TOLERANCE``), when the
timer finds no object for a name in the SDC or the SPEF, and when the SDC
sources a file or calls the sign-off procedures. ``make
handoff-sta-selftest`` shows the last on
``tests/cases/handoff/sources_signoff.sdc``.

The partition's Liberty views were written from the router's extraction,
which reads its setup about 7 ps worse than sign-off's and the top's clock
arrival up to 28 ps earlier. The hand-off therefore carries each sign-off
run's own SPEF files, so that the hand-off times as sign-off did.

The tolerance is 1.5 ps. Sign-off takes its reference register anew at each
corner of each run, while a hand-off SDC names one register for all
corners, and at the top two registers near the mean can differ by about
1 ps in late arrival. Its frozen and ECO tops show this: their worst setup
was once the same path from ``res_ready`` with the same capture clock, 38.3
ps against 39.4 ps, because the reference register arrived at 713.1 ps in
one run and 712.0 ps in the other.

Release 1.0
^^^^^^^^^^^

Release 1.0 is commit 5ad39aa. The RTL has changed since (record
``runs/mend-1.rst``), and the mended design has no release run yet. ``make signoff`` from a fresh clone of it
(record ``runs/release-2.rst``) signed off ``prach_part``,
``prach_part_eco``, ``prach_top`` and ``prach_top_eco`` with the release
bars, passed the own checks and flat timing of both designs, and wrote the
hand-off that integration takes: 94 files, 2.19 GB in all
(``build/handoff/MANIFEST.csv``: 25 files and 0.48 GB for ``prach_part``, 25
and 0.49 GB for ``prach_part_eco``, 22 and 0.61 GB for each top). The plain
sta check timed each design from its hand-off alone within 0.54 ps of its
sign-off run:

.. list-table::
   :header-rows: 1

   * - design
     - setup at SS, func / shift
     - hold at FF, both modes
     - sign-off (setup / hold)
   * - ``prach_part``
     - +22.41 / +2,746.13 ps
     - +9.19 ps
     - +22.41 / +9.19 ps
   * - ``prach_part_eco``
     - +36.97 / +2,746.10 ps
     - +9.19 ps
     - +36.97 / +9.19 ps
   * - ``prach_top``
     - +46.86 / +1,273.29 ps
     - +8.43 ps
     - +46.93 / +8.12 ps
   * - ``prach_top_eco``
     - +46.86 / +1,273.29 ps
     - +8.43 ps
     - +46.93 / +8.12 ps

Known limits
------------

- The memories have only a typical view. Timing takes them with a 10%
  derate, and every timing, power and drop figure that includes them is an
  estimate.
- The memories' Liberty power is above the plan: 3.1 mW per 256x128 bank
  against 3.0 mW, and 6.1 mW per 128x64 history file against 1.5 mW.
  Sign-off counts the Liberty's figure, since it can only add to it.
- In format 3 with one lane the page pool's margin is about 2,900 cycles
  (2.6 µs). A framer that holds ``res_ready`` low for longer during a format
  3 occasion can make repetitions drop, which the drop flag shows.
- A symbol start marked late can make a window open while the previous one
  is still open. The partition then cuts the previous window's open
  repetition when the newer window's first repetition reaches capture: its
  pages go back, its dropped descriptor runs in step with its command and
  sends no block, and the drop flag is set. Repetitions of the previous
  window that had not started are lost, and their commands are refused,
  which sets the overrun flag. The partition's unit bench covers the case
  in ``prach_part_cut``: A1 at two symbol starts with the second marked
  200 samples late, so that the second window opens 280 samples into the
  first one's repetition 1. The partition sends o0r0, o1r0 and o1r1 (oXrY
  is occasion X, repetition Y) on every antenna, 12 blocks, each equal to
  the model's block of the window that holds its samples, with the drop
  flag alone, and ends with all 64 pages free. ``prach_part_replace`` covers two symbol starts lost in
  a row: the commands of the replaced occasion are refused, and the
  replacing occasion is sent whole under count 1.
- Hold at the top is +6.6 ps at FF in the sign-off timing of the mended
  layout and +5.9 ps flat in both modes, on ``res_ready`` into the north
  result slice (mend-1).
- Four mutants survive at the top (26 of 30 caught). None changes anything
  that an input of the interface shows at the ports.
- Tables must be written while ``CTRL[0]`` is clear. A table write during
  transforms takes effect at an undefined point.
- The sequencer counts slots from the first slot it sees after it is
  enabled and has found symbol 0, so occasion placement follows that count
  rather than the frame number.
- The size-mismatch discard is covered by the model and the partition's
  unit bench, not by a run at the top. The sequencer keeps commands and
  captures in step, and a command takes only the repetition that it was
  issued for, so a command meets a repetition of the other size only when
  the sequencer and the partitions place one occasion with different
  formats. The settings hold rules that out: no configuration
  write reaches the core from the sample before the sequencer's decision
  until its ``OCC_START`` has reached every partition, which the top's unit
  bench checks for writes ending at every cycle from 50 before the decision
  to 50 after it. The top therefore gives the discard no case.
- Antenna rules are not checked (the kit has none), the memories' own
  layouts are black boxes, and the DRC deck ran on 75 of the partition's 375
  windows and 714 of the top's 3,570.
