part-route-1: the partition routed, and its first full sign-off
================================================================

The partition was taken from placement through the clock tree, global and
detailed routing, fill and GDS, and the whole sign-off was run once on the
routed DEF, its GDS and the synthesized netlist.

Flow
----

- The placement is that of part-place-6, run again after the M6 via fix
  below. It placed at -35.5 ps with ideal clocks (part-place-6: -11.9 ps),
  which the tree step's repair absorbs.
- The clock tree is that of part-cts-2. The scan outputs get a buffer each
  at the east edge before the tree, because the chains are stitched after
  the ports were buffered (sign-off's port buffer check failed without them
  on six of the eight).
- Global routing uses M2 to M6, with every third M6 track still blocked for
  the top and the M6 reserve of part-grt-1 cut to 10%. Antenna repair ran
  after global and detailed routing, and found nothing, since ASAP7 has no
  antenna rules.
- Detailed routing, filler cells, the final report and the GDS merge follow
  the stock flow. The memories' GDS cells stay empty.

.. list-table::
   :header-rows: 1

   * - stage
     - setup (ps)
     - hold (ps)
     - other figures
   * - clock tree
     - +21.4
     - +9.8
     - latency 236 to 249 ps, skew 12.3 ps, 1,305 hold buffers
   * - global route
     - +16.7
     - +10.0
     - 5 edges over the reserve, none over the tracks, 852 hold buffers
   * - detailed route
     - not timed
     - not timed
     - 0 violations, 407,826 um of wire, 431,866 vias
   * - sign-off, SS / FF
     - +31.1
     - +2.9
     - TNS 0, cell area 6,500 um2

The flow's slack comes from its own session with both corners loaded. The
sign-off figures are from extracted parasitics, one corner a session.

M6 supply vias
--------------

The first detailed route, on the earlier placement, left 238 markers, all
``Min Area`` on M5 of VDD and VSS at x = 71.57 and 71.76 um. The M6 supply
wires had a VIA56 dropped at every M5 strap column, also where the strap
stops at a bank's halo (banks 2 and 6), so each such via stood on an M5
landing of its own. The M6 script now puts a via only where a strap runs
under the wire, and the route closed with no marker::

    [INFO DRT-0199]   Number of violations = 0.

Sign-off
--------

Every check of the layout passed except the DRC deck's V1 rule. Timing met
at every corner and mode, and the tree's registers arrive at 220.4 ps on
average at SS, within 19.3 ps of each other (ports 7.8 ps), with a clock
slew of 27.8 ps at TT::

    func SS setup +0.0311 ns   func FF hold +0.0029 ns (scan_in[3] to u_decim.tag_pair[3][0])
    shift SS setup +2.7742 ns  shift FF hold +0.0029 ns
    PASS  slack        36 of 36 items passed
    PASS  clocks       10 of 10 items passed
    PASS  electrical   13 of 13 items passed
    PASS  routing      6 of 6 items passed
    PASS  lvs          7 of 7 items passed

The failures::

    FAIL  structure    5 of 6 items passed
            fail unread_input: 12 unread inputs not listed under [[allow]] what = "unread_input":
            bc_cmd[3], bc_cmd[4], bc_word0[38], bc_word1[38], cfg_data[24] and 7 more
    FAIL  drc          3 of 4 items passed
            fail rule/V1.S.3: 47 of 'Min. corner-to-corner spacing between two V1 instances—both
            without a 5 nm M2 end-cap : 30nm' at (114.73, 118.82) in prach_part, ... and 44 more
            note: the deck ran on 75 of the die's 375 windows
    FAIL  gatesim      5 of 6 items passed
            fail final/test=workload,case=change,ahb_resets=12: fails from seed1, seed2, seed3,
            ones: no verdict after 20 minutes
    FAIL  mutants      1 of 2 items passed
            fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
    ERROR power / ir   the workload ... fails on the final netlist: no verdict after 40 minutes
    ERROR record       runs/signoff.csv has no row for prach_part

- The unread inputs are bits that the RTL registers at the port and never
  reads further in. They need either an ``[[allow]]`` entry with the reason
  from the specification or a use in the RTL. This is not a layout matter.
- V1.S.3 asks 30 nm between V1 corners that have no M2 end-cap. The
  technology LEF gives the router only 18 nm, and a blanket 30 nm V1
  spacing given to the router left 31,000 markers, so the rule needs an
  end-cap aware rule for the router or a repair after routing. The 47
  markers are in a fifth of the die, so about 240 are expected in all.
- The gate-level workload of the top's bench, with eight copies of the
  partition, took over the 20 minutes that sign-off allows a run. With
  ``patience = 3`` in the configuration, gatesim, power and ir were run again
  on the same layout. Each workload run on the final netlist took 40
  minutes (the synthesized netlist 16), and gatesim passed::

      workload: 288 blocks checked, 0 cycles with a word held, longest hold 0, ending at cycle 1751301
      BENCH PASS
      PASS  gatesim      6 of 6 items passed, 3624 s

- Power and IR drop have no figure yet. The workload run that captures
  activity on the final netlist was stopped at 40 minutes in the full run,
  and had not finished after 58 minutes in the rerun, which was then
  stopped.

Not checked
-----------

- The layout was built from the netlist synthesized before the latest
  edits of ``dft_ctrl``, ``prach_part`` and ``result_out``, so it has to be
  built again from a new synthesis.
- The partition's abstract and timing views are still written from the
  placed database, so the top has not yet seen the routed partition's
  latency and hold.
- No power.macro_mw is set. The memories' Liberty gives a bank about
  3.1 mW and a history file about 6.1 mW at this clock, above the planned
  3.0 and 1.5 mW, and sign-off accepts only additions.
