release-3: the mended design's release run, first attempt
=========================================================

With the bench runs of the mends, one full sign-off of the partition takes
over two hours at ``-j 14``, and the release run of all four configurations
no longer fits one working session (about nine hours of the machine). The
release script (``make signoff``) therefore runs in sittings since commit
34acb4c. ``RELEASE_STAGES`` names the stages of one sitting, each passed
stage keeps a key of its inputs' content, and a later sitting keeps the
passed stages whose key is unchanged and runs the rest.

The first attempt ran from a fresh clone of commit 62951ea, with ``build/``
linked to an empty folder. Its first sitting was to build the four layouts
and sign off the frozen partition, the frozen top and their own checks, at
``-j 14`` (``RELEASE_JOBS=14``), leaving the ECO chain and the hand-off to
the next one.

Layouts
-------

The four layouts were built again from the clean clone (partition 3.4
minutes, ECO 3.7, top 4.4, ECO top 0.8). The flows repeat: the partition's
clock-tree and global-route reports (+17.4 and +20.2 ps), its routing (0
violations) and every sign-off figure below equal those of mend-1.

Frozen partition, first run
---------------------------

The partition's release run took 130 minutes and failed on the record check
alone, whose figures date from release 1.0. The second run below emptied
its folder and log, so these lines are from the console:

.. code-block:: text

   FAIL  record       17 of 18 items passed, 0 s
           fail cell_area_um2: 6988.7, recorded as 6823.4 (within 136)
   SIGNOFF FAIL prach_part (not signed off): 27 passed; failed: record; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The mends added 700 cells to the partition (2.4% of cell area), more than
the record allows. We renewed the figures that moved (``--only
size,placement --record``, commit 6754054) and, for the ECO partition and
both tops, those of size, placement, slack, electrical and routing, from
the same layouts. The lock check had nothing to compare in this run,
because the clone stood where the locked copies of the limits could not be
found. ``signoff lock`` passes on the same commit, and the clone was given
the copies for the later runs.

Frozen partition, second run
----------------------------

With the renewed record, the partition's release run passed (SIGNOFF PASS,
29 checks, 129 minutes at ``-j 14``, excerpt
``excerpts/part-release-3.txt``). It ran under the key of commit 6754054,
which the later sign-off changes make out of date, so the next attempt
runs it again, on the same layout and partition configuration.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (release-2)
     - release-3
   * - setup at SS / hold at FF
     - +22.4 / +9.2 ps
     - +26.8 / +10.1 ps
   * - power, static drop VDD / VSS
     - 49.58 mW, 0.50%
     - 49.68 mW, 0.50% / 0.50%
   * - coverage, lines / branches
     - 99.4% / 98.5%
     - 98.6% / 98.1%
   * - mutants, all / control
     - 27 of 30 / 17 of 20
     - 26 of 30 / 18 of 20
   * - cells (sign-off's count), cell area
     - 38,240, 6,823.4 um2
     - 38,940, 6,988.7 um2

Frozen top, started by mistake
------------------------------

The release script lets a top be signed off after a failed run of its
partition, so that its own results are known. The top's run therefore
started at once, while we started the partition's second run in a second
sitting, which emptied the partition's sign-off folder that the top's
levels and power checks read. We stopped the top's run after 24 minutes.
Its checks that had ended passed, apart from one:

.. code-block:: text

   FAIL  crossings    6 of 7 items passed, 136 s
           fail other/hresetn: hresetn: matches no crossing that an earlier entry has not taken

The entry named the AHB reset pin as reaching registers through the test
multiplexer of the reset. Since mend 5 the synchronizer ends in a register,
and the pin reaches only the synchronizers' stages, which the reset entry
takes, so the entry matched nothing. Commit efc90b2 removes it from both
top configurations, and the crossings check then passes (6 of 6).

Because efc90b2 changes the sign-off configuration, every stage of this
attempt is out of date. Commit af843ac gives the layouts a key of their
own, without the sign-off configuration, and the sign-off stages a key that
also takes in ``runs/signoff.csv``, which the record check reads, and a
second sitting can no longer start while one is under way. The next attempt
runs the whole release again in two sittings.

Checks on the other configurations
----------------------------------

While the partition ran, we ran the checks that mend-1 had not run on the
other three configurations, on the same layouts, at one or two cores:
design, structure, crossings, macros, LVS, coverage, equivalence, RTL,
grid, exceptions, constraints, clocks, SDC, corners and parasitics, and the
frozen check of both ECO configurations. All passed (15 or 16 checks each,
crossings with the entry removed), apart from goals, which has no figures
without the bench and layout checks. The record runs gave the figures now
in ``runs/signoff.csv``: ECO partition +33.9 / +10.1 ps, 39,322 cells,
7,021.7 um2; top and ECO top +56.8 / +6.6 ps, 29,804 cells, 6,295.2 um2,
741,125 um of wire.

The router's rule check of the top's tile 17 ran past its 30-minute
time-out in the top's record run, on a machine loaded with the partition's
run, and so did the ECO top's, which we stopped. The top's configuration
now has ``patience = 2``, as the ECO top's already had (commit a89a208).
Not run on the mended top and ECO top: gate-level simulation (the 21 top
runs that ended before the top's run was stopped passed), mutants, power,
drop, DRC and the router's rules; not run on the ECO partition: the bench,
gate-level simulation, mutants, power, drop and DRC.
