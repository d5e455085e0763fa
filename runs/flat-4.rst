flat-4: both levels timed flat on the signed-off top of commit 03b2b21
=====================================================================

The routed top built from commit 03b2b21's flow (input ports repaired with
15 ps more hold at global route; signed off in full, see top-route-3) and
the routed partition of part-route-2 (signed off again at 321517f) were
timed flat (``make flat-timing``) from those full runs' exports, both
modes, setup at SS and hold at FF. No net was left without parasitics.
Slack in ps::

    mode   check        all    within  crossing  u_part0..7 within
    func   setup (SS)   56.4    56.4    103.5     56.4 in every copy
    func   hold (FF)     2.8     2.8     24.3     13.2 in every copy
    shift  setup (SS) 1448.9  1448.9   4199.3   4152.2 in every copy
    shift  hold (FF)     2.8     2.8     24.3     13.2 in every copy
    FLAT PASS

    func   hold (FF)    within   2.8  res_ready -> u_res_collect.u_north_slice.out_data[20]/D
    func   setup (SS)   within  56.4  inside u_part1's lane (the partition's own worst path)

flat-3's miss on the result-ready input (-9.0 ps) is mended: the same input
now holds by +2.8 ps flat and +3.9 ps in the top's own sign-off. The margin
is thin; the ports' reference differs between the two by about 1 ps here,
against 11.6 ps in flat-3's layout, since it is the register nearest the
mean that each picks.
