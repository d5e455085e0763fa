release-2: make signoff from a fresh clone of 5ad39aa
=====================================================

``make signoff`` ran as the first work of its session from a fresh clone of
commit 5ad39aa, with ``build/`` linked to an empty folder, so every layout,
view and sign-off below was built from the committed files. It builds the
four layouts one after another (flows at 8 threads, the top at 4), then
signs off the frozen and ECO chains side by side at ``-j 7`` each, every
configuration with ``--release``, each top after its own partition, and ends
with the own checks, flat timing and the hand-off of all four designs. No
other run that used more than one core shared the machine. The stage times
are those of ``build/release/times.csv``:

.. list-table::
   :header-rows: 1

   * - stage
     - start (UTC)
     - minutes
     - result
   * - partition layout and views
     - 03:51
     - 2.7
     - built
   * - ECO sources, ECO layout and views
     - 03:54
     - 2.7
     - built, DEF byte-identical to release-1's (SHA-256 9b87d209...)
   * - top layout
     - 03:57
     - 3.8
     - built
   * - ECO top
     - 04:00
     - 0.7
     - built, DEF byte-identical to the top's (SHA-256 b4d42eee...)
   * - ``prach_part``, ``--release``
     - 04:01
     - 168.6
     - SIGNOFF PASS
   * - ``prach_part_eco``, ``--release``
     - 04:01
     - 168.4
     - SIGNOFF PASS
   * - ``prach_top``, ``--release``
     - 06:50
     - 169.5
     - SIGNOFF PASS
   * - ``prach_top_eco``, ``--release``
     - 06:49
     - 172.2
     - SIGNOFF PASS
   * - own checks and flat timing, frozen
     - 09:39
     - 2.7
     - all pass, FLAT PASS
   * - own checks and flat timing, ECO
     - 09:42
     - 2.8
     - all pass, FLAT PASS
   * - hand-off of all four designs and its plain sta check
     - 09:44
     - 18.7
     - written, HANDOFF STA PASS for each

The whole run took 6.2 hours, from 03:51 to 10:03. The layouts took 10 minutes, the two
partition runs 168 minutes side by side (153 in release-1, on the same
layouts) and the two tops 170 minutes side by side (the frozen top took 86
minutes alone at ``-j 14`` in release-1).

The layouts' pictures (``make part-final-image eco-image top-final-image``)
are byte-identical to ``part-route-3.png``, ``eco-2.png`` and
``release-1-top.png``, which the README shows, so no copy is committed.

Sign-off
--------

All four configurations pass with the release bars (excerpts
``excerpts/part-release-2.txt``, ``eco-part-release-2.txt``,
``top-release-2.txt``, ``eco-top-release-2.txt``). Every figure that the
partition and frozen top reports print equals release-1's, since the
layouts and the inputs that sign-off reads are the same; the ECO top is new.

.. list-table::
   :header-rows: 1

   * - figure
     - release-1
     - release-2
   * - ``prach_part``: setup at SS / hold at FF
     - +22.4 / +9.2 ps
     - +22.4 / +9.2 ps
   * - ``prach_part``: power, drop, coverage (lines / branches), mutants (all / control)
     - 49.58 mW, 0.50%, 99.4% / 98.5%, 27 of 30 / 17 of 20
     - the same
   * - ``prach_part_eco``: setup / hold
     - +37.0 / +9.2 ps
     - +37.0 / +9.2 ps
   * - ``prach_part_eco``: scaler mean error (goal 1/256 LSB)
     - -0.0001843 LSB over 7,851,904 values
     - the same
   * - ``prach_part_eco``: power, drop, mutants
     - 49.65 mW, 0.50%, 27 of 30 / 17 of 20
     - the same
   * - ``prach_top``: setup at SS / hold at FF
     - +46.9 / +8.1 ps
     - +46.9 / +8.1 ps
   * - ``prach_top``: power, drop, cell area, wire length
     - 410.53 mW, 1.65%, 6,100.3 um2, 728,081 um
     - the same
   * - ``prach_top``: coverage, mutants (all / control)
     - 98.7% / 97.6%, 26 of 30 / 19 of 20
     - the same
   * - ``prach_top_eco``: setup / hold
     - not run
     - +46.9 / +8.1 ps
   * - ``prach_top_eco``: power, drop
     - not run
     - 411.09 mW (each ECO partition with its 49.65 mW), 1.65%
   * - ``prach_top_eco``: scaler mean error, coverage, mutants
     - not run
     - -0.0001843 LSB over 7,851,904 values, 98.7% / 97.6%, 26 of 30 / 19 of 20
   * - stage times: partitions side by side / tops
     - 153 and 154 min / 86 min alone at ``-j 14``
     - 168.6 and 168.4 min / 169.5 and 172.2 min side by side at ``-j 7``

