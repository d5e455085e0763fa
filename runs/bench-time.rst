bench-time: run time of the top-level testbench
===============================================

The testbench runs each case as the design sees it in the field: the eight
streams at two words every nine ``clk`` cycles (18 cycles a sample), one slot
of 30,720 samples in 552,960 cycles. The nine runs at the top took 185.8 s at
RTL and the eight at the partition 197.9 s, against the sign-off advice of
40 s, and gate-level simulation repeats every run from four start states on
two netlists.

We measured where the cycles of each run go (bench time stamps at power-on,
end of configuration, stream start and end, and the last block):

- The stream that the case holds takes 84% (late) to 95% (errors) of every
  run. Its length is set by the occasions that the case needs and by the
  sequencer's lock, which names the symbol after the first 2,224-sample
  symbol as symbol 1 of slot 0. An occasion of a long format can only start
  at symbol 0, so ``fmt3``, ``drop`` and ``workload`` run the whole of slot
  0 (552,960 cycles) before their long occasion starts.
- Configuration takes 16,200 cycles with the 139-point tables (652 entries)
  and 69,000 or 84,300 with the 839-point ones (2,888 or 3,540 entries).
  Each entry takes 8 or 9 ``hclk`` cycles, 5 of them with ``hreadyout`` low
  while the previous entry crosses to the core, so the load runs at the core
  write rate and a pipelined master would not shorten it. Tables are written
  while ``CTRL[0]`` is clear, so the load cannot overlap the stream.
- After the last stream word the runs wait for the last repetition's four
  transforms and blocks (22,000 cycles for 139 points, 106,400 for 839),
  then 3,000 quiet cycles in which an extra block would show, then the
  status reads.
- The ``gates`` run repeated the first 146,119 cycles of the ``flush`` run
  (the same case, configuration and stream) to hold ``test_mode`` over one
  round of blocks.

Changes
-------

- The ``gates`` run is gone from the top's run list. The ``flush`` run
  now holds ``test_mode`` over its own last round of blocks (one block of
  each partition), which moves after the last transform, and makes the same
  check: every partition shows a gap after its block's last word with
  ``res_last`` low. Its cycle count did not change (368,419).
- The time-outs follow the case. The drain after the last stream word was
  four 839-point transforms and 40,000 cycles (142,468 with one lane) for
  every case. It is now four transforms of the largest size that the case
  loads tables for and 20,000 cycles (41,860 for the 139-point cases). The
  watchdog of each pass is the stream and that drain, instead of the stream
  and 400,000 cycles, and the first watchdog gives the table load 40 cycles
  an entry and 200,000 cycles, instead of 2,000,000. A passing run is not
  shortened by this, but a run that loses a block now ends at most one drain
  after its stream instead of 142,468 cycles, which is what a caught mutant
  or a failing gate-level start costs.

The rounding ECO's patch (``eco/rounding.patch``) still applies to this
bench as it is, its bench hunk 94 lines further down, and ``make eco-src
eco-unit`` passes.

The workload run, its figures (``dft839_cycles`` 26,451, ``dft139_cycles``
5,615, ``symbol_cycles`` 22,585, one lane) and the ``+blocks=12`` power run
are unchanged, and so are the cases, the tables and the formats.

Results
-------

.. list-table::
   :header-rows: 1

   * - run
     - cycles before
     - cycles after
     - top RTL s before
     - top RTL s after
     - top final netlist s before
     - partition RTL s before
     - partition RTL s after
     - partition final netlist s before
   * - ahb
     - 3,357
     - 3,357
     - 0.1
     - 0.2
     - 1.6
     - 0.1
     - 0.1
     - 3.4
   * - drop
     - 993,637
     - 993,637
     - 22.6
     - 34.3
     - 380
     - 38.9
     - 29.3
     - 669
   * - errors
     - 423,424
     - 423,424
     - 15.5
     - 10.1
     - 172
     - 11.7
     - 10.4
     - 298
   * - flush
     - 368,419
     - 368,419
     - 10.4
     - 9.9
     - 135
     - 17.7
     - 11.1
     - 260
   * - fmt3
     - 1,733,018
     - 1,733,018
     - 45.8
     - 61.2
     - 684
     - 72.0
     - 57.6
     - 1,341
   * - gates
     - 146,119
     - folded into flush
     - 6.1
     - 0
     - 54
     - not run
     - not run
     - not run
   * - late
     - 262,349
     - 262,349
     - 8.8
     - 9.8
     - 102
     - 5.0
     - 5.7
     - 186
   * - refuse
     - 597,974
     - 597,974
     - 24.6
     - 14.4
     - 270
     - 14.8
     - 18.7
     - 470
   * - workload
     - 1,802,550
     - 1,802,550
     - 51.9
     - 50.5
     - 660
     - 37.7
     - 43.1
     - 1,356
   * - all
     - 6,330,847
     - 6,184,728
     - 185.8
     - 190.4
     - 2,459
     - 197.9
     - 176.0
     - 4,583

The top's runs are 2.3% fewer cycles, and the partition's are unchanged.
The after seconds are the bench stage of ``signoff run ... --only
lock,design,bench,coverage,mutants -j 3`` at each level, run side by side
while other jobs loaded the machine, which printed 190 s for the top and
176 s for the partition. Wall time at RTL moved by up to a third between
runs of the same cycles (drop 22.6 s before, 34.3 s after), so the cycle
counts are the measure here. The final netlist column gives the seed 1
start of the last full sign-offs.

