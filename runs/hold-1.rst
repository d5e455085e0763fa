hold-1: hold buffers at their cause
===================================

The partition carried 6,462 hold buffers and the top 13,366, nearly all on
scan inputs. We read the failing hold paths of both levels before repair,
found that most of them met hold and were padded only to reach the flat
20 ps margin, and that the rest crossed clock leaves. The chains now follow
the clock tree, and the margin between registers comes from the measured
loss between the flow's estimate and sign-off. The partition drops to 1,256
hold buffers and the top to 4,877, and both still hold at FF in both modes,
at their own level and flat.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - what
     - where
   * - base
     - the flow of commit e6bb117, built again
     - DEFs byte for byte those of part-route-2 and top-route-3
   * - hold-1
     - this change (the flows of commit 331710b), partition and top
     - same RTL and constraints
   * - hold-1 sign-off
     - `signoff run signoff/prach_part.toml --only slack` on hold-1's partition
     - 36 of 36 items
   * - hold-1 top timing
     - the top's DEF extracted with sign-off's own commands (cut resistances and rules as its parasitics step), timed alone and flat (`make flat-timing` with `FLAT_PART_RUN` and `FLAT_TOP_RUN` on these runs)
     - the same commands on base's top gave a SPEF identical to top-route-3's and flat figures identical to flat-4


Failing paths before repair
---------------------------

Each endpoint below the repair's target at the tree step was counted once,
by the worst path to it, with the tree built and the SDC read again as the
flow does. "Fail" is below 0 ps, "margin" between 0 ps and the target. Scan
inputs are split by whether the flop that feeds them hangs on the same
clock net.

Partition, base, target 20 ps:

.. list-table::
   :header-rows: 1

   * - kind
     - func FF fail
     - func FF margin
     - func SS fail
     - func SS margin
   * - scan input, neighbour on another leaf
     - 94
     - 2,607
     - 0
     - 182
   * - scan input, neighbour on the same leaf
     - 0
     - 2,306
     - 0
     - 0
   * - functional
     - 0
     - 122
     - 0
     - 0
   * - input port (scan_in ports)
     - 157 (3)
     - 1
     - 147 (3)
     - 10
   * - memory pin
     - 62
     - 76
     - 0
     - 30
   * - all
     - 316
     - 5,112
     - 150
     - 222


Top, base, target 20 ps:

.. list-table::
   :header-rows: 1

   * - kind
     - func FF fail
     - func FF margin
     - func SS fail
     - func SS margin
   * - scan input, neighbour on another leaf
     - 410
     - 1,663
     - 246
     - 221
   * - scan input, neighbour on the same leaf
     - 0
     - 2,941
     - 0
     - 0
   * - functional, top to top
     - 13
     - 356
     - 0
     - 6
   * - partition output to a top flop
     - 9
     - 34
     - 0
     - 1
   * - top flop to a partition's scan input
     - 0
     - 0
     - 0
     - 0
   * - input port (scan_in ports)
     - 312 (16)
     - 81
     - 312 (16)
     - 15
   * - output port
     - 0
     - 4
     - 0
     - 0
   * - memory pin
     - 26
     - 6
     - 6
     - 13
   * - all
     - 770
     - 5,085
     - 564
     - 256


Shift mode gives the same counts at FF except the input ports (top: 326
fail, 88 margin, with rst_n and hresetn), since the scan input's hold arc
is timed in both modes.

Causes
------

- The flat margin. Of the 4,913 partition scan inputs under 20 ps, 94
  missed hold. A scan input fed by a flop on its own leaf sits at 8 to 20 ps
  (the clock path is common up to the leaf, so the derates cancel), and the
  repair padded every one of them to 20 ps.
- Chains across leaves. The stitch snakes through 5 um strips of a band,
  so a scan input's neighbour hangs on another leaf about half the time.
  Its clock path then splits higher in the tree, the 5% derates act on the
  part that is not shared, and 94 such paths in the partition (down to
  -6 ps) and 410 at the top missed hold before repair.
- The top's estimate at global route. Global routing prices the top's
  clock wires longer than extraction, which moves the skew between leaves.
  While the chains crossed leaves, the repair there bought 4,089 buffers,
  nearly all on scan inputs.
- Ports and memories fail for their own reasons (input delays counted
  from one register near the mean clock arrival; 50 ps of hold on the memory
  pins). They are few and were left as they were.

No hold path between the top's tree and a partition's was short at the tree
step (crossing hold is +24.3 ps flat), so lockup latches were not needed.

Fixes
-----

