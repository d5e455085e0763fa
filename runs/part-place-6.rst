part-place-6: outline resized to the gated engine
=================================================

The netlist of part-place-5 was placed on an outline resized from its placed
area to 146.556 x 244.350 um (core 144.40 x 242.19 um), which keeps 5:3 and
brings the utilization from 50.5% to 52.2%.

Placed timing at the slow corner::

    worst slack max -11.9
    tns max -26.7
    worst slack min 8.4

Three endpoints miss, all in the filter's shared multiplier
(``operand_b[6]`` to ``u_mul_unit.part_low[32]``, -11.9 ps), a partial-product
stage with no wire to speak of. The floorplan check passes all 39 items, with
every read register within 4.7 um of its pin. Hold is at the slow corner with
ideal clocks, and the worst is a scan connection (the SI pin of
``u_decim.s1_acc_q[0][31]``, +8.4 ps).

.. list-table::
   :header-rows: 1

   * - figure
     - part-place-4
     - part-place-5
     - part-place-6
   * - outline (um)
     - 148.77 x 247.86
     - 148.77 x 247.86
     - 146.556 x 244.35
   * - utilization
     - 52.1%
     - 50.5%
     - 52.2%
   * - worst slack (ps)
     - -70.4
     - -10.4
     - -11.9
   * - failing endpoints
     - 1,654
     - 7
     - 3
   * - hold (ps)
     - +2.3
     - -0.2
     - +8.4
   * - scaler-to-write (ps)
     - +567.3
     - +630.3
     - +616.1

The picture is ``part-place-6.png``: group A along the north edge, group B
along the south edge, the lane strip between them, and the east band with
the history macros.
