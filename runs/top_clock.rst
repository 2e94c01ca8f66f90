Clock revision
==============

The first routed top (run top-trunk-route-2) missed insertion delay and skew because its clock
port sat on the west edge and the tile added 249 to 316 ps of its own. These runs rebuild the
tile's tree, move ``clk`` to the middle of the south edge and give the top an H-tree.

Tile tree (tile-clock-1)
------------------------

The builder put the tile's 21 lower clock gates on a macro tree beside the root gate's 830
registers, and balanced the two with delay buffers: five in front of the registers and a chain
of 17 in front of ``gate_en_q``. The gates arrived at 223 to 285 ps and the registers at 306 to
352 ps at SS, counting the port's 16 to 26 ps.

We now split the root gate's net into a gate branch and a register branch before the build,
each behind a ``BUFx6f`` that is not among the tree's buffers. The first try used
``BUFx12f``, and the builder skipped both nets::

    [WARNING CTS-0105] Net "gate_branch_net2506" already has clock buffer gate_branch_buffer2511. Skipping...

The root gate is ``ICGx3``, the lower gates ``ICGx2``, and the tree's cells are SLVT. With LVT
cells the latest gated unit came at 265 ps from the port. Delay chains go in front of the
register branch's buffer, a lower gate's clock pin or ``gate_en_q``. A first balance took each
round's latest mean as its target and ran away (232, 421, 586 and 715 ps), because a chain cell
adds 22 ps rather than the 12 ps assumed. The target is now fixed from the first round.

::

    [INFO FLW-0082] Clock balance round 0: target 232.4 ps, 44 delay cells.
    [INFO FLW-0082] Clock balance round 1: target 232.4 ps, 4 delay cells.
    [INFO FLW-0083] 2384 register clock pins: 220.7, 1% 221.2, median 240.1, 99% 249.8, max 250.3 ps
    [INFO FLW-0080] Worst clock pin slew 45.6 ps at _2062_/CLK (stage limit 50.0 ps).

.. list-table::
   :header-rows: 1

   * - tile, SS
     - before (tile-route-3)
     - after (tile-clock-1)
   * - clock tree path in the SS view, min to max
     - 248.2 to 315.9 ps
     - 172.1 to 212.3 ps
   * - setup, hold (sign-off)
     - +13.7, +7.6 ps
     - +11.9, +6.1 ps
   * - sign-off
     - PASS
     - PASS, 27 checks, recorded in ``runs/signoff.csv``

The view's spread of 40 ps is the early arrival against the late one. The tree stage's own
figure over the registers, late arrivals on estimated wires, was 29.6 ps.

Top H-tree (top-clock-cts-1 to 5)
---------------------------------

``clk`` now enters the south edge at x = 297.1 um on M7. The trunk climbs the channel between
the second and third lower tiles to the spine's centre line, and splits there to two half nodes
and four column nodes at x = 93.4, 229.1, 365.2 and 500.8 um. The west half node also drives the
west end's branch. Each branch root splits into a gate net and a register net, as in the tile,
and the top's trees use SLVT cells and ``ICGx2`` gates.

The first tries stopped in turn:

- ``[ERROR FLW-0067] no free point for a clock buffer near 48.21 100.17``: the west root fell in
  the 2.6 um gap between the queue SRAM and bank 0. The free-point search now walks rings
  around the point.
- 532 ps of slew on a clock gate that the builder had cloned (``clonenet_1_u_feeder3/_249_``)
  and left without a tree. A second build stops with CTS-0065, so such a net gets one buffer.
- 73 ps at ``u_feeder1/tile_ray[3]_reg``, on a leaf net whose 11 registers spread along a tile
  (14.3 fF of wire). Smaller leaf clusters did not change it. Leaf nets over 40 ps at SS are now
  sized up or split in two.
- 52.6 ps at ``u_feeder2/_505_/CLK``, a gate pin fed by a balance chain. The repair now also
  covers clock-gate pins and runs again after the balance.

The stage stops above 50 ps at SS, since the session has no typical corner and SS edges are
slower than TT's.

::

    [INFO FLW-0074] Tile pins at 250.8 to 259.0 ps, target 447.0 ps.
    [INFO FLW-0085] 0 clock leaf drivers over 40.0 ps of slew, 0 sized up, 0 split.
    [INFO FLW-0083] 6189 top register clock pins: 423.6, 1% 428.0, median 462.6, 99% 503.3, max 519.7 ps
    [INFO FLW-0080] Worst clock pin slew 39.9 ps at u_sort.key1_q[73]_reg/CLK (stage limit 50.0 ps).

Routed top (top-clock-route-1)
------------------------------

The route on 8 threads reached 0 violations, with no antenna violation. Setup and hold on
global-route parasitics, from the stage log::

    [INFO FLW-0070] global route: setup WNS -117.9 TNS -16775.6, hold WNS -46.7 TNS -2184.0 ps
    [INFO FLW-0070] global route, repaired: setup WNS -93.2 TNS -1335.3, hold WNS -25.8 TNS -598.3 ps

.. list-table::
   :header-rows: 1

   * - top, SS, flow estimates
     - top-trunk-route-2
     - top-clock-route-1
   * - tile pins after the tree
     - 325.7 to 326.6 ps
     - 250.8 to 259.0 ps
   * - top registers after the tree, 1% to 99%
     - not recorded
     - 428.0 to 503.3 ps
   * - worst clock slew after the tree
     - not checked (140.9 ps at TT after routing)
     - 39.9 ps at SS
   * - setup after the tree
     - -2.8 ps
     - -67.7 ps
   * - setup and hold at global route, repaired
     - -65.1, -16.2 ps
     - -93.2, -25.8 ps
   * - detailed route
     - 0 violations, 7 passes
     - 0 violations
   * - final stage, extracted: setup (TNS), hold
     - -78.8 ps (-5,475), -26.5 ps
     - -39.2 ps (-377.5), -39.2 ps

