Top placement
=============

The top holds two rows of four tiles, upper ones R0 and lower ones MX, with the spine between
them. Each column of the spine has its two banks upright beside a feeder channel, the queue
SRAM sits at the west end, and the request, result, APB and test pins are on the west edge.
The picture (``placed.png`` beside this file) is from the ``BOX_II`` = 3 run.

At ``BOX_II`` = 2, with the 146.2 x 57.5 um tile, the die was 639.4 x 215.5 um. The first
placement missed by 182.8 ps because flat synthesis had merged the four feeders' ray copies
into one 134-bit register that drove all eight tiles, 678 ps of arrival at the far tile. The
feeder modules are now kept in synthesis, so each column has its own copy (about 300 ps).
The reset synchronizer, left to the placer, sat by the west pins and its path to
``fill_ready`` missed by 138 ps; it is now fixed between the west pins and the fill port.
After both fixes the top met setup with +2.1 ps.

At ``BOX_II`` = 3 the tile is 126.36 x 49.95 um and the die 566.4 x 200.3 um, against the
plan's 520 x 196 um. The first run stopped in its own stage check::

    [ERROR FLW-0043] 6 supply pins are not connected

The second round of setup repair after legalization added three buffers without a
``global_connect``. With that added, the run printed::

    global placement   worst slack max -467.5  tns max -4739.1
    detailed placement worst slack max 13.2    tns max 0.0
    Design area 67616 um^2 61% utilization.
    [INFO FLW-0033] 24547 cells: LVT 42.1% RVT 56.6% SLVT 1.3%

The worst path after placement runs from ``rst_n`` through the reset synchronizer's clear and
the gated result handshake into the result buffer's read pointer, under its one-period bound.
``signoff run signoff/obc_top.toml --early`` on the placed database gave SIGNOFF PARTIAL with
lock, placement, constrained, exceptions and sdc passing.

The tile views used here come from the tile's placed database, before its clock tree, so the
tiles are timed on an ideal clock and the top's slack is an estimate. The top's scan chains
are stitched by location and mix ``clk`` and ``pclk`` flops without a lockup latch, which
the plan does not allow. Hold, the clock tree, the grid's drop and routing were not run.
