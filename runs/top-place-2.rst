top-place-2: top on the one-lane partition, before the RTL stages
=================================================================

The top was placed with the views of part-place-4 and the RTL as committed
before the reset and sequencer stages. The die follows from the partition
outline of 148.77 x 247.86 um, a 40 um spine and channels of at most 10 um on
the 0.192 um grid:

.. list-table::
   :header-rows: 1

   * - figure
     - top-place-1
     - top-place-2
   * - die (um)
     - 358.1 x 1066.5
     - 347.6 x 1031.9
   * - channels (um)
     - 10.0
     - 9.996
   * - spine rows used
     - (not reported)
     - 15.0%
   * - cells
     - 24,427
     - 26,622
   * - worst slack on ``clk`` (ps)
     - -436
     - -186.8
   * - worst slack on ``hclk`` (ps)
     - (not reported)
     - +885.2
   * - reset pins to synchronizers (ps)
     - (not reported)
     - +402.5
   * - hold (ps)
     - +24
     - +18.0

Report lines at the slow corner::

    worst slack max -186.8
    tns max -38488.1
    worst slack min 18.0

Of 359 failing endpoints, 357 are the sequencer's: ``occ_seq`` takes stream 0
from ``u_smp_pipe.edge_data`` at the south edge. The worst path spends
395 ps in buffers on the way up the spine, 400 ps in the parity and symbol
logic, and another 190 ps in buffers to ``slip_hold``. A placement of the
same netlist with the views of part-place-3 put ``occ_seq`` nearer the south
end and met by +72 ps, so this path swings with the placer and needs the tap
after the centre stage.

The other two are ``u_part7/rst_n`` and ``u_part6/rst_n`` (-76.9 and
-66.5 ps). The partition's view asks 340 ps inside for ``rst_n`` since its
read registers moved to the banks, and the top gives the reset one cycle from
the synchronizer to the farthest pair. Both go once the partition registers
``rst_n`` at its port.

The reset pins now reach only the synchronizers in functional mode, with
511 ps of wire from the north edge against the bound of 904.2 ps, and the AHB
and test budgets no longer name them.
