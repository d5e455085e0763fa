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
     - Fixed: the four antennas share a pool of 64 pages of 16 ring words,
       and each page goes back as soon as its last word has been read.
     - bench run ``fmt3``, model tests ``test_format3_sends_every_repetition``
       and ``test_format3_page_margin``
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

Review of the capture pool
--------------------------

The page pool and the rules for refused transforms were reviewed by working
cases through the specification with an event model of the written rules.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - P-1
     - A window that opens late, or ``CTRL[0]`` cleared in an occasion,
       leaves an antenna's commands one repetition behind its queue for good,
       and in format 3 the lagging repetitions then hold the pages that the
       next ones need.
     - serious
     - Each command carries the identity of the repetition it was issued
       for (a per-antenna cursor over the armed occasions) and takes only
       that one, and a repetition whose command has passed is discarded.
       Clearing ``CTRL[0]`` sends ``FLUSH``, which ends the windows and
       discards every queued repetition. A command of the wrong size discards
       its repetition.
     - partition unit bench runs ``prach_part_owe``, ``prach_part_flush``,
       ``prach_part_mismatch`` and ``prach_part_replace``, unit bench
       ``tb_seq`` (disable), bench runs ``late``, ``missed`` and
       ``overlap``, model tests
       ``test_early_command_is_owed_the_next_repetition``,
       ``test_window_late_by_a_symbol_is_stale``,
       ``test_flush_drops_queued_and_captured_repetitions`` and
       ``test_size_mismatch_discards_the_repetition``
   * - P-2
     - A repetition that finds its queue full needs a fifth descriptor, and
       discarding a dropped descriptor would return its pages a second time.
     - minor
     - Such a repetition leaves no descriptor, and its command, which finds
       another repetition or none, is refused. A dropped descriptor returns
       no pages.
     - partition unit bench (every page back at the end of each run)
   * - P-3
     - A page freed while ``rd_page`` still names it lets the reader follow a
       link written for another repetition and free a page that it does not
       own.
     - serious
     - ``rd_page`` takes the linked page in the cycle in which the last read
       of a page is granted, before ``rel_valid``.
     - unit bench ``tb_result_out``, partition unit bench page ownership
       check
   * - P-4
     - With one lane the result reads meet the engine in every stage, so a
       format 3 block takes 524 to 974 cycles and the margin is about 2,900
       cycles, not 3,800.
     - minor
     - Margin derived from the measured block times. The model reads the
       first block of each round at the premultiply's rate and is checked
       with 3,400 cycles added.
     - model test ``test_format3_page_margin``
   * - P-5
     - The return time of a discarded repetition's pages was given as 150
       cycles in one document and 64 in the other.
     - minor
     - One figure, 58 cycles, from the walk's two lookup cycles in four and
       the order of walks. Drops are back within 142 cycles.
     - partition unit bench runs ``prach_part_refuse`` and
       ``prach_part_mismatch``
   * - P-6
     - The A2 example holds only if the framer resumes early enough for
       every partition's block in progress to leave.
     - minor
     - The bound is stated: at least 730 cycles before repetition 2's
       command.
     - model test ``test_refused_transform_discards_its_repetition``
   * - P-7
     - A repetition that ends after the next window has opened could take
       that window's occasion count.
     - minor
     - The count moves on at the window start, travels in the occasion's
       settings copy and is latched with the repetition's first sample, as
       the RTL already did.
     - partition unit bench run ``prach_part_flush`` (occasion count after a
       cancelled window)
