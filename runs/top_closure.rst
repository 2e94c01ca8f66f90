Closure flow for release 1.1
============================

Release 1.1 builds the same top as release 1.0 with a flow that closes in one pass: the clock
trunk is routed and fixed first (stage ``4_2_trunk``), the leaf trees are balanced and the
design repaired at global route on the trunk's extraction (``5_1_repair``), every other net is
routed once (``5_2_route``), and one ECO stage follows. The stages are reached with
``TOP_FLOW=1.1`` while release 1.0's flow stays the default. This record covers the trials that
shaped each stage, run on copies of release-1's tree stage database (``4_cts.odb``).

Global route repeats exactly (top-grt-repeat)
---------------------------------------------

The route stage of release 1.0 up to its saved ``5_1_grt`` (global route, repair and
incremental global route) was run twice side by side from release-1's ``4_cts.odb``, each at 4
threads. Both databases were byte-identical to each other and to release-1's own ``5_1_grt.odb``
(``cmp``), and both logs read::

    [INFO FLW-0070] global route: setup WNS -138.6 TNS -21233.9, hold WNS -50.1 TNS -4054.3 ps
    [INFO FLW-0070] global route, repaired: setup WNS -100.7 TNS -325.2, hold WNS -8.2 TNS -54.6 ps

So the top's flow up to detailed routing repeats on this machine. The detailed route itself was
not rerun here.

Trunk route (top-trunk-1 to top-trunk-4)
----------------------------------------

``flow/obc_top/trunk.tcl`` finds the trunk by structure: the nets from the ``clk`` port through
buffers down to the tiles' clock pins and the branch roots' inputs (22 nets and 26 cells on
this database, the tree stage's leaf split buffers in front of the tile pins included). Its
cells are set ``FIRM``. A global route gives the gcell grid (0.570 um square), every guide is
then dropped, and each trunk net gets guides of its own: vias from each pin up to M6, the
driver's row on M6 across every pin, and for a load off that row a column on M7. The detailed
router then routes the trunk alone, and each wire is written again with the ``FIXED`` type,
decoded and compared op by op. The router's patches cannot be read through the Tcl decoder, so
their offsets come from a DEF of the same database.

.. list-table::
   :header-rows: 1

   * - run
     - guides
     - result
   * - top-trunk-1
     - one gcell a pin on every layer, the M6 row and M7 columns one gcell wide, no via guides
     - 0 violations after six passes (426 after the first), 1,242 um of wire, 201 um of it on
       M2: three legs of the centre line ran on M2
   * - top-trunk-2
     - via guides from each pin up, as the global router writes them, the row and columns
       three gcells wide
     - 0 violations, the same 201 um on M2
   * - top-trunk-3
     - the M6 row 2.3 um either side of the driver
     - 0 violations; the stage's own check stopped it (``FLW-0147 trunk net
       clock_trunk_centre_net has 70.0 um of wire below M5``)
   * - top-trunk-4
     - the stacks above M3 as wide as the row
     - the same: 70.0 um below M5 on ``clock_trunk_centre_net``
   * - top-trunk-5
     - M2 to M4 blocked along each row, but for 1.5 um round every trunk pin
     - 0 violations after four passes (266 after the first); the centre net kept 6.4 um below
       M5, all of it pin access inside the clearances, and the check then allowed 5 um a net
   * - top-trunk-6
     - as top-trunk-5, the check at 3 um a pin; the trunk stage of run top-1.1-1
     - 0 violations after four passes, 1,241.5 um: M6 carries 97.9 to 134.2 um on each
       centre-line net, M7 42 to 69 um on each vertical one, and no net has more than 6.4 um
       below M5

The centre line lies on a pair of M6 supply straps (``VSS`` at 99.729 to 100.017 um and ``VDD``
at 100.113 to 100.401 um), and the three trunk buffers whose output pins sit at y = 100.2 um
are boxed in by them and by an M7 strap's via stack next to the centre buffer. Routed alone
(a trial with only ``clock_trunk_centre_net`` guided), the net went up to M6 east of its
driver and ran on M2 west of it, 65 um outside its guides: the router counts a via as dearer
than the same length of wire on a layer in the same direction, so M2 wins a tie with M6 when
the way up is crowded. The nets whose drivers sit half a micron off the line went up to M6.
Blocking M2 to M4 along the rows, but round the pins, settles it (top-trunk-5). The stage
stops when a trunk net has more wire below M5 than 3 um a pin.

The changed-net route (top-eco-route-1 to top-eco-route-3)
----------------------------------------------------------

Every release 1.0 route of only the changed nets met hundreds of thousands of violations in its
first pass (446,407 to 1,126,353), and every ECO round therefore routed every net again on kept
guides, about 1 h 45 min each. The cause was looked for on a copy of release-1's last ECO
database (``5_8_eco``) with a small scripted edit, the same in every trial: the 40 worst hold
endpoints on standard cells each get an ``HB1xp67``, and the drivers of the 20 worst setup
endpoints go one size up (60 cells, 142 changed nets), legalized alone, the changed nets' wires
taken out and given guides by a global route while every other net keeps its wires and its old
guides. Each trial ran on 8 threads.

The cause is the extraction at the start of each round. ``extract_parasitics`` writes every
net's wire again in path order and drops every patch that the router added for minimum area:
on ``5_8_eco``, 53,996 patches on 20,548 nets before it and none after, with segments and vias
unchanged. A route that keeps those wires cannot rip them up in its first passes and counts
each missing patch against them. The final stage already wrote its database and DEF ahead of
its extraction for the same reason, but the ECO rounds extracted in the session that then
routed. With the edit and the database the same, the extraction alone decides:

.. list-table::
   :header-rows: 1

   * - run
     - extraction
     - first pass
     - passes to 0
     - route time
     - kept nets routed again
   * - top-eco-route-1
     - in the routing session, as in release 1.0
     - 489,899 at 20%, 1,366,123 at its end; the router then found 4,368 kept nets with pins not
       reached and stopped
     - none
     - 16 min 34 s for the pass
     - not reached
   * - top-eco-route-2
     - in a session of its own
     - 460 (after a first try stopped with ``DRT-1231`` at a pin of ``scan_en_bin_net10483``)
     - 5 (460, 305, 298, 3, 0)
     - 2,424 s
     - 291 (140 clock, 151 signal)
   * - top-eco-route-3
     - in a session of its own, kept nets without their non-default rule
     - 173
     - 4 (173, 15, 12, 0)
     - 1,291 s, peak 21.8 GB
     - 3 of 33,799

