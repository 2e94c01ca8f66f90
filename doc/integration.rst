=======================
Dandong-OBC integration
=======================

Dandong-OBC is the oriented-box leaf culler of one ray-tracing core. The traversal unit sends
it a 160-bit request with a ray and a leaf slot, the block tests the ray against the eight
oriented boxes of that leaf and returns a 176-bit result with the hit mask, the box order and
the entry distances. The L1 writes the box records through a 128-bit fill port, and an APB port
on its own clock gives control bits, status and counters. The block is hardened in ASAP7 for
1.125 GHz at SS as ``obc_top``, which holds eight instances of the hardened tile ``obc_tile``,
nine SRAMs of the kit, the feeders and the sort. The core places it as one macro.

What each port does, cycle by cycle, is specified in *Dandong-OBC interface* and is not
repeated here. The design behind it is in *Dandong-OBC specification*.

Both levels are signed off by the release run (run release-1): ``make signoff`` in a clean
clone gives SIGNOFF PASS on the tile and on the top, every project check passes, and nothing
stands in ``signoff/pending`` (section `Sign-off status`_). ``clk`` enters at the middle of the south edge, the top's trunk is an H-tree, and
the trees of the tile and the top were rebuilt for it.
The tile's figures come from its routed runs (tile-route-3, tile-clock-1) and the top's from
the release run's routed top, run release-1, except where a table names an earlier run: pin
places and the SRAM power rows were not measured again on that run.

``make top-final top-views`` writes the top's GDS, LEF, Liberty for SS, TT and FF, netlist,
SPEF and functional SDC, built on the routed tile's views. The SRAMs' views are the kit's
(section `Memories`_).

Outline
=======

The origin is the south-west corner. Two rows of four tiles lie against a central spine that
holds the SRAMs, the feeders and the sort (*Dandong-OBC specification*, section Floorplan).
Column ``c`` (0 to 3, west to east) holds tile ``2c`` in the upper row and tile ``2c + 1`` in
the lower row. The outline was fixed at RTL freeze.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - size
     - 566.352 x 200.34 um, 113,463 um2
   * - LEF class
     - ``BLOCK``
   * - lower tile row, spine, upper tile row
     - y = 2.16 to 52.11, 52.11 to 148.23, 148.23 to 198.18 um
   * - tile columns 0 to 3
     - x = 30.24 to 156.60, 165.89 to 292.25, 301.97 to 428.33, 437.62 to 563.98 um
   * - spine center line
     - y = 100.17 um

The abstract obstructs every metal layer over the block, so nothing of the core routes across
it, and the core's grid meets the block only at its M9 supply pins.

.. list-table:: Abstract, as written
   :header-rows: 1

   * - Item
     - Value
     - Run
   * - obstruction
     - M1 to M9, x = 0 to 564.192 um, full height
     - top-trunk-route-2 (``obc_top.lef``)

Pins
====

Signal pins lie on three edges. The west edge faces the traversal unit and holds the request,
result, APB, reset and test pins. They stay within the spine's height, because the tiles above
and below the spine block M1 to M6. The fill port is on the north edge, toward the L1, and the
clock pin on the south edge. The east edge has no pin.

The west groups follow one another from north to south, each with a share of the spine's edge
in proportion to its pin count (``flow/obc_top/pins.tcl``). The pin placer then packs each group
within its region on M4 and M6 at every second track, so the placed spans are narrower than the
regions. The regions below are for the new arrangement, in which ``clk`` has left the test
group. The placed spans and layer counts come from the last routed top, which still had ``clk``
in the test group (at y = 116.08 um on M4).

