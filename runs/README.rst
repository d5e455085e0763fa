Runs
====

One row per run that reached a stage worth recording. Slack is at the slow
corner with ideal clocks and placement wire estimates unless the stage says
otherwise; hold is at the fast corner. Area is the standard-cell area without
the memories. The records below the table give cause and fix where a run
decided something.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - cells
     - area (um2)
   * - part-place-1
     - partition, two lanes
     - global placement
     - -41.8
     - -602.6
     - +17.5
     - not routed
     - not routed
     - 49,230
     - 6,843
   * - top-place-1
     - top, partition views from part-place-1
     - global placement
     - -436 (clk)
     - -54,800 (clk)
     - +24
     - 0.1%
     - not routed
     - 24,427
     - 4,483

Records
-------

- ``part-place-1.rst``: the first placement of the full partition.
- ``top-place-1.rst``: the first placement of the top, and why the reset and
  the sequencer's tap need pipeline stages.
