part-place-3: synthesis for speed, outline at 52%
================================================

Built for speed, the partition came to 41,438 cells (7,831 registers) and 2%
more cell area, with a layout estimate of 719 ps against the 904.2 ps clock.
On the outline of part-place-2 the placed utilization rose to 54.0%, outside
the 50 to 54% that the floorplan check allows, so the outline was resized
from the placed area to 148.770 x 247.860 um (core 146.61 x 245.70 um), which
gives 52.0%.

Placed timing at the slow corner::

    worst slack max -50.5
    tns max -19627.1
    worst slack min 3.9

Apart from ``rst_n``, only one endpoint misses by more than 15 ps. The lane
and filter adders of part-place-2 now keep at least -14 ps. The exception is
the scan output of chain 7 (``res_data[21]`` to ``scan_out[7]``, -36.3 ps in
functional mode): the chain ended on a result register at the north end,
while the scan ports stood at the south end of the east edge.

The read registers were placed by wire length alone, and stood 8 to 98 um
(mean per bank) and up to 141 um from their banks' read pins, against the
planned 10 um. The bank read paths kept +524 ps, so they did not cost slack
here, but the rounding change and routing will need the short read wires.
The scaler-to-write group kept +552.4 ps.

.. list-table::
   :header-rows: 1

   * - figure
     - part-place-2
     - part-place-3
   * - worst slack, all (ps)
     - -152.8
     - -50.5
   * - worst slack without ``rst_n`` (ps)
     - -152.8
     - -36.3
   * - endpoints below -45 ps without ``rst_n``
     - 125
     - 0
   * - cells
     - 38,153
     - 41,438
   * - utilization
     - 53.2%
     - 52.0%
