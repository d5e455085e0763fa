part-place-8: the resampler's third difference over two cycles (not kept)
==========================================================================

The mended partition (mend-1) reads -49.7 ps at SS after placement, past the
-45 ps that we allow before routing. Every failing endpoint is a bit of
``u_decim.a3_q``, the third difference of the resampler's four samples,
which synthesis builds as a chain of 14 full adders from ``x_q``. The same
sum for I (``a3_i``) has +13.0 ps, so the miss comes from where ``x_q`` was
placed (its register drives 199 ps of slew), not from the logic alone.

.. code-block:: text

   -49.7 u_decim.a3_q[21]$_SDFFE_PP0P_/D
   -49.5 u_decim.a3_q[20]$_SDFFE_PP0P_/D
   -44.1 u_decim.a3_q[15]$_SDFFE_PP0P_/D
   -16.0 u_decim.operand[23]$_SDFFE_PP0P_/D
    -9.9 g_lane[0].u_lane.e2_k3_high[23]$_SDFF_PP0_/D

We split the sum. In the cycle in which the last of the four samples is
read, a new register takes the part without that sample, and the next cycle
adds the sample to it, so each cycle holds at most three of the adders.
The results are the same bit for bit, and the front-end and partition unit
benches passed on both versions below.

- With the part register loaded at step 5 of the resampler (an enable),
  synthesis built the shared multiplier and the operand adders behind it
  quite differently: placement read -290.0 ps (TNS -77,569.7 ps), with
  ``u_mul_unit.part_low[14]`` at -164.4 ps against +41.5 ps before, though
  that multiplier's RTL had not changed.
- With the part register loaded in every cycle (no enable, no reset),
  placement read -25.7 ps (TNS -53.9 ps, worst ``res_data[5]``, before the
  port buffers), the clock tree +18.6 ps, global route +9.6 ps with 13
  overflowing edges, and detailed routing 0 violations.

The rounding ECO on that frozen partition did not close. Its repair stops
at -15.0 ps (TNS -72.9 ps, RSZ-0062) on the round-up increment of a
scaler output, whose launching register is clocked 37 ps later than the
capturing one, where mend-1's ECO repair ends at +31.0 ps:

.. code-block:: text

   Startpoint: g_lane[0].u_lane.scale_sel[0]$_SDFF_PP1_
   Endpoint: g_lane[0].u_lane.out_b_im[14]$_SDFF_PP0_
    235.9  235.9   clock network delay (propagated)
   ...
   1087.8   data arrival time
    198.7 1102.9   clock network delay (propagated)
    -15.0   slack (VIOLATED)

.. list-table::
   :header-rows: 1

   * - figure
     - mend-1
     - split, enabled register
     - split, free register
   * - partition cells, synthesis
     - 38,950
     - 39,099
     - 38,998
   * - setup at SS, placed
     - -49.7 ps
     - -290.0 ps
     - -25.7 ps
   * - setup after the tree / at global route
     - +17.4 / +20.2 ps
     - not run
     - +18.6 / +9.6 ps
   * - ECO repair, flow estimate
     - +31.0 ps
     - not run
     - -15.0 ps

The ECO must meet the same limits as the frozen design, and on mend-1's
layout it does, so we kept mend-1's RTL and layout. The placed miss stays
listed in ``signoff/pending``. Not run on the split: sign-off of either
level, the top (which was routed without error) and flat timing.
