eco-1: the rounding ECO on the signed-off partition, first run
==============================================================

The scaler moves from truncation to round-half-to-even as an ECO on the
routed partition of part-route-3 (``make eco-src eco-layout``, commit
d2bf44e on that database). The patch (``eco/rounding.patch``) changes only
the lane's scaler. The round-up decision of each of the four outputs is
taken beside the last pipeline stage into a one-bit register, so the
increment sits in the scaler's own stage and the latency stays as it was.
The lane's outputs are registered ports, and an increment after them would
have changed the crossbar. The carry therefore does not land on the
scaler-to-write paths, whose margin (DR-8) is untouched.

The model gives the scaler's mean error over all 7,851,904 values that the
workload scales: -0.3998 LSB with truncation and -0.00018 LSB with
round-half-to-even, against 1/256 LSB. Truncation is not a full -0.5 LSB
because forward-stage sums with no shift drop nothing.

The ECO stage synthesized the patched RTL, rebuilt the cones of 71
register inputs in the lane (64 outputs, the four new round registers and
the shift select), swept the replaced gates, placed the new cells with
every other cell locked, routed incrementally, and repaired in a stage of
its own:

.. list-table::
   :header-rows: 1

   * - figure
     - frozen (part-route-3)
     - after routing
     - after repair
   * - scaler stage (E4, select and round bits to the outputs)
     - +410.8 ps
     - -223.6 ps
     - +31.9 ps
   * - scaler-to-write group
     - +595.0 ps
     - +592.4 ps
     - +592.4 ps
   * - worst setup, the flow's extraction
     - +15.2 ps
     - -223.6 ps
     - +30.2 ps
   * - worst hold, the flow's extraction
     - +9.4 ps
     - +9.4 ps
     - +9.4 ps

Cells added 500 (496 gates and four registers), swept 205, placed or
resized by the repair 66, nets rerouted 676 and then 42. The frozen
table's exceptions (``build/eco/frozen_except.toml``) are written by the
stage: the four new registers on the lane's clock leaves, and the swept
gates.

Sign-off on the ECO layout ran only ``--only slack,electrical,frozen``
(``signoff/prach_part_eco.toml``): all three pass, setup +36.7 ps at SS and
hold +9.2 ps at FF, and the frozen check finds no change outside the listed
exceptions (4 clock-tree and 211 placement changes allowed).

Not run yet: the ECO's whole sign-off (its bench with the ECO's FIGURE
line, equivalence with the patched netlist, gate-level simulation,
coverage, mutants, power, drop, DRC, LVS), the top with the ECO partition,
flat timing with it, and the hand-off views. The four round registers are
plain flip-flops outside the scan chains, so full scan does not hold for the
ECO partition yet.
