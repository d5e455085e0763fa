top-route-1: the top routed, with scan and the partitions merged
================================================================

The top was taken from placement through scan, the clock trees, global and
detailed routing, fill and GDS, on the routed partition's views (part-route-2)
with the partition's clock latency propagated into them. The whole flow takes
about 4 minutes on 4 threads.

Flow
----

- Scan: 8,193 flops swapped for scan flops after the floorplan, and 16
  chains stitched by location after global placement. Chains 0 to 14 run on
  ``clk`` with about 481 top flops and four or five partition chains each,
  all 64 partition chains used; chain 15 holds the 979 ``hclk`` flops.
  ``scan_en`` has a buffer tree that also drives the partitions' pins.
- Grid: the top's M5 and M6 straps first ran into the partitions and left 19
  router violations. Obstructions over the partitions while the grid is
  built, removed after it, keep the top's grid to M7 to M9 over them.
- Clock tree: ``clk``'s trunk runs down the spine. With the partition's
  latency in its timing views, the tree reaches the partitions' clock pins
  about 200 ps before the top's own flops, so that the partitions' flops
  land with them.
- The ``hclk`` chain's scan ports first shared ``clk``'s test budget and
  failed the ``clk`` to ``hclk`` bound by 64 to 89 ps before any wire; they
  now take the AHB budgets.

.. list-table::
   :header-rows: 1

   * - stage
     - setup (ps)
     - hold (ps)
     - other figures
   * - clock tree
     - +3.4
     - +20.0
     - ``clk`` flops 576.8 to 588.4 ps at SS, ``hclk`` 207.8 to 221.6 ps,
       7,884 hold buffers
   * - global route
     - +48.3
     - +8.1
     - 53 gcell edges over the adjusted capacity, all with free tracks;
       1,964 more hold buffers
   * - final, extracted
     - +52.9
     - +6.3
     - 0 router violations; ``clk`` flops 569.3 to 619.9 ps at SS
   * - sign-off, SS / FF (slack, electrical, clocks)
     - +59.4
     - +6.3
     - 16 of 16 clock items, 42 of 42 slack items

Cells: 48,966 at the end of the flow (2.8% SLVT, own check), against 27,607
after synthesis; most of the difference is hold buffers on the scan inputs.
Standard-cell area is 6,768 um2.

Not checked
-----------

- The partitions' GDS is merged into the top's, but the top's DRC and LVS
  run only in the full sign-off (top-signoff-1).
- The clock latency of the top's flops moved between 532 and 725 ps on
  earlier runs of the same flow as the hold repair changed.