The final stage's extracted figures come from its log::

    [INFO FLW-0080] extracted: setup WNS -39.2 TNS -377.5, hold WNS -39.2 TNS -1801.3 ps
    [INFO FLW-0033] 31493 cells: LVT 34.4% RVT 60.2% SLVT 5.4%

`make check-clock-tree` on the final databases of both levels, flat, over every ``clk`` sink:

.. list-table::
   :header-rows: 1

   * - corner
     - insertion before (top-trunk-route-2)
     - insertion after
     - skew before
     - skew after
   * - SS
     - 696.4 ps
     - 549.4 ps
     - 204.0 ps
     - 195.7 ps
   * - TT
     - 561.3 ps
     - 445.2 ps
     - 166.6 ps
     - 165.1 ps
   * - FF
     - 487.9 ps
     - 392.8 ps
     - 147.0 ps
     - 151.0 ps

::

    info  top      6189 sinks, 353.7 to 549.4 ps
    info  u_tile2  2384 sinks, 392.8 to 443.4 ps
    info  sram        9 sinks, 363.2 to 496.4 ps
    pass  SS insertion delay 549.4 ps (u_feeder0/tile_ray[54]_reg/CLK), limit 595 ps
    FAIL  SS skew 195.7 ps (u_feeder3/tile_ray[82]_reg/CLK at 353.7 ps), limit 100 ps

Insertion now passes at every corner. Skew still fails, because a few of the top's own
registers, feeder ray copies at both ends, sit far from the rest.

Sign-off of top-clock-route-1
-----------------------------

A whole ``signoff run signoff/obc_top.toml --record`` on these databases gave::

    SIGNOFF FAIL obc_top (not signed off): 23 passed; failed: ir, drc, levels; open: slack, clocks, electrical

- clocks: port skew now passes; clock slew is 116.6 ps at TT at ``u_feeder0/tile_ray[34]_reg/CLK``
  (limit 60 ps, 45 of 6374 pins). The tree stage's estimate of that pin was under 40 ps.
- slack: setup -39.8 ps at SS from ``fill_valid`` to the enable of clock gate ``_32510_``; hold
  -39.2 ps at FF into ``u_feeder0/tile_ray[71]_reg/SI`` and -17.8 ps at TT into
  ``u_feeder0/tile_ray[9]_reg/D``: the late ``u_feeder0`` clock.
- electrical: data slew up to 0.486 ns at SS (limit 0.32 ns, 165 pins) on routed wires that the
  stages' estimates had not shown.
- ir: 2.04% on VDD (limit 2%), 14.3 mV at ``clock_leaf_split_buffer11441``. Every cell on the
  VDD rail at y = 53.19 um, the first rail above the lower tiles' halo, reads 0.6857 to 0.6909 V;
  no other rail drops more than 9 mV.
- drc: ``M7.W.3`` twice at the ``clk`` pin (297.10, 0.00): the pin is 0.064 um wide on M7, an
  even multiple of the minimum width.
- levels: no tile sign-off run under ``build/signoff`` had judged the tile's GDS. The tile's run
  was made again there with ``--out build/signoff/obc_tile``: SIGNOFF PASS, 27 checks, the same
  figures.

Reading the clock paths of this database on its extracted parasitics (OpenROAD, SS) gave the
causes of the skew. The balance had been set on placement estimates, and after routing the
units moved by -50 to +60 ps from them: the west branch, which the balance had given three
delay cells (about 24 ps each), came late, and ``u_feeder0``'s ray-copy gate ``_503_`` stood
behind two leaf-split buffers whose long wires took 51.5 and 47.7 ps, although the gate sits
2 um from its column node. Its 134 registers came at 496 to 549 ps, against the tiles' 375 to
443 ps.

Clock ECO on the routed top (top-clock-eco-1)
---------------------------------------------

``make top-eco`` (``flow/obc_top/eco.tcl``, ``flow/obc_top/clock_eco.tcl``) now works on the
routed database with its extracted parasitics, in this order:

1. The ``clk`` pin is narrowed to 0.032 um (``M7.W.3``).
2. Leaf nets whose register or gate clock pins see more than 45 ps at SS are sized up or
   split. OpenROAD's extraction read 118.1 ps at SS at ``u_feeder0/tile_ray[34]_reg/CLK``,
   where sign-off read 116.6 ps at TT. Twelve drivers were split.
