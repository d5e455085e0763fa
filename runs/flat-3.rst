flat-3: both levels timed flat on top-route-3
=============================================

The routed top of top-route-3 (commit 6efd8ce) and the routed partition of
part-route-2 were timed flat (``make flat-timing``) from their full sign-off
runs' exports: the top's final netlist linked with the partition's eight
times, the top's extracted parasitics and each copy's with ``read_spef
-path``, both modes, setup at SS and hold at FF. No net was left without
parasitics. Slack in ps::

    mode   check        all    within  crossing  u_part0..7 within
    func   setup (SS)   56.4    56.4    108.8     56.4 in every copy
    func   hold (FF)    -9.0    -9.0     24.5     13.2 in every copy
    shift  setup (SS) 1429.5  1429.5   4204.6   4152.2 in every copy
    shift  hold (FF)    -9.0    -9.0     24.5     13.2 in every copy

    func   hold (FF)    within   -9.0  res_ready -> u_res_collect.u_north_slice.out_data[23]/D
    FLAT FAIL: negative slack (hold TNS -190.1 ps in each mode)

Hold misses on the result-ready input into the north result slice. The
top's own sign-off reads the same path at +2.7 ps, its worst hold: the SDC
gives the input a minimum delay of 0 from the mean clock arrival of the
registers, and flat timing takes that mean over both levels' registers.
Here it chose a partition register at 369.3 ps (FF) as the reference, the
top's sign-off one of its own at 380.9 ps, so the input's data counts
11.6 ps earlier flat. flat-2's miss was the same effect on a reset path.

The top's repair at global route now gives the input ports 15 ps more hold
than the SDC (commit 03b2b21, ``flow/top/global_route_done.tcl``). A build
of that commit, not signed off in full, gave sign-off timing of setup
+43.3 ps and hold +3.9 ps (``--only slack,electrical``) and flat timing of::

    func   setup (SS)   56.4   (within)   103.5 (crossing)
    func   hold (FF)     2.8   (within)    24.3 (crossing)   13.2 in every partition
    shift  hold (FF)     2.8
    FLAT PASS

Inside a partition, hold is 13.2 ps flat against 14.6 ps in its own
sign-off, in the upright (R0) and mirrored (MY) copies alike, in both
builds.
