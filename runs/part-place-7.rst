part-place-7: multipliers split in three
========================================

After the route work of part-route-1 (M6 via placement, the placement rule
no longer tied to the later hooks) and the result queue's refusal rule,
placement of the current RTL read 0.6 ps past 5% of the period::

    worst slack max -45.8
    u_nco.u_mul.part_high[22]   -45.8 (VIOLATED)

The path ran from the mixer's trigonometric operand register (nine loads,
237 ps slew) through a ripple chain of twelve full adders, the 16 x 8 high
partial product of the two-stage multiplier. The multiplier now forms three
partial products of at most a third of B each and adds them in its second
stage, so no carry chain in the first stage is longer than seven adders. The
product is the same bit for bit (200,000 random and corner operands for the
16 x 16 and 19 x 18 shapes, and the front-end unit bench against the model).

Placement at the slow corner after the change::

    worst slack max -24.8
    tns max -153.4
    u_decim.u_mul_s1.part_low[25]   -24.8 (VIOLATED)

Utilization is 52.3% (the floorplan check passes 39 items), the scaler-to-write
group keeps +644.6 ps, and the placed netlist is proved equal to the RTL. The
worst path is now stage 1's coefficient product, which the clock tree step's
repair has closed before (part-route-1).
