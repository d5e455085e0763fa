mend-1: five functional defects, two sign-off settings and the new layout
=========================================================================

Five functional defects were found after release 1.0 (commit 5ad39aa): a
window that opens while the previous one is open, a settings write near the
sequencer's decision, two symbol starts missed in a row by one partition, a
transfer in the first cycles after ``hresetn`` rises and the reset copies
that cross between the clock domains. Two checks were weaker than the
requirements: the top's drop analysis counted each 2048x39 table macro at
about 3.1 mW instead of 4.0 mW, and flat timing did not time hold at SS.
Each defect got a bench test that fails on the RTL of release 1.0 and passes
on the mended RTL, and both levels were laid out again from the mended RTL.

Defects and mends
-----------------

- Overlapping windows. Capture took the newer window's first sample by
  overwriting the open repetition's state, so that repetition left no
  descriptor and its pages never came back, and the later commands took the
  wrong repetitions. The first sample now cuts the open repetition: it is
  queued as dropped, its pages are walked back and the drop flag is set. The
  decimator also discards that antenna's work still in flight for the older
  window, without which the newer window's blocks still differed from the
  model.
- Settings race. The sequencer freezes the settings of an occasion in the
  cycle before its decision, while each partition applies its pending copy
  when the ``OCC_START`` arrives, 9 cycles after the decision. A write that
  left ``cfg_cdc`` from 2 cycles before to 5 after the decision reached only
  the partitions in time. The sequencer now holds configuration writes in
  ``cfg_cdc`` from the antenna-0 sample before its decision until the
  ``OCC_START`` has reached every partition.
- Missed starts. The owed count could not tell a repetition that arrives late
  from one that never will, so a replaced ``OCC_START`` left debts that each
  later repetition paid. Every ``OCC_START`` now takes its occasion count as
  it arrives, a cursor per antenna names the repetition that each
  ``DFT_START`` was issued for, and a command takes only that repetition. A
  repetition whose command has passed is discarded, which replaces the owed
  count (``cmd_cursor.sv``, ``capture_wr.sv``, ``dft_ctrl.sv``).
- First transfer after ``hresetn``. ``hreadyout`` was reset low and the
  address phase was ignored while the synchronized reset was low. The bus
  registers of the slave now have no reset and load from ``htrans``,
  ``hsel`` and ``hready`` in every cycle, so ``hreadyout`` is high in reset
  and a transfer recorded before the register file leaves reset waits with
  3 wait states and completes.
- Reset crossing. Every output of ``rst_sync`` was a synchronizer stage that
  the pin clears asynchronously, feeding synchronous resets of registers
  that load on the same edge. Each synchronizer now ends in a register
  without clear, so every reset changes only at an edge of its own clock, on
  a timed path. Resets take one more cycle: the partitions leave reset one
  cycle later, the clk side sees the AHB reset within 4 cycles and
  ``res_valid`` falls at the second edge of a core reset.
- Table macro power. Both top configurations add 0.9 mW to each
  ``fakeram7_2048x39``, whose Liberty gives 1.345 pJ on each clock edge and
  0.129 mW of leakage (3.10 mW at 904.2 ps).
- Flat timing. Each SS session now times hold as well as setup, in both
  modes, and the check fails on a negative figure of any of the three. Its
  self-test has a case with a hold miss at SS alone.

Tests
-----

Each test was run on the RTL of release 1.0 and failed, and passes on the
mended RTL. The bench runs are in both designs' bench lists, except the
probes, which read names inside the design and run in ``make
bench-probes`` (CI and the release run).

.. list-table::
   :header-rows: 1

   * - defect
     - test
     - on the RTL of release 1.0
   * - overlapping windows
     - bench ``overlap``, probes on the page pools
     - 11 of 12 blocks in each partition, o1r0 of antenna 0 missing, no drop
       flag in o0r0's headers, ``PART_STS`` 0x08 instead of 0x04, 60 of 64
       pages free
   * - settings race
     - bench ``race`` (the write ends 3.5 cycles after the deciding
       sample), unit bench ``tb_apply`` (writes ending -50 to +50 cycles
       around the decision)
     - no block and every ``PART_STS`` 0x08; 8 offsets (-5 to +2) where the
       sequencer and the partitions disagree
   * - missed starts
     - bench ``missed``, unit bench ``prach_part_replace``, model tests of
       both cases
     - partition 6 sends none of its 40 blocks; 0 of 568 words
   * - first transfer
     - bench ``ahb``, unit bench ``tb_top``
     - ``hreadyout`` low in every AHB reset, FORMAT reads 0 after the write
       of 4, the read returns 0x50520101
   * - reset crossing
     - probes in the ``ahb`` run, unit bench ``tb_cdc``
     - about 70 probe failures (``core_side_rst_n`` changing 0.04 to 0.50
       ns after a clock edge); 336 unit errors

The ``missed`` bench run covers the replaced-arm case, and the model tests
cover both cases of the defect, the second (B4 at symbol 2 of slots 0 and 2,
one partition missing ten symbol starts) at model level only, since its
stream would take more than a slot of simulation at the top.