3. Each unit (branch root, clock gate, SRAM tap) is measured against the target, the tiles'
   mean pin arrival plus the tile view's mean insertion delay: 421.3 ps. A late unit loses
   delay cells of the tree stage's chain in front of it (24 ps each). If it is still more than
   18 ps late, its clock input moves to an earlier net of the ungated tree within 60 um (an
   SRAM's tap within 120 um), estimated at 0.3 ps a micron plus 0.002 ps per square micron.
   A move of more than 30 um gets a BUFx12f of its own next to the new net's driver. An early
   unit gets delay cells.
4. ``repair_design`` for data slew, then setup and hold repair.
5. The cells on the weak VDD rail above the lower tiles move off it, under a blockage that
   lasts for the legalization.
6. The top is routed again, globally and in detail.

From the stage's log::

    [INFO FLW-0096] Tile pins at 221.1 to 238.6 ps, target 421.3 ps.
    [INFO FLW-0094] u_feeder0/_503_/CLK, 134 sinks at 537.8 ps for 421.3: moved from clock_leaf_split_net11461 to clknet_2_1_0_clock_root_gates_column_93_net (10.4 um, about 315.2 ps at the input, was 429.1)
    [INFO FLW-0094] _32520_/CLK, 262 sinks at 492.0 ps for 421.3: moved from clock_leaf_split_net11446 to clock_eco_feed_8_net from clock_trunk_west_1_net (46.0 um, about 241.9 ps at the input, was 367.6); 2 delay cells in
    [INFO FLW-0095] Clock balance on extracted parasitics, gate and macro: 40 units moved.
    [INFO FLW-0097] 6189 top register clock pins after the balance, new wires unextracted: 368.1, 1% 378.3, median 431.1, 99% 454.7, max 469.1 ps
    [INFO FLW-0089] 1 weak rail bands, 61 cells moved off them.

The first version routed only the changed nets, after an incremental global route. Its
detailed route met 446,407 violations in the first 20% of its first pass and 499,781 in 30%,
and was stopped. The same router on the unchanged database met 82 at 20%. Placing the fill
again on the same gaps gives the same cells in the same places, and moving the ``clk`` pin
changes only that pin. The cause was not found, so the ECO now routes the whole top again.
Global route had no overflow, with setup at -124.9 ps and hold at -34.2 ps on global-route
parasitics.

The route of the whole top changed the clock's wires as much as the balance had moved them.
The final stage's extraction (``FLW-0080``) and the project's checks on the new databases:

.. list-table::
   :header-rows: 1

   * - top, final databases
     - top-clock-route-1
     - top-clock-eco-1
   * - tile pins, late at SS (flow, extracted)
     - 221.1 to 238.6 ps
     - 254.6 to 278.7 ps (global-route parasitics, ``5_3_eco.clock.rpt``)
   * - setup, hold (final stage, extracted)
     - -39.2, -39.2 ps
     - -87.6, -50.5 ps
   * - insertion delay SS, TT, FF (``make check-clock-tree``)
     - 549.4, 445.2, 392.8 ps
     - 493.0, 408.4, 363.9 ps
   * - skew SS, TT, FF
     - 195.7, 165.1, 151.0 ps
     - 148.5, 134.1, 127.3 ps
   * - top registers, SRAMs and tiles at SS
     - 353.7 to 549.4, 363.2 to 496.4, 375.2 to 443.4 ps
     - 355.7 to 493.0, 344.6 to 427.0, 390.9 to 454.7 ps
   * - flat timing, ``func`` (``make check-flat-timing``)
     - not run
     - setup -88.0 ps at SS, hold -18.6 ps at SS and -37.0 ps at FF
   * - worst clock pin slew at SS (flow, global-route parasitics)
     - 118.1 ps
     - 88.7 ps at ``leaf_tag[12]_reg/CLK``

::

    pass  SS insertion delay 493.0 ps (u_queue.deliver_offset_q[1]_reg/CLK), limit 595 ps
    FAIL  SS skew 148.5 ps (u_bank6.u_macro/clk at 344.6 ps), limit 100 ps
    FAIL  func setup SS: WNS -88.0 ps, TNS -3453.7 ps, limit WNS >= 0
    FAIL  func hold FF: WNS -37.0 ps, TNS -809.8 ps, limit WNS >= 0

Skew fell by 47 ps and insertion by 56 ps, but the new route made the trunk itself about 35 ps
slower at the tile pins and the top's registers about 65 ps later than the balance had
estimated, so the balance no longer fits the wires it was made for: the SRAMs, moved ahead
for their lead, now come first (``u_bank6`` at 344.6 ps), and the latest register is at
493.0 ps. The stage's own "after the ECO, extracted" line still showed the global-route
estimate, because ``extract_parasitics`` does not annotate by itself; the script now reads its
SPEF back.

What this shows: a balance on extracted parasitics only holds if the wires it measured stay,
so the next round must route only the changed nets. The cause of the incremental route's
446,407 violations is the first thing to find, on a saved database before the router, with
its DRC report after the first pass. The tree stage's estimates, which the first routed top
showed off by -50 to +60 ps, are the other lever: a balance after global route, on its
parasitics, with the clock nets' routes kept for the detailed route.

The routed picture (``runs/obc_top/routed.png``, ``make top-image``) draws the trunk's nets in
red: the port's net, the legs and the nodes up to the branch roots. After the new route the
legs near the second and third columns detour round and through the SRAM columns rather than
run straight along the centre line, which fits the slower trunk.

Second ECO round (top-clock-eco-2)
----------------------------------

``make top-eco2`` runs ``flow/obc_top/eco.tcl`` again on the first round's routed database
(``ECO_FROM=5_3_eco ECO_TO=5_4_eco ECO_ROUTE=incremental``), and the final stage now takes its
result (``TOP_ECO=2``). Three things differ from the first round:

1. Routing. The first try kept every wire of the nets that the round leaves alone and routed
   only the changed nets, after an incremental global route started before the first edit. A
   test of that on the first round's database (200 nets unrouted, fill taken out and placed
   again, no cell added or moved) ended its first pass with 510 violations. The real round,
   with 496 cells new, resized or moved, met 2,732 at 20% of its first pass, then 515,213 at
   30% and 1,126,353 at 80%, and was stopped, as the first round's attempt had been (446,407
   at 20%). The kept nets' guides were the same as before the round (3,278 of 3,278 sampled
   nets), so the router did not lose them; which edit sets it off was not found. The stage
   now routes on kept guides (``ECO_ROUTE=guided``): a global route of the whole top gives the
   changed nets their guides, every other net gets its own guides back, and every wire is
   routed again in detail on them. The nets that the round leaves alone are thus routed again
   on the guides they were routed on before.
2. Tile pins. The first round left the top's register median at 464.5 ps at SS (flow,
   extracted), a delay cell after the tiles' registers (434.8 ps). A balance to the tiles then
   moved 40 units, with new wires of up to 117 um whose routed delay is only estimated. The
   stage now puts one delay cell in front of each tile pin when the top's median lies at least
   half a cell after the tiles, so that the target moves to the top's registers (457.2 ps).
3. Port registers. The registers at the ends of timed paths from data input ports and to
   output ports are measured about their mean. A leaf net whose port registers lie more than
   30 ps early on average gets a delay cell in front of its driver; a single register still
   more than 30 ps off moves to an earlier net of its own unit, or gets a delay cell.