In the release run (``release-1.rst``), where two sign-offs ran side by
side at ``-j 7`` each, the partition's final-netlist runs from seed 1 took
4.3 s (ahb), 993 s (drop), 424 s (errors), 372 s (flush), 2,133 s (fmt3),
248 s (late), 614 s (refuse) and 2,198 s (workload), 6,987 s in all,
against 4,583 s at ``-j 8`` alone before. The cycles are the same, so the
difference is the load on the machine.

The front checks of the top with this bench, in
``build/benchcut/top_front``:

.. code-block:: text

   PASS  bench        12 of 12 items passed, 627 s
   PASS  coverage     3 of 3 items passed, 723 s
   PASS  mutants      2 of 2 items passed, 3683 s

Coverage is 98.676% of lines (2,385 of 2,417) and 97.59% of branches (972
of 996), and 26 of 30 mutants are caught (86.7%, one more proved
equivalent) and 19 of 20 in control logic, as before. The survivors are the five of the last sign-off (3, 24, 29, 30 and 98), and
mutant 23 is now caught by ``flush``. The partition's bench and coverage
passed in ``build/benchcut/part_front``, and its mutants, run on their own
in ``build/benchcut/part_mutants``, are 27 of 30 caught and 17 of 20 in
control logic, with the six survivors of its last sign-off (one of them
drawn under another number). The lists of lines and branches not
reached (``coverage/uncovered.txt``) are the same as in the last sign-offs
at both levels, line for line.

What was not cut
----------------

Every remaining run is its stream, the table load and the last transforms,
and each part carries a check:

- ``workload`` (1,802,550 cycles): three slots of stream with the settings
  change, the long repetition under the AHB resets and the follow-up
  occasion at the first symbol after it. The figures and the power window
  come from this run as it is.
- ``fmt3`` (1,733,018): the table load (69,000), slot 0 (552,960), the
  format 3 occasion (6,336 + 4 x 12,288 samples, 998,784 cycles) and
  106,400 cycles for the last repetition's four transforms. Every
  repetition is a check of the page pool.
- ``drop`` (993,637): the same lead-in and occasion up to the first word of
  repetition 1's third page, where the stream ends.
- ``refuse`` (597,974): three occasions back to back in slot 0. The third
  is the occasion after the refused commands that must be sent whole.
- ``errors`` (423,424): three passes from word 0, each with its own lock,
  because the passes after each reset are the checks of that reset.
- ``flush`` (368,419) and ``late`` (262,349): two short occasions each and,
  for ``flush``, the lock again after the gap.
- The table load (16,200 to 84,300 cycles a run) runs at the core write rate
  and must end before ``CTRL[0]`` is set.

A stream faster than two words every nine cycles would move the figures and
the drop window, which are set in cycles.

Faults
------

``fmt3`` and ``refuse`` were run on the RTL before the page pool (commit
aa925c7^, a worktree with this bench, its cases and run list,
``signoff run signoff/prach_top.toml --only lock,design,bench``). Both
failed there, as did ``drop``, ``flush`` and ``late``, whose rules came with
the pool:

.. code-block:: text

   fmt3: partition 0 sent 10 of 16 blocks, missing o0r1a1 o0r1a2 o0r1a3 o0r3a1 o0r3a2 o0r3a3
   BENCH FAIL: 113 errors in test fmt3
   refuse: partition 0 sent 7 of 29 blocks, missing o1r2a0 o1r2a1 ...
   BENCH FAIL: 128 blocks arrived that the case does not hold at 552711476
   BENCH FAIL: 217 errors in test refuse

On the current RTL both pass. On the old RTL both waited for their
missing blocks until the new drain ran out: ``fmt3`` ended in cycle
1,744,109 and ``refuse`` in 612,552, about 20,000 and 100,000 cycles sooner
than the old drain would have let them run.

The test-mode check was written for a result slice whose clock gate
ignores its test pin (mutant 23 of the top's draw, the test enable of
``u_res_collect.g_part[2].u_centre_slice`` stuck at 0), which survived
until the ``gates`` run was added. The top's mutated bench was built again with this
bench (``build/benchcut/top_front/mutants/bench0``) and the ``flush`` run
repeated on that mutant as sign-off repeats a mutant run
(``+verilator+rand+reset+1 +signoff_mutant=23``). It fails:

.. code-block:: text

   BENCH FAIL: test mode: last word 0x00000000fb950b02 of partition 2 still on the port after it was taken at 329440652
   gaps after blocks in test mode 1 1 1 1 1 1 1 1
   BENCH FAIL: 1 errors in test flush

The old ``flush`` run, from the mutated bench of the last sign-off, passes
on the same mutant, so the catch is the check that moved.

``flush`` now holds ``test_mode`` in a part of the run that gate-level
simulation had not seen, so it was also run on the top's final netlist of
the last sign-off with this bench (seed 1 start, as sign-off runs it):
it passed, with a gap after every partition's block (117 s). The same
run on the partition's final netlist of its last sign-off passed too (290 s).