Layout
------

Both levels and the ECO were built again from commit c4008fb with the flows
of release 1.0 (``make part-final part-views``, ``make top-final``, ``make
eco-src eco-layout eco-views eco-top`` at 8 threads, the top at 4): the
partition in 3 minutes, the top in 5 and the ECO in 4. Outline, pins,
macros, grid and clock structure are those of part-route-3 and top-route-4.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (release-2, this machine again at f8eb858)
     - mend-1
   * - partition cells, synthesis
     - 38,250
     - 38,950 (8,460 registers)
   * - top cells, synthesis
     - 27,540
     - 29,814
   * - partition setup at SS, placed
     - -35.7 ps
     - -49.7 ps (``u_decim.x_q`` to ``a3_q``)
   * - partition setup / hold, sign-off timing
     - +22.4 / +9.2 ps
     - +26.8 / +10.1 ps
   * - ECO partition setup / hold
     - +37.0 / +9.2 ps
     - +33.9 / +10.1 ps
   * - top setup / hold, sign-off timing
     - +46.9 / +8.1 ps
     - +56.8 / +6.6 ps (ECO top the same)
   * - flat setup at SS / hold at SS / hold at FF, frozen
     - +22.0 / +14.3 / +6.3 ps
     - +26.5 / +21.6 / +5.9 ps
   * - flat, ECO
     - +36.2 / not timed / +5.6 ps
     - +33.6 / +21.6 / +5.2 ps
   * - ECO cells
     - 512 added, 205 removed
     - 493 added, 204 swept, 39 placed by repair
   * - partition utilization, placed / routed
     - 53.2% / 53.7%
     - 53.5% / 54.2%
   * - hold buffers inserted by the repairs
     - 
     - 1,795 partition, 5,121 top
   * - SLVT share, partition / top
     - 7.6% / 9.0%
     - 7.0% / 7.7%

The release 1.0 column is release-2's, except flat hold at SS, which we
measured on the layouts of f8eb858 rebuilt on this machine (the sign-off
timing there read +22.4 / +9.2 ps and +46.9 / +8.1 ps again, so the flows
repeat). The worst placed path is the resampler's third difference, which
synthesis now builds as a chain of 14 full adders from a register with
199 ps of slew; the mends do not touch it, and the repair after the clock
tree closes it. It stays listed in ``signoff/pending`` with its figure.

Flat timing, worst paths in functional mode (``make flat-timing``):

.. code-block:: text

   func   setup (SS)   crossing      106.2  u_part6/sts_flags[1]$_DFF_P_/QN -> u_cfg_spine.pair_flags[49]$_DFF_P_/D
   func   setup (SS)   within         26.5  u_part5/u_nco.tag_valid[5]$_SDFF_PP0_/QN -> u_part5/u_nco.mixed_i[17]$_SDFFE_PP0P_/D
   func   hold (SS)    crossing       56.8  u_part5/res_data[57]$_DFF_P_/QN -> u_res_collect.g_part[5].u_buffer.words[252]$_DFFE_PP_/D
   func   hold (SS)    within         21.6  u_smp_pipe.pair_data[56]$_DFF_P_/QN -> u_smp_pipe.pair_data[69]$_DFF_P_/SI
   func   hold (FF)    crossing       28.7  u_part1/res_last$_SDFF_PP0_/QN -> u_res_collect.g_part[1].u_buffer.words[194]$_DFFE_PP_/D
   func   hold (FF)    within          5.9  res_ready -> u_res_collect.u_north_slice.out_data[19]$_DFFE_PP_/D
   FLAT PASS

Checks run
----------

- Sign-off of slack and electrical (``--only slack,electrical``) on all
  four layouts, and the ECO partition's frozen check (PASS, 205 placement
  changes allowed by its list).
- ``make test`` on the checkout: 19 of 19 steps, 80 minutes, the front
  checks with coverage and mutants taking 63 minutes for the partition and
  42 for the top side by side. Mutants: partition 26 of 30 and 18 of 20,
  top 28 of 30 and 18 of 20.
- The own checks on all four layouts (``make checks checks-top checks-eco
  checks-top-eco``), the bench runs with probes, and flat timing of both
  designs.

- A full sign-off of the frozen partition (``-j 14``) was stopped after
  116 minutes, with only the gate-level simulations and the mutants left.
  Every check that had ended passed: placement, size, structure, grid,
  design, crossings, equivalence, parasitics, electrical, slack, corners,
  LVS, macros, coverage, exceptions, constrained, clocks, SDC, bench, RTL,
  routing, power, DRC and IR. The static drop read 0.50% on VDD and VSS
  (limit 1.0%) and the workload's power summed to 49.68 mW over the power
  report's instances (49.58 mW in release-2).

Not run: a whole sign-off of any of the four configurations, the release
run, the top's drop and power analysis with the 4.0 mW table macros, and
the hand-off. The
bench runs take about 390 s in all (250 s at release 1.0), which makes the
gate-level simulations and mutants of a full run about 1.6 times as long.