From the stage's log::

    [INFO FLW-0090] routed, extracted: setup WNS -87.6 TNS -3406.2, hold WNS -50.5 TNS -1773.6 ps
    [INFO FLW-0076] Top register median 464.5 ps against the tiles' 434.8 ps: 1 delay cells in front of each tile pin.
    [INFO FLW-0075] Tile pins at 260.0 to 271.7 ps after the delay cells, target 457.2 ps.
    [INFO FLW-0095] Clock balance on extracted parasitics, root: 4 units moved.
    [INFO FLW-0095] Clock balance on extracted parasitics, gate and macro: 31 units moved.
    [INFO FLW-0081] 497 port registers of clk, clock at 439.5 to 492.9 ps, mean 469.8 ps
    [INFO FLW-0078] Port registers of clk: 1 leaf nets delayed, then 0 single registers beyond 30.0 ps of their mean.
    [INFO FLW-0097] 6189 top register clock pins after the balance, new wires unextracted: 379.3, 1% 387.1, median 463.0, 99% 489.0, max 508.1 ps
    [INFO FLW-0091] ECO: 496 cells new, resized or moved; 998 nets changed, 543 of them lose their wires.

The guided route took 2 hours 5 minutes on 8 threads: 8,741 violations after the first pass,
then 1,529, 1,314 and none after the seventh (``DRT-0198``). It kept the balance, as the new
route of the first round had not: the top's register median came out at 464.7 ps against
463.0 ps estimated before the route, and no clock pin is over 45.0 ps of slew at SS (88.7 ps
after the first round).

::

    [INFO FLW-0098] 6189 top register clock pins after the ECO, extracted: 408.8, 1% 412.2, median 464.7, 99% 490.7, max 512.8 ps
    [INFO FLW-0092] clock pin slew 45.0 ps at u_sort.key1_q[78]_reg/CLK
    [INFO FLW-0080] extracted: setup WNS -55.6 TNS -499.2, hold WNS -12.4 TNS -239.4 ps

The project's checks on the final databases (``make -k -j3 checks CHECK_THREADS=2``
with the final SPEFs):

.. list-table::
   :header-rows: 1

   * - top, final databases
     - top-clock-eco-1
     - top-clock-eco-2
   * - setup, hold (final stage, extracted)
     - -87.6, -50.5 ps
     - -55.6, -12.4 ps
   * - insertion delay SS, TT, FF (``make check-clock-tree``)
     - 493.0, 408.4, 363.9 ps
     - 488.4, 390.9, 349.7 ps
   * - skew SS, TT, FF
     - 148.5, 134.1, 127.3 ps
     - 119.6, 95.9, 92.9 ps
   * - top registers, SRAMs and tiles at SS
     - 355.7 to 493.0, 344.6 to 427.0, 390.9 to 454.7 ps
     - 368.8 to 488.4, 387.5 to 435.1, 414.2 to 479.2 ps
   * - flat timing, ``func`` (``make check-flat-timing``)
     - setup -88.0 ps at SS, hold -18.6 ps at SS and -37.0 ps at FF
     - setup -70.4 ps at SS, hold +1.5 ps at SS and -15.6 ps at FF
   * - worst clock pin slew at SS (flow, extracted)
     - 88.7 ps
     - 45.0 ps

::

    pass  SS insertion delay 488.4 ps (u_feeder0/tile_ray[4]_reg/CLK), limit 595 ps
    FAIL  SS skew 119.6 ps (snap_data[56]_reg/CLK at 368.8 ps), limit 100 ps
    pass  TT skew 95.9 ps (u_queue.head_q[199]_reg/CLK at 295.0 ps), limit 100 ps
    pass  FF skew 92.9 ps (u_queue.head_q[199]_reg/CLK at 256.9 ps), limit 100 ps
    FAIL  func setup SS: WNS -70.4 ps, TNS -1031.0 ps, limit WNS >= 0
    FAIL  func hold FF: WNS -15.6 ps, TNS -690.3 ps, limit WNS >= 0

Skew now passes at TT and FF and misses at SS by 19.6 ps. The tiles' registers moved up to
414.2 to 479.2 ps with their new delay cells, and the top's latest register is 488.4 ps; the
miss comes from the top's earliest registers (``snap_data``, 368.8 ps), which no step of the
round moves, since the balance works on units' means and the port step on port registers.

Sign-off of top-clock-eco-2
---------------------------

A whole ``signoff run signoff/obc_top.toml --record -j 8`` on these databases
(``runs/obc_top/signoff.txt``) gave::

    SIGNOFF FAIL obc_top (not signed off): 25 passed; failed: ir; open: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults, record
    fail setup/func/SS: -0.057542 ns (at least 0), fill_valid to _32510_/ENA; 36 of 16202 endpoints miss, by 0.5557 ns in all
    fail hold/func/SS: -0.013301 ns (at least 0), fill_data[24] to fill_record[24]_reg/D; 1 of 16195 endpoints miss, by 0.0133 ns in all
    fail hold/func/FF: -0.008757 ns (at least 0), u_queue.tail_q[140]_reg/QN to u_queue.u_ram.u_macro/wd_in[140]; 59 of 16195 endpoints miss, by 0.2402 ns in all
    fail port_skew/func/FF/clk: 0.045789 ns (at most 0.04445), u_queue.request_lane[213]_reg/CLK at 0.3428, mean 0.297; 30 of 496 port registers over
    fail slew/func/SS: 43 pins over; worst _17796_/A1 0.4495 ns (at most 0.32), _17795_/A 0.4495 ns (at most 0.32)
    fail drop/VDD: 2.4746 % (at most 2), 17.3 mV at clock_eco_tile_delay_7 (500.796, 147.15)

Against top-clock-eco-1: clock slew at TT and the capacitance limit now pass, port skew misses
only at FF and by 1.3 ps (was 53.5 to 58.1 ps at every corner), setup is -57.5 ps (was -87.6),
hold -13.3 ps (was -29.8), and data slew 0.450 ns (was 0.655). DRC is clean and the levels
check passes.