Two smaller causes showed once the extraction was out. A kept wire keeps a zero extension where
an earlier route cut it at a worker's edge, and where such an end lies on a first-pass worker
edge (every 7 gcells) and on a pin, the near worker takes the pin in while all its access
points lie across the edge, and the route stops with ``DRT-1231``: such nets (2 on
``5_8_eco``) lose their wires too. Kept clock wires read back from the database have their pin
access checked against their rule's double spacing, which cost 288 markers and the rerouting
of 140 kept clock nets in top-eco-route-2, so kept nets route without their rule, and get it
back after the route. Their shapes do not change, since every rule of this design has default
widths, but the wires are written back without the rule's label. In top-eco-route-3, 33,618
kept nets have the same wire text as before, 178 clock nets the same segments, vias and patches,
and 3 signal nets were routed again, one of them in a short with a net that had lost its wire
for its cut end. The routed result of these trials had no sign-off DRC or timing check beyond
the router's own count.

The ECO stage of release 1.1 (``flow/obc_top/eco_fix.tcl``) takes all three: it reads the routed
stage's SPEF from ``flow/obc_top/extract.tcl``, run as a session of its own, takes the wires of
the kept nets with a cut end on a first-pass edge, and routes without the kept nets' rules. The
balance stage extracts the trunk the same way, since the first version extracted it in the
session that then saved it. ``ECO_ROUTE=guided`` keeps the route of every net on kept guides as
the fallback.

First whole run of the 1.1 stages (top-1.1-1)
---------------------------------------------

``make top-final TOP_FLOW=1.1 TOP_THREADS=8`` in the working build, whose tile and top stages
up to placement came from the release run: the top's placement stages ran again at 8 threads
(the level setup changed) and came out byte-identical to release-1's, and its tree stage gave
the same figures (tile pins 250.8 to 259.0 ps, top registers 423.6 to 519.7 ps at SS on
placement estimates). Three stops on the way were fixed before the stages below ran to their
end: a buffer inserted in incremental mode before the placer was set up stopped the session
with ``SIGFPE`` in ``dpl::Opendp::pointOffMacro`` (the balance now legalizes once first); a
unit moved onto a column node's net, whose fixed wire the incremental global route then took
out (trunk nets are no longer candidates); and ``repair_design`` stopped with ``EST-0104`` in
the session that had read the merged SPEF (the repair now runs in a session of its own).

The balance, on the merged SPEF at SS::

    [INFO FLW-0149] leaf wire fit on 6205 register pins: -0.01 ps + 0.308 ps/um + 0.0017 ps/um2
    [INFO FLW-0135] clock rules: step 27.9 ps (54 delay cells), move above 20.9 ps, reach 60 um, target 406.4 ps, registers within 368.9 to 443.9 ps, port registers within 35.0 ps
    [INFO FLW-0133] global route: 6189 top register clock pins, 383.8, 1% 387.3, median 423.2, 99% 505.8, max 533.9 ps
    [INFO FLW-0133] balance pass 1: 6189 top register clock pins, 344.8, 1% 376.4, median 427.7, 99% 442.0, max 452.2 ps
    [INFO FLW-0133] balance pass 2: 6189 top register clock pins, 373.8, 1% 377.7, median 427.5, 99% 438.6, max 442.6 ps
    [INFO FLW-0132] balance pass 2: tile pins at 210.0 to 220.4 ps.

The first pass splits 21 slow leaf nets and moves 39 units; the second moves 6 late leaf nets
and delays 13 early registers. Every top register then lies in the window, and the tile pins
arrive by 220.4 ps, inside the plan's 240 ps, but 10.4 ps apart against 10: the upper tiles'
pins share their split buffer with the column's branch root and come about 3 ps after the
lower ones, and column 1 comes last. The wire figure that the stage fits on its own leaf nets,
0.308 ps/um, is the one that release 1.0's rounds had taken as a constant.

The repair, on the global-route estimate with the trunk annotated (a new global route in its
own session)::

    [INFO FLW-0139] Trunk annotated on the estimate: tile pins within 0.0 ps of the merged SPEF.
    [INFO FLW-0070] global route, trunk annotated: setup WNS -200.9 TNS -17792.9, hold WNS -54.0 TNS -1422.3 ps
    [INFO RSZ-0038] Inserted 914 buffers in 490 nets.
    [INFO RSZ-0032] Inserted 2168 hold buffers.
    [INFO FLW-0070] repaired, trunk annotated: setup WNS -54.7 TNS -102.1, hold WNS 8.7 TNS 0.0 ps
    [INFO FLW-0070] repaired, trunk extracted: setup WNS -52.8 TNS -75.7, hold WNS 8.2 TNS 0.0 ps

Setup repair stopped at -54.7 ps (``RSZ-0062``). Hold repair ended at +22.0 ps as asked
(2,168 buffers), and the second slew and setup repair after it brought the worst hold back to
+8.7 ps. The 40% slew margin put 914 buffers on 490 nets, against 187 on 103 nets in
release-1's route stage with no margin.

The route of every net round the fixed trunk (``5_2_route``, 8 threads) met 19,619 violations
after its first pass, which took 26 min, against release-1's 29 min on 4 threads, and then
2,241, 1,317, 382, 267, 226, 185, 185, 175, 174, 93, 89, 84, 61 and 41 after the next fourteen
passes. From the seventh pass on, each pass works on a few tiles only and runs on one thread
for 4 to 6 minutes, so the route had taken about 1 h 40 min when this record was written, and
it had not yet ended. Release-1's route stage, with the trunk routed among the other nets,
met 12,556, 1,769, 1,429, 139, 1, 1 and 0 in seven passes. With the trunk fixed the first pass
leaves more and the late passes clear them slowly, since no pass may move a trunk wire. Which
nets the late passes work on was not read. The ECO stage, the
final stage and the sign-off of this run were not reached in this session.

The route ended with 0 violations after 22 passes (19,619, 2,241, 1,317, 382, 267, 226, 185, 185,
175, 174, 93, 89, 84, 61, 41, 40, 40, 185, 3, 1, 1, 0), 1 h 56 min on 8 threads, 9 h 26 min of
CPU time, and left every trunk wire as it was::

    [INFO FLW-0071] 0 antenna violations after detailed route
    [INFO FLW-0145] 22 trunk nets, 0 changed by the detailed route.

On the routed top's extraction, read by the ECO stage::

    [INFO FLW-0090] routed, extracted: setup WNS -48.5 TNS -141.1, hold WNS 3.0 TNS 0.0 ps
    [INFO FLW-0151] routed, extracted: tile pins at 214.9 to 227.5 ps.