- Scan order along the tree (``flow/common/scan.tcl``, called from both
  levels' ``cts_done.tcl`` before the repair). Each run of flops between a
  chain's ports and partition chains keeps its first and last flop, and the
  flops between them are threaded again in the order of a walk of their
  clock's tree: each leaf's flops together, nearest first, and a branch
  whole before the walk goes on. Ports, chain lengths, partition chains and
  the stitch log's counts stay, so ``check-scan``, ``check-scan-top`` and
  sign-off's ``[[inserted]]`` entries are unchanged. The chains are found by
  tracing the netlist, not from a list.
- Margin from the measured loss. We timed the routed base layouts with
  the flow's estimates and compared each endpoint with sign-off's hold
  (func and shift gave the same figures). Paths between registers within
  10 ps of the partition's target lost at most 7.2 ps from the estimate at
  global route to sign-off, and the top's paths within 15 ps of its 5 ps
  target at most 3.6 ps. Flat timing lost nothing more on paths between
  registers inside a partition. The margin between registers is now 10 ps
  at both trees and at the partition's global route; the top keeps 5 ps at
  global route.
- Ports and memory pins of the partition lost up to 16 ps and 17 ps, so
  they keep 20 ps (``PORT_HOLD_MARGIN``, ``flow/part/hold_margins.tcl``): their
  input delays and the memories' clock-pin uncertainty are tightened for
  the repairs only. The top keeps its 15 ps port margin at global route.

After the new order, the endpoints under the new 10 ps target at the tree
step are 263 in the partition (17 scan inputs) and 732 at the top (42 scan
inputs).

Results
-------

Partition:

.. list-table::
   :header-rows: 1

   * - figure
     - base
     - hold-1
     - run
   * - hold buffers in the final layout (inserted at the tree, at global route)
     - 6,462 (6,288, 174)
     - 1,256 (1,033, 224)
     - flow logs, final DEF
   * - cells without fill, taps and macros
     - 46,745
     - 41,568
     - final database
   * - standard-cell area
     - 6,908 um2
     - 6,497 um2
     - final database
   * - utilization, placed / routed
     - 52.3% / 54.0%
     - 52.3% / 52.8%
     - `make check-utilization`
   * - worst hold at FF, flow's extraction, both modes
     - +10.5 ps
     - +10.3 ps
     - final database with the flow's SPEF
   * - sign-off hold at FF, both modes
     - +14.6 ps
     - +10.2 ps (scan input)
     - part-route-2 / hold-1 sign-off
   * - sign-off setup at SS
     - +56.4 ps
     - +43.0 ps
     - part-route-2 / hold-1 sign-off
   * - scan shift
     - 8 chains pass
     - 8 chains pass (26 checks)
     - `make check-scan`


Top:

.. list-table::
   :header-rows: 1

   * - figure
     - base
     - hold-1
     - run
   * - hold buffers, tree (func + shift)
     - 9,280 (9,245 + 35)
     - 2,989 (2,257 + 732)
     - flow logs
   * - hold buffers, global route
     - 4,089
     - 1,957
     - flow logs
   * - hold buffers in the final layout
     - 13,366
     - 4,877
     - final DEF
   * - cells without fill, taps and macros
     - 52,041
     - 43,433
     - final database
   * - standard-cell area
     - 6,939 um2
     - 6,260 um2
     - final database
   * - worst hold at FF, flow's final report
     - +4.0 ps
     - +7.7 ps
     - `6_report.log`
   * - hold at FF, sign-off's extraction, both modes
     - +3.8 ps (sign-off read +3.9 ps)
     - +7.6 ps
     - hold-1 top timing
   * - flat hold at FF, func / shift
     - +2.8 / +2.8 ps
     - +7.6 / +7.6 ps
     - flat timing, FLAT PASS
   * - flat setup at SS, func
     - +56.4 ps
     - +42.6 ps
     - flat timing
   * - scan shift
     - 16 chains pass
     - 16 chains pass (50 checks)
     - `make check-scan-top`


Power is a small part of the gain. In sign-off's workload run on the base
layouts, the hold buffers drew 0.19 mW of the partition's 48.95 mW and
0.39 mW of the top's 14.0 mW. With the flow's default activity at TT the
partition reads 137 mW before and 141 mW after, and the top 68.0 and
61.6 mW, but that activity toggles scan_en, so each flop's output follows
its scan neighbour and the figure moves with the chain order. With scan_en
and test_mode held low the partition reads 53.2 and 53.0 mW and the top
20.7 and 20.6 mW.

Not checked
-----------

- The top was not run through sign-off. Its timing comes from sign-off's own
  extraction commands and our scripts, and flat timing from the make target.
- The partition's sign-off ran the slack checks only. The netlist changed
  in the scan connections and the hold buffers, so equivalence, gate-level
  simulation and power were not repeated.
- Setup fell by about 13 ps at the partition (+56.4 to +43.0 ps at sign-off),
  and the tree step's repair at the top met a long scan hop at -139 ps
  that global route's repair buffered. Both met in the end, but the new
  order makes some hops longer (92 partition hops over 20 um against 50).
- The partition RTL with the larger capture unit was not built.
- Hold at the partition's memory pins ended at +30 ps at sign-off, well
  above the 20 ps aimed for, so that margin may be larger than needed.