The IR miss is new. The delay cell that the round put in front of ``u_tile7``'s clock pin was
legalized onto the first VDD rail below the upper tiles' halo, at y = 147.15 um, and that rail
is fed as weakly as the one above the lower tiles that the first round cleared: the cell
reads 0.6827 V, and every filler on the same rail 0.6827 V too. The ECO keeps its cells off
the band above the lower tiles only. The fix is the same band, mirrored under the upper
tiles, for the next round's legalization; it has not been written or run.

What is left, by class, with the attempts behind it:

- Skew at SS, 119.6 ps against 100: the tree stage's balance on placement estimates (195.7 ps,
  top-clock-route-1), a balance on extracted parasitics with a new route (148.5 ps,
  top-clock-eco-1), and a second balance with the tiles delayed and the route on kept guides
  (119.6 ps, top-clock-eco-2; TT and FF pass). The rest is the top's own earliest registers,
  inside units whose means are on target.
- Setup, -57.5 ps from the input port ``fill_valid`` to clock gate ``_32510_``'s enable (36
  endpoints), and -70.4 ps in flat timing. Sign-off's worst path: the input delay counts from
  the clock of ``u_resbuf.entry_q[1][26]`` at 462.2 ps, while the gate, which the enable must
  reach before its own clock edge, is clocked at 331.6 ps, 130.6 ps earlier, and the enable
  arrives with 0.183 ns of slew behind ``_32182_`` (AND2x6, 23.8 fF). A clock gate fed from an
  input port takes the port's budget less its lead over the registers; the balance moves the
  gate's registers, not that lead. The first round had missed by 1.9 ps on the same path at TT.
- Hold, -13.3 ps on one input path at SS and -8.8 ps at FF into the queue SRAM's data inputs,
  whose Liberty view asks 50 ps of hold; the SRAM clocks lead the registers by about 22 ps.
- Data slew, 0.450 ns at SS on 43 pins, output buffers and reset logic behind long routed
  wires, after ``repair_design`` on extracted parasitics before the route.

Third ECO round (top-clock-eco-3)
---------------------------------

``make top-eco3`` runs ``flow/obc_top/eco.tcl`` on the second round's routed database
(``ECO_FROM=5_4_eco ECO_TO=5_5_eco ECO_ROUTE=guided``). It puts in every fix that the second
round's sign-off and checks gave a cause for:

1. Late registers. The skew miss was the spread inside units, not their means: single
   registers of ``u_feeder0`` and ``u_sort`` lay up to 512.8 ps at SS (flow, extracted, late)
   while their units sat on target. Each top register more than 40 ps after the target moves
   its clock pin to an earlier net of its own unit within 60 um (``clock_eco_late_registers``).
   Nine of 19 moved; ten ``u_sort`` registers under gate ``_32507_`` found no earlier net.
2. The early units. The balance measured ``snap_data``'s and ``u_queue.head_q``'s gates
   (``_32522_``, ``_32519_``) at 414.5 ps against 459.9 and gave each two delay cells; the
   first round's long moves had come out about 45 ps earlier than estimated.
3. IR. The band of rows at 0.81 and 1.08 um below the upper tiles' bottom edges is kept free
   in legalization, as the band above the lower tiles was: 18 cells moved off the two bands,
   the four delay cells in front of the upper tiles' clock pins among them.
4. Data slew. ``repair_design`` leaves a net that case analysis holds constant alone, and
   ``test_mode`` (0.38 ns at its port, 0.45 ns at ``_17796_/A1``) and a 98-load net below it
   were such nets; the round frees ``scan_en`` and ``test_mode`` while it runs, with a 20%
   margin.
5. Setup and hold. Setup repair keeps 15 ps; then each hold endpoint still under 10 ps gets a
   delay cell (``HB1xp67``, or ``HB2xp67`` 12 ps or more short) in front of its pin where
   setup has 40 ps to give.
6. Port registers at FF, measured as each register's capture clock delay at FF
   (``clock_eco_port_skew_corner``). That measure put every port register within 28.9 ps of
   its mean at FF and moved none; sign-off had read 45.8 ps on the previous databases. The
   measure and sign-off's differ, and the difference was not explained.

The first try stopped in detailed route with ``DRT-0222`` (pin
``clock_eco_split_buffer16698/Y`` not visited by any guide): all the registers of that split
net had moved, and a buffer driving nothing has no guide. Buffers whose output net has no
load are now taken out before the route (``clock_eco_drop_idle_buffers``). The second try
also took out 113 of the tree builder's dummy loads (``clkload*``), which have no output net
by design; it was stopped in its first routing pass, and the step now leaves cells with no
output net alone. The third try ran through. From its log::

    [INFO FLW-0090] routed, extracted: setup WNS -55.6 TNS -499.2, hold WNS -12.4 TNS -239.4 ps
    [INFO FLW-0076] Top register median 464.7 ps against the tiles' 459.9 ps: 0 delay cells in front of each tile pin.
    [INFO FLW-0095] Clock balance on extracted parasitics, gate and macro: 18 units moved.
    [INFO FLW-0100] Late registers of clk: 19 over 499.88721125 ps, 9 moved.
    [INFO FLW-0105] 496 port registers of clk at ff (1 without a path to D), clock at 262.0 to 318.3 ps, mean 289.4 ps; slow mean 474.0 ps
    [INFO FLW-0109] 1 buffers that drive nothing taken out.
    [INFO FLW-0097] 6189 top register clock pins after the balance, new wires unextracted: 430.9, 1% 439.8, median 465.1, 99% 489.8, max 506.3 ps
    [INFO FLW-0104] 2 hold cells added, 0 endpoints left for setup.
    [INFO FLW-0090] after repair, before the route: setup WNS 0.7 TNS 0.0, hold WNS 10.1 TNS 0.0 ps
    [INFO FLW-0089] 2 weak rail bands, 18 cells moved off them.
    [INFO FLW-0091] ECO: 206 cells new, resized or moved; 416 nets changed, 309 of them lose their wires.
    [INFO FLW-0090] after the ECO, extracted: setup WNS -52.1 TNS -52.1, hold WNS -9.5 TNS -86.7 ps
    [INFO FLW-0098] 6189 top register clock pins after the ECO, extracted: 434.0, 1% 440.3, median 465.9, 99% 490.0, max 503.7 ps

