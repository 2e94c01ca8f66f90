Top clock tree and routing
==========================

The top was taken from placement through its clock tree and routing with ``make top-final
top-views TILE_FINAL=1 TOP_THREADS=8``, on the routed tile's hand-off views. Two runs on the
placed tile's views came first. None of them has reached a signed-off routed top.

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

What was not run: the final stage, GDS and views of the top, its sign-off run, flat timing
across the hierarchy, idle power and the channel widths on a routed top.
