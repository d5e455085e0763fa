flat-2: both levels timed flat on the signed-off layouts
========================================================

The routed top (top-route-2) and the routed partition (part-route-2) were
timed flat from their full sign-off runs' exports: the top's final netlist
linked with the partition's eight times, the top's extracted parasitics and
each copy's with ``read_spef -path``, in both modes, setup at SS and hold at
FF. No net was left without parasitics.

::

    mode   check       all    within  crossing  u_part0..7 within
    func   setup (SS)  49.4    49.4    119.4     56.4 in every copy
    func   hold (FF)    5.9     5.9     15.2     13.2 in every copy
    shift  setup (SS) 1173.9  1173.9  4215.2
    shift  hold (FF)   -0.0    -0.0     15.2     13.2 in every copy

    shift  hold (FF)    within   -0.0  rst_n -> u_res_collect.u_north_slice.out_valid/D
    FLAT FAIL: negative slack

Functional mode closes flat at both corners, and the mirrored copies (MY)
and the upright ones (R0) have the same internal slack. Inside a partition,
hold is 13.2 ps flat against 14.6 ps alone, so 1.4 ps of the margin was
used. Across the boundary the worst hold is +15.2 ps (``u_part3``'s result
data into its buffer in the spine) and the worst setup +119.4 ps.

One path misses in shift mode by under 0.05 ps: the core reset pin into the
north result slice's valid register, at FF. Its arrival and its required time
are both 444.9 ps. In shift mode the SDC gives the reset pin the test inputs'
budget, with a minimum input delay of 0 from the mean clock arrival of the
registers. Flat timing takes that mean over both levels' registers (375.5 ps
at FF), the top's own sign-off over the top's registers alone, where the
same path passes. The first run of this script printed the slack as -0.0 and
passed it; the script now decides on the unrounded figure and fails.

Not fixed: the top's hold repair would need a margin on that port, and the
top rebuilt and signed off again.