The detailed route on kept guides took about 1 hour 55 minutes on 8 threads (12,632
violations after the first pass, then 1,847, 1,353, 35, 4, 4 and 0). The final stage read
setup -56.3 ps (one endpoint) and hold -9.5 ps.

The project's checks on the final databases:

.. list-table::
   :header-rows: 1

   * - top, final databases
     - top-clock-eco-2
     - top-clock-eco-3
   * - insertion delay SS, TT, FF (``make check-clock-tree``)
     - 488.4, 390.9, 349.7 ps
     - 479.8, 384.6, 345.9 ps
   * - skew SS, TT, FF
     - 119.6, 95.9, 92.9 ps
     - 87.2, 71.7, 78.2 ps
   * - flat timing, ``func``
     - setup -70.4 ps at SS, hold +1.5 ps at SS and -15.6 ps at FF
     - setup -64.0 ps at SS (2 endpoints), hold -9.5 ps at SS and +3.1 ps at FF
   * - idle share at TT
     - 3.7%
     - 3.7% (5.628 of 150.751 mW)

Sign-off (``signoff run signoff/obc_top.toml --record -j 8``)::

    SIGNOFF FAIL obc_top (not signed off): 25 passed; failed: ir, clocks; open: slack, electrical; not applicable: frozen, antenna, rebuilt, faults, record
    fail setup/func/SS: -0.05745 ns (at least 0), fill_valid to _32510_/ENA; 1 of 16202 endpoints miss, by 0.05745 ns in all
    fail hold/func/SS: -0.009508 ns (at least 0), err_count[18]_reg/QN to snap_data[129]_reg/SI; 23 of 16195 endpoints miss, by 0.08667 ns in all
    fail hold/func/TT: -0.001727 ns (at least 0), err_count[18]_reg/QN to snap_data[129]_reg/SI; 5 of 16195 endpoints miss, by 0.003873 ns in all
    fail slew/func/SS: 1 pins over; worst output11261/A 0.3712 ns (at most 0.32)
    fail pending/*: nothing fails under the pending row obc_top:clocks: remove the row
    fail pending/*: nothing fails under the pending row obc_top:ir: remove the row

Every clock item passes: port skew 25.9, 31.6 and 39.3 ps at SS, TT and FF (limit 44.45 ps),
clock slew 41.9 ps at TT. The drop is 1.56% on VDD and 1.63% on VSS, both at ``u_tile4``.
The two ``fail`` verdicts of clocks and ir are the stale pending rows alone. Data slew is down
to one pin, the input of output buffer ``output11261`` (``res_data[36]``), 0.371 ns. Hold at
FF now passes (+0.2 ps): the queue SRAM's inputs are met.

On copies of the same final databases, ``make scan-shift-top`` (with the final netlists)
printed ``PASS every chain shifts end to end with its netlist length and inversion`` (36
chains, 25,442 flops), ``make handoff`` built the 18 views of both levels and ``make
handoff-check`` passed every item at both levels and in both modes.

What is left:

- Setup, one endpoint: ``fill_valid`` into clock gate ``_32510_``'s enable, -57.5 ps. The
  round's setup repair could not buffer the enable net (``RSZ-0075 makeBufferedNet failed``
  for ``_32182_/Y``), and its estimate before the route was +0.7 ps. The enable reaches the
  gate over a long wire (0.18 ns of slew, 59 ps), and the gate is clocked about 130 ps before
  the registers that the port's budget counts from.
- Hold, 23 endpoints at SS by up to 9.5 ps, all into ``snap_data`` from the counters. The two
  delay cells that moved ``snap_data``'s gate later were timed on estimated wires before the
  route, where the hold cells step saw 10 ps of slack.

Fourth round, tried (top-clock-eco-4)
-------------------------------------

A round without clock edits (``ECO_CLOCK=0``) on the third round's database, for the hold
misses into ``snap_data`` and the last slew pin, routed incrementally (``ECO_FROM=5_5_eco
ECO_TO=5_6_eco ECO_ROUTE=incremental``), since a route on kept guides takes about two hours.
Before its route it read setup -6.7 ps (the same enable path; ``RSZ-0075`` again) and hold
+10.0 ps, with 96 hold buffers and 117 cells new, resized or moved. Its detailed route kept
every unchanged wire and met 0 violations at 10% of the first pass, then 476,118 at 20% and
530,197 at 30%, as the first and second rounds' incremental routes had, and was stopped. It
left no database that the final stage takes; its figures are from its log only.

With 117 edits and no clock edit, the incremental route failed in the same way as with 496
(second round), so the trigger is not the count or the clock edits. The jump from none to
476,118 between 10% and 20% points at one region of the die; which one was not looked up.

The same round was then run with the route on kept guides (``ECO_CLOCK=0 ECO_FROM=5_5_eco
ECO_TO=5_6_eco ECO_ROUTE=guided``, 12 threads, started by hand; ``make`` has no target for it
yet). Its route reached 0 violations after about 1 hour 50 minutes (12,716, 1,852 and 1,486
after the first three passes). From its log::

    [INFO FLW-0090] after repair, before the route: setup WNS -6.7 TNS -6.7, hold WNS 10.0 TNS 0.0 ps
    [INFO FLW-0090] after the ECO, extracted: setup WNS -53.9 TNS -53.9, hold WNS 9.0 TNS 0.0 ps
    [INFO FLW-0098] 6189 top register clock pins after the ECO, extracted: 428.5, 1% 435.9, median 461.8, 99% 486.3, max 498.4 ps

By the flow's own extraction, hold is met with 9.0 ps to spare, and the one setup miss is the
``fill_valid`` enable path.

Fourth round, sign-off (top-clock-eco-4)
----------------------------------------

The final stage on ``5_6_eco`` (``FINAL_FROM=5_6_eco``, flow of commit ceb86eb), then ``signoff
run signoff/obc_top.toml --record -j 8`` and ``make -k -j3 checks CHECK_THREADS=2
CHECK_DIR=build/checks_eco4`` on its databases (``runs/obc_top/signoff.txt`` and
``checks.txt``)::

    OPEN  electrical   7 of 13 items passed, 134 s
            fail slew/func/SS: 1 pins over; worst output11261/A 0.3672 ns (at most 0.32)
    OPEN  slack        41 of 42 items passed, 137 s
            fail setup/func/SS: -0.05517 ns (at least 0), fill_valid to _32510_/ENA; 1 of 16202 endpoints miss, by 0.05517 ns in all
    PASS  drc          3 of 3 items passed, 1349 s
    SIGNOFF OPEN obc_top (not signed off): 27 passed; open: slack, electrical; not applicable: frozen, antenna, rebuilt, faults, record

Hold now passes at every corner in both modes (worst +9.0 ps; the third round's -9.5 ps at SS
into ``snap_data`` is gone). Own checks: skew 87.5, 72.1 and 75.0 ps at SS, TT and FF,
insertion 476.2 ps at SS, flat ``func`` setup -67.2 ps at SS (the same enable path) with hold
+9.5 ps at SS and +3.5 ps at FF, ``shift`` passing, idle share 3.7% (5.635 of 150.751 mW),
SLVT 24.6%, 6.0% and 22.1%, 707 slots at 0.000 um, floorplan passing.

Two misses are left, and both have one cause: a long wire whose routed delay no estimate in
the round saw.

- ``fill_valid`` into ``_32510_/ENA``: the enable's driver ``_32182_`` (AND2x6) stands 150.6
  um from the clock gate, next to its other loads, and the enable arrives with 0.18 ns of
  slew. In the round, ``repair_timing`` swapped the AND gate's pins, which took the net's
  extracted parasitics away, and then read the path on a wire load model (``EST-0027``) at
  -6.7 ps; the route gave -53.9 ps back.
- ``output11261/A``: ``wire15963`` (BUFx16f) drives a 129 um wire to the port buffer of
  ``res_data[36]``. ``repair_design`` reads nets without an estimate as wire load models, so
  it did not see the wire's slew. OpenSTA on the same extraction, with the limit lowered to
  288 ps, also showed 17 tile ``scan_in`` pins at up to 0.685 ns, which sign-off does not
  limit since the tile's views give none.

The fifth round (top-clock-eco-5) takes both at their cause: a copy of a far enable driver next
to its clock gate, and repeaters on long two-pin wires over 288 ps.

Fifth round (top-clock-eco-5)
-----------------------------

A round without clock edits on the fourth round's database (``make top-eco5``, that is
``ECO_CLOCK=0 ECO_FROM=5_6_eco ECO_TO=5_7_eco ECO_ROUTE=guided``, started by hand with 12
threads from the flow of commit 616c9be), with two new steps for the fourth round's misses:

- ``eco_copy_enable_drivers``: a clock gate enable under the 15 ps setup margin whose driver
  lies over 40 um away gets a copy of the driver next to the gate, fed from the nets nearest
  the gate along single buffers. From its log::

      [INFO FLW-0110] enable _32510_/ENA: driver _32182_ 150.6 um away, copied as eco_enable_copy_1 with A=net2627, B=net7744.

  ``net2627`` is the output of ``wire2628``, the port buffer of ``fill_valid``, 20 um from
  the gate. The other input comes from the reset and fill-state logic 135 um west, which had
  +411 ps of setup slack on the fourth round's extraction.
- ``eco_repeat_long_wires``: each load pin over 288 ps of slew at SS on the extracted
  parasitics, on a net with one driver and one load, gets repeaters (``BUFx8``) evenly along
  the driver-to-load path, one for every 70 um after the first, outside the macros::

      [INFO FLW-0111] slew 685.4139 ps at u_tile5/scan_in[1]: 3 repeaters on 215.3 um from place10342/Y.
      [INFO FLW-0111] slew 367.1857 ps at output11261/A: 1 repeaters on 130.5 um from wire15963/Y.
      [INFO FLW-0114] 18 load pins over 288.0 ps: 51 repeaters added, 0 left.

A first start of this round, with the enable copy alone, was stopped 20 minutes into its
detailed route once the fourth round's sign-off showed the slew pin still open; the round was
started again with both steps. The route on kept guides reached 0 violations in about 1 hour
55 minutes (12,776, 1,894 and 1,408 after the first three passes)::

    [INFO FLW-0090] routed, extracted: setup WNS -53.9 TNS -53.9, hold WNS 9.0 TNS 0.0 ps
    [INFO FLW-0090] after repair, before the route: setup WNS 15.5 TNS 0.0, hold WNS 10.2 TNS 0.0 ps
    [INFO FLW-0090] after the ECO, extracted: setup WNS 12.1 TNS 0.0, hold WNS 9.3 TNS 0.0 ps
    [INFO FLW-0098] 6189 top register clock pins after the ECO, extracted: 434.1, 1% 441.4, median 467.2, 99% 491.7, max 505.3 ps

The final stage (``FINAL_FROM=5_7_eco``) renamed the resizer's two copies whose top-level names
held a '/' (``FLW-0115``), so that no SPEF reader drops their parasitics any more, and read
setup +12.1 ps and hold +9.3 ps.

The first whole sign-off on these databases passed every item of slack and electrical and
failed only on the pending rows that no longer had a miss::

    FAIL  electrical   13 of 14 items passed, 112 s
            fail pending/*: nothing fails under the pending row obc_top:electrical: remove the row
    FAIL  slack        42 of 43 items passed, 117 s
            fail pending/*: nothing fails under the pending row obc_top:slack: remove the row
    SIGNOFF FAIL obc_top (not signed off): 27 passed; failed: slack, electrical; not applicable: frozen, antenna, rebuilt, faults, record

The rows were removed, with the project's ``top_flat_timing`` row, whose check now passes,
and the whole sign-off was run again on the same databases (``runs/obc_top/signoff.txt``).
The second whole sign-off (``runs/obc_top/signoff.txt``)::

    PASS  slack        43 of 43 items passed
    PASS  electrical   14 of 14 items passed
    PASS  clocks       16 of 16 items passed, 414 s
    PASS  ir           2 of 2 items passed, 765 s
    PASS  drc          3 of 3 items passed, 1700 s
    SIGNOFF PASS obc_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Its figures: setup +11.7 ps at SS (``res_ready`` to ``u_resbuf.read_ptr_q[4]_reg/D``; the
``fill_valid`` enable path is no longer the worst), hold +10.4 ps at SS, +12.7 at TT and +9.3
at FF; worst data slew 0.290 ns at SS, 0.272 at TT and 0.269 at FF (limit 0.32); clock slew
41.2 ps at TT; port skew 26.0, 32.6 and 40.3 ps at SS, TT and FF (limit 44.45); drop 1.564% on
VDD and 1.634% on VSS; 146.6 mW at TT.

The project's checks on the same databases (``runs/obc_top/checks.txt`` and
``reports.txt``), all passing:

.. list-table::
   :header-rows: 1

   * - top, final databases
     - top-clock-eco-3
     - top-clock-eco-4
     - top-clock-eco-5
   * - insertion delay SS, TT, FF (``make check-clock-tree``)
     - 479.8, 384.6, 345.9 ps
     - 476.2, 381.3, 342.6 ps
     - 481.2, 386.5, 347.8 ps
   * - skew SS, TT, FF
     - 87.2, 71.7, 78.2 ps
     - 87.5, 72.1, 75.0 ps
     - 86.6, 72.5, 80.1 ps
   * - flat timing, ``func``
     - setup -64.0 ps at SS, hold -9.5 ps at SS and +3.1 ps at FF
     - setup -67.2 ps at SS, hold +9.5 ps at SS and +3.5 ps at FF
     - setup +5.3 ps at SS, hold +10.4 ps at SS and +3.5 ps at FF
   * - flat timing, ``shift``
     - hold -9.5 ps at SS, +3.1 ps at FF
     - passes, hold +3.5 ps at FF
     - passes, hold +10.4 ps at SS and +3.5 ps at FF
   * - idle share at TT
     - 3.7% (5.628 of 150.751 mW)
     - 3.7% (5.635 of 150.751 mW)
     - 3.7% (5.641 of 150.761 mW)
   * - SLVT share, tile, top, block
     - 24.6%, 6.0%, 22.1%
     - 24.6%, 6.0%, 22.1%
     - 24.6%, 6.0%, 22.1%
   * - slots beyond 1 um
     - 0 of 707
     - 0 of 707
     - 0 of 707

On copies of the same final databases ``make scan-shift-top`` printed ``PASS every chain shifts
end to end with its netlist length and inversion`` (36 chains, 25,442 flops), ``make
handoff`` built the views of both levels and ``make handoff-check`` passed at both levels in
both modes; each corner's Liberty view has its own clock to output (the top's slowest 1255.5,
946.2 and 774.4 ps at SS, TT and FF; the tile's 587.6, 407.2 and 307.0 ps), since each is
written in a session of its own corner. ``make xcheck`` passed on the RTL at the same commit.

The flat timing setup (+5.3 ps) is 6.4 ps below sign-off's (+11.7 ps): the flat script times
the tiles' own netlists and parasitics in place of their views. The tile clock pins arrive at
261.7 to 278.2 ps at SS (the fifth round's clock report), so design review C3 stays open for
its 240 ps budget.

The six rounds in brief
-----------------------

The routed top's clock and timing are finished by six ECO rounds, each on the routed database of
the round before and its extracted parasitics. ``make top-eco`` balances the clock and routes the
whole top again. ``make top-eco2`` and ``make top-eco3`` balance once more, give only the nets they
change new guides and route every net again in detail on its kept guides, so that the wires that
each round measured stay. ``make top-eco4`` and ``make top-eco5`` make no clock edits. They repair
slew, setup and hold, copy a far clock gate enable driver next to its gate and put repeaters on
long two-pin wires. ``make top-eco6`` (``flow/obc_top/eco_last.tcl``) was added for the release
run (*Release 1.0*, section The run on 2026-12-26, a sixth ECO round). It buffers every load pin
over the data slew margin whatever its net's fanout, gives the earliest top registers that are not
port registers one delay cell a leaf net (those under the target - 28 ps) and moves the latest
(over the target + 48 ps) to an earlier net of their own unit. The two thresholds were chosen on
the release run's fifth-round database, read against the flat clock tree check's sink table, and
are not known to fit another database. After the sixth round the SRAMs' sinks begin at 387.5 ps at
SS, 1.0 ps after the earliest register, so moving the top's registers alone gains little more skew.

Each round is two stages. Its repair saves ``5_N_eco_unrouted.odb`` and its detailed route starts
from that database, so a stop in the route does not undo the repair. The final stage takes the
round that ``TOP_ECO`` names (6, the default, down to 1) or the route stage (``TOP_ECO=0``). The
misses that each round left came from wires whose routed delay no estimate in the round saw. Once
extracted parasitics are loaded, the resizer reads a net that it changes as a wire load model
(``EST-0027``), so a round's own slack before its route is not to be trusted.

The thread counts given in this record (8 and 12) are those the runs were started with. Until
commit 59eb07b the top's level setup (``flow/obc_top/setup.tcl``) set 4 threads over the
``-threads`` option, so every top session in this record ran at 4 threads.
