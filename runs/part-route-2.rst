part-route-2: the partition routed again and signed off
=======================================================

The partition was built again from the current RTL (three-part multipliers,
the result queue's refusal rule) through placement, clock tree, routing and
GDS, with three changes to the flow, and signed off in full: SIGNOFF PASS.
The flow takes under 2 minutes on 8 threads.

Changes
-------

- Hold margin. The flow repairs hold to 20 ps at FF (was 10 ps). The first
  sign-off read +2.9 ps of hold, and flat timing can lose 4 to 6 ps inside a
  partition. With 20 ps the partition alone signs off at +14.6 ps. The
  repair adds about 6,300 hold buffers, mostly on scan inputs; utilization
  after routing is 54.0% (52.3% placed).
- M2 end-caps on the rail vias (part-drc-1), which removed the V1.S.3
  markers.
- Power grid. The first full sign-off of this layout read a static drop of
  1.61% on VDD and 1.54% on VSS against the partition's 1.0%, at a clock
  buffer at the top edge beside a bank's halo (10.1 mV). Cells there sat up
  to 5.4 um of M1 rail away from the nearest M5 strap, since the halo cuts
  the strap beside the bank. The grid now runs M2 rails over the M1 rails,
  as the kit's own grid does, and M5 straps at 2.7 um instead of 5.4 um.
  With the same activity the flow's own analysis read 48.9 mV at the worst
  node before, 31.0 mV with the M2 rails alone and 11.5 mV with both, and
  sign-off then read 0.50%.

.. list-table::
   :header-rows: 1

   * - stage
     - setup (ps)
     - hold (ps)
     - other figures
   * - placement
     - -33.9
     - -0.7
     - TNS -230.6 ps, scaler-to-write +619.4 ps
   * - clock tree
     - +19.9
     - +20.0
     - 6,288 hold buffers
   * - global route
     - +39.1
     - +20.0
     - 2 edges over the reserve, none over the tracks; 174 more hold buffers
   * - detailed route
     - 
     - 
     - 0 violations; 409,820 um of signal wire in sign-off's count
   * - sign-off, SS / FF
     - +56.4
     - +14.6
     - 48.95 mW, drop 0.50% / 0.50%, clock slew 29.9 ps, port skew 14.7 ps

Sign-off
--------

Every check passed, with the memories' typical-only views (so timing and
power are estimates)::

    PASS  power        48.95 mW on the run test=workload,case=change,ahb_resets=12 +blocks=12, mode func, corner SS
    PASS  ir           0.50349 % (at most 1), 3.17 mV at u_decim.u_hist0.u_mem
    PASS  drc          3 of 3 items passed
    PASS  mutants      86.667 % (at least 85), 26 of 30 caught
    PASS  coverage     lines 98.462 %, branches 97.459 %
    SIGNOFF PASS prach_part: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The full summary is in ``excerpts/part-signoff-1.txt``. Power runs the
workload for twelve blocks a partition (about 336,000 cycles), because the
whole workload at gate level with eight partitions ran over an hour. Of the
48.95 mW, the memories take 37.0 mW: their Liberty gives 3.1 mW a bank and
6.1 mW a history file at this clock, above the 3.0 and 1.5 mW of the plan,
and sign-off can only add to it, so no power.macro_mw is set.

Not checked
-----------

- The deck ran on 75 of the die's 375 windows, as sign-off draws them.
- The earlier sign-off runs of this session, stopped or failed on stale
  pending rows and the drop, are not recorded apart from the drop figure
  above.

Second full sign-off
--------------------

The top's full sign-off of top-route-3 failed ``levels``: the partition's
report above predated the RTL-freeze commit (395b613), whose sequencer file
the partition's bench reads. The partition's layout has not changed since
commit e11bf53; it was signed off again in full on the sources of commit
321517f (``excerpts/part-signoff-2.txt``, with ``--record``): SIGNOFF PASS,
with the same figures (setup +56.4 ps at SS, hold +14.6 ps at FF, 48.95 mW,
drop 0.50% / 0.50%, coverage 98.5% of lines and 97.5% of branches, mutants
26 of 30, DRC and LVS clean).
