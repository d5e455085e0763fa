Runs
====

One row per run that reached a stage worth recording. Slack is at the slow
corner with ideal clocks and placement wire estimates unless the stage says
otherwise, and so is hold, which is repaired only after the clock tree. Cells
are counted after synthesis, and area is the placed standard-cell area
without the memories. The records below the table give cause and fix where a
run decided something.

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
   * - part-place-2
     - partition, one lane
     - global placement
     - -152.8
     - -114,800
     - +23.7
     - not routed
     - not routed
     - 38,153
     - 6,417
   * - part-place-3
     - partition, built for speed
     - global placement
     - -50.5
     - -19,627
     - +3.9
     - not routed
     - not routed
     - 41,438
     - 6,770
   * - part-place-4
     - partition, read registers at their pins
     - global placement
     - -70.4
     - -36,636
     - +2.3
     - not routed
     - not routed
     - 41,438
     - 6,815
   * - top-place-2
     - top, partition views from part-place-4
     - global placement
     - -186.8 (clk)
     - -38,488 (clk)
     - +18.0
     - not routed
     - not routed
     - 26,622
     - 4,706
   * - part-place-5
     - partition, registered reset tree
     - global placement
     - -10.4
     - -33.7
     - -0.2
     - not routed
     - not routed
     - 36,540
     - 6,225
   * - part-place-6
     - partition, outline resized
     - global placement
     - -11.9
     - -26.7
     - +8.4
     - not routed
     - not routed
     - 36,540
     - 6,304
   * - top-place-3
     - top, partition views from part-place-6
     - global placement
     - +151.6 (clk)
     - 0
     - +29.3
     - not routed
     - not routed
     - 27,607
     - 4,766
   * - part-cts-1
     - partition, memory clocks joined to leaves by hand
     - clock tree, both corners, placement estimates
     - +0.3
     - 0
     - +1.6
     - not routed
     - not routed
     - 36,540
     - 6,699
   * - part-cts-2
     - partition, memory clocks on the builder's tree
     - clock tree, both corners, placement estimates
     - +24.3
     - 0
     - +10.0
     - not routed
     - not routed
     - 36,540
     - 6,410
   * - part-grt-1
     - partition on part-cts-2, stock M6 reserve
     - global route, both corners
     - +27.1
     - 0
     - +10.0
     - 10 edges over the reserve, none over the tracks
     - not routed
     - 36,540
     - 6,487
   * - part-route-1
     - partition, routed, first full sign-off
     - sign-off, extracted, setup at SS, hold at FF
     - +31.1
     - 0
     - +2.9
     - 5 edges over the reserve, none over the tracks
     - 0 router, 47 deck (V1.S.3)
     - 36,540
     - 6,500
   * - part-place-7
     - partition, three-part multipliers
     - global placement
     - -24.8
     - -153.4
     - -0.7
     - not routed
     - not routed
     - 36,855
     - 6,157
   * - part-drc-1
     - partition, M2 end-caps on the rail vias
     - detailed route and DRC deck
     - +27.1 (flow, global route)
     - 0
     - +20.0 (flow)
     - 2 edges over the reserve, none over the tracks
     - 0 router, 0 V1.S.3 (122 before, whole die)
     - 36,855
     - not recorded
   * - top-route-1
     - top on part-route-2's first grid
     - sign-off slack, extracted, SS / FF
     - +59.4
     - 0
     - +6.3
     - 53 edges over the adjusted capacity, all with free tracks
     - 0 router
     - 27,607
     - 6,768
   * - flat-1
     - both levels, from top-route-1 and part-route-2's first grid
     - flat timing, extracted, SS / FF
     - +39.2
     - 0
     - +6.3
     - 
     - 
     - 
     - 
   * - part-route-2
     - partition, current RTL, hold margin 20 ps, end-caps, M2 rails and 2.7 um straps
     - full sign-off, extracted, SS / FF: SIGNOFF PASS
     - +56.4
     - 0
     - +14.6
     - 2 edges over the reserve, none over the tracks
     - 0 router, 0 deck
     - 36,855
     - 6,908
   * - top-route-2
     - top on part-route-2, sequencer slip level registered
     - full sign-off, extracted, SS / FF
     - +35.6
     - 0
     - +7.4
     - 90 edges over the adjusted capacity, all with free tracks
     - 0 router
     - 27,686
     - not recorded
   * - flat-2
     - both levels, from the full sign-off runs of top-route-2 and part-route-2
     - flat timing, extracted, SS / FF
     - +49.4
     - 0
     - -0.0 (shift mode, under 0.05 ps); +5.9 functional
     - 
     - 
     - 
     - 
   * - top-route-3
     - top on part-route-2, grid over the partitions, covered abstract
     - full sign-off, extracted, SS / FF
     - +64.1
     - 0
     - +2.7
     - 59 edges over the adjusted capacity, all with free tracks
     - 0 router
     - 27,686
     - not recorded
   * - flat-3
     - both levels, from the full sign-off runs of top-route-3 and part-route-2
     - flat timing, extracted, SS / FF
     - +56.4
     - 0
     - -9.0 (a result input, both modes); +2.8 in a build of commit 03b2b21
     - 
     - 
     - 
     - 
   * - top-route-3 (second run)
     - top from commit 03b2b21's flow, input ports' extra hold
     - full sign-off, extracted, SS / FF
     - +43.3
     - 0
     - +3.9
     - 
     - 0 router
     - 27,686
     - not recorded
   * - flat-4
     - both levels, from the second full runs of top-route-3 and part-route-2
     - flat timing, extracted, SS / FF
     - +56.4
     - 0
     - +2.8
     - 
     - 
     - 
     - 
   * - hold-1
     - both levels on the frozen RTL, chains along the clock tree, measured hold margins
     - partition slack check and the top timed with sign-off's extraction, SS / FF
     - +43.0 (partition), +42.6 flat
     - 0
     - +10.2 (partition), +7.6 (top and flat)
     - 
     - 
     - 36,855
     - 6,497 (partition)
   * - part-route-3
     - partition, page-pool RTL of aa925c7, flows of hold-1
     - full sign-off at 0f3bd55, extracted, SS / FF: SIGNOFF PASS
     - +22.4
     - 0
     - +9.2
     - 
     - 0 router, 0 deck
     - 38,240
     - 6,823
   * - top-route-4
     - top on part-route-3, flows of hold-1
     - full sign-off at 259f3d8, extracted, SS / FF: SIGNOFF OPEN (mutants)
     - +38.3
     - 0
     - +3.5
     - 
     - 0 router
     - 27,468
     - 6,166
   * - flat-5
     - both levels, from the full runs of top-route-4 and part-route-3
     - flat timing, extracted, SS / FF
     - +22.0
     - 0
     - +0.4 (shift mode, the AHB reset input); +6.4 functional
     - 
     - 
     - 
     - 
   * - eco-1
     - the rounding ECO on part-route-3
     - ECO stage; slack, electrical and frozen checks
     - +36.7
     - 0
     - +9.2
     - 
     - 0 router
     - 500 added, 205 swept
     - not recorded
   * - eco-2
     - the rounding ECO on part-route-3, round registers scanned
     - ECO stage, full sign-off (SIGNOFF PASS)
     - +37.0
     - 0
     - +9.2
     - 
     - 0 router, deck clean
     - 512 added, 205 removed, 45 resized
     - 6,858 (cell area, sign-off)
   * - top-eco-1
     - top of top-route-4 with the ECO partition of eco-2
     - ECO stage (one driver upsized), full sign-off (SIGNOFF PASS), flat timing (FLAT PASS)
     - +39.4
     - 0
     - +4.6
     - 
     - 0 router, deck clean
     - 1 resized
     - 6,166 (cell area, sign-off)
   * - top-slew-1
     - top of top-route-4, test nets repaired at global route
     - global route to GDS, sign-off of slack and electrical, extracted, SS / FF
     - +46.9
     - 0
     - +8.1
     - 
     - 0 router
     - 27,468
     - not read
   * - mend-1 partition
     - partition, mended RTL
     - routed, sign-off slack and electrical, extracted, SS / FF
     - +26.8
     - 0
     - +10.1
     - 16 at global route
     - 0 router
     - 38,950
     - not read
   * - mend-1 ECO
     - the rounding ECO on the mend-1 partition
     - ECO stage; slack, electrical and frozen checks
     - +33.9
     - 0
     - +10.1
     - 
     - 0 router
     - 493 added, 204 swept
     - not read
   * - mend-1 top
     - top on the mend-1 partition
     - routed, sign-off slack and electrical, flat timing (FLAT PASS)
     - +56.8
     - 0
     - +6.6
     - 106 at global route
     - 0 router
     - 29,814
     - not read
   * - part-place-8
     - partition, the third difference over two cycles (not kept)
     - placement; routed by the flow
     - -25.7
     - -53.9
     - +7.0
     - 13 at global route
     - 0 router
     - 38,998
     - not read
   * - part-place-8 ECO
     - the rounding ECO on part-place-8 (not kept)
     - ECO repair, flow estimate
     - -15.0
     - -72.9
     - +9.6
     - 
     - not run
     - 482 added, 205 swept
     - not read
   * - release-3 partition
     - partition, mend-1 layout built again from a clean clone
     - full sign-off, release bars (SIGNOFF PASS)
     - +26.8
     - 0
     - +10.1
     - 16 at global route
     - 0 router
     - 38,940 (sign-off's count)
     - 6,988.7
   * - release-4 partition
     - partition, the same layout, sign-off configuration of ff25673
     - full sign-off, release bars (SIGNOFF PASS)
     - +26.8
     - 0
     - +10.1
     - 16 at global route
     - 0 router
     - 38,940 (sign-off's count)
     - 6,988.7
   * - release-4 top
     - top, mend-1 layout, crossing entry removed
     - full sign-off, release bars (failed on the record check alone)
     - +56.8
     - 0
     - +6.6
     - 106 at global route
     - 0 router
     - 29,804 (sign-off's count)
     - 6,295.2
   * - release-5 partition
     - partition, mend-1 layout built again from 54c5f54 on a new machine
     - full sign-off, release bars (SIGNOFF PASS)
     - +26.8
     - 0
     - +10.1
     - 16 at global route
     - 0 router
     - 38,940 (sign-off's count)
     - 6,988.7
   * - release-5 ECO partition
     - ECO partition, built again from 54c5f54
     - full sign-off, release bars (SIGNOFF PASS)
     - +33.9
     - 0
     - +10.1
     - 
     - 0 router
     - 39,322 (sign-off's count)
     - 7,021.7
   * - release-6 partition
     - partition, mend-1 layout built again from 5bbfbfb on another new machine
     - full sign-off, release bars (SIGNOFF PASS)
     - +26.8
     - 0
     - +10.1
     - 16 at global route
     - 0 router
     - 38,940 (sign-off's count)
     - 6,988.7
   * - release-6 top
     - top, mend-1 layout built again from 5bbfbfb
     - full sign-off, release bars (SIGNOFF PASS)
     - +56.8
     - 0
     - +6.6
     - 106 at global route
     - 0 router
     - 29,804 (sign-off's count)
     - 6,295.2
   * - release-6 ECO partition
     - ECO partition, built again from 5bbfbfb
     - full sign-off, release bars (SIGNOFF PASS)
     - +33.9
     - 0
     - +10.1
     - 
     - 0 router
     - 39,322 (sign-off's count)
     - 7,021.7
   * - release-6 ECO top
     - ECO top, built again from 5bbfbfb
     - full sign-off, release bars (SIGNOFF PASS)
     - +56.8
     - 0
     - +6.6
     - 
     - 0 router
     - 29,804 (sign-off's count)
     - 6,295.2

Records
-------

- ``part-place-1.rst``: the first placement of the full partition.
- ``top-place-1.rst``: the first placement of the top, and why the reset and
  the sequencer's tap need pipeline stages.
- ``part-place-2.rst``: one lane, and why synthesis builds for speed.
- ``part-place-3.rst``: the outline resized to 52% after the faster synthesis.
- ``part-place-4.rst``: read registers beside their bank pins, and scan
  outputs beside the ends of their chains.
- ``top-place-2.rst``: the top on the one-lane partition, before the reset and
  sequencer stages.
- ``part-place-5.rst``: the registered reset tree removes the ``rst_n`` paths.
- ``part-place-6.rst``: the outline resized to the gated engine.
- ``top-place-3.rst``: the top with the registered resets and the sequencer's
  tap, which meets on every clock.
- ``part-cts-2.rst``: the memories' clock pins on the tree builder's own
  leaves, against joining them to register leaves by hand (part-cts-1).
- ``part-grt-1.rst``: the M6 capacity reserve at global routing.
- ``part-route-1.rst``: the routed partition, the M6 via fix, and the first
  full sign-off with its failures.
- ``part-place-7.rst``: the mixer's multiplier split in three after the
  clock-tree and route changes left the placement 0.6 ps past 5%.
- ``part-drc-1.rst``: the cause of the V1.S.3 markers and the M2 end-caps
  that remove them.
- ``top-route-1.rst``: the top through scan, clock trees and routing to GDS.
- ``flat-1.rst``: both levels timed flat.
- ``part-route-2.rst``: the partition rebuilt with the hold margin, the
  end-caps and the stronger grid, and its full sign-off (SIGNOFF PASS).
- ``top-route-2.rst``: the top on the signed-off partition, the RTL change
  that its crossing check called for, and its full sign-off.
- ``flat-2.rst``: both signed-off levels timed flat.
- ``top-route-3.rst``: the cause of the top's drop and the grid that mends
  it, the partition abstract that the router's check can read in minutes,
  the flow's repairs, and the top's full sign-off.
- ``flat-3.rst``: both levels timed flat on top-route-3, the input hold miss
  and the margin that a later build gives it.
- ``flat-4.rst``: both levels timed flat on the top's second full sign-off.
- ``hold-1.rst``: the hold paths before repair, their causes, the chains
  threaded along the clock tree and the measured margins.
- ``capture-pool.rst``: format 3 and refused transforms on the frozen RTL,
  and the shared page pool that mends them.
- ``part-route-3.rst``: the partition with the page pool, and its full
  sign-off (SIGNOFF PASS).
- ``top-route-4.rst``: the top on part-route-3, and its full sign-off.
- ``flat-5.rst``: both levels timed flat on those two runs.
- ``eco-1.rst``: the rounding ECO's first run on the signed-off partition.
- ``eco-2.rst``: the rounding ECO with its round registers on the scan
  chains, and its full sign-off (SIGNOFF PASS).
- ``top-eco-1.rst``: the top with the ECO partition, the slew miss that
  called for its own ECO stage, its full sign-off (SIGNOFF PASS) and flat
  timing with the ECO partition (FLAT PASS).
- ``release-1.rst``: ``make signoff`` from a clean checkout, the release
  runs of both partitions and the frozen top (SIGNOFF PASS each), flat
  timing, the own checks and the frozen hand-off, and what did not fit.
- ``bench-time.rst``: where the bench's cycles go, the gates run folded
  into the flush run, time-outs that follow the case, and the faults that
  the changed runs still catch.
- ``top-slew-1.rst``: the test nets that the flow's timer held constant,
  their repair at global route, and the ECO top's upsizing that it makes
  unnecessary.
- ``mend-1.rst``: five functional defects after release 1.0, their bench
  tests, the table macro's power and hold at SS in flat timing, and both
  levels and the ECO laid out again from the mended RTL.
- ``part-place-8.rst``: the resampler's third difference summed over two
  cycles to mend the placed miss, and the ECO repair that then missed.
- ``release-3.rst``: the release run in sittings, its first attempt (the
  frozen partition's SIGNOFF PASS with the release bars after the record
  was renewed, and the top's stale crossing entry), and the checks on the
  other configurations.
- ``release-4.rst``: the second attempt's first sitting (the frozen
  partition's SIGNOFF PASS, the top's run failing only on a stale record
  figure, the own checks and flat timing), a partial run of the ECO
  partition, and stage keys per configuration.
- ``release-5.rst``: the third attempt's first sitting from a fresh clone
  on a new machine (the four layouts again, and SIGNOFF PASS with the
  release bars for the frozen and the ECO partition).
- ``release-6.rst``: the whole release run on one machine, from a fresh
  clone in three sittings of one session: the four layouts, SIGNOFF PASS
  with the release bars for all four configurations, the own checks, flat
  timing, and the hand-off with its plain timing check missing the tops'
  setup by 3.0 ps.

``signoff.csv`` is written by the sign-off command (``--record``) and holds
the main figures of each level's last full run. ``excerpts/`` holds the
summary lines of those runs.
