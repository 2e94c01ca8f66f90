Release 1.2: port defects and shift constraints
===============================================

Release 1.2 mends three RTL defects seen at the ports of ``obc_top`` and the ``shift`` SDCs of
both levels, and lays both levels out again with the 1.1 closure flow. Each defect has a check in
the top bench that fails on the RTL before the mend (commit 4900099) and passes after it.

Fill rate
---------

``obc_fill`` kept a fill in its one register until the bank write, two edges after the
handshake, because that register also drove the banks' write data. ``fill_ready`` was
``!valid_q || write_q``, so the port took one fill every second cycle: 32 fills took 64 cycles
with no leaf reading the banks. The record now moves to a write register with ``fill_go``, the
fill register is free at that edge, and ``fill_ready`` is ``!valid_q || fill_go``. The write
timing, and with it the ordering rules and the two-edge loss window of a core reset, are those
of before, since ``fill_go`` rises in the same cycle as before for the first fill and only
earlier for the ones behind it.

The run ``fill_race`` now starts with two bursts of 32 fills on an idle block and requires
``fill_ready`` at every edge. On the old RTL::

    BENCH FAIL fill_ready low at fill 2 of 32 with no leaf reading the banks (test fill_race, clk cycle 41, time 36894)

Snapshot at the end of a core reset
-----------------------------------

In reset ``ack_q`` loaded ``!snap_req``. When the synchronized request changed at the edge that
ends the core reset, ``ack_q`` took the new value, so request and acknowledge were equal from
then on and no capture fired, while the ready level rose two cycles after the reset anyway. The
APB side then copied the snapshot register from before the reset (or, at power-up, a register
never written) and set ``SNAP.valid``. A core reset now also arms a capture for the first cycle
after it, which serves every request pending at the release, and the ready level rises one
cycle after that capture.

``reset_core`` writes ``SNAP`` so that the write completes 0.3 to 1.7 ``clk`` cycles after a
25-cycle ``rst_n`` pulse, in steps of 0.1 cycle, and at six points around the release of both
resets. On the old RTL 9 of the 15 offsets and 2 of the 6 points returned the capture from before
the reset. The first failure::

    BENCH FAIL SNAP written 355 ps after rst_n rose: REQ_COUNT reads 49, never held by the core (window 0..2, no reset) (test reset_core, clk cycle 2892, time 2571360)

APB response after an APB reset
-------------------------------

``obc_apb_regs`` registered ``prdata_q`` and ``pslverr_q`` only in the setup phase, and the
reset cleared ``pslverr_q``. An access whose access phase the reset extended (``pready`` low)
completed with read data from before or during the reset and without its error flag. Both are
now registered again at every edge while an access phase waits in reset, and the reset clears
``pslverr_q`` only when no access is pending.

``reset_apb`` holds six accesses through a 4-cycle APB reset at four timings each. On the old RTL
21 of the 24 failed (``SNAP`` read 0x2, ``REQ_COUNT`` the copy from before the reset, ``CTRL``
0x2, writes to read-only or unmapped addresses without ``pslverr``). The first failure::

    BENCH FAIL read of 0xADC held over an APB reset (setup in cycle 0): pslverr 0, prdata 00000000 (test reset_apb, clk cycle 4477, time 3980224)

With the three checks the top bench passes 16 of 16 runs on the new RTL, mutants 28 of 30 and 18
of 20 control mutants caught, coverage 576 of 576 lines and 299 of 299 branches
(``signoff run --only lock,design,bench,mutants,coverage``). The RTL runs take 34.4 s together,
against the limit of 40 s, on a loaded machine.

Shift constraints
-----------------

