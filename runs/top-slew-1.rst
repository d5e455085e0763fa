top-slew-1: slew on the test nets, repaired in the top's flow
==============================================================

The frozen top of top-route-4 met the slew limit at ``u_part7/test_mode``
by 0.3 ps at sign-off, while the flow's own timer read about 23 ps at that
pin. We read the pin in a session of each timer on the routed top, with the
partition views of part-route-3 and the functional SDC.

.. list-table::
   :header-rows: 1

   * - at ``u_part7/test_mode``, SS
     - flow (its SPEF)
     - sign-off (its extraction)
   * - driver
     - ``rebuffer894``, BUFx2_ASAP7_75t_L
     - the same
   * - pin capacitance on the net (two partition pins and a buffer)
     - 34.28 to 35.54 fF
     - 34.28 to 35.54 fF
   * - wire capacitance
     - 7.67 fF
     - 7.06 fF
   * - limit (the view's ``max_transition``)
     - 270.0 ps
     - 270.0 ps
   * - slew, with the SDC's case analysis
     - 22.4 to 23.1 ps
     - 262.1 to 269.7 ps
   * - slew, case analysis lifted
     - 265.5 to 273.1 ps
     - not read

Load, limit and corner agree, and the flow's wire is the heavier one. The
difference is in the case analysis. The SDC holds ``test_mode`` and
``scan_en`` at 0 in functional mode and at 1 in shift mode, and the flow's
timer gives a net held constant no transition from its driver. What remains
is the wire's own degradation, which is why it read nearly the same 23 ps
at FF. With the placement estimate it read 0 ps, where OpenROAD's own timer
read 306 ps on the same estimate. Sign-off's timer takes the driver's full
transition on these nets in both modes. The repair in the flow therefore
never saw the test_mode and scan_en nets, and their slew at the partition
pins was never checked before sign-off.

The limit comes from the partition's views, which give ``test_mode``
269.996 ps at slow, 269.309 ps at typical and 268.249 ps at fast. The cells'
library limit is 320 ps, and neither the SDC nor the flow sets another.

Fix
---

The repair at global route (``flow/top/global_route_done.tcl``) now lifts
the case analysis on ``test_mode`` and ``scan_en`` and reads the SDC again
right after it, so that the timing repair that follows runs in functional
mode as before. ``flow/top/global_route_prepare.tcl`` sets ``SLEW_MARGIN``
to 5%. The partition pins' limits move by a few tenths of a ps from one view
to the next (0.11 ps at ``test_mode`` for the ECO view), and the margin
keeps the repair clear of that. The final report lifts the same case
analysis at its end and prints the slew at every partition's ``test_mode``
and ``scan_en`` pin, so the flow's own log shows what sign-off reads.

Placement and the clock tree were kept, and ``make top-final`` ran from
global route on 4 threads. The repair made ``rebuffer894`` a
BUFx12f_ASAP7_75t_L. With the margin it found 69 long wires where it found
300 without it, and inserted 4,921 buffers where it inserted 6,009 (case
analysis lifted in both runs). We have not traced why. The router left 0
violations.

Results
-------

``signoff run signoff/prach_top.toml --only slack,electrical -j 4``
passed both groups:

::

    PASS  electrical   13 of 13 items passed, 264 s
    PASS  slack        42 of 42 items passed, 265 s
    slew/func/SS | 0 pins over; worst rebuffer3795/A 0.2422 ns (at most 0.32)

The worst partition pin was read over all 1,449 partition inputs in the
sign-off run's own database and extraction.

.. list-table::
   :header-rows: 1

   * - figure
     - top-route-4
     - this run
   * - slew at ``u_part7/test_mode``, SS
     - 269.7 ps (limit 270.0)
     - 62.3 ps (limit 270.0)
   * - worst partition pin, SS
     - 269.7 ps at ``u_part7/test_mode``
     - 97.3 ps at ``u_part5/test_mode`` (limit 270.0)
   * - worst slew on any pin, SS
     - 269.7 ps at ``u_part7/test_mode``
     - 242.2 ps at ``rebuffer3795/A`` (limit 320)
   * - setup at SS
     - +38.3 ps
     - +46.9 ps
   * - hold at FF, both modes
     - +3.5 ps
     - +8.1 ps
   * - placed cells, with repair and tree
     - 42,489
     - 41,588
   * - of which BUF cells
     - 14,945
     - 14,044

The flow's final report reads 241.0 ps as its worst slew, against sign-off's
242.2 ps, and 62.1 ps at ``u_part7/test_mode``. The hold repair at global
route stopped 1.3 ps short of 0 at FF by the flow's estimate
(``u_res_collect.u_north_slice.spare_data[28]``). The extracted report
reads +8.2 ps and sign-off +8.1 ps. Hold is still the thinnest figure of the
top, and its worst path is now the ``res_ready`` input.

Flat timing
-----------

``make flat-timing`` with this run's extraction and the partition's run of
part-route-3 passed (FLAT PASS, all eight copies, both modes): setup
+22.0 ps at SS (inside the partition, as before), hold +6.3 ps at FF in both
modes on ``res_ready`` into the north result slice. The shift-mode hold at
``hresetn``, +0.4 ps on top-route-4, is no longer the worst path.

The ECO top
-----------

``make eco-top`` on the rebuilt top stopped in its own stage: the pins'
driver is now a BUFx12f, which the upsizing script did not resize. Run with
no pins listed, the stage resized nothing, and
``signoff run signoff/prach_top_eco.toml --only slack,electrical -j 4``
passed with the ECO partition's views, with setup +46.9 ps and hold +8.1 ps.
The worst partition pin was ``u_part5/test_mode`` at 97.4 ps against
269.9 ps, and ``u_part7/test_mode`` read 62.3 ps.

The upsizing stage was therefore removed. ``make eco-top`` now copies the
frozen top's filled database into the ECO variant and runs the flow's
finish and GDS merge with the ECO partition's views and GDS. Its DEF is
byte-identical to the frozen top's, so the ECO top's configuration has no
``[frozen]`` table, since sign-off refuses one whose start is the final
layout.

Not checked
-----------

Only slack and electrical were signed off here. The full sign-off of both
tops (clocks, routing, DRC, LVS, power, drop, equivalence, the bench) is
left to the release run. The pictures were not drawn again.
