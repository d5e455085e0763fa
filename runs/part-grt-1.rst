part-grt-1: M6 capacity at global route
========================================

The database of part-cts-2 was routed globally on M2 to M6 with the
platform's capacity reserve of 25% on every layer. Every third M6 track
stays blocked for the top by the obstructions that the floorplan draws, so
M6 lost both that third and the reserve on what was left::

    M6         Horizontal     566176        375232          33.73%
    [INFO GRT-9010] 15 gcell edges exceed the adjusted capacity by 15 tracks; all have free tracks.
    [INFO GRT-9011] Tightest area (34.2, 83.2) (36.5, 85.5) um: 106% of what detailed routing can fill

Nine of the fifteen edges were on M6 and the rest on M3 and M5. All lie in
the west pin channel, between banks 0 and 1 and between banks 4 and 5: at
its mouths on the lane strip (y = 84 and 159 um), where the crossbar's wires
from the lanes enter it, and along the pin edges of banks 1 and 5. No edge
ran out of real tracks.

The reserve on M6 was cut to 10% in a hook before global routing, because
the obstructions already take the top's tracks out and the stock reserve
counted that loss twice. On the same tree the edges over the reserve fell
from 10 to 1 after repair, with the same slack.

.. list-table::
   :header-rows: 1

   * - figure
     - part-grt-1 (M6 at 25%)
     - M6 at 10%
   * - M6 capacity (tracks)
     - 375,232
     - 456,608
   * - edges over the reserve, before repair
     - 15
     - 4
   * - edges over the reserve, after repair
     - 10
     - 1
   * - worst setup slack (ps)
     - +27.1
     - +27.1
   * - worst hold slack (ps)
     - +10.0
     - +10.0
   * - cell area (um2)
     - 6,487
     - 6,485

The M6 setting was carried into part-route-1, where the scan output buffers
moved five edges over the reserve on M3, all with free tracks, and detailed
routing closed them.
