part-drc-1: M2 end-caps on the rail vias
========================================

The V1.S.3 markers of part-route-1 were traced on the deck's window clips
and on the routed DEF. Every pair holds one cut of the supply grid, the
first or last cut of the 1 x 3 V1 array in the stacked via that joins an M1
rail to an M5 strap (``via1_2_120_18_1_3_36_36``). The other cut lies on
the first M2 track beside the rail, 27 nm from the grid's cut vertically
and 3 nm (in a few pairs 10 nm) to the side, so the corners are 27.2 nm
apart. In part-route-1 it was one of these:

- a router VIA12 on a signal net (27 of the 47), on pins of every kind:
  SDFHx1 QN and CLK, buffer and gate outputs, gate inputs,
- a V1 drawn inside a scan flop SDFHx1 (20 of the 47), at (1.206, 0.036) um
  in the cell, where the cell's first M2 track runs beside its rail.

The deck counts a cut as one with an M2 end-cap only where the M2 strip
beside it survives a shrink of 2.5 nm::

    m2ovlp5v1 = (m2 & v1.sized(5.nm + 2.dbu) - v1).sized(-2.5.nm).sized(2.5.nm)
    v1.edges.not_interacting(m2ovlp5v1).space(30.nm, euclidian).output("V1.S.3", ...)

A strip of exactly 5 nm does not survive. The grid's M2 landing (that of
the VIA23 above it, 100 nm long) ends exactly 5 nm past the outer cuts, and
a router VIA12 has 5 nm of M2 on the side away from its wire, so both cuts
count as without an end-cap and fall under the 30 nm rule. The technology
LEF gives the router 18 nm of V1 spacing, and the deck's other V1 rules are
met. Stock blocks run M2 rails over the M1 rails, so their rail cuts lie
under continuous M2.

Fix
---

The hook after the grid (``flow/part/pdn_done.tcl``) now draws, after the
M6 wires, an M2 rectangle on the supply net over every grid via that has V1
cuts, 6 nm past its outer cuts and as high as the cuts (7,581 on each net).
They are special wires of the database, in place before placement, so the
router keeps its spacing to them and the GDS carries them. Every rail cut
then has an end-cap, and a pair as above falls under V1.S.4 (one cut with
an end-cap and one without, 27 nm), which stock blocks break too and which
27.2 nm meets. The pin access and the technology LEF are unchanged.

Both layouts below were built from the same netlist, with and without the
end-caps. The sign-off windows are drawn by wire density, so the two runs
share most but not all of their 75 windows.

.. list-table::
   :header-rows: 1

   * - figure
     - without end-caps
     - with end-caps
   * - router violations
     - 0
     - 0
   * - V1.S.3, deck's M2 and V1 rules over the whole die
     - 122 (81 router vias, 40 SDFHx1, 1 SDFHx2)
     - 0
   * - other M2 and V1 rules, whole die
     - 0
     - 0
   * - V1.S.3, sign-off windows (75 of 375)
     - 49
     - 0
   * - stock markers, sign-off windows
     - 26,635 in 12 rules
     - 25,771 in the same 12 rules
   * - wire length, vias
     - 409,581 um, 454,826
     - 399,603 um, 447,212
   * - flow slack at global route, setup / hold (ps)
     - +29.9 / +20.0
     - +27.1 / +20.0

The sign-off lines of the run with the end-caps::

    PASS  routing      6 of 6 items passed, 122 s
    FAIL  drc          3 of 4 items passed, 486 s
            fail pending/rule/V1.S.3: nothing fails under the pending row prach_part:drc:rule/V1.S.3: remove the row
            note: the deck ran on 75 of the die's 375 windows; --seed draws others
            note: 25771 markers lie in 12 rules that stock blocks break too, and are not judged

Not checked
-----------

- Only drc and routing were run. Timing, LVS and the rest of the sign-off
  were not run on this layout.
- The deck ran flat over the whole die with its M2 and V1 rules only. The
  rest of the deck saw the sign-off windows alone.
- The top's grid has M2 rails over its M1 rails, so its rail cuts are not
  affected, but its deck was not run.
