Release 1.1
===========

Status: **not made**. The 1.1 flow is ``make signoff``'s flow from commit c6e5573 on, and its
databases gave SIGNOFF PASS at both levels on run top-1.1-3-eco-2 (`top_closure.rst`_, The
whole sign-off of top-1.1-3-eco-2). No ``make signoff`` from a clean clone has yet run to its
end at a commit whose ``runs/signoff.csv`` holds the 1.1 top's figures, so release 1.0 stays the
released design.

What the release run is
-----------------------

The same ``make signoff`` as release 1.0's (section What the release run is, below), with the
top's closure stages in place of the route stage and the six ECO rounds: trunk, balance,
repair, one detailed route, one ECO stage, final stage. The top builds at ``TOP_THREADS := 12``
and the tile at ``THREADS := 8``, the make defaults, so the command takes no variable.

CI
--

``bash .ci/run`` on a fresh clone of commit 4e855da (the 1.1 flow the default, the hold rule in)
with an empty ``HOME``, beside the second trial's route, from 03:13 to 03:27 on 2026-12-27:
``12 passed, 0 failed``. The commits after it change records, documents and
``runs/signoff.csv``, which CI does not read.

First trial (release-1.1-trial-1)
---------------------------------

A clean clone of commit c6e5573 (1.1 flow the default, release 1.0's ECO rounds removed, top at
8 threads), ``make signoff`` started at 00:41:26 on 2026-12-27::

    PASS tile_build (1502 s)

The tile's databases came out byte for byte those of the working build. The run was stopped
at 01:24, in the top's trunk stage, since top-1.1-3's sign-off had shown the ECO stage's hold
miss (`top_closure.rst`_, Third whole run), which commit 428298e fixes.

Second trial (release-1.1-trial-2)
----------------------------------

A clean clone of commit 428298e, ``make signoff`` started at 01:24:57 on 2026-12-27. Stage
databases, by the times they were written:

.. list-table::
   :header-rows: 1

   * - Stage
     - Saved
     - Wall time
   * - tile, synthesis to GDS and views
     - 01:48:56 (``PASS tile_build (1439 s)``)
     - 24 min (detailed route 17 min)
   * - top, synthesis to tree (``4_cts.odb``)
     - 01:58:04
     - 9 min
   * - top, trunk (``4_2_trunk.odb``)
     - 02:06:00
     - 8 min
   * - top, balance (``5_1_balanced.odb``)
     - 02:09:45
     - 4 min
   * - top, repair (``5_1_repair.odb``)
     - 02:17:59
     - 8 min
   * - top, detailed route (``5_2_route.odb``)
     - 04:08:18
     - 1 h 50 min (0 violations after 20 passes)
   * - top, ECO stage (``5_3_fix.odb``)
     - 04:29:56
     - 22 min

The top's ``4_2_trunk.odb``, ``5_1_balanced.odb``, ``5_1_repair.odb`` and ``5_2_route.odb`` are
byte for byte those of top-1.1-3 (``cmp``), whose repair ran at 4 threads and whose route at
8, so on this machine the detailed route repeats exactly at 8 and 12 threads. The ECO stage
read what top-1.1-3-eco-2 read (setup +16.8 ps, hold +7.9 ps after its route).

The clone's ``runs/signoff.csv`` is release 1.0's, so the top's ``record`` check in this run
compares the 1.1 top with release 1.0's figures, and its cell area differs by 3.9%, past the
record's 2%: this trial cannot give SIGNOFF PASS at the top. Commit d625f19 renews the file
from top-1.1-3-eco-2's sign-off.