The ECO top's timing equals the frozen top's to the tenth of a picosecond:
its layout is the same, and the ECO partition's timing views differ from
the frozen ones only inside the partition's scaler, far from its ports.

Own checks and flat timing
--------------------------

The own checks (``make checks checks-top checks-eco checks-top-eco``) pass
on every layout of the run, with the figures of release-1: 8 partition and
16 top chains shift a flush and a pattern (the ECO partition's chain 5 with
1,054 flops), no control output is unknown after reset at either level (RTL
and routed netlist), SLVT is 7.6% of the partition's cells, 7.8% of the ECO
partition's and 9.0% of the top's, utilization is 53.2% placed and 53.7%
routed (53.8% for the ECO), none of the 1,273 reserved M6 tracks carries a
partition wire, and the broadcast takes five cycles at all eight partitions
(13,932 pairs). The clock slew check has nothing to judge, since no SDC sets
a limit on the clock paths, and sign-off's clocks check holds them.

Flat timing across both levels (both modes, SS and FF, all eight copies in
both orientations) passes for both designs, each on its own sign-off runs'
netlists and extraction:

.. list-table::
   :header-rows: 1

   * - design
     - setup at SS (within a level / across a boundary)
     - hold at FF (within / across)
     - release-1
   * - frozen (``make flat-timing``)
     - +22.0 / +92.2 ps
     - +6.3 / +32.2 ps
     - the same
   * - ECO (``make eco-flat``)
     - +36.2 / +91.9 ps
     - +5.6 / +32.3 ps
     - +36.2 / +5.6 ps, then on the frozen top's extraction

Hold within a level is worst on ``res_ready`` into the north result slice
in both designs, in both modes.

Hand-off
--------

``make handoff handoff-sta`` wrote the four designs' folders, 94 files and
2.19 GB in all (``build/handoff/MANIFEST.csv``: 25 files and 0.48 GB for
``prach_part``, 25 and 0.49 GB for ``prach_part_eco``, 22 and 0.61 GB for
each top), and timed each design in plain sta from its hand-off alone:

.. code-block:: text

   design          mode   cor check    sign-off        sta      gap  verdict
   prach_part      func   SS  setup       22.41      22.41    +0.00  ok
   prach_part      func   FF  hold         9.19       9.19    -0.00  ok
   prach_part      shift  SS  setup     2745.71    2746.13    +0.42  ok
   prach_part      shift  FF  hold         9.19       9.19    -0.00  ok
   prach_part_eco  func   SS  setup       36.97      36.97    +0.00  ok
   prach_part_eco  func   FF  hold         9.19       9.19    +0.00  ok
   prach_part_eco  shift  SS  setup     2745.57    2746.10    +0.54  ok
   prach_part_eco  shift  FF  hold         9.19       9.19    +0.00  ok
   prach_top       func   SS  setup       46.93      46.86    -0.06  ok
   prach_top       func   FF  hold         8.12       8.43    +0.31  ok
   prach_top       shift  SS  setup     1273.36    1273.29    -0.06  ok
   prach_top       shift  FF  hold         8.12       8.43    +0.31  ok
   prach_top_eco   func   SS  setup       46.93      46.86    -0.06  ok
   prach_top_eco   func   FF  hold         8.12       8.43    +0.31  ok
   prach_top_eco   shift  SS  setup     1273.36    1273.29    -0.06  ok
   prach_top_eco   shift  FF  hold         8.12       8.43    +0.31  ok

Every gap is within the 1.5 ps tolerance; the largest is 0.54 ps.

What was not run
----------------

``runs/signoff.csv`` was not renewed: the sign-off command refuses
``--record`` together with ``--release`` (a release compares its figures
with the record), so the file keeps the figures of the last recorded runs,
and every run above passed its record check against them.
