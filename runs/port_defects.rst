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
20:35, 3 h 08 min in, when the work was stopped with the route still running. So the ECO stage,
the final stage and sign-off of release 1.2 have not run, and the top's ``shift`` hold with the
new SDC has not been read on a routed top. The route's slower passes were not diagnosed.