Both ``shift`` SDCs held ``scan_en`` at 1 with ``set_case_analysis`` on the port. Every clock
gate takes ``scan_en`` on its SE pin, and OpenSTA passes no clock edge through an ICG whose SE
pin is a constant 1, so in OpenSTA every register behind a gate was unclocked in ``shift``. The
constant now goes on the scan flops' SE pins, the port gets the shift budget of the other test
ports, and the clock gates' SE pins are timed as clock gating checks. The hand-off check now
counts unconstrained endpoints in ``shift`` too, and the flat-timing script's own work-round is
gone.

Read in OpenROAD on the placed tile of this run (``3_1_place_gp.odb``, SS), ``check_setup
-unconstrained_endpoints`` found 4,534 unconstrained endpoints with the old SDC and none with the
new one. ``signoff`` times the registers behind the gates itself, so its ``shift`` figures on the
routed tile are the same with either SDC (``--only timing``, both runs): hold +28.8 ps at SS and
+6.1 ps at FF, setup +7.03 ns at SS with the new SDC (the clock gate's SE pin from ``scan_en``)
and +7.33 ns with the old one, 0 unconstrained endpoints in both.

Layout
------

The tile's RTL is unchanged. Built from an empty build folder (tile-1.2, ``make tile-views``, 8
threads), it gave release 1.0's tile again: sign-off ``--only timing`` read setup +11.85 ps at SS
and hold +6.1 ps at FF, the figures of ``runs/signoff.csv``.

The first top run (top-1.2-1, ``make signoff`` from there) ended its repair at global route with::

    [INFO FLW-0185] 0 enable drivers copied beside their clock gates.
    [INFO FLW-0070] repaired, trunk extracted: setup WNS -80.1 TNS -109.2, hold WNS 11.7 TNS 0.0 ps

The worst endpoint was the enable of the fill register's clock gate (``_32710_/ENA``, 139
sinks), from ``fill_valid`` through the AND gate of ``fill_accept``, which stands 150 um west of
the gate beside its other loads. This is the case that the enable-driver copy serves, but
``repair_design`` had put two buffers on the enable's wire, so the enable net had one load and
the copy rule passed it by. The rule now walks back through buffers to the driving gate and takes
out the buffers that drive nothing afterwards. The run was stopped at the start of its detailed
route and started again from the repair stage (top-1.2-2)::

    [INFO FLW-0110] enable _32710_/ENA: driver _32389_ 153.8 um away behind 2 buffers, copied as eco_enable_copy_1 with A=net2580, B=net9592, C=net8097, wire16239 taken out.
    [INFO FLW-0185] 1 enable drivers copied beside their clock gates.
    [INFO FLW-0070] repaired, last hold pass: setup WNS 0.1 TNS 0.0, hold WNS 22.0 TNS 0.0 ps
    [INFO FLW-0070] repaired, trunk annotated: setup WNS -28.6 TNS -78.5, hold WNS 12.8 TNS 0.0 ps
    [INFO FLW-0070] repaired, trunk extracted: setup WNS -19.6 TNS -24.5, hold WNS 11.7 TNS 0.0 ps

