part-route-3: the partition with the page pool, and its full sign-off
====================================================================

The partition was built again from its sources after the capture change
(``capture-pool.rst``) with the flows of ``hold-1.rst``: scan chains threaded
along the clock tree before hold repair, 10 ps of hold margin between
registers and 20 ps at ports and memory pins. The outline, pins, macros and
grid are those of part-route-2. The RTL is that of commit aa925c7 and the
layout was built by ``make part-final part-views`` in the checkout.

Before the full run, ``--only slack,electrical`` read setup +22.4 ps at SS
and hold +9.2 ps at FF, and the top built on its views read +38.3 ps and
+3.5 ps. Flat timing of those two quick runs passed (FLAT PASS, hold
+0.4 ps in shift mode on the top's own ``hresetn`` input, +6.4 ps in
functional mode, and +9.2 ps inside every partition copy).

The full sign-off at commit 0f3bd55 gave SIGNOFF PASS: 28 checks pass and
six have nothing to judge (frozen, antenna, rebuilt, levels, faults,
record). It took 99 minutes at ``-j 8``, most of it in the gate-level
simulations, whose eight bench runs now take 128 s on the RTL alone.

.. code-block:: text

   PASS  gatesim      16 of 16 items passed, 5487 s
   PASS  mutants      2 of 2 items passed, 5935 s
   PASS  ir           2 of 2 items passed, 3439 s
   PASS  drc          3 of 3 items passed, 4192 s
   SIGNOFF PASS prach_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - part-route-2 (sign-off at 321517f)
     - part-route-3 (sign-off at 0f3bd55)
   * - synthesized cells
     - 36,845
     - 38,240
   * - registers
     - 7,885
     - 8,393
   * - placed cells, with repair and tree
     - 46,745
     - 43,258
   * - hold buffers in the final netlist
     - 6,462
     - 1,485
   * - cell area
     - 6,908 um2
     - 6,823 um2
   * - utilization, sign-off's count
     - 54.0%
     - 53.7%
   * - setup at SS / hold at FF
     - +56.4 / +14.6 ps
     - +22.4 / +9.2 ps
   * - power, workload run
     - 48.95 mW
     - 49.58 mW
   * - static drop
     - 0.50%
     - 0.50%
   * - lines / branches covered
     - 98.5% / 97.5%
     - 99.4% / 98.5%
   * - mutants, all / control
     - 26 of 30 / 15 of 20
     - 27 of 30 / 17 of 20
   * - bench runs' time on the RTL
     - 63 s
     - 128 s

Setup fell by 34 ps. Part of it is the new order of the scan chains, whose
longer hops the repair must buffer (hold-1 read +43.0 ps on the frozen RTL),
and the rest the capture unit's 1,400 more cells in the same east band.
The worst path is inside the decimation chain, as before. Timing and power
figures that include the memories rest on their single typical view and
are estimates.

Not checked in this run: antenna rules (the kit has none), and the memories'
own layouts (black boxes, taken as their LEF pins). The deck ran on 75 of
the die's 375 windows.
