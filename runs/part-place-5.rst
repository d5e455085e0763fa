part-place-5: registered reset tree and gated engine
====================================================

The RTL now registers ``rst_n`` at the partition's port and gives each unit a
registered copy, and the engine has clock gates and three-multiply lanes.
Synthesis gave 36,540 cells (7,821 registers), 12% fewer than part-place-4,
and it was placed on the outline of part-place-3 with the same flow.

Placed timing at the slow corner::

    worst slack max -10.4
    tns max -33.7
    worst slack min -0.2

The ``rst_n`` paths are gone: the port register's own input keeps the normal
300 ps inside, and the copies reach every register in a whole cycle. Seven
endpoints miss, by 10.4 ps at most: the filter's ``s1_coef`` to the
multiplier's ``part_low`` and the lane's ``e1_w_re`` to ``e2_k1_low``, both
partial-product stages. The scaler-to-write group keeps +630.3 ps.

The placed cells, taps and macros fill 50.5% of the core, at the low end of
the allowed range, so the outline was resized in part-place-6.