On a placement estimate of the same database the worst endpoints were ``leaf_enable[6]_reg/D``
(-30.0 ps, from a tile's ``out_valid`` through the issue logic) and four clock-gate enables at
-19.4 to -25.0 ps. top-1.1-3 ended the same stage at +4.9 ps and its ECO stage took -25.9 ps
after the route to +16.8 ps. The balance placed the tile pins at 211.4 to 225.4 ps (top-1.1-3:
211.4 to 221.9 ps). The trunk stage took about 30 min beside a CI run, against 8 min on
top-1.1-3: its route kept 24 to 25 violations (V5 cut spacing) over several passes before it came
out clean.

The detailed route of top-1.2-2 (12 threads, started at 17:27) met 18,256 violations after its
first pass, against 17,779 on top-1.1-3, and converged more slowly: 2 violations after 16 passes at
20:35, 3 h 08 min in, when that session was stopped with the route running. It was started again
from the saved repair database in the next session (``make top-final top-views``, 12 threads,
from 21:14) and ran the same passes: 18,256 after the first, 2 after the fifteenth and sixteenth,
0 after the seventeenth, in 2 h 55 min of detailed routing. Why its passes are slower than
top-1.1-3's was not diagnosed.

The first ECO round read the route's extraction at setup -36.9 ps (TNS -1,040.5 ps) and hold
+10.6 ps. It split one clock leaf net, put 167 early registers on 25 leaf nets behind delay
cells, gave four SRAM clocks delay cells (``u_bank2`` two, ``u_bank4``, ``u_bank6`` and
``u_bank7`` one each), added 55 repeaters on 18 slow pins and 23 hold cells::

    [INFO FLW-0090] repaired, before the route: setup WNS 12.7 TNS 0.0, hold WNS 11.6 TNS 0.0 ps
    [INFO FLW-0159] ECO: 313 cells new, resized or moved; 641 nets changed (1 of them for a cut end on a first-pass edge), 525 of them lose their wires.
    [INFO FLW-0090] after the ECO, extracted: setup WNS -6.9 TNS -20.7, hold WNS 11.0 TNS 0.0 ps

Its route went from 2,969 violations to 0. The five worst setup endpoints were all write-data
pins of the queue SRAM (``u_queue.u_ram.u_macro/wd_in[185]`` at -6.9 ps), from
``u_queue.write_offset[1]_reg`` through four high-fanout stages and a hold cell
(``HB4xp67``, 108 ps at SS). The flow's extraction read the same slack as sign-off's on
top-1.1-3-eco-2 (+16.8 ps both), so this database would miss setup at sign-off. The flow
gained a second round of the same stage (``make top-eco2``, ``5_4_fix.odb``), which the final
stage takes::

    [INFO FLW-0143] Early registers of clk: 5 under 411.65506 ps, on 1 leaf nets.
    [INFO FLW-0090] repaired, before the route: setup WNS 19.2 TNS 0.0, hold WNS 12.3 TNS 0.0 ps
    [INFO FLW-0159] ECO: 16 cells new, resized or moved; 43 nets changed (1 of them for a cut end on a first-pass edge), 41 of them lose their wires.
    [INFO FLW-0090] after the ECO, extracted: setup WNS 19.3 TNS 0.0, hold WNS 3.6 TNS 0.0 ps

Its route went from 497 violations to 0 in 20 min. Hold fell from 12.3 ps before the route to
3.6 ps after it, at ``u_sort.tag0_q[11]_reg/SI`` from ``u_feeder0/tile_ray[97]_reg`` at FF: the
capture clock runs through the first round's split buffer, and the round's 25 ps margin into
sinks below new clock cells did not cover the route's change. The first round's
parameterisation (``ECO_FROM``, ``ECO_TO``) leaves its steps as they were; its stage was not run
again after it, and its stamp was renewed by hand.

Top ``shift`` constraints
~~~~~~~~~~~~~~~~~~~~~~~~~

The hand-off check, which now counts unconstrained endpoints in ``shift``, failed on the final
top of top-1.2-2 with the ``shift`` SDC of commit 155ce09::

    Warning: There are 2 unconstrained endpoints.
      prst_int_n_reg/D
      rst_int_n_reg/D
    FAIL  check_setup obc_top shift: 1 warnings or errors {Tcl error: check_setup found unconstrained or unclocked paths}

In ``shift``, ``test_mode`` bypasses both reset synchronizers, so the reset ports are the only
path into the D pins of the registers after them, and the SDC gave those ports no input delay.
They now have the ``shift`` budget of the other inputs, and the check passes on the same
database (``check hand-off obc_top shift: all passed``). No top stage reads the ``shift`` SDC,
so it was taken out of the stages' make inputs, as the tile's already was; the stages' stamps
of this build were renewed by hand, without a stage run again. (Before that, one ``make
handoff`` with the old input list ran the floorplan stage again and started global placement,
which was stopped; no later stage read that floorplan database.)

Checks on top-1.2-2
~~~~~~~~~~~~~~~~~~~

The tile's sign-off on tile-1.2 (``--release``)::

    SIGNOFF PASS obc_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

The top's figures had moved (the bench's new runs, the new layout), so ``runs/signoff.csv`` was
renewed by a ``--record`` run on the final top, with the ``shift`` SDC of commit 155ce09::

    SIGNOFF PASS obc_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Setup +19.3 ps at SS (``u_queue.deliver_ram_lanes_q[0]_reg`` to ``issue_ray[127]_reg``), hold
