top-eco-1: the top with the ECO partition, signed off
======================================================

The frozen top of top-route-4 takes the ECO partition of eco-2: its views
(``make eco-views``, one corner a session) and its GDS. The plan was to keep
the top's layout whole and stream only its GDS again. A first check of
that layout with the ECO views (``--only slack,electrical``) failed on slew:

::

    fail slew/func/SS: 2 pins over; worst u_part7/test_mode 0.2701 ns (at most 0.2699), u_part6/test_mode 0.2701 ns (at most 0.2699)

One BUFx2 (``rebuffer894``) drives ``test_mode`` of ``u_part6`` and
``u_part7``, 42.7 fF with the wire, at 270.1 ps. The frozen view allowed
270.0 ps at that pin and the frozen top's sign-off read 269.7 ps, so the
frozen top met it by 0.3 ps. In the ECO view the pin has 0.03 fF more load
and a limit 0.1 ps lower, since the repair inside the partition changed the
cells behind it. The flow's repair at the top stops just under a limit, so
any such change was bound to show.

``make eco-top`` therefore runs a stage of its own on the frozen top's routed
database (``flow/eco/top_drivers.tcl``): the driver of each listed pin goes
up one drive strength in place, every other cell is locked for legalization,
the wires of its two nets are drawn again by the router (0 violations), and
the fill, the flow's finish and the GDS follow, with the ECO partition's GDS
merged. ``rebuffer894`` became a BUFx3 without moving. Sign-off's
``frozen`` check against the frozen top's DEF keeps ports, clock tree,
placement, pins, pin order and outline: 1 cell resized, none added, removed
or moved, 2 nets routed again. A ``[frozen]`` table on an unchanged layout
is refused by sign-off (the start would be the final layout itself), which
is why the first plan had none.

Sign-off
--------

``signoff run signoff/prach_top_eco.toml --record`` at commit d592e25:
SIGNOFF PASS, 30 checks passed (excerpt in
``excerpts/eco-top-signoff-1.txt``). The ``levels`` check reads the ECO
partition's run of eco-2.

.. list-table::
   :header-rows: 1

   * - figure
     - frozen top (top-route-4)
     - ECO top
   * - setup at SS
     - +38.3 ps
     - +39.4 ps
   * - hold at FF
     - +3.5 ps
     - +4.6 ps
   * - worst slew at SS
     - 0.2697 ns at ``u_part7/test_mode`` (limit 0.2700)
     - 0.2918 ns at ``load_slew16916/A`` (limit 0.32)
   * - power, workload
     - 410.6 mW
     - 411.1 mW (each partition at 49.65 mW)
   * - static drop
     - 1.65% VDD, 1.59% VSS
     - 1.65%
   * - scaler mean error, all eight partitions
     - -0.40 LSB (model, truncating)
     - -0.00018 LSB over 7,851,904 values (bench)
   * - coverage, lines and branches
     - 98.7%, 97.6%
     - 98.7%, 97.6%
   * - mutants, all and control
     - 25 of 30, 19 of 20
     - 26 of 30, 19 of 20

The mutant draw is the frozen top's. The bench's new test-mode run
(``gates``) catches the result slice whose clock gate ignores its test pin,
which survived before. The other four survivors are those listed for the
frozen top in ``doc/design_review.rst`` and the README.

Flat timing
-----------

``make eco-flat`` times both levels flat from the two ECO sign-off runs, in
both modes, setup at SS and hold at FF, with every copy annotated from the
ECO partition's extraction. FLAT PASS:

::

    mode   check              all  kind          worst       top  u_part0 ... u_part7
    func   setup (SS)        36.2  within         36.2      52.6     36.2 ...    36.2
                                   crossing      132.1         -    185.3 ...   132.1
    func   hold (FF)          6.4  within          6.4       6.4      9.2 ...     9.2
                                   crossing       32.9         -     40.7 ...    32.9
    shift  hold (FF)          0.9  within          0.9       0.9      9.2 ...     9.2

The R0 copies (``u_part0``, 2, 4, 6) and the MY copies (1, 3, 5, 7) all
meet. Hold in shift mode is thinnest at the top's own ``hresetn`` input
(+0.9 ps), as in flat-5 (+0.4 ps).

Not checked: the ECO top's picture differs from top-route-4 by one buffer
and is not drawn again.