.. list-table::
   :header-rows: 1

   * - tile clock pin, late at SS
     - u_tile0
     - u_tile1
     - u_tile2
     - u_tile3
     - u_tile4
     - u_tile5
     - u_tile6
     - u_tile7
   * - at the balance (merged SPEF)
     - 216.5
     - 213.4
     - 220.4
     - 217.5
     - 213.1
     - 210.1
     - 212.6
     - 210.0
   * - routed, extracted
     - 226.4
     - 222.7
     - 227.5
     - 223.7
     - 222.8
     - 219.4
     - 217.8
     - 214.9
   * - change (ps)
     - +9.9
     - +9.3
     - +7.1
     - +6.2
     - +9.7
     - +9.3
     - +5.2
     - +4.9

Every pin moved later, by 4.9 to 9.9 ps, although no trunk wire moved: the trunk was extracted
when it was the only routed net, so its SPEF has no coupling to the wires that the route later
laid beside it. That misses F5's 5 ps at six of the eight pins, and the pins end 12.6 ps apart
against 10. The trunk's extraction at the balance needs its neighbours, or the balance a
margin for them, derived from this run's change.

The ECO stage, before its route::

    [INFO FLW-0157] 16 pins over 280.0 ps: 0 group buffers and 48 repeaters added, 0 left.
    [INFO FLW-0090] repaired, before the route: setup WNS 5.5 TNS 0.0, hold WNS 8.6 TNS 0.0 ps
    [INFO FLW-0170] 2 weak rail bands, 115 cells moved off them.
    [INFO FLW-0159] ECO: 201 cells new, resized or moved; 398 nets changed (1 of them for a cut end on a first-pass edge), 338 of them lose their wires.

The 80 clock units (branch roots, clock gates and SRAM pins) against the balance, mean late
arrival at SS: -6.7 to +23.6 ps, median +6.6 ps, most of it the trunk's own change above. The
SRAMs moved by -3.5 to +18.0 ps, the most at ``u_bank0`` (+18.0) and the queue SRAM (+15.1),
whose taps hang from the west end's long wires.

The ECO stage (``5_3_fix``), which ran from 17:44 to 18:10 in all, routed only its 398 changed
nets: 2,251 violations after the first pass, then 130, 103, 4, 1, 1 and 0, in 19 min on 8
threads. On its own extraction, read in a session of its own after the route::

    [INFO FLW-0090] after the ECO, extracted: setup WNS 5.2 TNS 0.0, hold WNS 8.7 TNS 0.0 ps
    [INFO FLW-0161] after the ECO, extracted: 6189 top register clock pins, 371.5, 1% 376.3, median 433.5, 99% 449.9, max 457.7 ps
    [INFO FLW-0162] after the ECO, extracted: 0 pins over 280.0 ps of data slew.

So the run's one route and one ECO stage end with setup and hold met on the flow's extraction,
at +5.2 ps against the aim of +10 ps for setup. The final stage, the project's checks and the
sign-off of this run had not run when this record was written.

.. list-table::
   :header-rows: 1

   * - stage of top-1.1-1, 8 threads
     - wall time
   * - trunk (``4_2_trunk``)
     - about 10 min
   * - balance (``5_1_balanced``), two passes
     - about 15 min
   * - repair at global route (``5_1_repair``)
     - about 9 min
   * - detailed route (``5_2_route``)
     - about 2 h, 1 h 56 min of it in the router
   * - ECO stage (``5_3_fix``)
     - 26 min

The final stage took the ECO stage's database (``FLW-0080 extracted: setup WNS 5.2 TNS 0.0,
hold WNS 8.7 TNS 0.0 ps``, 33,921 cells, SLVT 5.7%). Sign-off then ran on it without ``drc``
and the RTL-level items (``signoff run signoff/obc_top.toml --only`` all the others, ``-j
10``), and did not sign it off::

    FAIL  parasitics   0 of 3 items passed, 74 s
            fail SS: 2 of 35278 loaded nets have no or partial parasitics (unrouted or open?): net7744, net16836
    FAIL  equiv        5 of 6 items passed, 142 s
            fail registers: 42 of 6374 registers' next states differ from the synthesised netlist: u_feeder0.tile_ray[0]_reg, u_feeder0.tile_ray[11]_reg, u_feeder0.tile_ray[16]_reg, u_feeder0.tile_ray[33]_reg, u_feeder0.tile_ray[36]_reg and 37 more
    FAIL  lvs          6 of 7 items passed, 208 s
            fail opens: 2 of 35438 nets open: net7744 (_32182_/B on M1 at 165.051 140.013 um does not reach place7745/Y), net16836 (_32182_/A on M1 at 164.997 139.983 um does not reach _32365_/A)
    FAIL  clocks       14 of 16 items passed, 234 s
            fail slew/func/TT: 132.45 ps (at most 60), issue_ray[49]_reg/CLK; 28 of 6374 pins over
    FAIL  ir           1 of 2 items passed, 301 s
            fail drop/VDD: 2.1263 % (at most 2), 14.9 mV at clock_leaf_split_buffer11437 (93.906, 53.19)
    FAIL  routing      5 of 6 items passed, 333 s
            fail opens: 2 of 35436 signal nets open: net7744 (_32182_/B on M1 at 165.051 140.013 um does not reach place7745/Y), net16836 (_32182_/A on M1 at 164.997 139.983 um does not reach _32365_/A)
    figures: ... cell_area_um2=5198.5 wire_length_um=5.5743e+05 ... setup_slack_ns=0.011658 hold_slack_ns=0.000748 ...
    SIGNOFF FAIL obc_top (not signed off): 15 passed; failed: equiv, rtl, routing, ir, lvs, parasitics, clocks; not run: bench, coverage, mutants, gatesim, frozen, antenna, drc, rebuilt, levels, goals, faults, record

Setup (+11.7 ps) and data slew pass; hold passes at +0.7 ps, under the aim of +5 ps. The misses,
as read from these lines and not yet traced further:

- Two nets are open at the M1 pins of one cell, ``_32182_``. The equivalence and RTL checks then
  see different next states at the 42 and 66 registers behind it, all ``u_feeder0``'s
  ``tile_ray`` copies and their neighbours. Which route left them open (the main route, or the
  ECO stage's changed-net route) was not looked up.
- Clock slew at TT reaches 132 ps on 28 pins, ``issue_ray`` registers among them: the balance
  moved single late registers to leaf nets up to 59 um away, and the ECO stage repairs no clock
  slew.
- The VDD drop of 2.13% sits at a trunk split buffer on the weak rail row above the lower
  tiles (y = 53.19 um). The trunk's cells are held in place from the trunk stage on, so the ECO
  stage's move off those rows skips them.

The causes of top-1.1-1's misses
--------------------------------

Each miss was traced on top-1.1-1's databases in the working build, with read-only OpenROAD
sessions on the stage databases.

- *Open nets.* In ``5_2_route.odb`` the AND gate ``_32182_`` had ``net7744`` on ``A`` and
  ``net16836`` on ``B``; in the ECO stage's database the two were the other way round.
  ``repair_timing`` had swapped the gate's commutative inputs in place, and the ECO stage took as
  changed only the nets of new, resized or moved cells, so both kept wires ended on the other
  pin. The ECO stage now compares every net's pins before and after its repairs and routes each
  net whose pins differ.
- *Equivalence and RTL checks.* Not the opens: the same 42 registers differ with the opens
  mended (top-1.1-1-eco-3 below). The clock pin of ``u_feeder0/tile_ray[0]_reg`` hangs below
  the feeder's clock gate in ``4_2_trunk.odb`` and on the ungated tree in ``5_1_balanced.odb``:
  the balance's late-leaf step moved leaf buffers below clock gates to nets of the ungated tree,
  which takes their registers out from under the gate. A gated leaf now moves only to a net below
  its own gate, and the balance and the ECO stage stop (``FLW-0187``) when any register's clock
  gate differs from the start of the stage. On top-1.1-1's databases that check reads::

    [INFO FLW-0186] probe: 42 of 6440 registers under another clock gate than before.
    [ERROR FLW-0187] probe: registers moved across clock gates: u_feeder0/tile_ray\[0\]_reg (u_feeder0/_503_ to none), ...

- *Clock slew.* The 11 ``issue_ray`` registers at 134 ps sit on one leaf net whose
  ``BUFx12f`` driver lies 26 to 29 um away (47 um for one) and puts out 12 ps. The net carries
  18.9 fF of wire: its route climbs 37 um north, past the farthest register, and back, and the
  wire adds 44 ps of delay and the slew. Slew set by the wire reads the same at SS and TT
  (134.1 and 132.5 ps). The ECO stage now repairs clock pins over 55 ps at SS.
- *Hold at sign-off.* The worst hold, +0.7 ps at FF, is an input path (``res_ready``). The
  input budgets count from the SDC's reference register, the one nearest the mean clock arrival
  over the loaded corners. The flow's sessions load SS and FF and take
  ``u_sort.error0_q_reg`` (256.4 ps early at FF); sign-off times FF alone and takes
  ``u_issue.leaf_q[15][14]_reg`` (248.4 ps), the register nearest the FF mean. The flow's
  8.7 ps is sign-off's 0.7 ps. The ECO stage now measures that offset and adds it to the hold
  margin of data inputs. A second cause: the ECO stage's hold cells passed the margin to
  ``find_timing_paths -slack_max`` already converted to seconds, which the command converts
  again, so only negative slack was found. Release 1.0's rounds share that; their call is left
  as it was, so that release 1.0 builds as released.
- *IR drop.* ``clock_leaf_split_buffer11437`` sits at y = 53.19 um, on the weak rail row above
  the lower tiles, and is a trunk cell, held in place from the trunk stage on. The trunk stage
  now moves its cells off those rows before it routes (``FLW-0171``: 3 trunk cells and 62 others
  on the next run).

ECO stage trials on top-1.1-1's route (top-1.1-1-eco-2, top-1.1-1-eco-3)
-------------------------------------------------------------------------

The ECO stage was run again on top-1.1-1's ``5_2_route.odb`` in a separate checkout, followed by
the final stage and the GDS, to judge its new steps without a new route of the whole top (6
threads, beside the next whole run).

top-1.1-1-eco-2 (pin-swap nets, clock slew, port registers, input hold margin)::

    [INFO FLW-0093] 7 clock leaf drivers over 55.0 ps of slew on extracted parasitics, 0 sized up, 7 split.
    [INFO FLW-0176] port register u_feeder3/tile_ray[117]_reg/CLK at 378.4 ps, 38.5 ps before the mean: 1 delay cells in front
    [INFO FLW-0183] input ports' hold margin 17.9 ps (reference 7.9 ps later at FF than sign-off's); setup reference 8.2 ps later at SS
    [INFO FLW-0090] repaired, before the route: setup WNS 5.5 TNS 0.0, hold WNS 8.6 TNS 0.0 ps
    [INFO FLW-0173] 2 nets of unchanged cells have other pins than before (pin swaps).
    [INFO FLW-0090] after the ECO, extracted: setup WNS -53.0 TNS -53.0, hold WNS 0.8 TNS 0.0 ps

The input hold cells found no endpoint (the unit error above). Setup fell from +5.5 ps before
the route to -53.0 ps after it, at the enable of the fill unit's clock gate ``_32510_``. The
path runs from ``fill_valid`` (x = 300 um) 130 um west to the AND gate ``_32182_`` beside its
other loads and 130 um back east to the gate. It read -48.5 ps on the routed extraction;
``repair_timing`` swapped the AND gate's inputs and resized 19 cells and read +5.5 ps, but the
swapped pins' nets kept their extracted parasitics under the old pin names, so the gain was not
real. Release 1.0 had met the same path in its third round and copied the AND gate next to the
clock gate (``eco_enable_copy_1``). That step now runs at repair and in the ECO stage, and the
ECO stage's setup repair swaps no pins.

top-1.1-1-eco-3 (with those changes)::

    [INFO FLW-0110] enable _32510_/ENA: driver _32182_ 150.6 um away, copied as eco_enable_copy_1 with A=net7744, B=net2627.
    [INFO FLW-0090] enable drivers copied: setup WNS -14.5 TNS -92.6, hold WNS 3.0 TNS 0.0 ps
    [INFO FLW-0104] 70 hold cells added, 0 endpoints left for setup.
    [INFO FLW-0090] repaired, before the route: setup WNS 15.2 TNS 0.0, hold WNS 11.1 TNS 0.0 ps
    [INFO FLW-0173] 1 nets of unchanged cells have other pins than before (pin swaps).
    [INFO FLW-0159] ECO: 303 cells new, resized or moved; 588 nets changed (1 of them for a cut end on a first-pass edge), 436 of them lose their wires.
    [INFO FLW-0090] after the ECO, extracted: setup WNS 16.9 TNS 0.0, hold WNS 0.8 TNS 0.0 ps