The run ended at 05:41:44, 4 h 16 min 47 s after its start, with no stop in between (the
console's lines)::

    PASS tile_build (1439 s)
    PASS top_build (9893 s)
    PASS tile_signoff (250 s)
    FAIL top_signoff (939 s), last lines of build/signoff_logs/top_signoff.log:
        FAIL  record       21 of 22 items passed, 0 s
                fail cell_area_um2: 5227.1, recorded as 5030.9 (within 101)
        SIGNOFF FAIL obc_top (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, rebuilt, faults
    PASS scan_shift_tile (10 s)
    PASS scan_shift_top (205 s)
    PASS four_state (151 s)
    PASS flat_timing (568 s)
    PASS clock_tree (588 s)
    PASS idle_power (761 s)
    PASS slvt (2 s)
    PASS slots (1 s)
    PASS floorplan (3 s)
    PASS handoff (39 s)
    PASS handoff_check (105 s)
    PASS reports (453 s)
    failed steps: top_signoff
    15 passed, 1 failed

The tile's sign-off gave ``SIGNOFF PASS obc_tile: 28 passed``. Every check of the top's sign-off
but ``record`` passed, ``drc`` on its 240 windows among them. The final stage's ``6_final.odb``,
``6_final.def`` and ``6_final.v`` are byte for byte those of top-1.1-3-eco-2, and its SPEF
differs only in its ``*DATE`` line. So the figures of top-1.1-3-eco-2's sign-off hold for this
run: setup +16.8 ps at SS, hold +7.9 ps at FF, data slew 0.272 ns, port registers 30.5, 24.5 and
21.3 ps about their mean, clock slew 48.8 ps at TT. The own checks read: flat skew 96.4, 78.2
and 69.4 ps at SS, TT and FF, insertion delay 449.3 ps at SS; 36 chains and 25,442 flops shift
end to end at the top.

On the same databases the top's ``drc`` check ran with ``--seed`` 1, 2, 3 and 4, each with its
own ``--out`` (3 cores each for seeds 1 and 2, 4 for seeds 3 and 4; 34 to 43 min each): all four
passed, 240 windows each, 0 judged markers. With the run's own draw that makes 1,171 distinct
windows of the die's 1,197, counted by the windows' clipped GDS files (the same window gives the
same file; two windows with the same content would count once, so this is a lower bound). The
release run is to repeat this on its own databases.

A release run from a clean clone of a commit that holds d625f19's ``runs/signoff.csv`` and this
flow is expected to repeat these databases byte for byte, and with them every verdict above,
``record`` then passing. It has not been run yet.

Release 1.0
===========

Status: **made**. The release run (release-1), one ``make signoff`` in a clean clone continued
across stops, passed every step at the flow of commit 5dfbb83 on 2026-12-26 (16 passed, 0
failed), and ``signoff run --release`` then gave SIGNOFF PASS at both levels (section The run
on 2026-12-26, a sixth ECO round). The sections before it record how the run got there, and
what each stop left; the headings "Why it has not run" and the like describe the state at
that time.

What the release run is
-----------------------

``make signoff`` (``scripts/signoff.sh``) builds both levels from an empty ``build/`` to GDS and
hand-off views, runs ``signoff run`` on the tile and then on the top, runs the project's own
checks (scan shift at both levels, the four-state simulation, flat timing, clock tree, idle
power, SLVT share, slots and floorplan), then ``make handoff``, ``make handoff-check`` and
``make reports``. It prints one ``PASS`` or ``FAIL`` line a step and a last line
``N passed, N failed``.

Why it has not run
------------------

Runs on this machine are stopped after at most eight hours, and a stop ends every run. From
the stage databases' times of the runs in `runs.rst`_ and of the started run below:

.. list-table::
   :header-rows: 1

   * - Part
     - Time
     - Source
   * - tile, synthesis to GDS and views
     - 35 minutes on four cores
     - the started release run below (``PASS tile_build (2108 s)``)
   * - top, synthesis to global route
     - 17 minutes on four cores
     - the started release run below (synthesis netlist at 03:08:58, ``5_1_grt.odb`` at 03:25:05)
   * - top, detailed route
     - about 2 hours
     - top-clock-route-1
   * - top, five ECO rounds (the first a new route of the whole top, the others on kept
       guides)
     - detailed route 2 h 07, 2 h 05, 1 h 51, 1 h 53 and 1 h 59 on 8 to 12 threads; the
       repair before it about 2.5 minutes in the fifth round
     - top-clock-eco-1 to top-clock-eco-5 (``DRT-0267`` lines), the repair test below
   * - top, final stage, GDS, views
     - about 20 minutes
     - top-clock-eco-5
   * - sign-off of both levels and the own checks
     - about 1 hour
     - top-clock-eco-5

That is about 15 hours, about two such stretches. Each stage saves a database and reruns only
when the content of its inputs changes, so a ``make signoff`` in a clone whose ``build/``
folder outlives a stop continues from its last finished stage when started again.

The run
-------

A clean clone of commit 5c60d25 ran ``make signoff`` from an empty ``build/`` at 02:33 on
2026-12-25, with an empty ``HOME`` and its processes pinned to four cores, beside the closure
run top-clock-eco-3. It printed::

    PASS tile_build (2108 s)

and its top reached global route (``5_1_grt.odb``). Its detailed route was stopped at about
03:34, 9 minutes in, because with the closure run's route beside it the two held 41 of the
machine's 47 GB and a route peaks at about 24 GB.

At 10:50 the same clone was brought forward to commit 63ba5fd by a fast-forward pull. Between
the two commits the flow changed only in the top's ECO script, its final stage and its make
file (the fourth and fifth rounds, ``TOP_ECO=5``), none of them an input of a stage that had
finished. ``make signoff TOP_THREADS=12`` was started again there, with the same empty
``HOME``. It printed::

    PASS tile_build (62 s)

in which the tile's views were written again, with the stages before them up to date, and the
top went on from its route stage: synthesis to global placement and the tree were not run
again, as their inputs' content was unchanged. The top's thread count is 12 from the route
stage on (4 before it). Its detailed route printed 12,556 violations after the first pass and
1,769 after the second, beside the closure run's sign-off and checks, and was still in its
third pass at 12:45, when this record was written; the stop that follows ends it, so the route
stage starts again from its beginning at the next start. The run gives no verdict yet; it is to
be continued in the same clone after each stop, and its record finished here when it ends.

At 12:57 the clone was brought forward to commit b42fb79 (records only) and ``make signoff
TOP_THREADS=12`` started again: ``PASS tile_build (62 s)``, and the top's route stage from its
beginning. The flow then changed at commit 1bb6fb3, ahead of any ECO round of this run: each
round is now two stages, its repair to ``5_N_eco_unrouted.odb`` (``ECO_STOP=unrouted``) and its
detailed route from that database (``ECO_RESUME=1``), so that a stop in a round's route loses
only the route. The repair half was run once on the closure's fourth-round database
(``ECO_FROM=5_6_eco``, ``ECO_CLOCK=0``, guided, in the closure's ``build/``) at 12:58: it took
2 minutes 25 seconds and wrote an unrouted database byte for byte equal to the one that the
closure's fifth round had saved at 08:11 (``cmp``, md5 ``d99ec91f``). So the time of a round is
its detailed route (1 h 51 min to 2 h 07 min in the closure rounds, from the ``DRT-0267``
lines), and the rounds before the route are repeatable. The run is to be stopped once its route
stage has saved ``5_route.odb`` and started again on the newest commit, so that its ECO rounds
run as two stages.

The route stage saved ``5_route.odb`` at 14:50 (1 h 53 min from its start, 0 violations after
detailed route, 555,780 um of wire). The run was then stopped and started again on commit
f8412fd (``PASS tile_build (61 s)``), and went on from the first ECO round's repair, with every
stage before it up to date. Its databases are not the closure's: the closure's top floorplan was
made with the earlier ``pins.tcl``, whose ``clk`` pin was 0.064 um wide (the first ECO round
narrowed it), so every top stage from the floorplan on differs from the closure's (closure
route: 560,802 um, 0 violations). The release run's figures are therefore its own, and are
compared with the closure's below once it ends.

Its first ECO round then stopped twice in the long-wire step (``eco_repeat_long_wires``), each
time with ``STA-2204`` and ``FAIL top_build``, on slew violators of a kind that the closure's
fifth round had not met:

- the input port ``test_mode`` (312.6 ps), which the step read as a cell pin (commit 601bbf9
  leaves a port with note ``FLW-0120``, since its slew comes from the port's driving cell)
- the driver pin ``_29391_/Y`` (312.3 ps), which the step read as a load (commit 360e0ed leaves
  a driver pin with note ``FLW-0121``, since its load pins are listed on their own)

Both fixes only skip entries that made the step fail before, so the closure's rounds, which
never met such an entry, are unchanged by them. Started again at 15:47 on commit 360e0ed, the
round's repair ended at 15:59 with::

    [INFO FLW-0114] 29 load pins over 288.0 ps: 51 repeaters added, 10 left.
    [INFO FLW-0090] after repair, before the route: setup WNS 15.2 TNS 0.0, hold WNS 10.0 TNS 0.0 ps
    [INFO FLW-0091] ECO: 641 cells new, resized or moved; 33003 nets routed again.
    [INFO FLW-0118] ECO_STOP=unrouted: 5_3_eco_unrouted saved; the detailed route follows with ECO_RESUME=1.

and its detailed route started from the saved database (``FLW-0119``).

That route ended at 18:03 with 0 violations (1 h 41 min), and the check after it stopped the
round::

    Warning: There is 1 unclocked register/latch pin.
      u_bank0.u_macro/clk
    Warning: There are 250 unconstrained endpoints.
    [ERROR FLW-0041] check_setup found unconstrained or unclocked paths

so the routed database was not saved. The cause is in the clock balance, which draws its
candidate nets once a pass and moves units one by one. An earlier move took
``clock_leaf_split_buffer11454`` and its net out of the tree, and a later move of
``u_bank0.u_macro/clk`` then joined a new feed buffer (``clock_eco_feed_4``) to the removed
net, whose name its log line printed as empty (``to clock_eco_feed_4_net from  (41.3 um``).
The session that made the change timed the path, but once the database was read again,
OpenSTA listed the feed buffer's input on no net (``report_net``), so the SRAM's clock pin had
no clock. A repeat of the round's repair, with the fix below only half made, met the same
fault, and the check on the database read again found it in two minutes.

Commit f8ea262 (completed in the commit after it) looks candidates up by name at each move and
skips one that is gone, and the route stage now runs the stage check on the saved database
before it routes, so that such a fault stops a round in minutes. The closure's rounds, whose
databases were read again and signed off, never chose a removed net. The run was started again
at 18:28 on commit 9a8509d (``PASS tile_build (40 s)``). Its first round's repair moved
``u_bank0.u_macro/clk`` to ``clock_eco_feed_4_net from clknet_2_1_0_clock_root_gates_column_93_net``
and ended with::

    [INFO FLW-0114] 29 load pins over 288.0 ps: 51 repeaters added, 10 left.
    [INFO FLW-0090] after repair, before the route: setup WNS 15.2 TNS 0.0, hold WNS 10.0 TNS 0.0 ps
    [INFO FLW-0118] ECO_STOP=unrouted: 5_3_eco_unrouted saved; the detailed route follows with ECO_RESUME=1.

The route stage read the saved database, passed the stage check on it, and was in its detailed
route at 18:43, when that session's record was written. The stop ended it.

On 2026-12-25 at 18:57 ``make signoff TOP_THREADS=12`` was started again on commit 0f13ea0
(records only): ``PASS tile_build (44 s)``, then the first round's detailed route from
``5_3_eco_unrouted.odb``. It ended at 20:28 (1 h 31 min, 12,995 violations after the first
pass, 1,900 after the second, 0 after the last) and saved ``5_3_eco.odb``. From its log::

    [INFO FLW-0090] after the ECO, extracted: setup WNS -122.0 TNS -3851.6, hold WNS -53.8 TNS -2236.2 ps
    [INFO FLW-0098] 6189 top register clock pins after the ECO, extracted: 430.4, 1% 435.8, median 458.0, 99% 536.0, max 561.7 ps

The second round's repair then stopped at its placement check, with ``FAIL top_build (5740 s)``::

    [WARNING DPL-0006] Site aligned check failed (6).
     clock_eco_delay_17
     ...
    [ERROR DPL-0033] detailed placement checks failed.

The round's clock balance had taken out six delay cells of the first round
(``clock_eco_delay_9``, ``17``, ``18``, ``22``, ``36`` and ``37``) and put in new ones, and the
delay cells' count starts again in each round, so new cells took those names. The legalization
step locked every cell whose name and master were as before the repair, so the new cells were
locked at their unlegalized places. Commit d31f9f3 counts a cell as unchanged only if its place is
as before too (note ``FLW-0122``); a cell that the round did not touch keeps its place, so the
rounds that passed are unchanged by it. The second round's repair was run once with it, outside
the release clone, on a copy of the first round's routed database (``ECO_FROM=5_3_eco``,
guided, 3 threads), and saved its unrouted database at 20:47::

    [INFO FLW-0090] after repair, before the route: setup WNS 15.1 TNS 0.0, hold WNS 10.0 TNS 0.0 ps
    [INFO FLW-0122] 6 cells with an earlier cell's name and master at a new place are legalized as new.
    [INFO FLW-0091] ECO: 273 cells new, resized or moved; 576 nets changed, 364 of them lose their wires.
    [INFO FLW-0118] ECO_STOP=unrouted: 5_4_eco_unrouted saved; the detailed route follows with ECO_RESUME=1.

Since the ECO script is an input of every round, the release run started again at 20:35 on
commit d31f9f3 runs the first round again: its repair printed ``FLW-0122`` with 0 cells and
``645 cells new, resized or moved`` and saved an unrouted database of the same size as the one
before, and its detailed route followed. That route ended at 22:14 (1 h 31 min, the same
violation counts pass by pass as before) and saved a ``5_3_eco.odb`` byte for byte equal to the
one of 20:28 (``cmp``, md5 ``f58f56a1``): on 12 threads the round's detailed route repeats
exactly. The second round's repair then saved at 22:18 an unrouted database byte for byte equal
to the one of the trial on 3 threads above, and its detailed route started.

The second round's route ended at 23:53 (1 h 35 min; 12,851 violations after the first pass,
2,092 after the second, 0 after the ninth) and saved ``5_4_eco.odb``::

    [INFO FLW-0090] after the ECO, extracted: setup WNS -153.0 TNS -936.6, hold WNS -24.6 TNS -640.8 ps
    [INFO FLW-0098] 6189 top register clock pins after the ECO, extracted: 417.5, 1% 424.5, median 458.1, 99% 492.5, max 506.3 ps

The third round's repair saved ``5_5_eco_unrouted.odb`` at about 00:07 on 2026-12-26::

    [INFO FLW-0114] 29 load pins over 288.0 ps: 6 repeaters added, 23 left.
    [INFO FLW-0090] after repair, before the route: setup WNS 15.8 TNS 0.0, hold WNS 9.9 TNS 0.0 ps
    [INFO FLW-0122] 0 cells with an earlier cell's name and master at a new place are legalized as new.
    [INFO FLW-0091] ECO: 178 cells new, resized or moved; 360 nets changed, 196 of them lose their wires.
    [INFO FLW-0118] ECO_STOP=unrouted: 5_5_eco_unrouted saved; the detailed route follows with ECO_RESUME=1.

Its detailed route started from the saved database (``FLW-0119``) and was running when this
record was written; the stop that follows ends it, and the next start goes on from
``5_5_eco_unrouted.odb``. Left: the routes of rounds three to five (about 1 h 35 min each in
this run so far, on 12 threads), the repairs of rounds four and five (about 4 to 10 minutes
each), the final stage, both sign-offs and the own checks, about 7 hours. The setup miss of
-153.0 ps (TNS -936.6 ps) after the second round, on the flow's own extraction, is larger than
any that the closure's rounds left between rounds (-87.6 ps after the first, -55.6 ps at most
after the later ones, ``runs/top_clock.rst``). Its endpoints were listed once outside the
release clone, from a copy of ``5_4_eco.odb`` extracted as the ECO does (``report_checks -format
end`` at SS): the clock gate enable ``_32523_/ENA`` at -153.0 ps, then
``u_resbuf.read_ptr_q[4:1]`` and ``result_raw_valid_reg`` at -144.3 to -77.2 ps. The closure's
later rounds missed at a clock gate enable too, but at another gate (``fill_valid`` to
``_32510_/ENA``). The three worst paths were then read on the same copy (``report_checks
-fields {fanout cap slew}``, SS, 00:14 on 2026-12-26). All three start at the input port
``res_ready`` (input delay 400.0 ps after a launch clock latency of 446.6 ps) and share their
first four stages::

    1.1   13.2    3.9  850.5 v res_ready (in)
   30.6  153.1   44.6  895.0 v input11109/Y (BUFx2_ASAP7_75t_L)
   23.9  116.6  180.2 1075.2 v _17799_/Y (AO21x2_ASAP7_75t_SL)
    2.4   90.7  149.1 1224.3 ^ _17813_/Y (NAND2x1_ASAP7_75t_R)

(columns: cap fF, slew ps, delay ps, time ps). The input buffer drives 30.6 fF and the AO21
after it 23.9 fF, so two long routed wires give 0.37 ns of the path. To the clock gate
``_32523_`` one inverter follows (arrival 1284.8 ps against 1131.9 ps required; the gate's
clock comes 312.3 ps after the edge, 134 ps earlier than the launch); to
``u_resbuf.read_ptr_q[4]`` and ``[3]`` four and three more gates follow (arrival 1362.4 and
1355.6 ps, capture latency 385.5 ps). The miss is thus the routed wire of the ``res_ready``
input and of the gate after its buffer, not logic depth. The third round's repair brought the top to +15.8 ps on estimates before its route, and whether the
routed rounds close it is open.

The run on 2026-12-26
---------------------

The run went on at 00:30 on 2026-12-26 from the clone at commit d31f9f3 (pulled forward to the
record commits, which change no flow input). The tile's build passed in 53 s (views only), and
the top's third round started its detailed route from ``5_5_eco_unrouted.odb`` at 00:32. It
ended at 02:08 (1 h 36 min; 12,705 violations after the first pass, 1,915 after the second, 0
after the eighth) and saved ``5_5_eco.odb``. The fourth round's repair measured it and saved
``5_6_eco_unrouted.odb`` at 02:11::

    [INFO FLW-0090] routed, extracted: setup WNS -31.9 TNS -49.2, hold WNS 4.3 TNS 0.0 ps
    [INFO FLW-0114] 22 load pins over 288.0 ps: 1 repeaters added, 21 left.
    [INFO FLW-0090] after repair, before the route: setup WNS 15.3 TNS 0.0, hold WNS 10.1 TNS 0.0 ps
    [INFO FLW-0091] ECO: 52 cells new, resized or moved; 107 nets changed, 65 of them lose their wires.

The second round's miss of -153.0 ps is thus down to -31.9 ps after the third round's route,
within what the closure's rounds left between rounds. The fourth round's detailed route
started at 02:11.

The fourth round's route ended at about 03:50 (1 h 39 min; 12,738 violations after the first
pass, 1,890 after the second, 0 after the seventh) and saved ``5_6_eco.odb``. The fifth round's
repair measured it and saved ``5_7_eco_unrouted.odb`` at 03:53::

    [INFO FLW-0090] routed, extracted: setup WNS 14.1 TNS 0.0, hold WNS 9.5 TNS 0.0 ps
    [INFO FLW-0114] 21 load pins over 288.0 ps: 0 repeaters added, 21 left.
    [INFO FLW-0090] after repair, before the route: setup WNS 16.8 TNS 0.0, hold WNS 10.1 TNS 0.0 ps
    [INFO FLW-0091] ECO: 9 cells new, resized or moved; 16 nets changed, 9 of them lose their wires.

