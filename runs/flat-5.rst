flat-5: both levels timed flat with the page-pool partition
==========================================================

The routed partition of part-route-3 (signed off at 0f3bd55) and the top
built on its views (top-route-4, signed off at 259f3d8) were timed flat
(``make flat-timing``) from those full runs' exports, both modes, setup at
SS and hold at FF, with every copy in its own orientation. No net was left
without parasitics. Slack in ps::

    mode   check        all    within  crossing  u_part0..7 within
    func   setup (SS)   22.0    22.0    132.4     22.0 in every copy
    func   hold (FF)     6.4     6.4     32.7      9.2 in every copy
    shift  setup (SS) 1218.5  1218.5   4228.2   4117.8 in every copy
    shift  hold (FF)     0.4     0.4     32.7      9.2 in every copy
    FLAT PASS

    func   setup (SS)   within    22.0  u_part0/u_decim.step[3] -> u_part0/u_decim.operand[19]
    func   hold (FF)    within     6.4  u_tbl_bcast.bc_word0[51] -> u_tbl_bcast.bc_word0[47]/SI
    shift  hold (FF)    within     0.4  hresetn -> u_cfg_cdc.u_sts_req_sync.stage2/D
    func   hold (FF)    crossing  32.7  u_part7/u_decim.s1_pair[3][3] -> u_smp_pipe.edge_data[234]/SI

Inside the partitions flat timing reads exactly the partition's own
sign-off (+22.0 ps setup, +9.2 ps hold) in the R0 and MY copies alike.
Paths that cross a partition's edge keep at least +32.7 ps of hold, against
+24.3 ps in flat-4, since the chains now follow the clock tree.

The worst hold is the top's own AHB reset input in shift mode, +0.4 ps,
where the top's sign-off reads it with more margin: the input delay counts
from a register near the mean clock arrival, and the flat timer and the
top's own timing pick different registers for it, as the record of flat-3
explains for the result-ready input. It holds, but with no margin to
spare. Functional hold is +6.4 ps, on a scan input inside the broadcast
unit.