+3.6 ps at FF and +21.0 ps at SS in both modes (``u_feeder0/tile_ray[97]_reg`` to
``u_sort.tag0_q[11]_reg/SI``), port registers 32.9, 28.7 and 27.2 ps about their mean at SS, TT
and FF, clock slew 42.5 ps at TT, data slew 0.273 ns at SS, drop 1.563% (VDD) and 1.634% (VSS),
146.5 mW at TT on the workload, cell area 5,321.8 um2, wire length 544,311 um, bench 16 of 16,
2,667 box tests per 1,000 cycles, idle latency 28 cycles. Against top-1.1-3-eco-2 (release 1.0's
RTL): setup +16.8 ps, hold +7.9 ps, cell area 5,227.1 um2, 146.4 mW, wire length 556,701 um.

Then ``--release`` with the present ``shift`` SDC, its own ``--out``::

    SIGNOFF PASS obc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

with the same figures, the record check passing (22 of 22 items), 0 unconstrained endpoints in
either mode, and setup in ``shift`` now from ``rst_n`` (+6.98 ns at SS, against +7.12 ns from
``scan_en`` with the old SDC). The verdict lines are in ``runs/obc_top/signoff.txt``.

The own checks of ``make signoff`` on the same databases (``runs/obc_top/checks.txt``): scan
shift at both levels (36 chains, 25,570 flops at the top), four-state, SLVT, slots, floorplan,
idle power (3.4% at TT), hand-off, hand-off check (after the SDC change above) and its self-test
passed. Flat timing passed in ``func`` (setup +11.8 ps, hold +21.0 ps at SS and +2.3 ps at FF)
and in ``shift`` with both SDCs (hold as in ``func``; setup +6,816.9 ps with the old SDC and
+5,037.9 ps with the present one, whose reset ports now have a budget). The clock tree check
failed at SS::

    pass  SS insertion delay 463.4 ps (u_sort.key1_q[75]_reg/CLK), limit 595 ps
    FAIL  SS skew 108.6 ps (u_bank0.u_macro/clk at 354.8 ps), limit 100 ps
    pass  TT skew 89.8 ps (u_bank6.u_macro/clk at 275.9 ps), limit 100 ps
    pass  FF skew 83.0 ps (u_bank6.u_macro/clk at 232.4 ps), limit 100 ps

The six earliest sinks at SS are SRAM clocks, 354.8 to 361.5 ps by their early arrival
(``u_bank0``, ``u_queue``, ``u_bank6``, ``u_bank4``, ``u_bank5``, ``u_bank3``), and the next are
the fill register's flops at 364.6 ps; the latest is ``u_sort.key1_q[75]_reg`` at 463.4 ps late.
The ECO stage gives an SRAM clock delay cells when its late arrival is more than half a step
(13.3 ps) before its target, 394.8 ps here, and the second round delayed none. The stage reads
late arrivals with the SDC's late derate of 5%; the check reads these SRAMs without derates at
367.1 to 374.8 ps late and 354.8 to 361.5 ps early, and takes the early one for the earliest
sink. So the rule does not hold the skew that the check measures, and release 1.2 missed the
skew requirement on top-1.2-2. Run top-1.2-3 below adds a rule that reads the check's way.