After the fourth round's route the top meets setup and hold on the flow's own extraction at SS;
that is the flow's figure, not sign-off's. The fifth round's detailed route started at 03:53.

The fifth round's route ended at 05:32 (1 h 36 min of detailed route; 12,891 violations after
the first pass, 1,833 after the second, 0 at the end) and saved ``5_7_eco.odb``::

    [INFO FLW-0090] after the ECO, extracted: setup WNS 16.7 TNS 0.0, hold WNS 8.9 TNS 0.0 ps
    [INFO FLW-0098] 6189 top register clock pins after the ECO, extracted: 419.9, 1% 429.3, median 457.2, 99% 485.4, max 513.1 ps

The final stage followed and wrote the top's views (LEF, Liberty for SS, TT and FF, netlist,
SPEF, SDC)::

    [INFO FLW-0058] Scan chains checked: 4 chains, 6370 flops, one clock each.
    [INFO FLW-0080] extracted: setup WNS 16.7 TNS 0.0, hold WNS 8.9 TNS 0.0 ps
    [INFO FLW-0033] 32514 cells: LVT 33.7% RVT 60.2% SLVT 6.1%

``make signoff`` printed ``PASS top_build (18231 s)`` at 05:35 (this start's share of the top's
build: the third to fifth rounds and the final stage) and started the tile's sign-off. These
figures are the flow's, on its own extraction; they differ from the closure run's
(top-clock-eco-5) because the ECO fix of commit d31f9f3 changed the second round. The sign-offs followed::

    PASS tile_signoff (215 s)
    FAIL top_signoff (902 s)
        SIGNOFF FAIL obc_top (not signed off): 28 passed; failed: electrical; not applicable: lock, frozen, antenna, rebuilt, faults

