eco-2: the rounding ECO on the partition, signed off
=====================================================

The second run of the rounding ECO on the routed partition of part-route-3
(``make eco-src eco-layout``), now with its four round registers on the
scan chains. eco-1 left them as plain flops outside every chain. The netlist
stage now creates each as the scan flop of the drive and Vt that synthesis
chose, with its enable on ``scan_en``, and threads it behind the nearest scan
flop on its own clock leaf whose output feeds exactly one scan input. All
four landed behind ``e0_w_re[15]`` on leaf ``clknet_leaf_20``, so chain 5
went from 1,050 to 1,054 flops. ``make checks-eco`` shifts a flush and a
random pattern through all eight chains of the ECO netlist, and every one
of the 8,397 scan flops is on a chain.

.. image:: eco-2.png
   :width: 300

The picture is the routed ECO partition. It differs from part-route-3 only
in the lane's scaler cells and their wires.

Change
------

.. list-table::
   :header-rows: 1

   * - figure
     - stage
     - value
   * - register inputs whose cones were rebuilt
     - netlist
     - 71 (64 lane outputs, the four round registers, the shift select)
   * - gates brought in from the patched netlist
     - netlist
     - 496, and the four round registers
   * - gates swept (nothing read them any more)
     - netlist
     - 205
   * - repair
     - repair
     - 8 buffers for slew and capacitance, 91 cells resized for setup,
       3 hold buffers
   * - cells added, removed, resized, moved
     - sign-off ``frozen``
     - 512, 205, 45, 8 (goal: at most 600 added)
   * - nets routed again
     - sign-off ``frozen``
     - 1,123

The repair aims at 30 ps of setup slack over the whole partition, so it
also resized cells on untouched decimation paths that were under 30 ps.
That is why eight cells moved, each listed under the ``[frozen]`` exceptions
with the new registers and the swept gates (``eco/frozen_except.py``).

Timing
------

The flow's figures are the ECO report (``flow/eco/report.tcl``) on its own
extraction. The sign-off figures are at SS for setup and at FF for hold.

.. list-table::
   :header-rows: 1

   * - figure
     - frozen
     - after routing
     - after repair
     - sign-off
   * - scaler stage (E4, select and round bits to the lane outputs), flow
     - +410.8 ps
     - -266.7 ps
     - +32.7 ps
     -
   * - scaler-to-write group, flow
     - +595.0 ps
     - +591.9 ps
     - +591.8 ps
     - +600.9 ps (frozen +603.1 ps)
   * - worst setup
     - +22.4 ps (``u_decim.step[3]`` to ``operand[19]``)
     -
     -
     - +37.0 ps (``e3_u_re[9]`` to ``e4_b_re[34]``)
   * - worst hold
     - +9.2 ps
     -
     -
     - +9.2 ps

The worst path after routing ran from the shift select through the new
increment to ``out_a_re[15]``, 266.7 ps over. The repair resized the
select's buffers and the increment's gates. The carry stays off the
scaler-to-write paths, since the increment is in the scaler's own stage.

Sign-off
--------

``signoff run signoff/prach_part_eco.toml --record`` at commit 31882f5, with
the layout from the netlist stage of ee6c388: SIGNOFF PASS, 29 checks
passed (excerpt in ``excerpts/eco-part-signoff-2.txt``). Equivalence passes
against the resynthesized patched netlist and ``rtl`` against the patched
RTL, with 536 of 26,669 compare points in the lane's first-stage sums
resting on random simulation. The bench's workload run measures the
scaler's mean error at -0.00018 LSB over 7,851,904 values, within the goal
of 1/256 LSB. Coverage is 99.4% of lines and 98.5% of branches, mutants
27 of 30 and 17 of 20 in control logic, power 49.65 mW (frozen 49.58 mW),
static drop 0.50%.

The patched copy of the sources was made anew about 35 minutes into the
run, when the bench gained its test-mode run at the top, which the
partition's runs do not use. The ECO layout was rebuilt from it. Sign-off's
export of the rebuilt layout equals the one the run had read (same DEF and
netlist digests), and the 47 input digests in the run's report match the
files as they stand. The ECO netlist now follows a digest of the patched
RTL, so a change of a bench or a document no longer rebuilds the layout.

Not checked here: the ECO partition at the top and flat timing with it,
which are in their own records.
