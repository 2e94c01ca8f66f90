=============
Design review
=============

Before design work the plan was checked against the requirements by working concrete cases
through it. Findings R1 to R9 come from the first pass and S1 to S5 from a second pass over the
same plan. L1 is a later finding of the top bench. Each finding below had a failing case and has been fixed in the plan or its reason
stated, and none of the fixes eases a requirement. The status column says whether the covering
test or run has passed, from the top and tile benches under ``signoff run --only bench`` and
the model's unit tests at the commit that sets ``BOX_II`` to 3, and later from the runs that
``runs/`` records. It reads "planned" until that run has been made.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 22 7

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R1
     - A box-frame offset of -300.4 rounded to -300 moves the x far plane from 8008 to 8000, so
       a ray entering the y slab at 8005 misses a box that it hits. A rotated direction
       component of 0 with the ray on a face gives a far plane at 0.
     - high
     - The test carries error bounds and applies them once: extents widen, near planes move
       down and far planes up, and small components count as parallel.
     - model conservativeness tests (``model/test_model.py``), ``conserv`` vectors in the top
       bench
     - passed
   * - R2
     - A two-product Newton step on one shared multiplier collides with the next box's first
       product when boxes come ``BOX_II`` cycles apart or after a one-cycle gap.
     - medium
     - The seed table holds ``r0`` and ``r0^2``, so the refinement takes one product per axis.
       Every schedule holds for any spacing of ``BOX_II`` or more.
     - tile bench runs ``ii``, ``ii_plus_one`` and ``random``
     - passed
   * - R3
     - The queue SRAM has no write mask, so a lane write destroys its neighbours, and a burst of
       16 requests with 8 leaves out needs 22 to 24 accesses in 16 cycles.
     - medium
     - Whole words are written from a tail register and read into a head register, reads go
       first, requests issue from the tail, and the bypass counts the tail. That is 0.94
       accesses per cycle.
     - top bench run ``burst``
     - passed
   * - R4
     - With exit 0xFFFF, a hit whose entry saturates to 0xFFFF ties with a miss at 0xFFFF, and
       a lower-index miss then sorts first.
     - medium
     - The sort key is the miss bit, then the entry distance, then the box index.
     - model sort test, ``sat`` vectors
     - passed
   * - R5
     - With ``clk_en`` in cycle ``c`` and ``in_valid`` in ``c + 1``, the registered enable
       drops one edge too early after idle. The box finishes a cycle late and meets the next
       leaf in the shared multipliers.
     - high
     - The enable register loads ``clk_en``, ``in_valid``, any in-flight bit and reset, and the
       gate stays open one cycle past the last ``out_valid``.
     - tile bench run ``gaps``, top bench run ``idle_gaps``
     - passed
   * - R6
     - At power-up the enable register can be 0, so the gated clock never ticks during reset,
       and stale valid bits later give results for boxes that were never issued.
     - high
     - Reset opens the gate, and the minimum ``rst_n`` length covers the synchronizer, the
       distribution, the gate opening and the clear.
     - sign-off gate-level simulation from random starts, the project's four-state simulation
       after reset, bench resets at the minimum length
     - bench resets passed; tile gatesim from random starts and all ones passed at sign-off;
       ``make xcheck`` passed; top gatesim from random starts and all ones passed on the
       routed top's sign-off run
   * - R7
     - When ``rst_n`` falls 0.3 ns before an edge, a registered ``req_ready`` is still high at
       that edge, so a request is accepted and then dropped. ``fill_ready``, ``res_valid`` and
       ``pready`` behave alike.
     - medium
     - Each ready and valid output is gated by its domain's asynchronous reset output, and the
       reset-to-port path gets a bounded delay.
     - top bench run ``reset_core``, with resets at several phases of a cycle
     - passed
   * - R8
     - An enable register beside the tile clock pin (about 305 ps) captures from the top's
       ``clk_en`` register (about 550 ps), with 245 ps of skew at SS against 100 ps.
     - medium
     - The enable register sits on an ungated branch balanced with the gated sinks. The gate
       still samples at the root with about 530 ps of slack.
     - the project's skew and insertion-delay script over every ``clk`` sink of the flattened
       design
     - tile: ``gate_en_q`` at 346 ps, 35 ps after the port registers' mean at SS (tile
       sign-off); on the routed top, skew over every ``clk`` sink 204.0 ps at SS, not met,
       see ``runs/top_route.rst``
   * - R9
     - A core reset that clears the snapshot register while the APB side copies it leaves some
       bits old and some cleared.
     - medium
     - The snapshot register has no reset, and the APB side copies only after a completed
       handshake.
     - top bench run ``reset_both``
     - passed
   * - S1
     - A component at a coarse error bound counts as parallel, and a ray starting 1 u outside
       the widened extent drifts inside before it reaches the box 40,000 u away, so a hit is
       rejected.
     - high
     - The parallel rule takes only components below 4 LSB of 2^-18 and widens by 1 u more for
       the drift along the ray (at most 0.99998 u over 65,535).
     - model test against exact arithmetic
     - passed
   * - S2
     - A 180-degree rotation about (1, 1, 1) rounds to ``|q|^2`` = 1.0027, so the unnormalized
       matrix puts a ray at 1019 inside an extent of 1020 at 1021.7, outside a 1 u widening.
     - high
     - The box is defined by the normalized stored quaternion, records must keep ``|q|^2``
       within 1 ± 2^-6, and extents widen by ``ceil(e / 64)`` for it.
     - model test with the 180-degree case
     - passed
   * - S3
     - When ``rst_n`` falls just before an edge, the asynchronous synchronizer output reaches
       synchronous control flops inside their setup window, so a bank write can corrupt a word
       and counter bits can clear unevenly.
     - high
     - An internal reset asserts and releases on the clock. The asynchronous output only gates
       the ports, and bank writes are gated by the internal reset.
     - top bench run ``reset_core``, the crossings check
     - reset_core passed; crossings passed on the routed top's sign-off run
   * - S4
     - A fill accepted in cycle 0 is still in the fill register when a core reset arrives in
       cycle 1. The L1 counts it stored but the block drops it, and without reset nothing says
       when a request is sure to see a new record.
     - medium
     - A request accepted with the fill's handshake or later sees the new record. A core reset
       may lose fills from the last two edges before it, and the L1 repeats them.
     - top bench runs ``fill_race`` and ``reset_core``
     - passed
   * - S5
     - The top's drop analysis sees the SRAMs and its own cells but none of the tiles'
       current, although it flows through the top's M7 to M9, so the top's figure is far too
       low.
     - high
     - The top's drop analysis applies each tile's full-load power at the tile's supply pins.
     - sign-off drop check at the top with the tile's power, still to run
     - passed: the routed top's sign-off drop is 1.61% on VSS and 1.54% on VDD (limit 2%),
       worst inside ``u_tile4``, with each tile counted at the 9.9 mW of its own run
   * - L1
     - Found by the top bench's ``reset_both`` run. A snapshot requested during a core reset
       completed inside it with an old capture, because the reset cleared the acknowledge to
       the level that the new request toggle had just reached.
     - medium
     - A core reset holds the acknowledge unequal to the request and clears a ready level that
       rises one cycle after the first capture after the reset. The APB side completes only
       with ready high.
     - top bench run ``reset_both``
     - passed
   * - C1
     - After the first routed top, 128 of 6,374 clock pins saw 140.9 ps of slew at TT, on leaf
       nets driven by the balance step's delay buffers. The repair that ran after the balance
       only mends the wire from a clock port to its root buffer, so the same buffers kept
       driving the same nets.
     - high
     - Balance delay goes in front of a branch root's buffer or a clock gate's clock pin, so
       every leaf net keeps the driver that the tree builder sized. The clock-tree stage stops
       when a clock pin is over 50 ps at SS, which is above the TT figure that the limit names.
     - sign-off clock slew and port skew, the project's skew check after the tree and after
       routing
     - fixed for clock slew: after the tree the worst clock pin was 39.9 ps at SS, but sign-off read 116.6 ps at TT after routing (run top-clock-signoff-1) and 81.1 ps after the first ECO round's new route (run top-clock-eco-1). The second round splits leaf nets over 45 ps at SS on extracted parasitics and routes on kept guides; no clock pin is over 45.0 ps at SS after it, and sign-off's clock slew passes at TT (run top-clock-eco-2). After the third round clock slew is 41.9 ps at TT and port skew 25.9, 31.6 and 39.3 ps at SS, TT and FF (limit 44.45 ps); every sign-off clock item passes (run top-clock-eco-3). The fourth and fifth rounds make no clock edits; after the fifth clock slew is 41.2 ps at TT and port skew 26.0, 32.6 and 40.3 ps at SS, TT and FF (run top-clock-eco-5, whole sign-off SIGNOFF PASS). On the release run, after its sixth round, clock slew is 43.6 ps at TT and port skew 27.7, 21.4 and 20.2 ps at SS, TT and FF (run release-1, SIGNOFF PASS)
   * - C2
     - Column 0's own tree took 334 ps below the tile pins after the tree. The top's registers
       then landed 150 ps or more after the earliest tile register, and the balance step can
       only add delay.
     - high
     - The west end gets its own branch, each branch splits into a net for its clock gates and
       one for its registers, and the top's trees use the tile's SLVT cells. The 99th
       percentile of the top's registers is reported after the tree.
     - the clock-tree stage's arrival report and the project's skew check
     - fixed: the ECO rounds move late gates to earlier nets on extracted parasitics, the second puts one delay cell in front of each tile pin so that the tiles' registers meet the top's, and the third moves single late registers to earlier nets of their own unit and delays the early ``snap_data`` and ``head_q`` units. After the third the project's skew check reads 87.2, 71.7 and 78.2 ps at SS, TT and FF and insertion 479.8 ps at SS (run top-clock-eco-3); after the fifth round 86.6, 72.5 and 80.1 ps and 481.2 ps (run top-clock-eco-5). The release run's fifth round read 108.2 ps at SS; its sixth round delays the 63 earliest top registers by one cell a leaf net and moves the two latest, and the check then reads 93.9, 70.8 and 72.7 ps and insertion 480.5 ps at SS (run release-1)
   * - C3
     - From the south edge to the spine's centre line is 100 um, then 136 um to a half node and
       68 um to a column node, so the trunk is about 300 um long and its pins would arrive at
       213 to 240 ps, not 200. M7 is vertical in the kit, and 0.064 um is not in the width
       table of M6 and M7.
     - medium
     - The tile pins are budgeted at 240 ps. The column nodes sit on the spine's centre line.
       The trunk nets carry double spacing at the minimum width, and the router chooses their
       layers from M4 to M7.
     - tile pin arrivals after the tree, within 10 ps of each other and at most 240 ps at SS
     - open for the budget, fixed for the deck: the tile pins arrived at 221.1 to 238.6 ps on the first routed top's extracted wires (within 240 ps), at 254.6 to 278.7 ps on the first ECO round's new route, and at 260.0 to 271.7 ps with the second round's delay cell in front of each, which moves the tiles' registers to the top's (runs top-clock-eco-1 and 2), and at 261.7 to 276.7 ps after the third (run top-clock-eco-3) and 261.7 to 278.2 ps after the fifth (run top-clock-eco-5), and 259.1 to 275.8 ps on the release run (release-1): over the 240 ps budget by the delay cells and 16.5 to 16.7 ps apart, against 10. The skew limit over every sink passes all the same. The ``clk`` pin was drawn 0.064 um wide on M7 against the width table and failed ``M7.W.3``; at 0.032 um the deck passes (DRC clean, run top-clock-eco-2)
   * - C4
     - The SRAM views ask 50 ps of hold on every input at every corner. Balanced into the
       register window, a bank input at FF has about -35 ps of hold slack, on 1,368 pins.
     - medium
     - The SRAM clock pins are clocked 22 ps ahead of the registers' target, inside the skew
       limit, and count as sinks in the skew.
     - sign-off hold at FF and setup at SS on the SRAM inputs, and the project's skew check
     - fixed: the ECO rounds put the SRAM clocks 22 ps ahead of the registers' target. On top-clock-eco-2 hold still missed by 8.8 ps at FF into the queue SRAM's data inputs; the third round's hold repair with a delay cell at each endpoint left, and its balance, closed it: sign-off hold at FF is +0.2 ps and the project's flat timing +3.1 ps at FF (run top-clock-eco-3). After the fifth round sign-off hold is +9.3 ps at FF and flat timing +3.5 ps at FF (run top-clock-eco-5). On the release run sign-off hold is +8.5 ps at FF and flat timing +3.5 ps at FF (run release-1). The queue SRAM hangs from the west branch behind a 100 um trunk wire whose delay barely changes between corners, so at FF it is clocked late against the registers; that is why FF was the corner that missed
   * - F1
     - A trunk whose wires are fixed gets no route from the global router, and the global-route
       estimate clears every parasitic and annotates only what it routed. A column node would be
       timed without about 300 um of wire (about 90 ps), and a trunk SPEF read afterwards would
       replace every other net's estimate.
     - high
     - Every measurement of the balance reads one SPEF a corner: the estimate of every other
       net, made again each time, with the trunk's extraction merged in. The trunk is extracted
       from its saved stage in a session of its own. The resizer runs only in a session that has
       read no SPEF, on the estimate, with the trunk's measured delays annotated from an SDF and
       its wire capacitance as a load, and the stage checks that the tile pins then read as on
       the merged SPEF.
     - tile pins and every unit's arrival at the balance against the final extraction, in the
       record of the first 1.1 run
     - open: on runs top-1.1-1 and top-1.1-2 the annotation reads the tile pins within 0.0 ps
       of the merged SPEF. On top-1.1-1's routed extraction the 80 units moved by -6.7 to
       +23.6 ps from the balance (median +6.6), most of it the trunk's coupling to the wires
       routed beside it, which its extraction at the balance could not see. The top registers'
       late end moved from 451.3 to 474.2 ps at SS on top-1.1-2, and sign-off read a skew of
       96.0 ps (aim 85, limit 100). On top-1.1-3 the late end moved from 467.6 ps after repair
       to 470.6 ps after the route, the ECO stage brought the early end to 395.1 ps, and the
       project's flat check read 96.4 ps at SS (u_bank2 early at 352.5 ps, the latest top
       register at 448.9 ps; aim 85, limit 100)
   * - F2
     - Hold on the global-route estimate lost 13 to 16 ps to extraction in the 1.0 runs, so a
       10 ps margin lands at -3 to -6 ps against the aim of +5 ps, and data slew grew from
       0.32 to 0.486 ns.
     - high
     - Hold is repaired to 22 ps at FF at global route, and data slew to 40% under the limit
       (0.19 ns), both derived in the specification from those gaps. The one ECO stage is a
       normal stage of every run.
     - hold and data slew at sign-off, with the figures after repair and after extraction side
       by side in the run record
     - open: on run top-1.1-1 sign-off read +0.7 ps, at an input whose budget counts from
       another reference register in the flow's two-corner sessions than in sign-off's
       one-corner ones (8.0 ps apart); the ECO stage now adds that offset to the inputs' hold
       margin. On top-1.1-2 sign-off read hold +11.8 ps and setup +15.7 ps, and data slew
       passed. Repair's margin is not kept through its legalization and incremental global
       route (22.0 ps before them, 3.6 ps after on top-1.1-2; 18.1 ps on top-1.1-balance-6's
       repair with the enable-driver copy). On top-1.1-3 sign-off read setup +16.8 ps and hold
       -2.0 ps at FF, into a register below a clock split that the ECO stage itself added: its
       new clock nets have no wires before its route. The ECO stage now keeps 25 ps of hold into
       every sink below its own clock cells: on top-1.1-3-eco-2 and release-1.1-trial-2 sign-off
       read hold +7.9 ps at FF and setup +16.8 ps, data slew 0.272 ns (aims met)
   * - F3
     - Every changed-net route after an ECO edit met 446,407 to 1,126,353 violations and was
       stopped, so each round routed every net again, and a six-hour run would not fit.
     - medium
     - The cause was found on a saved database: extraction in the routing session drops every
       router patch from the kept wires. Extraction now runs in a session of its own, kept nets
       with a cut end on a first-pass worker edge are routed again, and kept nets route without
       their non-default rule. The route of every net on kept guides stays as the fallback.
     - the 1.1 run's wall time, stage by stage
     - fixed: the same 60-cell edit on release-1's last ECO database routed its changed nets
       to 0 violations in four passes and 21.5 min on 8 threads (top-eco-route-3). In whole
       runs the ECO stage routed its changed nets to 0 violations in 5 to 8 passes, 19 to 29
       min (top-1.1-1, top-1.1-1-eco-2 and -eco-3, top-1.1-2), and in 7 passes and 25 min on
       top-1.1-3 (2,882 violations after the first). On release-1.1-trial-2, a whole
       ``make signoff`` from a clean clone: 4 h 17 min, of which the top's route 1 h 50 min and
       its ECO stage 22 min on 12 threads. A pin swap that changed no
       cell left two nets open on top-1.1-1; every net whose pins differ is now routed again,
       and the ECO stage's setup repair swaps no pins
   * - F4
     - ``func`` holds ``scan_en`` and ``test_mode`` constant, so ``repair_design`` left their nets
       alone (0.45 ns at a load), and register cloning put a clone on a ``scan_en`` bin net 255 um
       away (0.370 ns at its pin).
     - medium
     - Their case analysis is lifted while ``repair_design`` runs at global route and in the ECO
       stage, and gate cloning is off in every repair of the 1.1 flow.
     - data slew at sign-off in both modes
     - open: sign-off's electrical items, slew in both modes among them, passed on runs
       top-1.1-1, top-1.1-1-eco-3, top-1.1-2 and top-1.1-3 (0.277 ns at worst), none of which
       sign-off passed as a whole
   * - F5
     - The 1.0 trunk ended at the column nodes' inputs. Each node's net ran about 48 um to the
       tile pins between the bank columns, routed later, and its estimate was 19 to 31 ps off the
       extraction.
     - medium
     - The fixed, extracted trunk runs on to the eight tile clock pins and the branch roots'
       inputs, and no balance move lands on a trunk net.
     - tile pins at the balance and after the final route, within 5 ps
     - open: on run top-1.1-1 the trunk's wires stayed exactly as routed, but the tile pins
       moved from 210.0 to 220.4 ps at the balance to 214.9 to 227.5 ps after the route, by
       4.9 to 9.9 ps, since the trunk was extracted with no neighbour wires; six of the eight
       pins miss the 5 ps. On top-1.1-2 they moved from 211.4 to 221.9 ps to 216.8 to
       232.3 ps, 15.5 ps apart, and on top-1.1-3, on the same trunk, to 218.5 to 229.2 ps,
       10.7 ps apart (aim 10)