.. list-table:: West edge, north to south
   :header-rows: 1

   * - Group
     - Ports
     - Pins
     - Region, y (um)
     - Placed in top-trunk-route-2, y (um)
     - Layers in top-trunk-route-2
   * - reset
     - ``rst_n``
     - 1
     - 146.05 to 146.23
     - 146.06
     - M6
   * - request
     - ``req_valid``, ``req_ready``, ``req_data[159:0]``
     - 162
     - 116.08 to 146.05
     - 116.17 to 126.83
     - 112 on M4, 50 on M6
   * - test
     - ``test_mode``, ``scan_en``, ``scan_in[35:0]``, ``scan_out[35:0]``
     - 74
     - 102.39 to 116.08
     - 102.35 to 116.11
     - 42 on M4, 32 on M6
   * - result
     - ``res_valid``, ``res_ready``, ``res_data[175:0]``
     - 178
     - 69.46 to 102.39
     - 85.26 to 102.25
     - 178 on M4
   * - APB
     - ``pclk``, ``presetn``, ``psel``, ``penable``, ``pwrite``, ``paddr[11:0]``,
       ``pwdata[31:0]``, ``prdata[31:0]``, ``pready``, ``pslverr``
     - 83
     - 54.11 to 69.46
     - 62.74 to 69.42
     - 30 on M4, 53 on M6

.. list-table:: North and south edges
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
     - Place
     - Layers
   * - north
     - ``fill_valid``, ``fill_ready``, ``fill_addr[10:0]``, ``fill_data[127:0]``
     - 141
     - above the channel between ``u_tile2`` and ``u_tile4`` (x = 292.25 to 301.97 um),
       placed at x = 293.00 to 301.36 um in top-trunk-route-2
     - 88 on M5, 53 on M7 in top-trunk-route-2
   * - south
     - ``clk``
     - 1
     - middle of the edge, in the channel between ``u_tile3`` and ``u_tile5``
       (x = 292.25 to 301.97 um), about x = 297.1 um
     - M7, the first vertical leg of the clock trunk

Routing and power layers
------------------------

The top routes signals on M2 to M7 and its clock on M4 to M7. The tiles route signals on M2 to
M6 and their clock on M4 to M6. M8 and M9 carry power only.

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Use
   * - M1, M2
     -
     - cell rails at both levels, M2 also for signals
   * - M3
     - vertical
     - signals, tile pins
   * - M4
     - horizontal
     - signals and clock, west pins, the SRAMs' pins and supply rails (the SRAMs block M1 to M4)
   * - M5
     - vertical
     - signals and clock, supply straps at a 5.4 um pitch in the tiles and the spine, tile pins,
       fill pins
   * - M6
     - horizontal
     - signals and clock, supply straps at a 5.4 um pitch that are also the tiles' supply pins,
       west pins, horizontal legs of the clock trunk
   * - M7
     - vertical
     - the top's highest signal and clock layer, supply straps at a 10.8 um pitch that land on
       the tiles' M6 pins, fill pins, the ``clk`` pin and the vertical legs of the clock trunk
   * - M8
     - horizontal
     - supply mesh, 1.6 um straps at a 21.6 um pitch
   * - M9
     - vertical
     - supply mesh, 1.6 um straps at a 21.6 um pitch, which are the block's supply pins

Clock
=====

The core brings ``clk`` to the middle of the south edge. Inside, the trunk climbs the channel
between ``u_tile3`` and ``u_tile5`` on M7 to the spine's center line, which lies under the
midpoint of the four columns' tile clock pins. There it splits as an H-tree on M6, first to two
half nodes (x about 161 and 433 um) and then to one node per column, under the column's two
tile clock pins (x about 93, 229, 365 and 501 um). Each column node drives its upper and lower
tile clock pins over equal M7 legs of about 48 um, and the root of the column's own tree, which
clocks the column's banks, its feeder and the top registers nearby. One more branch serves the
west end's registers and the queue SRAM. The trunk is built from SLVT ``BUFx16f`` cells. Every
column node is about 300 um of wire from the port and every tile clock pin about 350 um,
against 544 um from the former west port to the farthest tile clock pin.

Each tile's tree starts at a root clock gate next to the tile's clock pin. The top's own trees,
one per column node and one for the west end, get the tile tree's budget from their node, so
that the top's registers land in the same window as the tiles' registers. The SRAM clock pins
are clocked 20 to 25 ps ahead of the registers' mean, because their Liberty views ask 50 ps of
hold on every input (*Dandong-OBC specification*, section Clocking).