The tile's sign-off gave SIGNOFF PASS with 27 checks passing. The top's failed one check,
``electrical``: 19 pins over the data slew limit of 0.32 ns in each mode and corner. At SS
(``max_slew.rpt`` of the sign-off run) the worst pin is ``clone_1_u_feeder3__504_/SE`` at
0.370 ns, and 18 pins ``A1`` of cells ``_26625_`` to ``_26692_`` follow at 0.336 to 0.345 ns;
those 18 pins are loads of one net, ``net7653``, that the fifth round's repair printed as left
(``FLW-0113 slew 327.2 ps at _26687_/A1 left: its net net7653 is not one driver to one
load``). Read on a copy of the release run's ``5_7_eco.odb`` (OpenROAD, 05:57): ``net7653`` is
driven by ``place7654`` (``BUFx6f_ASAP7_75t_L``) and has 21 pins; the pin ``SE`` of
``clone_1_u_feeder3/_504_``, a register copy that a repair made, is a load of
``u_feeder3/scan_en_bin_net10731`` (3 pins), driven by the ``scan_en`` bin buffer
``u_feeder3/scan_en_bin_buffer10732`` (``BUFx6f_ASAP7_75t_L``). The ECO repairs slew only on
nets of one driver and one load (``FLW-0114``), so a net
of many loads whose slew grows in a later round is left to sign-off. Setup (+16.7 ps) and hold
(+8.9 ps) passed in sign-off's ``slack`` check. In the closure run (top-clock-eco-5) the worst
data slew was 0.290 ns; the release run's ECO rounds differ from the closure's from the
second round on, through the fix of commit d31f9f3. The ``lock`` check is not applicable in
the clone, since the clone has no locked limits beside it to compare. Of the own checks that followed, the scan shift at both levels, the four-state simulation
and the flat timing passed; the clock tree check failed at SS (``SS skew 108.2 ps
(u_queue.pending_addr_q[3]_reg/CLK at 380.5 ps), limit 100 ps``; insertion delay 488.6 ps
passed). The remaining own checks, the hand-off and the reports were running at 06:15 and
the stop ends them.

