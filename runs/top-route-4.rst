top-route-4: the top on the page-pool partition, and its full sign-off
=====================================================================

The top was built again (``make top-final``) on the views and GDS of
part-route-3, with the flows of ``hold-1.rst``: the chains threaded along
the clock tree before hold repair, 10 ps of hold margin at the tree and
5 ps at global route, and 15 ps more at the input ports. The top's RTL
changed only in the sequencer (the flush on a ``CTRL[0]`` clear). Grid,
floorplan, pins and the partition abstract are those of top-route-3.

The full sign-off at commit 259f3d8 gave SIGNOFF OPEN: 28 checks pass and
only the mutants stay open, on their pending row. ``levels`` passes on the
partition's SIGNOFF PASS of 0f3bd55. The run took 79 minutes at
``-j 13``.

.. code-block:: text

   OPEN  mutants      1 of 2 items passed, 4278 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
   PASS  levels       1 of 1 items passed, 0 s
   PASS  routing
   PASS  drc
   SIGNOFF OPEN prach_top (not signed off): 28 passed; open: mutants; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - top-route-3, second run (6566922)
     - top-route-4 (259f3d8)
   * - setup at SS / hold at FF
     - +43.3 / +3.9 ps
     - +38.3 / +3.5 ps
   * - hold in shift mode at FF
     - +3.9 ps
     - +3.5 ps
   * - placed cells, with repair and tree
     - 52,041
     - 42,489
   * - hold buffers in the final netlist
     - 13,366
     - 4,307
   * - cell area
     - 6,939 um2
     - 6,166 um2
   * - power, workload run, with the eight partitions
     - 405.6 mW
     - 410.6 mW
   * - static drop, VDD / VSS
     - 1.63% / 1.57%
     - 1.65% / 1.59%
   * - lines / branches covered
     - 97.3% / 95.8%
     - 98.7% / 97.6%
   * - mutants, all / control
     - 25 of 30 / 18 of 20
     - 25 of 30 / 19 of 20

The mutant draw changed with the capture unit's RTL. Five survivors remain
that no input of the interface shows at the ports (listed in
``signoff/pending``). A sixth, in the result arbiter, survived a first run
of the new bench and is caught since the ``late`` run silences three
partitions, so that the arbiter must pass over partitions without a block.

The hold at FF stays thin (+3.5 ps, in shift mode), and flat timing reads
+0.4 ps on the AHB reset input in shift mode (``flat-5.rst``). The top's
hold buffers are mostly on input ports and functional paths now.

Not checked: antenna rules (the kit has none) and the table memories' own
layouts (black boxes, taken as their LEF pins). The deck ran on 714 of the
die's 3,570 windows.
Timing, power and drop figures that include the memories are estimates.

Release run
-----------

The bench later gained a run in test mode (``gates``): it raises
``test_mode`` while blocks move and requires every partition's last word
off the port in the gap after it, since every clock gate is open in test
mode. It catches the result slice whose clock gate ignores its test pin,
one of the five survivors above. The same layout was then signed off again
with ``signoff run signoff/prach_top.toml --release`` at commit 107e2d0:
SIGNOFF PASS, 30 checks passed, release bars included, with mutants at 26
of 30 (86.7%) and 19 of 20 in control logic, and nothing on the pending
list. Slack, power and drop equal the first run's (setup +38.3 ps, hold
+3.5 ps, 410.6 mW, 1.65%), and the record check passes. The excerpt is in
``excerpts/top-signoff-5.txt``.
