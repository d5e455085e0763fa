release-4: the mended design's release run, second attempt, first sitting
=========================================================================

The second attempt runs in the release clone of release-3, brought to
commit ff25673 (the top's crossing entry removed, ``patience = 2`` for the
top's router rule check, the record renewed). Its first sitting was
``RELEASE_STAGES="part-layout eco-layout top-layout eco-top-layout
part-signoff top-signoff checks" RELEASE_JOBS=14 make signoff``, from
15:30 to 20:00 on 2026-12-28. Beside it, at three cores, a partial run of
the ECO partition (below) loaded the machine to 15 to 17 cores, which made
the partition's run 12 minutes longer than in release-3.

Stage times (``build/release/times.csv``):

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - part-layout, eco-layout, top-layout, eco-top-layout
     - 1, 101, 1 and 1 s
     - passed; every layout input as in release-3, so make found the
       results of release-3's layouts up to date and only the ECO's own
       steps ran again
   * - part-signoff
     - 8,456 s (141 minutes)
     - SIGNOFF PASS with the release bars
   * - top-signoff
     - 7,437 s (124 minutes)
     - SIGNOFF FAIL on the record check alone
   * - checks
     - 199 s
     - passed (own checks of both levels, flat timing, bench probes)

Frozen partition
----------------

SIGNOFF PASS with the release bars, 29 checks, the figures of release-3:
+26.8 / +10.1 ps, 49.68 mW, static drop 0.503% VDD and VSS, coverage and
mutants as before (26 of 30, 18 of 20; survivors cp_strip ``taken``,
clk_gate ``rst_active``, the NCO's reset constant, dft_ctrl's final phase,
cmd_cursor's ``step_valid`` and the NCO's tag reset). Excerpt
``excerpts/part-release-4.txt``.

Frozen top
----------

Every check of the top passed apart from the record check: 29 passed,
among them gate-level simulation (22 runs), mutants (28 of 30, 18 of 20),
power, static drop, DRC and the router's rules, which had not been run on
the mended top before. Excerpt ``excerpts/top-release-4.txt``.

.. code-block:: text

   FAIL  record       20 of 21 items passed, 0 s
           fail excepted_endpoints: 2434, recorded as 2438 (within 0.02)
   SIGNOFF FAIL prach_top (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, rebuilt, faults

The mended reset crossing (mend 5) leaves four fewer endpoints under the
top's timing exceptions; the figure in ``runs/signoff.csv`` still dated
from release 1.0, since release-3's renewal ran only size, placement,
slack, electrical and routing. The top's other figures:

.. list-table::
   :header-rows: 1

   * - figure
     - release-4 top
   * - setup at SS / hold at FF (and at SS)
     - +56.8 / +6.6 ps (+21.6 ps)
   * - power (eight partitions at 49.68 mW, macros at 4.0 mW)
     - 413.4 mW
   * - static drop, top
     - 1.656% (10.4 mV), limit 2.0%
   * - mutants, all / control
     - 28 of 30 / 18 of 20
   * - cells, cell area, wire
     - 29,804, 6,295.2 um2, 741,120 um

Mutant survivors at the top: ``u_commit_sync``'s reset stuck inactive
(16), the clock of a history memory's write port inverted (24), the
capture's ``free`` stuck at 0 in ``hold_used`` (98), and the sequencer's
``at_arm`` comparison stuck at 1 (108).

The record was renewed for both tops from runs with ``--only
slack,exceptions --record`` on the same layouts, which changes the
top's sign-off key; the top's release run comes again in the next sitting.

Own checks and flat timing
--------------------------

``make checks checks-top flat-timing bench-probes`` passed on the layouts
of this sitting: scan shift through all 8 partition and 16 top chains,
the four-state reset simulation at both levels, SLVT 7.0% and 7.7%,
utilization 53.5% placed and 54.2% routed, the reserved M6 tracks, the
broadcast latency (five cycles at all eight partitions, 13,932 pairs) and
flat timing across both levels (FLAT PASS):

.. code-block:: text

   func   setup (SS)        26.5
   func   hold (SS)         21.6
   func   hold (FF)          5.9
   shift  setup (SS)      1453.4
   shift  hold (SS)         21.6
   shift  hold (FF)          5.9

The clock-slew check judged nothing, because no SDC limits the slew on
clock paths (sign-off's clocks check holds the clock pins to 60 ps).

ECO partition, partial run
--------------------------

Beside the sitting, ``signoff run signoff/prach_part_eco.toml --only
bench,power,ir,drc -j 3`` ran the checks that no run had yet made on the
mended ECO partition; all four passed (excerpt
``excerpts/eco-part-release-4-partial.txt``): the bench (12 of 12, scaler
mean error -0.00018 LSB over 7.85 million values), power 49.73 mW, static
drop 0.503%, DRC. This is no sign-off: the ECO partition's gate-level
simulation, mutants and full release run remain for the next sitting.

Keys
----

With the stage keys of release-3, renewing the top's record rows would
have made every sign-off stage run again, the partition's too. Commit
e104a25 keys each stage by its own command, and a sign-off stage by its own
configuration's rows of the record. That changes every stage's key once,
so the next sittings run all sign-off stages; the layouts stay up to date
for make and take a minute or two. Planned: one sitting with
``part-signoff eco-part-signoff`` (and the layouts), one with
``top-signoff eco-top-signoff checks eco-checks handoff``.