Release 1.0 is therefore not made: the top as ``make signoff`` builds it at this commit misses
sign-off on data slew. What it needs is a repair of data slew on nets of more than one load in
the ECO, and a rebuild of the ECO rounds that it changes.

The run on 2026-12-26, a sixth ECO round
-----------------------------------------

The sixth round (``flow/obc_top/eco_last.tcl``, ``make top-eco6``, commit 5dfbb83) was added
as a stage of its own after the fifth, so that the five saved rounds stand. Its inputs were
read first, on hard links of the release run's ``5_7_eco.odb`` in a scratch folder:

- The flat clock tree check's sink table (``build/checks/clock/clock_sinks_ss.csv`` of the
  release run) puts the skew between ``u_queue.pending_addr_q[0,1,3]`` (leaf net 13, 380.5 ps
  early) and ``u_feeder1/tile_ray[3]`` and ``[9]`` (488.4 and 488.6 ps late). The next latest
  are five more ``tile_ray`` registers at 480.3 ps and a tile register at 479.2 ps; the SRAMs'
  sinks begin at 389.1 ps. Joined with the flow's own arrivals on the same database (OpenROAD
  on its own extraction), the flow reads each top register 30.6 to 47.6 ps after the flat
  check's early arrival (median 45.5 ps).
- ``tile_ray[3]`` and ``[9]`` hang below a split buffer of an earlier round's clock slew repair
  (``clock_eco_split_buffer17476``), one level deeper than their neighbours.
