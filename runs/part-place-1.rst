part-place-1: first placement of the partition
==============================================

The partition was synthesized with two lanes (49,230 cells, 9,339 flops) and
placed on an outline resized from that synthesis to 154.0 x 256.5 um, which
keeps the 5:3 shape and gives 51.9% utilization against the 52% target. The
eight banks stand as planned, group A along the north edge and group B along
the south edge, with the history memories in the east band.

Placed timing at the slow corner::

    worst slack max -41.8
    tns max -602.6
    worst slack min 17.5

The scaler-to-write group keeps +629.9 ps, against the 200 ps that the later
rounding change needs (DR-8). The worst paths are in the front end's shared
multipliers and on the partition's reset input, which fans out to every flop
from the port. The reset was given 604 ps inside the partition as an
exception to the port budget. The next step is a registered reset tree in the
partition, which removes the exception.

The cell count was 1.9 times the planned 26,000, so the lane count was
revisited (see the specification, "Lane count"), and the front end was made a
fifth smaller before the next run.
