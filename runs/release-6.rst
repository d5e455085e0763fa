release-6: the mended design's release run on one machine
=========================================================

The machine of release-5 was replaced, and with it the release clone and
its build folder, so the passed stages of release-5's first sitting were
lost. Release-6 started again from a fresh clone of commit 5bbfbfb (whose
committed files other than documents and run records are those of
54c5f54) with ``build/`` linked to an empty folder, and ran every stage of
the release run on this one machine, on 2026-12-29, in three sittings of
the same clone:

.. code-block:: text

   F  15:03  RELEASE_STAGES="part-layout eco-layout top-layout eco-top-layout part-signoff top-signoff checks" RELEASE_JOBS=14 make signoff
   G  16:29  RELEASE_STAGES="top-signoff checks eco-part-signoff eco-top-signoff eco-checks handoff" RELEASE_JOBS=7 make signoff
   H  19:11  RELEASE_STAGES="eco-top-signoff eco-checks handoff" RELEASE_JOBS=14 make signoff

Sitting F built the four layouts and signed off the frozen partition at
``-j 14``; it was stopped as the frozen top's stage began, and sitting G
ran the frozen top beside the ECO partition at ``-j 7`` each, since the
partition's run alone had taken 77 minutes, so that both chains fitted in
the session. Sitting G was stopped 12 s after the ECO top's stage began,
once nothing else was left to share the cores with it, and sitting H ran
it at ``-j 14``. Each sitting kept the stages that had passed with the
same key, and each stage ran once from its start to its end; the
stopped stages were run again from their start. Nothing else ran on the
machine.

Stage times (``build/release/times.csv``):

.. list-table::
   :header-rows: 1

   * - stage
     - sitting
     - time
     - result
   * - part-layout
     - F
     - 109 s
     - built from synthesis on
   * - eco-layout
     - F
     - 128 s
     - built
   * - top-layout
     - F
     - 140 s
     - built
   * - eco-top-layout
     - F
     - 34 s
     - built
   * - part-signoff
     - F, ``-j 14``
     - 4,636 s (77 minutes)
     - SIGNOFF PASS with the release bars
   * - top-signoff
     - G, ``-j 7``
     - 9,231 s (154 minutes)
     - SIGNOFF PASS with the release bars
   * - checks
     - G
     - 143 s
     - pass (96 lines PASS, none FAIL; FLAT PASS)
   * - eco-part-signoff
     - G, ``-j 7``
     - 9,737 s (162 minutes)
     - SIGNOFF PASS with the release bars
   * - eco-top-signoff
     - H, ``-j 14``
     - 4,458 s (74 minutes)
     - SIGNOFF PASS with the release bars
   * - eco-checks
     - H
     - 128 s
     - pass (87 lines PASS, none FAIL; FLAT PASS)
   * - handoff
     - H
     - 2 s
     - failed: ``make handoff`` looked for ``func.SS.paths.rpt``

Layouts
-------

The flows repeat on this machine at their fixed thread counts, faster
than on the last: the partition's clock tree and global route read +17.4
and +20.2 ps with 1,007 and 788 hold buffers, routing ends with 0
violations, and the top's read +25.9 and +24.6 ps (hold +6.6 ps at global
route) with 2,516 and 2,605 hold buffers and 0 routing violations, as in
mend-1 and release-5.

Frozen partition
----------------

SIGNOFF PASS with the release bars, 29 checks (excerpt
``excerpts/part-release-6.txt``), with the figures of release-5: setup
+26.8 ps at SS, hold +10.1 ps at FF, power 49.68 mW, gate-level simulation
18 of 18, mutants with the survivors 9, 15, 25, 30, 93 and 110, 38,940
cells and 6,988.7 um2.

Frozen top
----------