- The ``SE`` pin of the register copy reads 370.3 ps at SS on the flow's extraction once the
  copy's name loses its '/' and the mode ports are free; the rounds of ``eco.tcl`` read that
  net without parasitics (``STA-1648``) and under case analysis.
- On a first trial, ``repair_design`` buffered that net with two ``BUFx2`` cells (the second
  driving 133 um) and the pin then read as met, since a buffered net has no extracted
  parasitics. The round therefore reads the slow pins before ``repair_design`` runs.

The round's repair, as ``make signoff`` ran it in the release clone (``5_8_eco_unrouted.log``,
06:50)::

    [INFO FLW-0090] routed, extracted: setup WNS 16.7 TNS 0.0, hold WNS 8.9 TNS 0.0 ps
    [INFO FLW-0100] Late registers of clk: 2 over 505.435039625 ps, 2 moved.
    [INFO FLW-0126] Early registers of clk: 63 under 429.435039625 ps, on 9 leaf nets.
    [INFO FLW-0129] 22 pins over 288.0 ps: 3 group buffers and 3 repeaters added, 0 left.
    [INFO FLW-0090] after repair, before the route: setup WNS 16.7 TNS 0.0, hold WNS 10.0 TNS 0.0 ps
    [INFO FLW-0091] ECO: 32 cells new, resized or moved; 63 nets changed, 31 of them lose their wires.

