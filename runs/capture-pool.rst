capture-pool: format 3 capture from a shared page pool
======================================================

The second review found that format 3 loses repetitions (R-2). Each antenna
had a ring of 256 bank words, and a format 3 repetition fills 210 of them in
12,288 samples. The next repetition reaches the previous one's words after
46 words, about 48,500 cycles, while with one lane the four antennas'
transforms of a repetition run one after another for about 106,700 cycles
before the last block has left. The drop rule kept the data correct, but
the later antennas' repetitions were dropped.

Failure on the frozen RTL
-------------------------

The bench run ``fmt3`` (a format 3 occasion at symbol 0 of slot 1 on all
four antennas of every partition, framer always ready, every block compared
with the model) was run on the RTL of the freeze (395b613) and failed:

.. code-block:: text

   BENCH FAIL: results partition 0 antenna 1 occasion 0 repetition 0 differs from the model at word 0: 0xa04000a347040000, expected 0xa04000a347000000
   fmt3: partition 0 sent 10 of 16 blocks, missing o0r1a1 o0r1a2 o0r1a3 o0r3a1 o0r3a2 o0r3a3
   fmt3: repetition 1 queued at cycle 1180398, incomplete
   fmt3: repetition 3 queued at cycle 1622766, incomplete
   BENCH FAIL: ahb read of 0x0200 gave 0x00000004, expected 0x00000000 under mask 0x000000ff
   BENCH FAIL: 113 errors in test fmt3

Every partition sent 10 of its 16 blocks. Antenna 1 lost repetitions too,
not only antennas 2 and 3, and the first block of antennas 1 to 3 already
carried the drop flag. The run ``refuse`` (A2 occasions with the framer
holding ``res_ready`` low until late in the second occasion) also failed
there: refused repetitions stayed queued, so 128 blocks arrived under later
commands than their own and 22 were missing in each partition.

Change
------

Capture now takes its space from one pool of all 1,024 ring words, in 64
pages of 16 words, and every page goes back as soon as its last word has
been read for the result (``doc/spec.rst``, Capture). A repetition is
dropped only when no page is free or its antenna's queue of four is full.
A refused ``DFT_START`` discards its repetition, and an owed count and a
``FLUSH`` command keep each antenna's commands and captured repetitions in
step (``doc/interface.rst``). A second review of the changed specification
found seven faults (P-1 to P-7 in ``doc/design_review.rst``), which were
fixed before layout.

.. list-table::
   :header-rows: 1

   * - figure
     - frozen RTL (395b613)
     - page pool
   * - fmt3 blocks sent, each partition
     - 10 of 16
     - 16 of 16, bit for bit
   * - refuse blocks as the model gives them, each partition
     - 7 of 29, and 128 foreign blocks in all
     - 29 of 29
   * - format 3 margin, one lane
     - none (drops)
     - about 3,470 cycles (specification)
   * - ``bench_dft839_cycles``
     - 26,467
     - 26,451
   * - partition cells, synthesis
     - 36,855
     - 38,250
   * - partition registers, synthesis
     - 7,885
     - 8,393
