Integration notes
=================

These notes are for the chip integrator who places ``prach_top`` and for the
team that hardens ``prach_part`` inside it. Ports, registers and reset
behaviour are in ``doc/interface.rst``; the function, schedule and floorplan
are in ``doc/spec.rst``.

Hand-off views
--------------

``make`` builds every view from the committed files; nothing built is
committed. ``make part-handoff`` collects the routed partition's views in
``build/handoff/prach_part``:

.. list-table::
   :header-rows: 1

   * - view
     - partition
     - top
   * - layout
     - ``prach_part.gds`` and ``prach_part.def`` (``make part-final``)
     - ``build/top/6_final.gds`` with the partitions and the table memories
       merged, ``build/top/6_final.def`` (``make top-final``)
   * - netlist
     - ``prach_part.v``, the routed netlist
     - the routed netlist in the top's flow results
   * - abstract
     - ``prach_part.lef``, with the wires on M4 to M6 as obstructions, the
       reserved M6 tracks left open, and M1 to M3 covered whole, since the
       top routes nothing there over a partition
     - 
   * - timing views
     - ``prach_part_slow.lib``, ``prach_part_typical.lib``,
       ``prach_part_fast.lib``, each written in a session of its own from the
       extracted layout, with the partition's clock latency propagated and
       without the SDC's port drivers
     - 
   * - parasitics
     - ``prach_part_slow.spef`` and the other corners, extracted
     - sign-off's extraction (``build/signoff/prach_top/parasitics``)
   * - constraints
     - ``prach_part.sdc`` (``constraints/prach_part.sdc``)
     - ``constraints/prach_top.sdc``

Flat timing of both levels together (``make flat-timing``) reads each level's
final netlist and extracted parasitics from its sign-off run, with
``read_spef -path`` for every partition copy.

Clocks and resets
-----------------

- ``clk`` enters on the north edge at the spine and has one tree with its
  trunk down the spine. Each partition has its own tree; the top balances its
  spine registers against the latency that the partition's timing view gives.
- ``hclk`` reaches only ``ahb_regs`` and the AHB side of ``cfg_cdc`` at the
  north end.
- ``rst_n`` and ``hresetn`` may be asserted and released at any time, each
  for at least its minimum length. Each is synchronized in ``rst_sync``. The
  core reset reaches the partitions through two registered stages in the
  spine, so a partition's units leave reset 4 cycles after the top's
  synchronizer.
- In scan shift both clocks run at 5.0 ns. ``test_mode`` opens every clock
  gate and makes the synchronized resets follow their pins.

Power
-----

The top's grid runs on M7 to M9 and reaches each partition's M6 supply wires
through M7. Supplies enter at micro-bumps on a 40 um checkerboard with 16 um
pads; the source points for static drop follow that pattern. The drop limit
of 3% per rail is shared as 1.0% inside the partition and 2.0% at the top.
For analysis each 256x128 macro counts 3.0 mW, each 128x64 macro 1.5 mW and
each 2048x39 macro 4.0 mW.

Routing
-------

The partition routes M2 to M6 and leaves every third M6 track (0.192 um
apart) to the top, which uses them for east-west crossings. North-south wires
over the partitions, such as the north pairs' sample buses, run on M7. M8 and
M9 carry power only.

Known limits
------------

- Format 3 loses repetitions of the later antennas, because capture reaches
  the previous repetition's words before its last block is sent (second
  review, R-2).
- The tables are written while the sequencer is disabled; a table write
  during transforms takes effect at an undefined point.
- The sequencer counts slots from the first slot it sees after it is enabled
  and has found symbol 0, so occasion placement follows that count rather than
  the frame number.