.. list-table:: Clock plan at SS, new arrangement
   :header-rows: 1

   * - Item
     - Plan
     - Limit
   * - trunk, ``clk`` port to the eight tile clock pins
     - 240 ps at most, the eight pins within 10 ps of each other
     -
   * - tile tree, clock pin to the tile's registers, ``gate_en_q`` included
     - 220 ps at most, 35 ps of spread
     -
   * - top's own trees, from their node
     - the tile tree's budget
     -
   * - SRAM clock pins
     - 20 to 25 ps ahead of the registers' mean
     -
   * - insertion delay, every ``clk`` sink, after the tree
     - 460 ps (240 + 220)
     - 595 ps at every corner
   * - insertion delay and skew, every ``clk`` sink, after routing
     - about 500 ps and 80 ps
     - 595 ps and 100 ps at every corner
   * - port registers about their mean
     - within 40 ps at every corner
     - 44.45 ps (5% of the period)
   * - clock slew at TT
     - the clock-tree stage stops above 50 ps
     - 60 ps

The routed top's clock is finished by three ECO rounds on extracted parasitics, the second of
which puts one delay cell in front of each tile's clock pin (*Dandong-OBC specification*,
section Clocking); two more rounds repair slew, setup and hold without clock edits, and a
sixth delays the earliest top registers, moves the latest and repairs slew on nets of any
fanout. The figures below are those of the release run, release-1.

.. list-table:: Clock figures at each corner, run release-1
   :header-rows: 1

   * - Figure (ps)
     - SS
     - TT
     - FF
     - Source
   * - insertion delay, latest ``clk`` sink, late arrival
     - 480.5
     - 378.6
     - 338.7
     - ``make check-clock-tree``
   * - skew over every ``clk`` sink (limit 100)
     - 93.9
     - 70.8
     - 72.7
     - ``make check-clock-tree``
   * - mean ``clk`` arrival at the port registers, the port budgets' reference
     - 423.5
     - 337.8
     - 293.4
     - sign-off
   * - ``clk`` port registers, largest distance from their mean (limit 44.45)
     - 27.7
     - 21.4
     - 20.2
     - sign-off
   * - mean ``pclk`` arrival at the port registers
     - 105.2
     - 80.7
     - 68.0
     - sign-off
   * - ``pclk`` port registers, largest distance from their mean (limit 250)
     - 8.8
     - 6.5
     - 5.0
     - sign-off

.. list-table:: Clock figures at SS, run release-1
   :header-rows: 1

   * - Figure
     - Value
     - Source
   * - tile clock pins, with the second ECO round's delay cells (flow, extracted after the sixth round's route)
     - 259.1 to 275.8 ps
     - ECO stage report
   * - tiles' registers after routing, late arrival
     - 431.5 to 477.8 ps
     - ``make check-clock-tree``
   * - top's registers after routing, late arrival
     - 404.9 to 480.5 ps
     - ``make check-clock-tree``
   * - SRAM clock pins after routing, late arrival
     - 403.8 to 426.8 ps
     - ``make check-clock-tree``
   * - worst clock slew at TT (limit 60)
     - 43.6 ps at ``u_feeder2/tile_ray[65]_reg/CLK``
     - sign-off

Clock arrival at the ports
--------------------------

Every port budget counts from the mean clock arrival at the top's own registers in the same
corner, ``clk`` for the core ports and ``pclk`` for the APB ports. The core should therefore
clock its registers on the far side of these ports at the same time as the block's registers,
which means that its tree must reach the block's ``clk`` pin earlier by that mean arrival. In
the plan that is about 460 ps at SS, and 423.5 ps in run release-1. The measured means are in the table above, and the
Liberty views of the top give the minimum and maximum clock-tree paths of both clocks for the
core's tree.

Port budgets
============

A budget is the part of the cycle that the core's side of a path may use, counted from the
reference arrival. The block takes the rest. Minimum delays are 0 in both directions. Inputs
are driven by ``BUFx2_ASAP7_75t_R`` and every output drives 4 fF. The port behaviour behind
each group is given in *Dandong-OBC interface*, section Ports.

