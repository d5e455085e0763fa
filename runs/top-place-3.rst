top-place-3: top with the registered resets and the sequencer tap
=================================================================

The top was placed with the views of part-place-6 and the RTL that registers
the reset per region and pair, taps stream 0 for the sequencer after the
centre stage, registers ``hreadyout`` and pipelines the result arbiter. The
die follows the smaller partition outline.

Report lines at the slow corner::

    worst slack max 151.6
    tns max 0.0
    worst slack min 29.3
    die 343.170 x 1017.630 um
    channel R0 u_part0-u_part2 9.858 um
    spine rows 30767.3 um2, cells 4766.1 um2, utilization 15.5 %

Every clock now meets with room. The worst path on ``clk`` is a sample spine
stage (``u_smp_pipe.centre_data[238]``, +151.6 ps). The sequencer's paths,
which missed by up to 187 ps in top-place-2, now start at the centre stage
and keep +177 ps (``slip_hold``). The reset into the farthest partition
(``rst_pair_n[3]`` to ``u_part6/rst_n``) keeps +211 ps, because the partition
now registers it at its port.

.. list-table::
   :header-rows: 1

   * - figure
     - top-place-2
     - top-place-3
   * - die (um)
     - 347.6 x 1031.9
     - 343.2 x 1017.6
   * - channels (um)
     - 9.996
     - 9.858
   * - cells
     - 26,622
     - 27,607
   * - ``clk`` (ps)
     - -186.8
     - +151.6
   * - ``hclk`` (ps)
     - +885.2
     - +831.8
   * - reset pins to synchronizers (ps)
     - +402.5
     - +848.6
   * - clock crossings, bounded to one core cycle (ps)
     - +224.7
     - +242.5
   * - hold (ps)
     - +18.0
     - +29.3

The top's grid step wrote the bump feed points for this die into
``signoff/prach_top.bumps.toml``, which the sign-off configuration includes.
Global routing was not run, so overflow at the east partitions' pin edge,
seen in top-place-1, is unchecked. The picture is ``top-place-3.png``.