The one net of unchanged cells is the clock gate's old enable net, which lost its load to the
copy. The changed-net route took 8 passes (2,918 violations after the first, 0 after the last),
29 min on 6 threads; the stage took 36 min. Sign-off without ``drc`` and the RTL-level items,
on that database::

    FAIL  equiv        5 of 6 items passed, 129 s
            fail registers: 42 of 6374 registers' next states differ from the synthesised netlist: u_feeder0.tile_ray[0]_reg, ...
    FAIL  rtl          5 of 6 items passed, 308 s
    FAIL  ir           1 of 2 items passed, 352 s
            fail drop/VDD: 2.1237 % (at most 2), 14.9 mV at clock_leaf_split_buffer11437 (93.906, 53.19)
    figures: ... setup_slack_ns=0.016911 hold_slack_ns=0.000196 ...
    SIGNOFF FAIL obc_top (not signed off): 19 passed; failed: equiv, rtl, ir; not applicable: antenna; not run: bench, coverage, mutants, gatesim, frozen, drc, rebuilt, levels, goals, faults, record

Routing, LVS, parasitics and clocks now pass: no open net, clock slew within 60 ps at TT. The
equivalence and RTL misses are the balance's, and the drop is the trunk cell's; both come from
stages before this route and are fixed for the next whole run. Setup is +16.9 ps. Hold is
+0.2 ps: the worst is the scan path from ``issue_ray[40]_reg`` to ``issue_ray[45]_reg``'s
``SI`` at FF, where the launch register now hangs on one of the split leaf nets (251.0 ps) and
the capture register does not (296.9 ps). The hold repair before the route reads the split nets
without wires; that gap is open.

Balance without crossing clock gates (top-1.1-balance-2 to top-1.1-balance-6)
------------------------------------------------------------------------------

With the gate rule, the balance was run alone, in a separate checkout and build folder, on the
trunk stage's database of the second whole run (top-1.1-2, below), 4 threads each, about 10 min
each. Top register clock pins at SS on the merged SPEF after the second pass (target 408.1 ps,
window 370.6 to 445.6 ps)::

    balance-2  gated leaves moved to nets below their own gate   376.0, 1% 381.2, median 423.7, 99% 482.2, max 487.5 ps
    balance-3  gated leaves left in place                         376.3, 1% 381.2, median 421.7, 99% 448.7, max 465.5 ps
    balance-4  as 3, the units moved in both passes               384.4, 1% 388.1, median 415.4, 99% 457.6, max 476.7 ps
    balance-5  as 3, clock slew repaired in each pass             376.3, 1% 381.2, median 421.7, 99% 448.7, max 465.5 ps
    balance-6  as 5, the early end follows the late end           377.6, 1% 389.9, median 421.7, 99% 448.7, max 465.5 ps

Each of them reads ``FLW-0186 balance: 0 of 6440 registers under another clock gate than
before``. Moved within their own gate (2), late leaves hang long wires on the gate's few nets
and slow its whole subtree. Left in place (3), whole gated units stay 38 to 40 ps late: the unit
step finds no earlier net of the ungated tree within 60 um for the gates ``_32482_`` (121
registers late), ``_32508_`` (100), ``_32490_`` (95), ``_32488_`` (85) and others. Moving the
units again in the second pass (4) spread the late end further, and the second pass's slew
repair (5) found nothing. In 6, the early registers follow the late end: under 390.5 ps
(``FLW-0188``, the latest at 465.5 ps less the skew aim of 85 ps less both 5 ps guards), 411
registers on 44 leaf nets take a delay cell. The flow keeps 6. The late gated units are open:
the balance's top registers spread over 87.9 ps at global route against 68.8 ps on top-1.1-1,
whose balance reached them only by taking registers out from under their gates.

Second whole run (top-1.1-2)
----------------------------

``make top-final TOP_FLOW=1.1 TOP_THREADS=8`` in the working build from top-1.1-1's tree stage,
started at commit 43ad252 (trunk cells off the weak rows, the ECO stage's pin-swap nets, clock
slew, port registers and input hold margin, and the last hold pass at repair). The ECO stage
began after the route and read the ECO stage script as it stood then: with the hold-cell unit
fix, the enable-driver copies, no pin swaps and the clock-gate check, and with the port limit
still at 37 ps. The balance still moved gated leaves out from under their gates; its fix came
during the route.

.. list-table::
   :header-rows: 1

   * - stage of top-1.1-2, 8 threads
     - wall time (database times)
   * - trunk (``4_2_trunk``)
     - 7 min
   * - balance (``5_1_balanced``)
     - 4 min
   * - repair at global route (``5_1_repair``)
     - 8 min
   * - detailed route (``5_2_route``)
     - 1 h 49 min (22 passes; 18,235 violations after the first)
   * - ECO stage (``5_3_fix``)
     - 23 min (5 passes of the changed nets; 2,489 violations after the first)
   * - final stage and GDS
     - 2 min

The tool's lines::

    [INFO FLW-0171] 2 weak rail bands: 65 cells moved off them, 3 of them on the trunk (clock_leaf_split_buffer11441, clock_leaf_split_buffer11439, clock_leaf_split_buffer11437).
    [INFO FLW-0133] balance pass 2: 6189 top register clock pins, 376.0, 1% 381.2, median 418.9, 99% 449.0, max 451.3 ps
    [INFO FLW-0070] repaired, last hold pass: setup WNS -28.2 TNS -28.2, hold WNS 22.0 TNS 0.0 ps
    [INFO FLW-0070] repaired, trunk annotated: setup WNS -80.5 TNS -125.2, hold WNS 3.6 TNS 0.0 ps
    [INFO FLW-0145] 22 trunk nets, 0 changed by the detailed route.
    [INFO FLW-0090] routed, extracted: setup WNS -57.1 TNS -259.6, hold WNS 4.9 TNS 0.0 ps
    [INFO FLW-0151] routed, extracted: tile pins at 216.8 to 232.3 ps.
    [INFO FLW-0152] routed, extracted: 6189 top register clock pins, 372.6, 1% 376.8, median 428.1, 99% 459.4, max 474.2 ps
    [INFO FLW-0093] 10 clock leaf drivers over 55.0 ps of slew on extracted parasitics, 0 sized up, 10 split.
    [INFO FLW-0186] ECO clock repair: 0 of 6440 registers under another clock gate than before.
    [INFO FLW-0110] enable _32510_/ENA: driver _32182_ 150.6 um away, copied as eco_enable_copy_1 with A=net7744, B=net2627.
    [INFO FLW-0183] input ports' hold margin 12.0 ps (reference 2.0 ps later at FF than sign-off's); setup reference 2.7 ps later at SS
    [INFO FLW-0090] repaired, before the route: setup WNS 15.1 TNS 0.0, hold WNS 10.1 TNS 0.0 ps
    [INFO FLW-0090] after the ECO, extracted: setup WNS 15.7 TNS 0.0, hold WNS 11.5 TNS 0.0 ps
    [INFO FLW-0033] 34289 cells: LVT 33.0% RVT 61.4% SLVT 5.6%