Third ECO round (top-1.2-3)
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ECO stage gained a flat skew rule (``flow/obc_top/eco_flat_skew.tcl``, on only with
``ECO_FLAT_SKEW = 1``) and ``make top-eco3`` runs a third round with it on ``5_4_fix.odb`` of
top-1.2-2's build folder, saving ``5_5_fix.odb``, which the final stage now takes. The rule runs
``flow/obc_top/clock_sinks.tcl`` in a session of its own on the input stage's extraction, at SS
alone and without derates, as ``make check-clock-tree`` reads the sinks, with each tile's
earliest and latest register taken from its view's clock-tree paths. Tried on top-1.2-2's final
database and SPEF before the round, it read the SRAMs within 0.5 ps of the check and the latest
sink at 463.48 ps against the check's 463.38 ps. In the round::

    [INFO FLW-0202] flat reading at SS: 354.8 ps early (u_bank0.u_macro/clk) to 463.5 ps late (u_sort.key1_q[75]_reg/CLK), skew 108.7 ps; aim 90.0 ps, floor 373.5 ps, early step 26.0 ps
    [WARNING FLW-0203] tile u_tile7/clk: earliest register at 368.8 ps, under the floor; left
    [INFO FLW-0207] flat skew rule: 7 SRAM clocks and 140 registers on 17 leaf nets delayed, 0 port registers left
    [INFO FLW-0090] repaired, before the route: setup WNS 19.3 TNS 0.0, hold WNS 12.3 TNS 0.0 ps
    [INFO FLW-0159] ECO: 50 cells new, resized or moved; 98 nets changed (1 of them for a cut end on a first-pass edge), 48 of them lose their wires.
    [INFO FLW-0090] after the ECO, extracted: setup WNS 18.9 TNS 0.0, hold WNS 12.3 TNS 0.0 ps