.. list-table::
   :header-rows: 1

   * - Group
     - Ports
     - ``func``, in and out
     - Reference
     - ``shift``, in and out
   * - request
     - ``req_valid``, ``req_data`` in, ``req_ready`` out
     - 360 ps
     - ``clk``
     - 2 ns
   * - result
     - ``res_ready`` in, ``res_valid``, ``res_data`` out
     - 400 ps
     - ``clk``
     - 2 ns
   * - fill
     - ``fill_valid``, ``fill_addr``, ``fill_data`` in, ``fill_ready`` out
     - 480 ps
     - ``clk``
     - 2 ns
   * - APB
     - ``psel``, ``penable``, ``pwrite``, ``paddr``, ``pwdata`` in, ``prdata``, ``pready``,
       ``pslverr`` out
     - 2.5 ns (50% of 5 ns)
     - ``pclk``
     - 2 ns on ``pclk``
   * - scan chains 0 to 2 and 4 to 35
     - ``scan_in``, ``scan_out``
     - 100 ps
     - ``clk``
     - 2 ns
   * - scan chain 3
     - ``scan_in[3]``, ``scan_out[3]``
     - 100 ps
     - ``pclk``
     - 2 ns on ``pclk``
   * - core reset
     - ``rst_n``
     - asynchronous, at most 889 ps to its synchronizer and to the port gating, no hold
     - none
     - asynchronous, at most 10 ns
   * - APB reset
     - ``presetn``
     - asynchronous, at most 5 ns, no hold
     - none
     - asynchronous, at most 10 ns
   * - test
     - ``test_mode``, ``scan_en``
     - held at 0
     - none
     - held at 1

In ``shift`` both clock pins carry one tester clock at 10 ns, in phase. The falls of ``rst_n``
and ``presetn`` reach the ready and valid ports within one period of their own clock (889 ps and
5 ns), and the constraints add the port's output budget to that bound.

The ``shift`` SDCs hold ``scan_en`` at 1 on the scan flops' SE pins and give the port the shift
budget of the other inputs. A constant on the port would reach the clock gates' SE pins, and OpenSTA passes no clock
edge through a clock gate held open that way, which would leave every register behind a gate
unclocked. The gates' SE pins are timed as clock gating checks instead.

Power
=====

The block has one supply, VDD, and its ground VSS, with no power gating. Its supply pins are the
M9 straps of its mesh, which run over the full height and are pins along their whole length,
with short pin shapes at the north and south edges. The core's M9 straps must either run over
them at the same positions or meet them at those edges.

.. list-table:: Supply pins
   :header-rows: 1

   * - Net
     - Layer
     - Straps
     - Width
     - First strap, x
     - Pitch
   * - VDD
     - M9
     - 26
     - 1.6 um
     - 8.56 um
     - 21.6 um
   * - VSS
     - M9
     - 26
     - 1.6 um
     - 5.36 um
     - 21.6 um

Inside, the M9 straps feed the M8 straps and those the M7 straps, which land on each tile's M6
straps and reach the spine's M5 and M6 straps, the cell rails and the SRAMs' M4 rails. The
tile's own grid has M1 and M2 rails and M5 and M6 straps, and its M6 straps are its supply
pins.

Currents
--------

