top-place-1: first placement of the top
=======================================

The top was placed with the partition views written from part-place-1. The
partition outline had grown to 154.0 x 256.5 um, so the die grew from the
planned 320 x 936 um to 358.1 x 1066.5 um. All six channels between stacked
partitions are 10.0 um, the eight partitions stand R0 on the west and MY on
the east, and the two table macros are stacked in the spine between pairs 1
and 2.

Placed timing on ``clk`` at the slow corner was -436 ps, with 859 failing
endpoints. The paths were read one group at a time:

- One synchronous reset register fed the whole 1 mm spine and all eight
  partitions in one cycle; ``u_part6/rst_n`` missed by 436 ps and the result
  buffers by 332 ps.
- ``occ_seq`` took stream 0 from the south input register, 500 um away, and
  ran its symbol logic in the same cycle (-240 ps).
- ``hresetn`` reached ``hreadyout`` with no register between.

Signal paths into the partitions other than the reset kept at least +160 ps
(the broadcast +487 ps). The fixes are RTL stages: a registered copy of each
reset per pair and region, a tap of stream 0 after the centre stage, and a
registered ``hreadyout``. Global routing found 0.1% of the die over capacity,
at the east partitions' pin edge.
