release-1: make signoff from a clean checkout
=============================================

``make signoff`` ran from a fresh clone of commit d883087, with ``build/``
linked to an empty folder, so every layout, view and sign-off below was
built from the committed files. It builds the four layouts one after another
(flows at 8 threads, the top at 4), then signs off the frozen and ECO chains
side by side at ``-j 7`` each, every configuration with ``--release``, each
top after its own partition, and ends with the own checks, flat timing and
the hand-off. The stage times are in ``build/release/times.csv``.

.. list-table::
   :header-rows: 1

   * - stage
     - start (UTC)
     - minutes
     - result
   * - partition layout and views
     - 22:41
     - 2.3
     - built
   * - ECO sources, ECO layout and views
     - 22:44
     - 2.4
     - built, DEF byte-identical to that of eco-2
   * - top layout
     - 22:46
     - 3.4
     - built, DEF byte-identical to that of top-slew-1
   * - ECO top
     - 22:49
     - 0.6
     - built, DEF byte-identical to the top's
   * - ``prach_part``, ``--release``
     - 22:50
     - 153
     - SIGNOFF PASS
   * - ``prach_part_eco``, ``--release``
     - 22:50
     - 154
     - SIGNOFF PASS
   * - ``prach_top``, ``--release``, by hand at ``-j 14``
     - 01:23
     - 86
     - SIGNOFF PASS
   * - own checks of all four layouts, by hand
     - 01:29
     - 1.9
     - all pass
   * - flat timing, frozen and ECO, by hand
     - 01:44
     - 16
     - FLAT PASS each
   * - hand-off of the frozen designs at 40a0743, by hand
     - 02:11
     - 7.8 and 3.5
     - written, plain sta within 0.42 ps

Both partitions passed with the release bars (``excerpts/part-release-1.txt``,
``excerpts/eco-part-release-1.txt``). Their figures equal those of their last
full runs (part-route-3 and eco-2), since the layouts are the same:

.. list-table::
   :header-rows: 1

   * - figure
     - ``prach_part``
     - ``prach_part_eco``
   * - setup at SS / hold at FF
     - +22.4 / +9.2 ps
     - +37.0 / +9.2 ps
   * - power, workload run
     - 49.58 mW
     - 49.65 mW
   * - static drop
     - 0.50%
     - 0.50%
   * - coverage, lines / branches
     - 99.4% / 98.5%
     - 99.4% / 98.5%
   * - mutants, all / control
     - 27 of 30 / 17 of 20
     - 27 of 30 / 17 of 20
   * - scaler mean error (goal 1/256 LSB)
     -
     - -0.0001843 LSB over 7,851,904 values
   * - ECO size (goal at most 600 added)
     -
     - 512 added, 205 removed, 45 resized, 8 moved

Each partition run took 153 minutes, against 99 for the last one at
``-j 8`` alone. Gate-level simulation ended at 149 minutes and mutants at
153. The bench itself is as long as before (``bench-time.rst``), and the
two runs shared the cores.

The tops
--------

With the partitions at 153 minutes, the two tops side by side would have
ended after the session. The script was stopped once both partition runs
had started their last checks, and the frozen top was signed off by hand
with the same command at ``-j 14``, alone on the machine, from 01:23. The
ECO top was not signed off. Its layout is the frozen top's (the DEF and the
netlist are byte-identical) with the ECO partition's views and GDS.

The frozen top passed with the release bars
(``excerpts/top-release-1.txt``): 30 checks pass, and frozen, antenna,
rebuilt and faults have nothing to judge. Against its last full run
(top-route-4, the layout before the test nets were repaired):

.. list-table::
   :header-rows: 1

   * - figure
     - top-route-4 (107e2d0)
     - release-1
   * - setup at SS / hold at FF
     - +38.3 / +3.5 ps
     - +46.9 / +8.1 ps
   * - cell area, sign-off's count
     - 6,166 um2
     - 6,100 um2
   * - wire length
     - 729,443 um
     - 728,081 um
   * - power, workload run
     - 410.6 mW
     - 410.5 mW
   * - static drop
     - 1.65% VDD
     - 1.65%
   * - mutants, all / control
     - 26 of 30 / 19 of 20
     - 26 of 30 / 19 of 20

The own checks (``make checks checks-top checks-eco checks-top-eco``) pass
on every layout of the run: 8 partition and 16 top chains shift a flush
and a pattern (the ECO partition's chain 5 with 1,054 flops), no control
output is unknown after reset at either level (RTL and routed netlist),
SLVT is 7.6% of the partition's cells, 7.8% of the ECO partition's and
9.0% of the top's, utilization is 53.2% placed and 53.7% routed, none of
the 1,273 reserved M6 tracks carries a partition wire, and the broadcast
takes five cycles at all eight partitions. The clock slew check has nothing
to judge, since no SDC sets a limit on the clock paths, and sign-off's
clocks check holds them.

Flat timing across both levels (``make flat-timing``, both modes, SS and
FF, all eight copies in both orientations) passes for the frozen design
with setup +22.0 ps (inside the partitions) and hold +6.3 ps in both modes
(on ``res_ready`` into the north result slice), and with the ECO partition
with setup +36.2 ps and hold +5.6 ps. The ECO's flat run reads the frozen
top's sign-off extraction, since the ECO top's layout is the same.

Hand-off
--------

The hand-off of the frozen designs was written with the scripts of commit
40a0743, which change only the hand-off (resolved SDCs, the sign-off runs'
parasitics, the plain timing check) and documents, on the layouts and
sign-off runs of this release run. ``make handoff handoff-sta`` for the frozen partition and top
wrote 47 files (1.09 GB), and the plain sta check read each design from its
hand-off alone within 0.42 ps of sign-off:

.. code-block:: text

   design          mode   cor check    sign-off        sta      gap  verdict
   prach_part      func   SS  setup       22.41      22.41    +0.00  ok
   prach_part      func   FF  hold         9.19       9.19    -0.00  ok
   prach_part      shift  SS  setup     2745.71    2746.13    +0.42  ok
   prach_part      shift  FF  hold         9.19       9.19    -0.00  ok
   prach_top       func   SS  setup       46.93      46.86    -0.06  ok
   prach_top       func   FF  hold         8.12       8.43    +0.31  ok
   prach_top       shift  SS  setup     1273.36    1273.29    -0.06  ok
   prach_top       shift  FF  hold         8.12       8.43    +0.31  ok

 The ECO designs have no
hand-off from this run, because the ECO top was not signed off.

What was not run
----------------

- the ECO top's sign-off and the ECO hand-off;
- ``runs/signoff.csv`` was not renewed. The sign-off command refuses
  ``--record`` together with ``--release`` (a release compares its figures
  with the record), so the file keeps the figures of the last recorded
  runs, and every run above passed its record check against them (within
  2%).

