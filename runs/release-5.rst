release-5: the mended design's release run, third attempt, first sitting
========================================================================

The machine of release-4 was replaced, and with it the release clone and
every build result, so the third attempt started from a fresh clone of
commit 54c5f54 with ``build/`` linked to an empty folder. Its first
sitting was

.. code-block:: text

   RELEASE_STAGES="part-layout eco-layout top-layout eco-top-layout part-signoff eco-part-signoff" RELEASE_JOBS=7 make signoff

from 00:33 to 04:32 on 2026-12-29: the four layouts from the committed
files, then the frozen and the ECO partition signed off side by side at
``-j 7`` each, with the release bars. Nothing else ran on the machine.
The stages of the tops, the own checks and the hand-off were left for the
next sitting (the script lists them as not in this sitting).

Stage times (``build/release/times.csv``):

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - part-layout
     - 206 s
     - built from synthesis on
   * - eco-layout
     - 193 s
     - built (493 cells added, 204 swept)
   * - top-layout
     - 252 s
     - built
   * - eco-top-layout
     - 47 s
     - built
   * - part-signoff
     - 13,607 s (227 minutes)
     - SIGNOFF PASS with the release bars
   * - eco-part-signoff
     - 13,473 s (225 minutes)
     - SIGNOFF PASS with the release bars

Layouts
-------

The flows repeat on the new machine at their fixed thread counts: the
partition's clock tree and global route read +17.4 and +20.2 ps with 1,007
and 788 hold buffers, routing ends with 0 violations, and the top's read
+25.9 and +24.6 ps (hold +6.6 ps at global route) with 2,516 and 2,605 hold
buffers and 0 routing violations, as in mend-1. The sign-off figures below
equal those of release-4.

Frozen partition
----------------

SIGNOFF PASS with the release bars, 29 checks (excerpt
``excerpts/part-release-5.txt``): setup +26.8 ps at SS, hold +10.1 ps at
FF, power 49.68 mW, static drop 0.503% VDD and 0.496% VSS, coverage 98.6%
of lines and 98.1% of branches, gate-level simulation 18 of 18, mutants 26
of 30 and 18 of 20 (survivors 9, 15, 25, 30, 93 and 110: cp_strip's
``taken``, clk_gate's ``rst_active``, a bit of the NCO's reset constant,
dft_ctrl's final phase, cmd_cursor's ``step_valid`` and the NCO's tag
reset), 38,940 cells and 6,988.7 um2 of cell area.

ECO partition
-------------

SIGNOFF PASS with the release bars, 30 checks with the frozen check
(excerpt ``excerpts/eco-part-release-5.txt``). It is the first full
sign-off of the mended ECO partition: setup +33.9 ps at SS, hold +10.1 ps
at FF, the bench 12 of 12 with the scaler's mean error at -0.00018 LSB
over 7.85 million values (limit 1/256 LSB), power 49.73 mW, static drop
0.503% VDD and 0.496% VSS, coverage 98.7% and 98.1%, gate-level
simulation 18 of 18, mutants 27 of 30 and 18 of 20 (survivors 9, 15, 29,
93 and 110, the frozen partition's less dft_ctrl's final phase), 39,322
cells and 7,021.7 um2.

ECO top, partial run
--------------------

After the sitting, on the same clone at commit 6aa8d63 (documents only
changed), ``signoff run signoff/prach_top_eco.toml --only bench,power,ir
-j 14`` ran the checks that no run had yet made on the mended ECO top; all
three passed in 19 minutes (excerpt
``excerpts/eco-top-release-5-partial.txt``): the bench 15 of 15 (the
``ahb`` and ``race`` runs among them), power 413.8 mW with each ECO
partition at 49.73 mW and the table macros at 4.0 mW, and static drop
1.658% VDD and 1.597% VSS (10.4 mV, limit 2.0%). This is no sign-off: the
ECO top's release stage comes in the next sitting.

Times
-----

Side by side at ``-j 7``, each partition's run took 225 to 227 minutes,
against 141 minutes for the frozen partition alone at ``-j 14`` in
release-4: the gate-level simulations and the mutants, which run one test
a core, take most of the time. The tops' sitting is of the same kind
(124 minutes for the frozen top alone at ``-j 14`` in release-4), so the
release run takes close to eight hours of the machine in all.

Left for the next sitting
-------------------------

``RELEASE_STAGES="top-signoff eco-top-signoff checks eco-checks handoff"
RELEASE_JOBS=7 make signoff`` in the same clone, whose passed stages keep
their keys while the committed files other than documents and run records
stay as they are. If the build folder is lost again, the first sitting
has to be made again before it.
