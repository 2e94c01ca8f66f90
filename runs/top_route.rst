Top clock tree and routing
==========================

The top was taken from placement through its clock tree and routing with ``make top-final
top-views TILE_FINAL=1``, on the routed tile's hand-off views. Two runs on the placed tile's
views came first. The run with the project's clock trunk reached a routed top with no
violation and a whole sign-off run; it is not signed off.

Clock tree
----------

The tree builder puts the SRAMs, the tiles and the clock gates on one macro tree apart from the
registers, and its delay buffers left the tiles up to 120 ps after the registers. The top's
script therefore takes the macro clock pins off before the build, hangs each on the ungated
tree at a point early enough for its own insertion delay, and then delays early gated
branches to a target at the 90th percentile of the register arrivals.

The first run on the routed tile's views missed setup by 108.8 ps after the tree, on paths
from a tile to the top's registers and to ``scan_out``. Two faults in the script caused it:

* The Liberty reader looked for ``cell("obc_tile")`` and the view writes ``cell ("obc_tile")``,
  so every tile got an insertion delay of 0 and was hung at the registers' arrival, about
  280 ps too late.
* The balance step took the tiles and SRAMs for registers, since their Liberty views give them
  clocked arcs, and delayed them to the registers' target (seven buffers in front of
  ``u_tile0/clk``).

With both fixed, and the tiles' own registers centred on the top's rather than 40 ps ahead of
them, the tile pins arrive at 296 to 337 ps:

.. code-block:: text

     u_tile0/clk                     317.5
     u_tile7/clk                     336.9
     u_bank6.u_macro/clk             593.8
     clk  registers  6206: min  295.5, 1%  484.8, median  535.0, 99%  606.7, max  609.5

(the minimum is a tile pin, which the report counts with the registers). The tile's view gives
249 to 316 ps inside the tile at SS, so its registers reach about 650 ps. That misses the
595 ps insertion-delay limit, and the top's own registers spread over about 120 ps, beyond the
100 ps skew limit by themselves.

.. list-table::
   :header-rows: 1

   * - Stage (SS, ``func``)
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - cells
   * - detailed placement
     - +4.8
     - 0
     - not timed
     - 24,960
   * - clock tree (2,256 hold buffers)
     - -18.1
     - -47.9
     - +8.1
     - 31,824
   * - global route, before repair
     - -166.3
     - -15,505
     - -58.7
     -
   * - global route, after repair
     - -138.5
     - -3,544
     - -25.3
     -

Global routing left no overflow (12.2% of the resources used, M6 the fullest at 24%).

Clock trunk
-----------

The tile pins at 296 to 337 ps left no room for the tile's own 249 to 316 ps, and the
builder's path to them ran from the west port through its own balance buffers. The top's
script now builds the trunk itself (``clock_build_trunk`` in ``flow/obc_top/clock.tcl``): SLVT
``BUFx16f`` cells from the port's buffer along the spine's centre line, a binary split to one
node beside each column's tile pins, each node driving its two tile pins and a column root.
The builder makes only the trees below the column roots and the clock gates.

Trunk variants were judged on the placed top with placement parasitics on M5 wires, arrival at
the tile pins at SS (scratch runs, not kept):

=======================================================  ==============
Trunk                                                    tile pins (ps)
=======================================================  ==============
LVT ``BUFx16f``, 80 um steps, ``BUFx8`` tap at each pin  396 to 408
SLVT ``BUFx16f``, 80 um steps, SLVT ``BUFx8`` taps       344 to 349
SLVT ``INVx13``, 80 um steps, SLVT ``INVx8`` taps        348 to 350
SLVT ``BUFx16f``, 80 um steps, no taps                   326 to 328
the same on M7 wires                                     289 to 291
=======================================================  ==============

Steps of 60 and 120 um and ``BUFx24`` were no faster. The run that followed (``make top-route
TILE_FINAL=1 TOP_THREADS=12``) gave, at SS with placement parasitics after the tree:

.. code-block:: text

     u_tile0/clk                     325.7
     u_tile7/clk                     326.6
     clk  registers  6206: min  325.7, 1%  583.1, median  597.4, 99%  657.4, max  659.9

