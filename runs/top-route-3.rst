top-route-3: the top's grid over the partitions, the abstract, and the full sign-off
====================================================================================

The top was built again on the partition of part-route-2, with four changes
that reports called for, and signed off in full. The partition's layout did
not change; its abstract did.

Static drop
-----------

top-route-2's drop failed at 3.5% (VDD) and 3.9% (VSS) against 2.0%. Its
record first took this for a point load; it was not (see the correction in
``top-route-2.rst``). The drop analysis feeds each of the partition's M6
supply wires, 32 nm wide and 144 um long, at the wire's middle, and the
core grid's M7 straps crossed the wires several micrometres from there, so
the current ran along thin M6 to reach a V6. Over each partition the top now
has M7 straps of its own, in VDD and VSS pairs 0.4 um apart every 10.8 um,
with one pair astride the partition's middle (``flow/top/pdn.tcl``); the
core grid's M7 straps give way to them over the partitions. The pattern is
symmetric about the middle, so the mirrored copies get the same straps.

Trial runs of the drop alone (``--only ir``) then read 0.81%, but they had
left the partitions' power out (14 mW in all, the top's own cells): a
hardened block's power comes from the power check of the same run. The
first full run of this build (commit 29342b1), with 406 mW, read 2.26%
(VDD) and 2.45% (VSS) at the west partitions' middles. Its current file put
the largest drops on single M8 and M9 segments, 5 to 7 mV each, both 1.6 um
wide at 0.4 ohm a square. M8 straps are now 2 um wide (the layer's widest)
every 6 um in place of 1.6 um every 10 um, and M9 has a second pair of 2 um
straps midway between the bump columns; V7 and V8 arrays take cuts at two
and four times the tightest pitch, so that the wider straps do not
multiply the cuts. The full run below reads 1.63% (VDD, 10.3 mV) and
1.57% (VSS, 9.9 mV).

The router's check and the abstract
-----------------------------------

The first top's routing check had not finished its first strip of the die
after two hours. The routed partition's abstract carried 1.7 million
rectangles, 1.28 million of them on M1, and each of the eight copies lay
under the strips that the check walks. The top routes nothing on M1 to M3
over a partition, so the abstract now covers those layers with one obstruction each, in place of 1.6
million shapes (``scripts/make_part_abstract.tcl``); M4 to M6 keep their
real shapes and the reserved M6 tracks. The check of a trial build then took
54 minutes at 8 threads, and failed::

    fail rules/Lef58EolKeepOut/M4: 1060 ... _08207_ and inst:u_part0 at 151.494 967.776 um ...

Every marker lay at a partition pin: the abstract repeated each pin's shape
as an obstruction with no net, and the top's wire, which ends on the pin,
had that copy inside its end-of-line keep-out. The abstract left out the
381 obstructions that repeat a pin shape; in the first full run, stopped
with its drop failure, the check's strips over the two partition columns
still held 230 and 240 markers, at the pins that the partition's own M4
wire runs through. A signal pin now takes in the obstructions that touch it
on its layer (206 of them), which can only be its own net.

Flow
----

- The tree step's hold repair stopped at the buffer limit (8,417 buffers, a
  fifth of the instances) and left 1,251 endpoints short of its 20 ps
  margin to the next pass; it may now use 40% (``-max_buffer_percent``).
- Hold is also repaired in shift mode at the tree step, since only shift
  mode gives the reset pins a port budget (flat-2's miss). Reading the
  functional SDC back left the reset pins' shift-mode input delays in place
  (2 ns after ``clk``), and the later repairs chased paths at -2.2 ns
  through the test-mode reset multiplexer; the hook removes them first. In
  this build the shift-mode pass added 35 buffers.
- Setup margin at the tree step 20 ps: a trial without it missed setup by
  5 ps on a result input at sign-off.
- The repair at global route runs in the hook after the SDC is read again
  (``SKIP_INCREMENTAL_REPAIR``).

.. list-table::
   :header-rows: 1

   * - stage
     - setup (ps)
     - hold (ps)
     - other figures
   * - clock tree
     - +5.1
     - +20.0
     - ``clk`` 7,221 registers at 595.2 to 610.9 ps (SS), 370.8 to 395.5 ps
       (FF); 9,245 hold buffers, and 35 more in shift mode
   * - global route
     - +69.9
     - +7.5
     - 59 gcell edges over the adjusted capacity, all with free tracks;
       4,119 more hold buffers, nearly all on scan inputs
   * - final, extracted
     - +59.6
     - +6.6
     - 0 router violations

Sign-off
--------

The full run of commit 6efd8ce (``excerpts/top-signoff-2.txt``, 27 checks
passed) ends SIGNOFF FAIL on one check, ``levels``::

    fail prach_part: build/signoff/prach_part/report.json says PASS, but changed since: rtl/top/occ_seq.sv

The partition's full sign-off of part-route-2 ran before the sequencer's
slip-level change (commit 395b613), which its bench reads, so its report no
longer vouches for the design as it stands. Its layout has not changed since;
the partition is signed off again on this commit's sources (see the README
for its verdict). Mutants are open on their pending row (25 of 30), as in
top-route-2.

Everything else passes: setup +64.1 ps at SS and hold +2.7 ps at FF in both
modes, clocks, electrical, equivalence, crossings, structure, the power
(405.7 mW with the partitions) and its drop, 1.63% (VDD, 10.3 mV) and 1.57%
(VSS, 9.9 mV) against 2.0%, LVS and DRC of the GDS with the partitions
merged (714 windows; the last check to end, 67 minutes into the run at 14
cores), the routing check with its trace (no marker; it ended 48 minutes
into the run), gatesim, and coverage (97.3% of lines, 95.8% of branches).

Flat timing of this layout misses hold on a result input (``flat-3.rst``);
commit 03b2b21 adds the margin, and a build of it was timed but not signed
off in full.

Second full sign-off
--------------------

The top was built from commit 03b2b21's flow (the input ports' extra hold
at global route, see ``flat-3.rst``) and signed off in full at commit
6566922, after the partition's second full sign-off
(``excerpts/top-signoff-3.txt``, with ``--record``). It ends SIGNOFF OPEN:
every check passes but the mutants, open on their pending row (25 of 30).
Setup +43.3 ps at SS and hold +3.9 ps at FF in both modes; power 405.7 mW
with the partitions, drop 1.63% (VDD, 10.3 mV) and 1.57% (VSS, 9.9 mV); ``levels``
passes on the partition's new report. Flat timing of this layout passes
(``flat-4.rst``).
