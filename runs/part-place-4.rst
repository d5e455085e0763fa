part-place-4: read registers at their pins, scan outputs at their chains
=======================================================================

Two placement changes were made on the netlist and outline of part-place-3.

- After global placement, each bank's read register bit is put beside its
  own ``rd_out`` pin, with its load enable gate just outside it, and the
  detailed placer legalizes them there (``flow/part/read_registers.tcl``).
  The cells are found through the nets from the pins, not by name.
- Each chain's ``scan_out`` pin stands at the height of the band of flops
  that the chain threads, and the snake is turned so that its last strip
  runs west to east and ends beside that pin. Moving ``scan_in`` along with
  it left a wire of under 2 um to the first flop and a hold miss of -10.6 ps
  (``scan_in[4]`` to ``smp_data_q[14]``), so the scan inputs stay in the
  south group.

Placed timing at the slow corner::

    worst slack max -70.4
    tns max -36635.5
    worst slack min 2.3

The floorplan check now measures every read register against its pin: the
worst is 4.9 um (bank 3), against up to 141 um before. The scan output path
left the list. The worst paths apart from ``rst_n`` are the lane's
``e1_w_im`` to ``e2_ii_low`` (-35.3 ps), a 16x16 partial-product stage, and
the filter's ``out_ant`` to ``operand`` (-25.4 ps). Both are logic and stay with
the RTL.

``rst_n`` got worse (-50.5 to -70.4 ps, 1,630 endpoints below zero), because
the read registers now stand by the banks, up to 140 um west of the port.
This is the path that the registered reset tree removes.

.. list-table::
   :header-rows: 1

   * - figure
     - part-place-3
     - part-place-4
   * - worst slack without ``rst_n`` (ps)
     - -36.3
     - -35.3
   * - worst slack of ``rst_n`` (ps)
     - -50.5
     - -70.4
   * - hold (ps)
     - +3.9
     - +2.3
   * - scaler-to-write (ps)
     - +552.4
     - +567.3
   * - read register farthest from its pin (um)
     - 141
     - 4.9