The last hold pass at repair reached 22.0 ps, but the legalization and the end of the
incremental global route after it took hold to 3.6 ps and setup to -80.5 ps: the margin is not
kept through them. Sign-off without ``drc`` and the RTL-level items::

    FAIL  equiv        5 of 6 items passed, 148 s
            fail registers: 466 of 6374 registers' next states differ from the synthesised netlist: issue_ray[125]_reg, ...
    FAIL  clocks       15 of 16 items passed, 350 s
            fail port_skew/func/SS/clk: 0.045696 ns (at most 0.04445), u_feeder3/tile_ray[117]_reg/CLK at 0.3538, mean 0.3995; 1 of 496 port registers over
    ERROR power        0 of 1 items passed, 168 s
            error run: the workload test=workload fails on the final netlist: BENCH FAIL requests.hex line 1 accepted at cycle 2506: ...
    ERROR ir           0 of 1 items passed, 168 s
    figures: ... cell_area_um2=5238.1 wire_length_um=5.5846e+05 ... setup_slack_ns=0.015734 hold_slack_ns=0.011799 ...
    SIGNOFF FAIL obc_top (not signed off): 17 passed; failed: equiv, rtl, power, ir, clocks; not applicable: antenna; not run: bench, coverage, mutants, gatesim, frozen, drc, rebuilt, levels, goals, faults, record

Setup +15.7 ps and hold +11.8 ps at FF meet their aims; clock slew is 48.4 ps at TT; routing,
LVS and parasitics pass. The balance's gate crossing took 466 registers out from under their
gates this time, so the workload fails on the netlist, and power and IR drop could not be
judged. Sign-off's clock figures: skew 96.0 ps over every ``clk`` sink (aim 85, limit 100),
insertion 399.5 ps. The port-register miss is the register that top-1.1-1 also had earliest:
the ECO stage read it 36.5 ps before the mean in its own terms (within its 37 ps), sign-off
45.7 ps. The ECO stage's port limit is now 27 ps. The tile pins spread 15.5 ps after the route,
against 10.5 ps at the balance.

Sign-off's ``drc`` alone on the same databases (``--only drc -j 6``, 18 min)::

    PASS  drc          3 of 3 items passed, 1087 s
            note: the deck ran on 240 of the die's 1197 windows; --seed draws others
            note: 105376 markers lie in 19 rules that stock blocks break too, and are not judged

So the route round the fixed trunk, with the ECO stage's changed-net route on it, passes the
deck on the windows it read.

The project's flat clock check (``make check-clock-tree``, SS, on the same databases)::

    info  sram        9 sinks, 319.1 to 389.4 ps
    info  top      6189 sinks, 337.6 to 453.0 ps
    info  u_tile0  2384 sinks, 385.6 to 435.5 ps
    ...
    info  u_tile7  2384 sinks, 371.8 to 420.8 ps
    pass  SS insertion delay 453.0 ps (u_resbuf.entry_q[0][171]_reg/CLK), limit 595 ps
    FAIL  SS skew 133.9 ps (u_bank6.u_macro/clk at 319.1 ps), limit 100 ps

The earliest sink is an SRAM. The balance's unit step moved ``u_bank4`` (431.4 ps for its
target of 386.1 ps) and ``u_bank6`` (455.4 ps) 73.8 and 67.5 um to earlier nets behind feed
buffers; the estimate of such a move was about 40 ps late, and the SRAMs came 38 to 40 ps early
(346.6 to 348.3 ps in the balance's terms), with no later step to measure them again. The ECO
stage now puts delay cells in front of an SRAM more than half a step before its target.

The ECO stage's early registers (top-1.1-2-eco-2)
-------------------------------------------------

The ECO stage with the early-register step and the 27 ps port limit, run on top-1.1-2's route in
a separate build folder up to its route (``ECO_STOP=before_route``, 4 threads)::

    [INFO FLW-0189] latest top register at 474.2 ps after the route: early registers under 399.2 ps get a delay cell
    [INFO FLW-0143] Early registers of clk: 334 under 399.173492 ps, on 48 leaf nets.
    [INFO FLW-0176] port register u_feeder3/tile_ray[117]_reg/CLK at 377.8 ps, 38.7 ps before the mean: 1 delay cells in front
    [INFO FLW-0177] Port registers of clk: 1 delayed, 22 left beyond 27.0 ps of their mean.
    [INFO FLW-0186] ECO clock repair: 0 of 6440 registers under another clock gate than before.
    [INFO FLW-0090] repaired, before the route: setup WNS 15.1 TNS 0.0, hold WNS 10.1 TNS 0.0 ps
    [INFO FLW-0190] before the route, new wires unrouted: 6189 top register clock pins, 396.2, 1% 398.4, median 425.9, 99% 459.4, max 474.2 ps

The top registers' spread falls from 101.6 to 78.0 ps at SS before the route; the 22 port
registers left lie 32.6 to 35.9 ps after their mean in the flow's terms, inside sign-off's
44.45 ps. Run again with the SRAM step (the other lines unchanged)::

    [INFO FLW-0191] SRAM clock u_bank6.u_macro/clk at 347.3 ps for 395.1: 2 delay cells in front of clock_tap_buffer11465
    [INFO FLW-0192] target 417.1 ps: 5 SRAM clocks delayed

The route of these changes was not run here.

The tile pins after the route (top-1.1-2)
-----------------------------------------

Each trunk net's total capacitance in the trunk stage's extraction (``5_1_trunk.spef``) against
the final stage's (``6_final.spef``) of top-1.1-2, read by a short script on the two files: 143.0
fF before, 175.9 fF after (+23%), almost all of it on the centre line's M6 runs::

    clock_trunk_half_0_net     17.38  27.90  +10.52 fF   (west half: tiles 0 to 3 and the west branch)
    clock_trunk_west_1_net     10.06  16.26   +6.21
    clock_trunk_half_1_net     16.10  20.80   +4.70      (east half: tiles 4 to 7)
    clock_trunk_centre_net     16.34  19.36   +3.01
    every other trunk net      under +1.6 fF each

The west half gains twice the east half's. The tile pins moved by +9.5 to +11.3 ps (tiles 0 to
5) and +5.1 to +5.3 ps (tiles 6 and 7), so the nets above each tile explain the shifts only in
part: tiles 4 and 5, on the east half, moved as much as the west ones, and which column nets and
split nets add the rest was not read. The balance reads the trunk alone, so it sees none of this. Keeping other nets a track or more away from the trunk's M6 and M7 runs through the
main route would cut that coupling; it has not been tried.

