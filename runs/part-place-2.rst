part-place-2: one lane, synthesis at the balanced goal
=====================================================

The partition was synthesized with one butterfly lane (38,153 cells, 7,831
registers) at the balanced goal, which by its own layout estimate met the
clock with 3 ps to spare. The outline was resized from that synthesis to
145.962 x 243.270 um (5:3), and the placed cells, taps and macros filled
53.2% of the core. The reset exception of 604 ps inside the partition was
already gone, because the partition is to register ``rst_n`` at its port.

Placed timing at the slow corner::

    worst slack max -152.8
    tns max -114800.0
    worst slack min 23.7

Most of the failing endpoints are ``rst_n``, which still fans out from the
port to every register (over 2,700 endpoints, worst -116 ps) until the registered
reset tree lands. Apart from those, 125 endpoints missed by more than 45 ps,
all of them logic and none of them wire:

- ``e3_u_im`` to ``e4_b_im`` in the lane (-152.8 ps) is a chain of eleven
  FAx1 carries, 40 to 50 ps each, with under 10 ps of wire on the path.
- ``x_q`` to ``a3_q`` and the multiplier's ``part_low`` to ``p`` in the
  decimation filter (-116 and -91 ps) are ripple adders as well.

No placement change can recover that, so synthesis now builds for speed
(see ``tools/README.rst``). The scaler-to-write group kept +554.8 ps.
