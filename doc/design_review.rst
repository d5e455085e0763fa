Design review
=============

The plan was reviewed before design work by reviewers who had no part in it.
They worked concrete cases through it and reported the faults below, each with
its failing case. A second review of the plan added the cases R-1 to R-6. The
table gives the fix and the test, assertion or flow report that fails if the
fault comes back.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - Back-to-back short repetitions overwrite a single capture region
       before antenna 3's transform reads it, and results land in a region
       already collecting new samples.
     - serious
     - A 256-word ring per antenna; each repetition starts after the previous
       one; capture checks every word against unsent results and drops the
       repetition if it would overwrite one.
     - bench run ``workload`` (every block of back-to-back repetitions
       bit-exact), front-end unit bench cases ``drop`` and ``back``
   * - DR-2
     - A format change written during occasion n is applied while n's
       transforms still run.
     - serious
     - Settings are copied at each occasion start and stay with the occasion.
     - bench run ``workload`` (format and increments change in mid-occasion)
   * - DR-3
     - An AHB reset alone clears held configuration data while the core is
       still capturing it.
     - serious
     - Held data registers have no reset and load through a multiplexer that
       is blocked in either reset.
     - unit bench ``tb_cdc`` (each reset in every cycle of a transfer), bench
       run ``workload`` (twelve AHB resets during the long occasion)
   * - DR-4
     - A bit error turns a tag or a symbol start into a slip of counters for
       the rest of the symbol.
     - serious
     - Fixed antenna order, zeroed bad words, group symbol start, sequencer
       prediction of symbol starts.
     - bench run ``errors``, model tests ``test_parse_*``
   * - DR-5
     - Flops behind a clock gate that is closed in reset never see the reset.
     - serious
     - Every clock gate is held open while its domain's reset is asserted.
     - engine unit bench (every gate open in every reset cycle, from random
       states), bench run ``errors`` (both resets from a random start) in the
       four-state simulator
   * - DR-6
     - A registered ready across the partition boundary accepts a header twice
       or loses a word.
     - serious
     - Credits at the partition boundary and a four-word buffer per partition.
     - bench run ``errors`` (framer stalled throughout), unit bench
       ``tb_result_out``
   * - DR-7
     - Dropping the prefix before the filters fills the first outputs from the
       previous window.
     - serious
     - The filters run through the last P samples of the prefix, and the
       resampler's first kept output is aligned to sequence sample 0.
     - front-end unit bench against the model, bench bit-exactness,
       ``model/float_ref.py`` figure
   * - DR-8
     - The round-half-to-even change adds about 150 ps on the scaler-to-bank
       write paths, more than the planned 120 ps reserve.
     - serious
     - 200 ps of setup slack kept on those paths, reported as the path group
       ``scaler_write`` in every frozen run.
     - flow timing report, group ``scaler_write``
   * - DR-9
     - A status clear deferred to the next occasion erases a new error.
     - minor
     - Write one to clear, acting at once; a set in the same cycle wins.
     - bench run ``errors``, unit bench ``tb_part_cfg``
   * - DR-10
     - Both lanes want an even filter entry in the same cycle.
     - minor
     - In the filter stage the lanes share one butterfly a cycle: sum times
       the even entry, difference times the odd entry.
     - model test ``test_schedule``, engine unit bench
   * - DR-11
     - M6 is horizontal, so reserved M6 tracks cannot carry north-south buses,
       and wide M6 straps do not fit between reserved tracks.
     - minor
     - Sample buses over partitions use M7; partition M6 straps are groups of
       minimum-width wires.
     - floorplan check script

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - outcome
     - covered by
   * - R-1
     - Format 3 (5 kHz spacing) decimated by 32 gives 210 samples a
       repetition instead of 839.
     - serious
     - Fixed: the integer decimation follows the format, 8 for format 3.
     - front-end unit bench case ``fmt3`` against the model
   * - R-2
     - At format 3's real rate, capture reaches the previous repetition's
       words before antenna 3's block is sent.
     - serious
     - Open: the drop rule keeps data correct, but repetitions of antennas 2
       and 3 are lost. A shared pool of ring words is the planned fix.
     - listed as open
   * - R-3
     - A short occasion that starts at symbol 0 of a slot has a prefix 32
       samples longer.
     - serious
     - Fixed: the sequencer marks such occasions in ``OCC_START`` and the
       partition adds 32 samples.
     - sequencer unit bench ``tb_seq``, front-end unit bench cases ``a1`` and
       ``back``
   * - R-4
     - Opening clock gates in reset reloads held data registers that the
       other domain is capturing.
     - serious
     - Fixed: held data registers run on the ungated clock and load through a
       multiplexer blocked in either reset.
     - unit bench ``tb_cdc``
   * - R-5
     - An occasion that starts during a series of settings writes uses a
       mixture of old and new settings.
     - serious
     - Fixed: writes go to a pending copy, and a commit makes the whole set
       current at the next occasion start; no occasion before the first
       commit after a core reset.
     - bench run ``workload``, unit benches ``tb_part_cfg`` and ``tb_seq``
   * - R-6
     - A parity error on a symbol-start word makes one antenna miss its
       window.
     - serious
     - Fixed: a symbol start on any good word of a group of four applies to
       all four antennas.
     - bench run ``errors``, model test
       ``test_parse_parity_on_symbol_start_word``, front-end case ``a1``
