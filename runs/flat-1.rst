flat-1: both levels timed flat
==============================

The routed top (top-route-1) and the routed partition (part-route-2) were
timed flat: the top's final netlist linked with the partition's eight times,
the top's extracted parasitics and each partition copy's with
``read_spef -path``, in both modes, setup at SS and hold at FF. Inputs were
the sign-off runs' own exports (slack runs of both layouts). No net was left
without parasitics. Each corner took under half a minute::

    mode   check       all   within  crossing   u_part0..7 within
    func   setup (SS)  39.2   39.2     90.4      39.2 in every copy
    func   hold (FF)    6.3    6.3     36.3      15.1 in every copy
    shift  setup (SS) 1344.9 1344.9  4186.2
    shift  hold (FF)    6.3    6.3     36.3

    func   setup (SS)   crossing   90.4  u_smp_pipe.pair_data[41] -> u_part1/smp_data_q[5]
    func   setup (SS)   within     39.2  u_part0/u_decim.s1_coef[2] -> u_part0/u_decim.u_mul_s1.part_low[24]
    func   hold (FF)    crossing   36.3  u_part1/res_data[19] -> u_res_collect.g_part[1].u_buffer.words[149]
    func   hold (FF)    within      6.3  u_ahb_regs.nco_inc[695] -> u_ahb_regs.nco_inc[707]/SI
    FLAT PASS

Inside the partitions, hold is +15.1 ps flat against +11.5 ps in the
partition's own sign-off, so the 4 to 6 ps lost flat elsewhere is not lost
here; the 20 ps hold margin of the partition's flow keeps it either way. The
mirrored copies (MY) and the upright ones (R0) have the same internal slack,
and their boundary paths differ only by the top's wires (setup +90.4 to
+233.6 ps, hold +36.3 to +67.4 ps). Across the boundary nothing is near the
limit.

Not checked: the typical corner, slew, capacitance and pulse width, which
each level's sign-off judges on its own.
