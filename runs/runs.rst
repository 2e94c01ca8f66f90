Runs
====

One row a run that decided something. Slack is at SS in ``func`` with 5% derates and 27 ps of
setup uncertainty. Placement rows are on ideal clocks, so hold, overflow and DRC are not
measured there. Routed rows give the flow's extracted slack, with hold at FF. Areas are
standard-cell areas without taps.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - ``BOX_II``
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold
     - overflow
     - DRC
     - cells
     - area (um2)
     - record
   * - tile-ii2-place
     - ``obc_tile``
     - 2
     - detailed placement
     - -16.8
     - -93.2
     - not run
     - not run
     - not run
     - 36,060 synthesized
     - 5,091 (63%)
     - `Tile placement`_
   * - top-ii2-place
     - ``obc_top``
     - 2
     - detailed placement
     - -11.9, then +2.1
     - -11.9, then 0
     - not run
     - not run
     - not run
     - 24,655
     - not kept
     - `Top placement`_
   * - tile-ii3-place
     - ``obc_tile``
     - 3
     - detailed placement
     - -11.7
     - -99.4
     - not run
     - not run
     - not run
     - 25,068 placed
     - 3,527 (58%)
     - `Tile placement`_
   * - top-ii3-place
     - ``obc_top``
     - 3
     - detailed placement
     - +13.2
     - 0
     - not run
     - not run
     - not run
     - 24,547 placed
     - 67,616 with macros (61%)
     - `Top placement`_

   * - tile-route-1
     - ``obc_tile``
     - 3
     - sign-off
     - +9.2
     - 0
     - +5.5
     - 0
     - 0 (router), 13 checks failed
     - 53,633 with fill
     - not kept
     - `Tile to GDS`_
   * - tile-route-3
     - ``obc_tile``
     - 3
     - sign-off, PASS
     - +13.7
     - 0
     - +7.6
     - 0
     - 0
     - 27,262 without fill
     - 3,760 (62%)
     - `Tile to GDS`_
   * - top-route-views-placed
     - ``obc_top``
     - 3
     - detailed route, stopped (out of memory)
     - -114.6 at global route
     - -1,617
     - -33.8
     - 0
     - 1,522 early in the third pass
     - 33,559
     - not kept
     - `Top clock tree and routing`_
   * - top-route-views-routed
     - ``obc_top``
     - 3
     - detailed route, third pass, not finished
     - -138.5 at global route
     - -3,544
     - -25.3
     - 0
     - 1,354 after the third pass
     - 31,824 after the tree
     - not kept
     - `Top clock tree and routing`_
   * - top-trunk-route-1
     - ``obc_top``
     - 3
     - global route repair, stopped (GRT-0228)
     - -122.0 at global route
     - -14,019
     - -62.4
     - 0
     - not run
     - 31,099 after the tree
     - not kept
     - `Top clock tree and routing`_
   * - top-trunk-route-2
     - ``obc_top``
     - 3
     - final, GDS and views; whole sign-off run
     - -78.8 (sign-off -82.8)
     - -5,475
     - -26.5
     - 0
     - 0 after the seventh pass; sign-off DRC clean
     - 32,198 routed
     - 4,982
     - `Top clock tree and routing`_
   * - tile-clock-1
     - ``obc_tile``
     - 3
     - sign-off, recorded
     - +11.9
     - 0
     - +6.1
     - 0
     - 0; sign-off DRC clean
     - SIGNOFF PASS, 27 checks
     - not kept
     - `Clock revision`_
   * - top-clock-cts-1 to 5
     - ``obc_top``
     - 3
     - clock tree, stopped
     - not reached
     - not reached
     - not reached
     - not run
     - not run
     - stopped by a free-point search, then by clock slew of 532, 73, 73 and 53 ps
     - not kept
     - `Clock revision`_
   * - top-clock-route-1
     - ``obc_top``
     - 3
     - final stage
     - -67.7 after the tree, -93.2 at global route, -39.2 extracted
     - -141.7, -1,335, -377.5
     - +7.9, -25.8, -39.2 extracted
     - not printed
     - 0 after detailed route
     - 31,493 final
     - not kept
     - `Clock revision`_
   * - top-clock-signoff-1
     - ``obc_top``
     - 3
     - whole sign-off of top-clock-route-1
     - -39.8 (sign-off)
     - -411.8 (sign-off)
     - -39.2 at FF, -17.8 at TT (sign-off)
     - not run
     - 2 (``M7.W.3`` at the ``clk`` pin)
     - 22,143 synthesized
     - not kept
     - `Clock revision`_
   * - top-clock-eco-1
     - ``obc_top``
     - 3
     - clock and timing ECO, new route of the whole top, final stage, whole sign-off
     - -124.9 at global route, -87.6 extracted, -87.6 (sign-off)
     - -2,402, -3,406
     - -34.2 at global route, -50.5 extracted, -29.8 at FF (sign-off)
     - 0
     - 0 after detailed route
     - 31,941 final
     - not kept
     - `Clock revision`_
   * - top-clock-eco-2, first try
     - ``obc_top``
     - 3
     - second ECO round, detailed route of the changed nets only, stopped
     - not reached
     - not reached
     - not reached
     - not printed
     - 1,126,353 at 80% of the first pass
     - not reached
     - not kept
     - `Clock revision`_
   * - top-clock-eco-2
     - ``obc_top``
     - 3
     - second ECO round routed on kept guides, final stage, whole sign-off
     - -43.6 after the ECO, -55.6 extracted, -57.5 (sign-off)
     - -274.4, -499.2, -555.7 (sign-off)
     - -19.0 after the ECO, -12.4 extracted, -13.3 at SS and -8.8 at FF (sign-off)
     - not printed
     - 0 after detailed route; sign-off DRC clean
     - 32,388 final
     - not kept
     - `Clock revision`_
   * - top-clock-eco-3, first try
     - ``obc_top``
     - 3
     - third ECO round, stopped in detailed route by ``DRT-0222`` (a buffer that drove nothing)
     - +0.7 before the route
     - 0 before the route
     - +10.1 before the route
     - not printed
     - not reached
     - not reached
     - not kept
     - `Clock revision`_
   * - top-clock-eco-3, second try
     - ``obc_top``
     - 3
     - third ECO round, stopped by hand in the first routing pass (113 dummy loads taken out)
     - not reached
     - not reached
     - not reached
     - not printed
     - 2,754 at 30% of the first pass
     - not reached
     - not kept
     - `Clock revision`_
   * - top-clock-eco-3
     - ``obc_top``
     - 3
     - third ECO round routed on kept guides, final stage, whole sign-off
     - +0.7 before the route, -52.1 after the ECO, -56.3 extracted, -57.5 (sign-off)
     - 0, -52.1, -56.3, -57.5 (sign-off, 1 endpoint)
     - +10.1 before the route, -9.5 after the ECO, -9.5 at SS and +0.2 at FF (sign-off)
     - not printed
     - 0 after detailed route; sign-off DRC clean
     - 32,490 final
     - not kept
     - `Clock revision`_
   * - top-clock-eco-4, tried
     - ``obc_top``
     - 3
     - fourth round without clock edits, incremental detailed route, stopped
     - -6.7 before the route
     - -6.7 before the route
     - +10.0 before the route
     - not printed
     - 476,118 at 20% of the first pass
     - not reached
     - not kept
     - `Clock revision`_
   * - top-clock-eco-4, guided
     - ``obc_top``
     - 3
     - fourth round without clock edits, routed on kept guides, final stage, whole sign-off
     - -6.7 before the route, -53.9 after the ECO, -55.2 (sign-off)
     - -6.7, -53.9, -55.2 (sign-off, 1 endpoint)
     - +10.0 before the route, +9.0 after the ECO, +9.0 (sign-off, every corner)
     - not printed
     - 0 after detailed route; sign-off DRC clean
     - 32,591 final
     - not kept
     - `Clock revision`_
   * - top-clock-eco-5, tried
     - ``obc_top``
     - 3
     - fifth round without clock edits, enable driver copied; stopped in detailed route to add the long-wire repeaters
     - +0.4 after the copy, before the route
     - 0 before the route
     - +9.0 before the route
     - not printed
     - not reached
     - not reached
     - not kept
     - `Clock revision`_
   * - top-clock-eco-5
     - ``obc_top``
     - 3
     - fifth round without clock edits, enable driver copied, 51 repeaters on long wires, routed on kept guides, final stage, whole sign-off twice
     - +15.5 before the route, +12.1 after the ECO, +11.7 (sign-off)
     - 0
     - +10.2 before the route, +9.3 after the ECO, +9.3 (sign-off)
     - not printed
     - 0 after detailed route; sign-off DRC clean
     - 32,650 final
     - not kept
     - `Clock revision`_
   * - release-1
     - ``obc_top``
     - 3
     - ``make signoff`` in a clean clone at the flow of commit 5dfbb83: six ECO rounds (the sixth buffers slow load pins on nets of any fanout and moves the clock skew's outlying registers), final stage, both sign-offs and every own check
     - +16.7 before the sixth round, +13.4 after it, +13.4 (sign-off)
     - 0
     - +8.9 before the sixth round, +8.5 after it, +8.5 (sign-off, FF)
     - not printed
     - 0 after detailed route; sign-off DRC clean
     - 32,546 final
     - 5,030.9 (sign-off's cell area)
     - `Release`_
   * - top-grt-repeat
     - ``obc_top``
     - 3
     - release-1's route stage to ``5_1_grt``, twice from release-1's tree stage, 4 threads each
     - -100.7 (global-route estimate)
     - -325.2
     - -8.2
     - not printed
     - not run
     - as release-1
     - not printed
     - `Closure flow`_
   * - top-trunk-1 to top-trunk-6
     - ``obc_top``
     - 3
     - the trunk alone routed on its own guides from release-1's tree stage (1 to 5) and from
       top-1.1-1's (6), then fixed
     - not timed
     - not timed
     - not timed
     - not run
     - 0 in each; 201 um on M2 in 1 and 2, 70 um in 3 and 4, none past pin access in 5 and 6
     - 22 trunk nets
     - not printed
     - `Closure flow`_
   * - top-eco-route-1 to top-eco-route-3
     - ``obc_top``
     - 3
     - a 60-cell edit on release-1's last ECO database, only the changed nets routed
     - not timed
     - not timed
     - not timed
     - not printed
     - 1,366,123 after the first pass with in-session extraction (1); 0 after five and four
       passes without it (2, 3)
     - as release-1, plus 40 hold cells
     - not printed
     - `Closure flow`_
   * - top-1.1-1
     - ``obc_top``
     - 3
     - the 1.1 stages from release-1's tree stage: trunk, balance, repair, one route, ECO stage,
       final stage, sign-off without ``drc`` and the RTL-level items (8 threads, working build)
     - -54.7 at global route, -48.5 routed, +5.2 after the ECO stage, +11.7 (sign-off)
     - 0 after the ECO stage
     - +8.7 at global route, +3.0 routed, +8.7 after the ECO stage, +0.7 at FF (sign-off)
     - not printed
     - 0 after 22 passes; 2 open nets at sign-off
     - 33,921 final
     - 5,198.5 (sign-off's cell area)
     - `Closure flow`_
   * - top-1.1-1-eco-2, top-1.1-1-eco-3
     - ``obc_top``
     - 3
     - the ECO stage run again on top-1.1-1's route with its new steps, final stage, sign-off
       without ``drc`` and the RTL-level items (3 only; 6 threads)
     - -53.0 (2), +16.9 (3) after the ECO stage; +16.9 (3, sign-off)
     - 0 (3)
     - +0.8 after the ECO stage, +0.2 at FF (3, sign-off)
     - not printed
     - 0 after 7 and 8 passes of the changed nets; no open net at sign-off (3)
     - 34,013 final (3)
     - 5,207.1 (3, sign-off's cell area)
     - `Closure flow`_
   * - top-1.1-2
     - ``obc_top``
     - 3
     - the 1.1 stages from top-1.1-1's tree stage, trunk cells off the weak rows, final stage,
       sign-off without ``drc`` and the RTL-level items (8 threads, working build)
     - -80.5 at global route, -57.1 routed, +15.7 after the ECO stage, +15.7 (sign-off)
     - 0 after the ECO stage
     - +3.6 at global route, +4.9 routed, +11.5 after the ECO stage, +11.8 at FF (sign-off)
     - not printed
     - 0 after 22 passes, 0 after 5 passes of the changed nets; no open net at sign-off
     - 34,289 final
     - 5,238.1 (sign-off's cell area)
     - `Closure flow`_
   * - top-1.1-3
     - ``obc_top``
     - 3
     - balance of top-1.1-balance-6, repair, one route, the ECO stage (stopped once in its
       route, run again from the saved route), final stage and sign-off without the RTL-level
       checks and ``drc`` (separate build folder; repair 4 threads, route and ECO 8): SIGNOFF
       FAIL on hold alone
     - -5.8 at global route, -25.9 routed, +16.8 at sign-off
     - -17.2 at global route, -253.4 routed, 0.0 at sign-off
     - +19.3 at global route, +1.9 routed, -2.0 at sign-off (FF)
     - not printed
     - 0 after 20 passes, every trunk wire unchanged; the ECO's route 0 after 7
     - not printed
     - 5,224.2 (sign-off)
     - `Closure flow`_
   * - top-1.1-3-eco-2
     - ``obc_top``
     - 3
     - the ECO stage with the hold rule for sinks below its own clock cells, on top-1.1-3's
       route; final stage; whole sign-off of both levels and the own checks that read the
       databases (separate build folder, 6 threads): SIGNOFF PASS at both levels
     - +16.8 (sign-off, SS)
     - 0.0
     - +7.9 (sign-off, FF)
     - not printed
     - the ECO's route 0 after its passes; ``drc`` passed on 240 windows
     - 34,186 top cells (``make check-slvt``)
     - 5,227.1 (sign-off)
     - `Closure flow`_
   * - release-1.1-trial-1
     - both
     - 3
     - ``make signoff`` in a clean clone of c6e5573; stopped during the top's trunk stage
       once top-1.1-3 had shown the ECO stage's hold miss
     - not reached
     - not reached
     - not reached
     - not reached
     - not reached
     - not reached
     - not reached
     - `Release`_
   * - release-1.1-trial-2
     - both
     - 3
     - ``make signoff`` in a clean clone of 428298e (12 threads), 4 h 17 min: 15 steps passed,
       the top's sign-off failed on ``record`` alone (release 1.0's figures in the clone);
       final databases byte for byte those of top-1.1-3-eco-2
     - +16.8 (sign-off, SS)
     - 0.0
     - +7.9 (sign-off, FF)
     - not printed
     - 0 after 20 passes, 1 h 48 min; ``drc`` passed on 240 windows
     - 34,186 top cells
     - 5,227.1 (sign-off)
     - `Release`_
   * - top-1.1-balance-2 to top-1.1-balance-6
     - ``obc_top``
     - 3
     - the balance alone on top-1.1-2's trunk stage, gated leaves kept below their gates (4
       threads, separate build folder)
     - -129.2 to -131.6 (merged SPEF)
     - not printed
     - not repaired
     - not printed
     - not run
     - not printed
     - not printed
     - `Closure flow`_
   * - tile-1.2
     - ``obc_tile``
     - 3
     - ``make tile-views`` from an empty build folder at the release 1.2 RTL (the tile's RTL
       unchanged), 8 threads; sign-off ``--only timing`` with the new and the old ``shift`` SDC
     - +11.85 (sign-off, SS)
     - 0.0
     - +6.1 (sign-off, FF, ``func`` and ``shift``)
     - not printed
     - not judged (``--only timing``)
     - not printed
     - not printed
     - `Release 1.2`_
   * - top-1.2-1
     - ``obc_top``
     - 3
     - ``make signoff`` at the release 1.2 RTL on tile-1.2; stopped at the start of the detailed
       route, since repair ended at -80.1 ps on the fill register's clock-gate enable
     - -80.1 (repair, trunk extracted)
     - -109.2
     - +11.7 (repair)
     - not printed
     - not reached
     - not printed
     - not printed
     - `Release 1.2`_
   * - top-1.2-2
     - ``obc_top``
     - 3
     - as top-1.2-1 from the repair stage on, with the enable-driver copy finding the driver
       behind repair's buffers; the route stopped at one stop and run again from the repair
       database at the next (12 threads); two ECO rounds, final stage, views, sign-off (a
       ``--record`` run, then ``--release``) and the own checks of ``make signoff``
     - +19.3 (sign-off, SS; first ECO round -6.9, repair -19.6)
     - 0.0
     - +3.6 (sign-off, FF, ``func`` and ``shift``)
     - not printed
     - route: 18,256 after the first pass, 0 after 17 (2 h 55 min); ECO rounds 2,969 and
       497 to 0; sign-off ``drc`` passed
     - 20,843 (sign-off, buffers and ties aside)
     - 5,321.8 (sign-off)
     - `Release 1.2`_
   * - top-1.2-3
     - ``obc_top``
     - 3
     - top-1.2-2's build folder with a third ECO round on ``5_4_fix.odb`` (the flat skew rule,
       ``make top-eco3``, 12 threads), final stage, views, tile sign-off again on the rewritten
       tile GDS, top sign-off (``--record``, then ``--release``) and the own checks of
       ``make signoff``
     - +18.9 (sign-off, SS; ECO round +19.3 before its route)
     - 0.0
     - +10.2 (sign-off, FF, ``func`` and ``shift``)
     - not printed
     - ECO route 205 to 0 in four passes; sign-off ``drc`` passed
     - 34,804 routed (``make check-slvt``)
     - 5,327.5 (sign-off)
     - `Release 1.2`_

The ``BOX_II`` = 3 rows were made at the commit that sets ``BOX_II`` to 3, with the top's
placement fix of the commit after it (``make tile-place`` and ``make top-place``, 8 and 4
threads). Their databases were not kept, so the figures above are the ones the runs printed.
The choice of interval is recorded in `box_ii_choice.rst`_.

.. _box_ii_choice.rst: box_ii_choice.rst
.. _Tile placement: tile_placement.rst
.. _Top placement: top_placement.rst
.. _Tile to GDS: tile_route.rst
.. _Top clock tree and routing: top_route.rst
.. _Clock revision: top_clock.rst
.. _Release: release.rst
.. _Closure flow: top_closure.rst
.. _Release 1.2: port_defects.rst