SIGNOFF PASS with the release bars, 30 checks with the levels check on
the partition's run above (excerpt ``excerpts/top-release-6.txt``): setup
+56.8 ps at SS, hold +6.6 ps at FF, the bench 15 of 15, power 413.42 mW
with each partition at 49.68 mW and the table macros at 4.0 mW, static
drop 1.66% (10.4 mV, limit 2.0%), gate-level simulation 22 of 22, mutants
with the survivors 16, 24, 98 and 108, DRC on 714 of 3,570 windows,
29,804 cells, 2,434 excepted endpoints as renewed at 54c5f54.

Own checks of the frozen design
-------------------------------

``make checks checks-top flat-timing bench-probes``: scan shift through
all 8 chains of the partition and all 16 of the top (flush and random
patterns), the four-state reset of both levels with every control output
known, SLVT on 7.0% of the partition's cells and 7.7% of the top's (at
most 28%), the partition's utilization 53.5% placed and 54.2% routed, no
signal net on a reserved M6 track, the broadcast five cycles from the
address register at all eight partitions (13,932 pairs), and the bench
runs with probes (``ahb``, ``overlap``). The clock-slew check reports that
no SDC sets a clock-path transition limit, so it measures nothing. Flat
timing with the routed parasitics of both levels: FLAT PASS, setup +26.5
ps within a level and +106.2 ps across a partition's edge at SS, hold
+21.6 ps at SS and +5.9 ps at FF in both modes.

ECO partition
-------------

SIGNOFF PASS with the release bars, 30 checks with the frozen check
(excerpt ``excerpts/eco-part-release-6.txt``), with the figures of
release-5: setup +33.9 ps at SS, hold +10.1 ps at FF, the bench 12 of 12
with the scaler's mean error at -0.00018 LSB over 7.85 million values
(limit 1/256 LSB), power 49.73 mW, gate-level simulation 18 of 18,
mutants with the survivors 9, 15, 29, 93 and 110, 39,322 cells and
7,021.7 um2.

ECO top
-------

SIGNOFF PASS with the release bars, 30 checks with the levels check on
the ECO partition's run (excerpt ``excerpts/eco-top-release-6.txt``). It
is the first full sign-off of the mended ECO top: setup +56.8 ps at SS,
hold +6.6 ps at FF, the bench 15 of 15 with the scaler's mean error at
-0.00018 LSB, power 413.79 mW, static drop 1.66% (10.4 mV, limit 2.0%),
gate-level simulation 22 of 22, mutants with the frozen top's survivors
16, 24, 98 and 108, DRC, 29,804 cells and 6,295.2 um2.

Own checks of the ECO design
----------------------------

``make checks-eco checks-top-eco eco-flat``: 87 lines PASS, none FAIL,
with the scan chains of both ECO levels and the four round registers, the
four-state reset of the ECO netlist, the Vt share, utilization and M6
tracks. Flat timing: FLAT PASS, setup +33.6 ps within a level and +105.9
ps across a partition's edge at SS, hold +21.6 ps at SS and +5.2 ps at FF.

Hand-off
--------

The hand-off stage failed within 2 s: its make rules still listed the
flat timing report by the name it had before flat timing began to time
hold at SS (``func.SS.paths.rpt``, now ``func.SS.max.paths.rpt`` and
``func.SS.min.paths.rpt``). The rules were mended at commit 247f857,
which changes no other file. Since every stage's key covers the rules,
the release script would then have run every stage again; instead
``make handoff handoff-sta`` ran by hand in the same clone at 247f857,
from the layouts, sign-off runs and flat timing runs of the sittings
above (17 minutes). ``make handoff`` wrote all four designs and their
manifest (102 files). The plain timing check then passed both partitions
within 0.5 ps of their sign-off runs, and failed both tops: setup at SS
reads 53.84 ps in plain sta against 56.84 ps in sign-off in both modes,
3.00 ps apart, past its 1.5 ps tolerance, while hold at FF agrees
(excerpt ``excerpts/handoff-sta-release-6.txt``). The cause is not yet
found; the even 3.00 ps in both modes and on both tops points to a
setting that the hand-off's SDC or the partition's slow view applies
differently, not to the parasitics. It is an open item.