The scratch trial of the same commit printed the same lines. The expected skew on the flat
check, from the table above, is about 480.3 - 388.3 = 92 ps; that is an estimate from the
fifth round's arrivals, not a measurement. The clone now has the locked limits beside it
(``signoff lock`` in the clone: ``LOCK PASS``). The round's detailed route started at 06:50.

The sixth round's detailed route ended at 08:38 (1 h 48 min; 13,093 violations after the
first pass, 1,944 after the second, 0 at the end) and saved ``5_8_eco.odb``. Measured on the
flow's extraction::

    [INFO FLW-0090] after the ECO, extracted: setup WNS 13.4 TNS 0.0, hold WNS 8.5 TNS 0.0 ps
    [INFO FLW-0098] 6189 top register clock pins after the ECO, extracted: 425.1, 1% 429.2, median 455.6, 99% 483.3, max 504.5 ps
    [INFO FLW-0130] after the ECO, extracted: 0 pins over 288 ps of data slew.

The final stage followed (``FLW-0080 extracted: setup WNS 13.4 TNS 0.0, hold WNS 8.5 TNS 0.0
ps``; 32,546 cells, SLVT 6.1%), then the GDS and the views, and every step of ``make signoff``
passed (the run's console output, last lines)::

    PASS tile_build (48 s)
    PASS top_build (6804 s)
    PASS tile_signoff (214 s)
    PASS top_signoff (961 s)
    PASS scan_shift_tile (8 s)
    PASS scan_shift_top (228 s)
    PASS four_state (78 s)
    PASS flat_timing (490 s)
    PASS clock_tree (497 s)
    PASS idle_power (373 s)
    PASS slvt (2 s)
    PASS slots (1 s)
    PASS floorplan (2 s)
    PASS handoff (153 s)
    PASS handoff_check (102 s)
    PASS reports (382 s)
    failed steps: none
    16 passed, 0 failed

The sign-offs in it::

    SIGNOFF PASS obc_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS obc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The ``lock`` check now runs in the clone and passes. The top's sign-off read setup +13.4 ps
(SS) and hold +8.5 ps (FF) and +16.0 ps (SS) in ``func`` and ``shift``; worst data slew
0.279 ns at SS (``clone_1_clock_root_gates_column_501/A``; 0 pins over); clock slew 43.6 ps at
TT; port registers 27.7, 21.4 and 20.2 ps about their mean at SS, TT and FF (limit 44.45 ps);
drop 1.564% (VDD) and 1.634% (VSS). The project's clock tree check read skew 93.9 ps at SS
(``res_count[19]_reg/CLK`` at 386.5 ps early, the latest sink 480.5 ps; the SRAMs from
387.5 ps), 70.8 ps at TT and 72.7 ps at FF; the estimate above was 92 ps. Verdict lines of the
own checks are in ``obc_top/checks.txt``, the acceptance tables in ``obc_top/reports.txt``.

``signoff run --record`` was then run at both levels in the clone (``--out`` of their own):
SIGNOFF PASS at both (27 and 29 checks, ``record`` not compared), and its ``runs/signoff.csv``
is the one committed (commit e81872a). Against the closure run's record the top's figures
moved within the record's tolerance (2%, and 2% of the period for a slack): setup slack 11.683 to 13.361 ps, hold 9.31 to 8.492 ps, cell area 5,032.64
to 5,030.93 um2, power 146.603 to 146.499 mW, wire length 561,102 to 561,859 um.

``signoff run --release`` followed at both levels in the clone, each with its own ``--out``
(``build/signoff_rel/obc_tile`` and ``build/signoff_rel/obc_top``), at commit e81872a, whose
flow inputs are those of 5dfbb83 (its commits after 5dfbb83 change records only). The whole
outputs are in ``obc_tile/signoff.txt`` and ``obc_top/signoff.txt``::

    SIGNOFF PASS obc_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS obc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Release 1.0 is therefore made from the flow of commit 5dfbb83; the README's section Release
1.0 names it.

Wall time: from the clone's first start (02:33 on 2026-12-25) to the last step of ``make
signoff`` (09:40 on 2026-12-26), 31 h 7 min of calendar time. That includes the stops, and
the rounds that ran again after the ECO fixes of commits d31f9f3 and 5dfbb83. The last start
ran from 06:47 to 09:40 (2 h 53 min); its steps' own times are in the list above, and the top's
build (6,804 s) was the sixth round and the final stage. ``--record`` at both levels took
about 23 minutes, side by side, and ``--release`` at both levels took another 23.

Differences from the closure runs (tile-clock-1, top-clock-eco-5), release-1 against closure:

.. list-table::
   :header-rows: 1

   * - Figure
     - Closure
     - Release
     - Cause
   * - top setup slack at SS, sign-off
     - +11.7 ps
     - +13.4 ps
     - the release run's ECO rounds differ from the second on (commit d31f9f3), and it has a
       sixth round
   * - top hold slack at FF, sign-off
     - +9.3 ps
     - +8.5 ps
     - the same
   * - skew over every ``clk`` sink at SS, TT, FF
     - 86.6, 72.5, 80.1 ps
     - 93.9, 70.8, 72.7 ps
     - the same; the fifth round read 108.2 ps at SS, and the sixth round moved 65 registers
   * - port registers about their mean at SS, TT, FF
     - 26.0, 32.6, 40.3 ps
     - 27.7, 21.4, 20.2 ps
     - the same
   * - worst data slew at SS
     - 0.290 ns
     - 0.279 ns
     - the sixth round's slew repair
   * - idle power share at TT
     - 3.7% (5.641 mW)
     - 3.6% (5.442 mW)
     - the top's own cells: 4.107 to 3.908 mW idle, from the rounds' different repairs
   * - tile drop, VDD
     - 0.363% (tile-route-3)
     - 0.280%
     - the earlier figure is tile-route-3's, a tile built before its clock tree was rebuilt
       (tile-clock-1); the release run's tile has the rebuilt tree. Tile-clock-1's own drop
       was not read for this record
   * - top's routed cells
     - 32,650
     - 32,546
     - the release run's own ECO rounds

The tile's figures are otherwise those of the closure run: its sign-off reads the same slack
(+11.85 ps setup at SS, +6.1 ps hold at FF) and cell area (3,746.8 um2).

CI on the release: ``bash .ci/run`` in a fresh clone of commit 548c7fa, with an empty
``HOME``, from 10:37 to 10:50 (about 13 minutes) printed ``10 passed, 0 failed``. The commits
after 548c7fa change the README and this record only. A first try with the whole environment emptied
(``env -i``) failed at the tile's synthesis on ``can't read "::env(FLOW_HOME)"``; the project
takes ``FLOW_HOME`` from the machine's environment, as the README's section Tools the
project needs says, and CI keeps it.

Release 1.0's known weaknesses
------------------------------

As the README listed them at release 1.0:

- The top closed only after six ECO rounds, since each round missed wires whose routed delay no
  estimate saw. The resizer reads a net that it changes as a wire load model (``EST-0027``).
- The first five rounds repair data slew only on nets with one driver and one load. The release
  run's fifth round left 19 pins over 0.32 ns, which the sixth round brought to 0.279 ns.
- The sixth round's clock thresholds (target - 28 ps and target + 48 ps) were read off the release
  run's fifth-round database and are not known to fit another.
- The tile's Liberty views give no ``max_transition``, so sign-off judges no slew at a tile pin. The
  ECO holds those pins under 288 ps at SS on its own extraction, which is not a sign-off figure.
- The tile clock pins arrive at 259.1 to 275.8 ps at SS (release-1), over the plan's 240 ps and 16.7
  ps apart against 10 (*Design review*, C3).
- Release 1.0's ECO rounds route every net again, since a route of only the changed nets met
  about half a million violations. The cause is now known: each round extracted parasitics in
  the session that then routed, and extraction drops every router patch from the kept wires
  (*Closure flow for release 1.1*, section The changed-net route). Release 1.1's ECO stage
  extracts in a session of its own.
- The ECO's measure of port registers at FF did not reproduce sign-off's on top-clock-eco-2 (28.9
  against 45.8 ps), for a reason not found. Sign-off's own figure passes on release-1 (20.2 ps).
- The ECO rounds' hold-cell and enable-copy steps took only endpoints with negative slack: they
  passed their margin to ``find_timing_paths -slack_max`` already converted to seconds. The calls
  stay so, so that release 1.0 builds as released; release 1.1's stages pass it in ps.
- The four-state simulation (``make xcheck``) runs on the RTL, not on a run's netlists.
- The shift SDC leaves hold between ``clk`` and ``pclk`` untimed and treats the resets as asynchronous,
  as ``func`` does.
- At the top, a tile's clock gate forced open through its test enable or its ``!rst_n`` term survives
  the benches, and the sort's ``cross_1_2`` stuck at 0 is equivalent (*Verification*, section
  Mutants).
- The top bench does not judge the response to an unaligned APB address, and no bench runs scan with
  ``scan_en`` high. Counter wrap is checked on the RTL and the reset-to-port delay by static timing.
- The SRAM views are typical only and the fakeram macros have no layout, so the top's DRC and LVS
  cannot see inside them and figures that rest on them are estimates.

Thread count
------------

The starts above with ``make signoff TOP_THREADS=12`` asked for 12 threads, but every top OpenROAD
session of the run ran at 4. The top's level setup (``flow/obc_top/setup.tcl``) set 4 threads over
the ``-threads`` option. The logs show ``Using 12 thread(s)`` and then ``Using 4 thread(s)``, and
the detailed route's CPU time is about four times its wall time. Where this record gives 12
threads, among them for the first round's repeated detailed route, the sessions ran at 4. Commit
59eb07b passes ``TOP_THREADS`` to the sessions (default 4), so a plain ``make signoff`` builds at
the release run's thread count. On this machine the top's global route and repair stage
(``5_1_grt``) came out bit-identical in two runs from the release run's tree stage, and identical
to the release run's. No detailed route was run again in that check.

.. _runs.rst: runs.rst
.. _top_closure.rst: top_closure.rst