Seven SRAM clocks got one delay cell each (all but ``u_bank1`` and ``u_bank7``), and so did the
fill port's registers (``u_fill.record_q``, ``fill_bank``, ``fill_slot``) and one feeder
register, one delay cell a leaf net; tiles 4 to 7 have registers under the floor (368.8 to
372.6 ps by their views) and were left, as the rule says. 25 hold cells went in, 23 of them on
paths into the sinks below the new delay cells (``u_bank5``'s write data first, at 12.9 ps), and
the round's route took 205 violations to 0 in four passes. The whole round, with its extractions,
took about 40 minutes at 12 threads. Before it, the first two rounds' stamps were renewed by hand
for the new make inputs (``eco_flat_skew.tcl``, ``clock_sinks.tcl``); their steps are unchanged
without ``ECO_FLAT_SKEW``, and neither round was run again.

The final stage read setup +16.8 ps and hold +6.1 ps on its extraction. ``make top-final`` also
wrote the tile's GDS again, since the checkout of this session dates its files after the kept
GDS, so the tile's sign-off was run again on that GDS::

    SIGNOFF PASS obc_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

The top's sign-off first ran ``--release`` beside a ``--record`` run and the own checks, and the
kernel's out-of-memory killer stopped it 15 minutes in. The ``--record`` run read the top's power
without the tiles' (66.3 mW), since the tile's run did not yet cover the rewritten GDS (``levels``
failed), and was run again after the tile's. Then, one after the other::

    SIGNOFF PASS obc_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS obc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

the second with ``--release`` and its own ``--out``, the record check passing (22 of 22 items).
Setup +18.9 ps at SS (``u_queue.deliver_ram_lanes_q[0]_reg`` to ``issue_ray[127]_reg``), hold
+10.2 ps at FF and +36.4 ps at SS in both modes (``scan_in[1]`` to
``u_resbuf.entry_q[9][117]_reg/SI``), port registers 23.8, 20.5 and 19.4 ps about their mean at
SS, TT and FF, clock slew 42.5 ps at TT, data slew 0.273 ns at SS, drop 1.564% (VDD) and 1.634%
(VSS), 146.6 mW at TT on the workload, cell area 5,327.5 um2, wire length 544,268 um, bench 16 of
16, 2,667 box tests per 1,000 cycles, idle latency 28 cycles. The verdict lines are in
``runs/obc_top/signoff.txt`` and ``runs/obc_tile/signoff.txt``.

The own checks of ``make signoff`` on the final databases (``runs/obc_top/checks.txt``) all
passed: the clock tree at every corner::

    pass  SS insertion delay 463.4 ps (u_sort.key1_q[75]_reg/CLK), limit 595 ps
    pass  SS skew 93.2 ps (u_tile7/box_q[22]_reg/CLK at 370.2 ps), limit 100 ps
    pass  TT skew 77.4 ps (u_tile7/ray_q[22]_reg/CLK at 288.2 ps), limit 100 ps
    pass  FF skew 72.9 ps (u_bank7.u_macro/clk at 242.6 ps), limit 100 ps

with the SRAM clocks now at 373.3 to 394.2 ps early at SS and the earliest sink a register of
``u_tile7``; flat timing in ``func`` (setup +11.8 ps, hold +28.8 ps at SS and +3.4 ps at FF) and
in ``shift`` (setup +5,037.9 ps, hold as in ``func``); scan shift at both levels (36 chains,
25,570 flops at the top), four-state (on the RTL), idle power (3.4%, 5.169 of 150.501 mW at TT),
SLVT (tile 24.6%, top 5.8%, block 22.0%), slots (707 of 707), floorplan, hand-off, hand-off check
and its self-test.

Clean-checkout run of release 1.2 (sign-off passed, own checks not finished)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make signoff`` was started in a fresh clone of commit aea56e4, whose flow inputs are this
release's, with an empty build folder. Its tile build passed in 43 minutes, and the tile's final
netlist and DEF are byte for byte those of tile-1.2 (the SPEF differs only in its date line). The
top's stages through repair printed the same slack as top-1.2-2's (balance pass 2: setup -135.1 ps,
hold -16.9 ps; repair, trunk extracted: setup -19.6 ps, hold +11.7 ps). A stop ended it in the
top's detailed route.

In the next session ``make signoff`` was started again in the same clone and build folder, with no
file of either changed. The make stamps skipped the tile build (``PASS tile_build (1 s)``) and the
top's stages through repair, and the top went on from ``5_1_repair.odb``: detailed route (3 h 17 min
on 12 threads, beside a 3-core ``drc`` run), the three ECO rounds and the final stage. The route's
``5_2_route.odb``, the third round's ``5_5_fix.odb`` and the final ``6_final.odb``, ``6_final.def``
and ``6_final.v`` are byte for byte top-1.2-2's and top-1.2-3's (``cmp``); the GDS files differ. The
console's lines up to the next stop::

    PASS tile_build (1 s)
    PASS top_build (18575 s)
    PASS tile_signoff (396 s)
    PASS top_signoff (1706 s)
    PASS scan_shift_tile (16 s)
    PASS scan_shift_top (296 s)
    PASS four_state (569 s)
    PASS flat_timing (1034 s)

The verdicts: ``SIGNOFF PASS obc_tile: 27 passed`` (setup +11.9 ps, hold +6.1 ps) and
``SIGNOFF PASS obc_top: 29 passed`` (setup +18.9 ps, hold +10.2 ps, 146.6 mW, cell area 5,327.5
um2). Flat timing: ``func`` hold at FF +3.4 ps, ``shift`` setup +5,037.9 ps, hold +28.8 ps at SS
and +3.4 ps at FF. The steps after it (clock tree, idle power, SLVT, slots, floorplan, the hand-off
views, their check and self-test, the reports) were not run before the stop, so this run has not
yet given the full verdict that signs the release off. The same command in the same clone goes on
from the saved stages.

Further DRC draws on top-1.2-3's databases (the same final database as this run's): the top's
``drc`` check with ``--seed`` 1, 2, 3 and 4, each with its own ``--out`` and ``-j 3``, passed on
240 windows each (64 to 77 min each).