Third whole run (top-1.1-3)
---------------------------

The balance of top-1.1-balance-6 (gate rule, early end following the late end), then repair at
global route with the enable-driver copy and the last hold pass, and the route, in the separate
checkout and build folder on top-1.1-2's trunk stage (repair 4 threads, 30 min beside other
runs; route 8 threads)::

    [INFO FLW-0185] 1 enable drivers copied beside their clock gates.
    [INFO FLW-0070] repaired, last hold pass: setup WNS 0.1 TNS 0.0, hold WNS 22.0 TNS 0.0 ps
    [INFO FLW-0070] repaired, trunk annotated: setup WNS -5.8 TNS -17.2, hold WNS 19.3 TNS 0.0 ps
    [INFO FLW-0070] repaired, trunk extracted: setup WNS 4.9 TNS 0.0, hold WNS 18.1 TNS 0.0 ps
    [INFO FLW-0133] repaired: 6189 top register clock pins, 376.5, 1% 386.2, median 428.0, 99% 457.9, max 467.6 ps

With the enable driver copied before the route, repair ends at -5.8 ps of setup and +19.3 ps of
hold on the estimate, against -80.5 and +3.6 ps on top-1.1-2. The route ended with 0
violations after 20 passes (17,779 after the first), 2 h 07 min on 8 threads beside other runs,
every trunk wire unchanged. The ECO stage, on the routed extraction::

    [INFO FLW-0090] routed, extracted: setup WNS -25.9 TNS -253.4, hold WNS 1.9 TNS 0.0 ps
    [INFO FLW-0151] routed, extracted: tile pins at 218.5 to 229.2 ps.
    [INFO FLW-0152] routed, extracted: 6189 top register clock pins, 376.2, 1% 394.6, median 432.2, 99% 459.1, max 470.6 ps
    [INFO FLW-0093] 13 clock leaf drivers over 55.0 ps of slew on extracted parasitics, 0 sized up, 12 split.
    [INFO FLW-0178] clock slew repaired: worst clock pin 63.4 ps at _32514_/CLK, the new nets not yet routed
    [INFO FLW-0143] Early registers of clk: 68 under 395.615448 ps, on 11 leaf nets.
    [INFO FLW-0192] target 416.3 ps: 5 SRAM clocks delayed
    [INFO FLW-0177] Port registers of clk: 1 delayed, 31 left beyond 27.0 ps of their mean.
    [INFO FLW-0186] ECO clock repair: 0 of 6440 registers under another clock gate than before.
    [INFO FLW-0183] input ports' hold margin 25.3 ps (reference 15.3 ps later at FF than sign-off's); setup reference 12.3 ps later at SS

The tile pins spread 10.7 ps after this route (15.5 ps on top-1.1-2, on the same trunk). One
clock leaf driver stays over 55 ps: it drives a single clock gate's pin, and the split step
needs two loads; a long two-pin clock net needs a repeater instead. The flow's input reference
register lay 15.3 ps from sign-off's at FF this time. Before its route the ECO stage read::

    [INFO FLW-0090] repaired, before the route: setup WNS 16.8 TNS 0.0, hold WNS 10.0 TNS 0.0 ps
    [INFO FLW-0159] ECO: 262 cells new, resized or moved; 494 nets changed (4 of them for a cut end on a first-pass edge), 376 of them lose their wires.

Its route had 2,882 violations after the first pass when the run stopped. The ECO stage was
started again from the saved ``5_2_route.odb`` (8 threads), and every line above came out the
same. Its route of the changed nets ended with 0 violations after seven passes (2,882, 133, 67,
8, 6, 6, 0), 25 min of detailed route; the whole stage took 31 min. On its own extraction after
the route::

    [INFO FLW-0090] after the ECO, extracted: setup WNS 16.8 TNS 0.0, hold WNS -2.0 TNS -2.0 ps
    [INFO FLW-0161] after the ECO, extracted: 6189 top register clock pins, 395.1, 1% 399.0, median 434.5, 99% 461.6, max 471.4 ps
    [INFO FLW-0162] after the ECO, extracted: 2 pins over 280.0 ps of data slew.

Sign-off of its final stage, without the RTL-level checks and ``drc`` (``--only``, 6 min)::

    FAIL  slack        40 of 42 items passed, 97 s
            fail hold/func/FF: -0.001998 ns (at least 0), issue_ray[94]_reg/QN to u_feeder0/tile_ray[94]_reg/D; 1 of 16195 endpoints miss, by 0.001998 ns in all
            fail hold/shift/FF: -0.001998 ns (at least 0), issue_ray[94]_reg/QN to u_feeder0/tile_ray[94]_reg/D; 1 of 16193 endpoints miss, by 0.001998 ns in all
    SIGNOFF FAIL obc_top (not signed off): 21 passed; failed: slack; not applicable: antenna; not run: bench, coverage, mutants, gatesim, frozen, drc, rebuilt, levels, goals, faults, record

Every other check that ran passed, among them ``equiv`` and ``rtl`` (the gate rule holds),
``power`` and ``ir`` (VDD 1.304%, VSS 1.887% at a west clock buffer), ``routing``, ``lvs`` and
``clocks``: port registers 30.5, 24.5 and 21.2 ps about their mean at SS, TT and FF (limit
44.45), clock slew 48.8 ps at TT. Setup +16.8 ps at SS.

