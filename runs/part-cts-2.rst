part-cts-2: memory clocks on the builder's tree
================================================

The clock tree was built twice on the placement of part-route-1, which is
that of part-place-6 placed again with the grid's M6 vias corrected (see
``part-route-1.rst``). Both runs estimate clock wires with M5's resistance,
bound the tree's skew to 30 ps, read the SDC again once the tree is built
and then repair setup at the slow corner and hold at the fast one with a
10 ps margin.

In part-cts-1 the memories' clock pins were taken off the clock before the
tree and each was joined afterwards to the nearest leaf without a clock gate
above it. The registers that sit beside the banks' pins are all behind clock
gates, so the nearest free leaf was 52 to 94 um from a bank. The banks were
clocked up to 150 ps after the tree's registers, and hold repair needed over
4,300 buffers, mostly on the banks' write data and address::

    [INFO CTS-0901]  Latency 203.7 - 222.3 ps, skew 18.7 ps
    368.4 network latency u_xbar.u_bank2.u_mem/clk
    [INFO RSZ-0046] Found 1799 endpoints with hold violations.
            0 | ... | -80.097 | -22142.889 | u_xbar.u_bank2.u_mem/wd_in[13]

In part-cts-2 the pins stay on the clock. The tree builder gives each memory
clock pin a leaf buffer of its own on a branch of the register tree, so the
memories arrive with the registers (slow corner, derates included)::

    [INFO CTS-0901]  Latency 236.4 - 248.7 ps, skew 12.3 ps, largest slew at a register 39.6 ps
    u_xbar.u_bank0.u_mem/clk .. u_bank7.u_mem/clk   237.8 to 247.5 ps
    u_decim.u_hist0.u_mem, u_hist1.u_mem (wclk, rclk)   241.1 to 243.9 ps

Before repair, 856 endpoints missed hold, by 36.0 ps at most, on a scan
input. The second tree is kept. The scan enable already has a buffer tree from
placement (211 buffers in 13 levels, at most 66 loads a net), which the
clock tree step leaves as it is.

.. list-table::
   :header-rows: 1

   * - figure
     - part-cts-1
     - part-cts-2
   * - memory clock arrival (ps)
     - up to 368
     - 238 to 248
   * - hold buffers
     - 4,323
     - 1,309
   * - worst setup slack (ps)
     - +0.3
     - +24.3
   * - worst hold slack (ps)
     - +1.6
     - +10.0
   * - cell area (um2)
     - 6,699
     - 6,410

The figures are from the flow's own session with both corners loaded and
placement wire estimates. The final run also buffers the scan outputs at the
clock tree step, which gives +21.4 ps, +9.8 ps of hold and 6,424 um2.