The currents below are the power figures of the sign-off runs at TT divided by the supply of
0.7 V, the nominal ASAP7 supply at TT, which the sign-off drop analysis also uses (the
specification names only the SS corner's 0.63 V). Each tile is counted at the power of its own
sign-off run, since the top's timing view of the tile carries no power. Each SRAM is counted at
its typical Liberty power plus the 3 mW that the top's sign-off limits add for each SRAM, so the
SRAM rows are estimates. The figures are averages over the benches' workloads, and glitch power
is left out, because the activity comes from simulations without cell delays.

.. list-table:: Power and current at TT
   :header-rows: 1

   * - Part
     - Power (mW)
     - Current at 0.7 V (mA)
     - Run
   * - one tile (``test=random,seed=1``)
     - 9.91
     - 14.2
     - tile-route-3, sign-off
   * - eight tiles
     - 79.30
     - 113.3
     - tile-route-3, sign-off
   * - the top's own cells (``test=workload``)
     - 10.17
     - 14.5
     - release-1, sign-off
   * - nine SRAMs, typical Liberty
     - 29.08
     - 41.5
     - top-trunk-route-2, sign-off
   * - nine SRAMs, 3 mW each from the limits
     - 27.00
     - 38.6
     - top-trunk-route-2, sign-off
   * - top without the tiles
     - 67.20
     - 96.0
     - release-1, sign-off, less the eight tiles above
   * - block
     - 146.50
     - 209.3
     - release-1, sign-off
   * - standard cells with the request port idle
     - 5.44, 3.6% of the check's full load of 150.79
     - 7.8
     - release-1, ``make check-idle-power``

For example, one tile draws 9.912 mW / 0.7 V = 14.2 mA. The top's own cells are the 39.35 mW
of sign-off's instance table less its 29.08 mW for the nine SRAMs, in run release-1.

IR drop
-------

The static drop limit of 3% per rail is shared between the levels, because their drops add:
1% inside the tile, from its M6 pins, and 2% in the top, from its M9 pins to the tiles' pins and
its own cells. Both analyses take ideal supplies at the level's pins, so the drop of the core's
grid up to the block's M9 pins is not part of the 3%.

.. list-table:: Static drop, worst point
   :header-rows: 1

   * - Level
     - Share
     - VDD
     - VSS
     - Run
   * - tile
     - 1.0%
     - 0.280% (1.96 mV)
     - 0.270% (1.89 mV)
     - release-1, sign-off
   * - top
     - 2.0%
     - 1.564% (10.9 mV) inside ``u_tile4``
     - 1.634% (11.4 mV) inside ``u_tile4``
     - release-1, sign-off
   * - sum
     - 3.0%
     - 1.84%
     - 1.90%
     -

Resets
======

The block has two resets, ``rst_n`` for the core and ``presetn`` for the APB domain. Both are
active low, may fall at any time, alone or together, and are released inside the block through
a two-flop synchronizer in their own domain, so the core need not time their rise. The minimum
lengths count cycles of a running clock, because the synchronizers, the tiles' root gates and
the valid bits clear on clock edges.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - Clock that must run
   * - ``rst_n``
     - 24 ``clk`` cycles and 3 ``pclk`` cycles
     - ``clk`` and ``pclk``
   * - ``presetn``
     - 4 cycles
     - ``pclk``

At power-up both resets must be applied, and ``presetn`` must have been low for at least 4
``pclk`` cycles before ``rst_n`` rises. The core's control bits come from the APB registers, so
a core reset alone at power-up leaves ``req_ready`` unknown until the APB reset. After power-up
either reset may be applied alone. What each reset does at the ports, to the queued requests,
the banks and the counters is given in *Dandong-OBC interface*, section Resets, and the
derivation of the lengths in *Dandong-OBC specification*, section Resets.

In ``shift``, ``test_mode`` passes each reset input straight through its synchronizer, and the
tester holds ``rst_n`` and ``presetn`` high throughout. The top's ``shift`` SDC gives both the
shift budget of the other inputs, since through that bypass each is the only source of the
register after its synchronizer, and bounds each by one shift period.

Scan
====

Every flop except the four reset synchronizer flops is a scan flop. The block has 36 chains,
each with its own port pair, stitched by location. The top's chains are 0 to 3 and tile ``t``
has chains ``4 + 4t`` to ``7 + 4t``. No chain mixes ``clk`` and ``pclk`` flops, so there is no
lockup latch. A chain of odd length returns its data inverted, because ``SDFHx1`` has only a
``QN`` output.

.. list-table:: Chains on the final netlists
   :header-rows: 1

   * - Chains
     - Ports
     - Clock
     - Flops
     - Inverts
     - Run
   * - 0 and 1
     - ``scan_in[0:1]``, ``scan_out[0:1]``
     - ``clk``
     - 2,062 each
     - no
     - top-trunk-route-2, ``make scan-shift-top``
   * - 2
     - ``scan_in[2]``, ``scan_out[2]``
     - ``clk``
     - 2,063
     - yes
     - top-trunk-route-2, ``make scan-shift-top``
   * - 3
     - ``scan_in[3]``, ``scan_out[3]``
     - ``pclk``
     - 183
     - yes
     - top-trunk-route-2, ``make scan-shift-top``
   * - ``4 + 4t`` to ``7 + 4t``, tile ``t``
     - ``scan_in[4+4t +: 4]``, ``scan_out[4+4t +: 4]``
     - ``clk``
     - 596 each
     - no
     - top-trunk-route-2, ``make scan-shift-top``
   * - all 36
     -
     -
     - 25,442
     -
     - top-trunk-route-2, ``make scan-shift-top``

.. list-table:: Test inputs in each mode
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Clocks
   * - ``func``
     - 0
     - 0
     - ``clk`` 889 ps, ``pclk`` 5 ns
   * - ``shift``
     - 1
     - 1
     - both pins from one tester clock at 10 ns (100 MHz), in phase

``scan_en`` is the test enable of every clock gate, so every gated clock runs while shifting.
Shift is at 100 MHz, so one load of the longest chain takes 2,063 cycles, or 20.6 us. The
capture cycle, with ``test_mode`` high and ``scan_en`` low, has no constraint set and is not
simulated.

Memories
========

The block holds nine SRAM macros of the kit, of two kinds. Both kinds have a LEF and a typical
Liberty view only (0.7 V, 25 C), and neither has a layout.

.. list-table::
   :header-rows: 1

   * - Instances
     - Macro
     - Words x bits
     - Use
     - Simulation model
   * - ``u_bank0.u_macro`` to ``u_bank7.u_macro``
     - ``fakeram_256x128``
     - 256 x 128
     - leaf banks, bank ``t`` feeds tile ``t``
     - the kit's
   * - ``u_queue.u_ram.u_macro``
     - ``fakeram7_64x256``
     - 64 x 256
     - request queue
     - the project's own (``models/fakeram7_64x256.sv``)

The typical views give 218 ps from clock to read data and 50 ps of setup and hold on every
input. They are used at every corner with a 10% derate. Every figure that rests on them is an
estimate:

* the bank read into each tile, which the tile's input budget for ``in_box`` takes as 240 ps of
  access time with the derate
* the SRAM clocks' lead of 20 to 25 ps on the registers, which serves their 50 ps hold
* setup and hold on every SRAM input and output path of the top
* the SRAM rows of the power and current table and the top's IR drop
* DRC and LVS, which see each SRAM as its LEF pins only
* gate-level simulation, which uses the models above, and the kit's bank model ORs each write
  into the old word

Fills and requests on one bank or slot
=======================================

A fill writes one record, at one bank (the box index) and one slot, and a request reads the
same slot in all eight banks when its leaf issues. The interface orders them by the clock edge
at which each handshake completes (*Dandong-OBC interface*, sections Ordering, Flow control and
Resets):

* Fills are written in the order in which they are accepted, so the last fill accepted for a
  bank and slot is the one kept.
* A request accepted at the same edge as a fill's handshake, or later, sees the new record.
* A request accepted earlier whose leaf has already read the banks sees the old record.
* A request accepted earlier whose leaf has not read the banks yet may see either record, and
  may see the new record for one box and the old one for another. The L1 and the traversal
  unit must not rely on either outcome.
* A leaf read and a fill never meet in one cycle on the banks. The read goes first,
  ``fill_ready`` stays low while the fill waits, and the fill is written within two cycles of
  its handshake.
* A fill accepted at one of the last two ``clk`` edges before ``rst_n`` falls may be lost, and
  the L1 must repeat it.

For the core this means that a request sees the new records of a leaf only if the L1 has
completed every fill of that leaf no later than the edge at which the request is accepted. Two
requests to the same slot are independent, and their results leave in request order.

Sign-off status
===============

Nothing is open. In the release run (release-1), ``make signoff`` from a clean clone built
both levels and gave SIGNOFF PASS on the tile (28 checks passing) and on the top (30), with
``signoff/pending`` empty, and the project's own checks passed on the same databases. What rests on
estimates is listed in section Memories: the SRAMs' typical-only views and their missing
layout.

Two points for the integrator that sign-off does not judge:

* The tile's Liberty views give no ``max_transition`` on their pins, so sign-off limits no
  slew at a tile pin. The top's ECO keeps every load pin under 288 ps at SS on its own
  extraction; before the fifth round the tiles' ``scan_in`` pins read up to 0.685 ns.
* The tile's clock pins arrive at 259.1 to 275.8 ps at SS, over the plan's 240 ps and 16.7 ps
  apart against 10 (*Dandong-OBC design review*, C3). The skew over every sink is met.