*The hold miss.* The four worst hold endpoints at FF were all sinks below clock cells that the
ECO stage itself added: ``u_feeder0/tile_ray[94]_reg`` behind a split buffer
(``clock_eco_split_buffer19182``, 27.9 ps of delay on 8.9 fF after the route) at -2.0 ps,
``u_bank5`` behind an SRAM delay cell at +6.7 ps, and ``u_feeder3/recv_entry[5]_reg`` and
``u_feeder2/tile_ray[59]_reg`` behind early-register delay cells at +7.1 and +8.1 ps. The new
clock nets have no wires until the stage's route, so before it their sinks' capture arrival
reads early, and hold into them reads too well: the stage read +10.0 ps for the whole design
before its route. top-1.1-1-eco-3 lost 10.9 ps the same way. Fix (``FLW-0193``, ``FLW-0194``):
after its clock steps the ECO stage walks down from every cell that it added through buffers
and clock gates to the sinks, and paths into their data pins keep a hold margin of 25 ps
(10 ps and 15 ps for the new wires) in the hold-cell step. Tried on top-1.1-3's route as
top-1.1-3-eco-2 below.

The ECO stage with the hold rule on top-1.1-3's route (top-1.1-3-eco-2)
-------------------------------------------------------------------------

The ECO stage of commit 428298e run again on top-1.1-3's saved ``5_2_route.odb`` (6 threads,
separate build folder), then the final stage and GDS. Its clock steps came out as before, and
the new rule read::

    [INFO FLW-0193] 271 sinks below this stage's new clock cells, 1488 data pins.
    [INFO FLW-0194] hold into a sink below a new clock cell: issue_ray[45]_reg/SI at 12.8 ps
    [INFO FLW-0194] hold into a sink below a new clock cell: u_feeder3/recv_entry[5]_reg/SI at 13.4 ps
    [INFO FLW-0194] hold into a sink below a new clock cell: issue_ray[63]_reg/SI at 13.9 ps
    [INFO FLW-0194] hold into a sink below a new clock cell: u_feeder2/tile_ray[59]_reg/SI at 15.1 ps
    [INFO FLW-0194] hold into a sink below a new clock cell: u_bank5.u_macro/wd_in[106] at 16.3 ps
    [INFO FLW-0104] 49 hold cells added, 0 endpoints left for setup.
    [INFO FLW-0090] repaired, before the route: setup WNS 16.8 TNS 0.0, hold WNS 10.0 TNS 0.0 ps
    [INFO FLW-0090] after the ECO, extracted: setup WNS 16.8 TNS 0.0, hold WNS 7.9 TNS 0.0 ps
    [INFO FLW-0161] after the ECO, extracted: 6189 top register clock pins, 397.1, 1% 399.7, median 435.1, 99% 462.1, max 471.9 ps

``u_feeder0/tile_ray[94]_reg/D``, which missed by 2.0 ps on top-1.1-3, is not among the five
worst before the route, so it read more than 16.3 ps there and lost more than 18 ps to the
route; the 25 ps margin put a hold cell on it all the same. The route of the changed nets ended
with 0 violations (25 min 51 s of detailed route). Sign-off without the RTL-level checks and
``drc`` (``--only``)::

    SIGNOFF PARTIAL obc_top (not signed off): 22 passed; not applicable: antenna; not run: bench, coverage, mutants, gatesim, frozen, drc, rebuilt, levels, goals, faults, record

with setup +16.8 ps at SS (``u_sort.key1_q[147]_reg`` to ``u_sort.key2_q[148]_reg``), hold
+7.9 ps at FF and +25.7 ps at SS in both modes, data slew 0.272 ns at SS, port registers
30.5, 24.5 and 21.3 ps about their mean at SS, TT and FF, clock slew 48.8 ps at TT, drop
1.306% (VDD) and 1.887% (VSS, at a clock buffer of the west branch), cell area 5,227.1 um2,
wire length 556,700 um. ``make check-clock-tree``::

    pass  SS insertion delay 449.3 ps (u_issue.leaf_q[15][8]_reg/CLK), limit 595 ps
    pass  SS skew 96.4 ps (u_bank2.u_macro/clk at 352.9 ps), limit 100 ps
    pass  TT skew 78.2 ps (u_bank2.u_macro/clk at 274.5 ps), limit 100 ps
    pass  FF skew 69.4 ps (u_bank2.u_macro/clk at 232.8 ps), limit 100 ps

The skew misses its aim of 85 ps at SS. The check takes each sink's early arrival for the
earliest and its late arrival for the latest, without the SDC's derates, and the two differ by
about 5% at SS (u_bank2: 352.5 and 364.3 ps; the latest top register 428.0 and 448.9 ps). The
ECO stage measures every register by its late arrival with the SDC's late derate, and its
early-register floor (the routed late end less 75 ps) does not count that difference: 75 ps
of late arrivals there is about 90 ps in the check's terms. The earliest sinks are four
SRAMs (u_bank0, 2, 3 and 7 at 352.5 to 355.1 ps early), which the SRAM step leaves within
half a step under their target. Open; not changed in this run.

The whole sign-off of top-1.1-3-eco-2
-------------------------------------

On the same databases, in the same checkout, ``signoff run signoff/obc_tile.toml`` and then
``signoff run signoff/obc_top.toml --record`` (2 cores each, beside another run's route; the
tile is release 1.0's, byte for byte)::

    SIGNOFF PASS obc_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS obc_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

``record`` wrote the top's figures to ``runs/signoff.csv`` (not compared in a recording run):
cell area 5,030.93 to 5,227.08 um2 (+3.9%, past the record's 2%, so the file is renewed),
power 146.499 to 146.397 mW, wire length 561,859 to 556,701 um, setup slack 13.361 to
16.769 ps, hold slack 8.492 to 7.886 ps. The top's ``drc`` ran its 240 of 1,197 windows with
no judged marker, ``mutants`` caught 28 of 30 (all) and 18 of 20 (control) with the four known
survivors, and the benches and gate-level simulations passed on the final netlist. The power
check counts each tile with its own run's 10.03 mW; run with ``--only``, without the tile's
run, it read 66.1 mW.

The project's own checks that read the final databases (separate checkout)::

    PASS check-flat-timing: func setup SS +11.8 ps, hold SS +26.0 ps, hold FF +3.4 ps; shift hold SS +26.0 ps, FF +3.4 ps
    PASS check-idle-power: idle standard-cell power 5.145 mW, 3.4% of full load 150.921 mW at TT, limit 15.0%
    PASS check-slvt: tile 24.6%, top's own cells 5.7% (1936 of 34186 cells), block 22.0%
    PASS check-slots: 707 slotted registers, 0 beyond 1.0 um of their slots
    PASS check-floorplan: tile starting utilization 59.1%, channels 9.29 to 9.72 um

Scan shift, hand-off and reports were not run on these databases, since their make targets
would rebuild stages in that checkout. This is the first database of the 1.1 flow at SIGNOFF
PASS on both levels; it is not a release run.