The eight tile pins lie within 5 ps of each other. The target of the top's sinks is their mean
plus the tile's mean insertion delay, 610.5 ps. The tile's registers then reach about 575 to
646 ps, an estimate from the tile view, and the top's own registers 583 to 657 ps (1% to 99%).
The insertion delay therefore still misses the 595 ps limit, by about 50 to 65 ps. The cause is
the length of the path: 544 um from the port to the farthest tile pin, and the tile's own tree.

.. list-table::
   :header-rows: 1

   * - Stage (SS, ``func``)
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - cells
   * - clock tree, builder's trunk
     - -18.1
     - -47.9
     - +8.1
     - 31,824
   * - clock tree, scripted trunk
     - -2.8
     - -2.8
     - +8.8
     - 31,099
   * - global route, before repair
     - -122.0
     - -14,019
     - -62.4
     -
   * - global route, after repair
     - -65.1
     - -4,637
     - -16.2
     -

The worst paths after repair at global route run from ``req_data`` into
``u_queue.request_lane``: hold repair at FF put three ``HB4xp67`` delay cells on the input
(about 400 ps at SS), against an input budget of 360 ps.

The first routing run with the scripted trunk stopped in setup repair at global route. Its worst
slack swung between -82 and -965 ps while the repair removed buffers, and after 70 moves the
incremental router stopped with ``GRT-0228`` (edge usage 65535, an underflow). Buffer removal is
now off in that repair (``-skip_buffer_removal``), and the second run passed.

Routing
-------

Detailed routing of the top takes about 21 GB. A run on the placed tile's views reached 12,264
violations after the first pass (28 minutes on 4 threads), 1,960 after the second and 1,522
early in the third, when the kernel stopped it for lack of memory while a second top route and
a flat timing run were also running. The run on the routed tile's views was started alone on
8 threads. After repair at global route its detailed route left 12,602 violations after the
first pass (about 30 minutes), 1,952 after the second (about 45) and 1,354 after the third
(about 20), and it was still routing when this record was written. The router converges, but
slowly, and the pass times follow the top's 566 by 200 um of mostly macro area rather than its
cell count.

The run with the scripted trunk (``top-trunk-route-2``, 12 threads) converged: 12,571
violations after the first pass (28 minutes), 2,067 after the second, 1,606, 249, 22, 20 and
none after the seventh, about 92 minutes of detailed routing in all, with no antenna
violation. Memory stayed near 21 GB.

Routed top
----------

``make top-final top-views`` then wrote the database, GDS and hand-off views of that run. The
first views run wrote one ``obc_top_ff.lib`` and no LEF: the top's settings loop over the
corners in a variable named ``corner``, which left every session on FF. ``views.tcl`` now reads
the corner again after a level's settings, and the views were written again.

Flow timing on extracted parasitics (``6_final.rpt``): setup WNS -78.8 ps, TNS -5,475 ps at SS,
hold -26.5 ps at FF, 32,198 cells, SLVT 1.6%. The layout is in ``runs/obc_top/routed.png``.

The first whole ``signoff run signoff/obc_top.toml`` on it (-j 8, 47 minutes) passed placement,
macros, grid, routing, DRC, LVS as traced, IR
drop, power, corners, parasitics, the SDC checks, crossings, equivalence, RTL, gate-level
simulation, bench, coverage, mutants and goals. DRC ran the deck on 240 of the die's 1,197
windows, as the tool draws them, and did not judge 105,620 markers in 18 rules that its notes
say stock blocks break too; the SRAMs have no layout and count as their LEF pins. LVS traced
the metal to the cells' pins, since ASAP7 has no LVS deck. Every other failure was a row of
``signoff/pending`` written before the top was routed, under which nothing failed any more.
What it found:

.. code-block:: text

   slack setup/func/SS -0.08277 ns, req_data[116] to u_queue.request_lane[148]_reg/D; 251 of 16201 endpoints
   slack hold/func/FF -0.026504 ns, u_feeder2/recv_entry[1]_reg/QN to u_sort.key1_q[4]_reg/D; 41 of 16194
   slack hold/shift/SS -0.47442 ns, snap_req_apb_reg/QN to u_cdc.u_sync_req.meta_q_reg/D; 3 of 16199
   slack removal/shift/SS -0.060403 ns, rst_n to u_reset_sync.stage_q[1]_reg/RESETN; 4 of 4
   clocks port_skew/func/SS/clk 0.069691 ns (at most 0.04445), u_feeder3/tile_ray[104]_reg/CLK
   clocks slew/func/TT 140.94 ps (at most 60), u_sort.tag1_q[1]_reg/CLK; 128 of 6374 pins over
   electrical slew/func/SS 139 pins over; worst scan_en_column_buffer10854/A 1.332 ns (at most 0.32)
   electrical capacitance/func/SS worst _28719_/Y 24.7 fF (at most 23.04)
   structure unread_input: 30 unread inputs not listed: pwdata[10], pwdata[11] ... and 25 more

Diagnosis of each:

* Setup at SS: hold repair at FF put three ``HB4xp67`` delay cells on ``req_data`` inputs
  (about 400 ps at SS) against an input budget of 360 ps. Hold at FF: paths from the feeders'
  receive registers to the sort's first keys.
* Shift hold between ``clk`` and ``pclk``: the two clocks are one tester clock in shift, and
  the crossings' D pins are timed although ``scan_en`` = 1 makes every scan flop take SI. The
  shift SDC now leaves hold between the two clocks untimed, with its reason, and likewise the
  release of ``rst_n`` and ``presetn``, whose synchronizers ``test_mode`` bypasses in shift.
* Port skew and clock slew: the top's own sinks spread over 539 to 693 ps at SS after routing,
  against 583 to 657 ps estimated after the tree; the balance step inserts its delay buffers
  after the last repair of the clock nets, and some drive whole leaf nets.
* Slew on ``scan_en``: the project's ``scan_en`` tree at the top drives its column buffers from
  an unbuffered trunk. Repair leaves it alone because the net is constant in each mode.
* Unread inputs: ``pwdata[31:2]``. The registers have no bits above bit 1, and the interface's
  APB registers section says that bits not listed ignore writes. ``signoff/obc_top.toml`` now
  lists them under ``[[allow]]``.

With those two changes, and the shift SDC also treating ``rst_n`` and ``presetn`` as
asynchronous inputs with a bound of one shift period (cutting only their hold had failed the
``constrained`` check's port rule in a second run), the recorded run ``signoff run
signoff/obc_top.toml --record -j 12`` gave SIGNOFF OPEN: 26 checks passed, and ``slack``,
``clocks`` and ``electrical`` are open on the rows of ``signoff/pending``
(``runs/obc_top/signoff.txt``). Hold in ``shift`` now misses only on the ``func`` paths, by
26.5 ps at FF.

The project's own checks on the routed top and tile (``make -k checks`` with the final SPEFs,
``runs/obc_top/checks.txt``):

* Flat timing, ``func``: setup -85.2 ps at SS, hold -1.1 ps at SS and -25.0 ps at FF.
  ``shift``: setup passes; hold -474.3 ps at SS and -361.9 ps at FF before the shift SDC's
  exceptions, and -1.1 ps at SS and -25.0 ps at FF after them, on the same paths as in
  ``func`` (``u_feeder3`` receive registers to ``fill_record``).
* Scan shift on the final netlists (``make scan-shift-top``): all 36 chains, 25,442 flops,
  shift end to end.
* Clock tree: insertion delay 696.4 ps at SS (``u_queue.pending_q[161]``), 561.3 ps at TT and
  487.9 ps at FF; skew 204.0, 166.6 and 147.0 ps. At SS the SRAM clocks arrive at 508 to
  599 ps, the top's registers at 539 to 693 ps (1% to 99%) and the tiles' registers at 575 to
  659 ps, the four west tiles about 25 ps after the four east ones.
* Idle power 6.3 mW, 4.2% of 148.5 mW at full load, at TT.
* SLVT: tile 22.8%, top 1.6%, block 20.1%. Slots: 707 of 707 at 0.000 um. Tile starting
  utilization 59.1%. Channels 9.29 to 9.72 um.

A timing ECO stage (``make top-eco``, ``flow/obc_top/eco.tcl``) was started on the routed top.
Its repair on extracted parasitics reached setup WNS +0.2 ps and hold +10.0 ps on its own
estimate before routing again,
touching 256 cells and 537 nets, but it was stopped during its detailed route to free memory
for the sign-off run, so it has not produced a database and the final stage does not use it.
