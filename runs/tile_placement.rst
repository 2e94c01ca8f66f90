Tile placement
==============

The tile is floorplanned at 58% of its scan-inserted cell area, with every signal pin on the
south edge and the rotation and slab registers fixed in bit-ordered columns by
``flow/obc_tile/slots.tcl`` before global placement. The picture (``placed.png`` beside this
file) shows the groups from west to east, quaternion (green), rotation (blue), reciprocal
(orange) and slab (purple), with the slotted columns in black.

At ``BOX_II`` = 2 the die was 146.2 x 57.5 um and the placed tile missed by 16.8 ps
(TNS -93.2 ps). An earlier run of the same floorplan missed by 123.7 ps. ABC's estimate
leaves out clock to output, setup, uncertainty and the wires, so the synthesis script now
gives ABC a 575 ps target (``flow/obc_tile/setup.tcl`` gives the reason).

At ``BOX_II`` = 3 the die is 126.36 x 49.95 um (2,320 sites by 179 rows of core) and the
slot map was regenerated from the new netlist with its columns at 44% and 69% of the core
width, because the fixed positions of the first map put the last slab column past the core's
east edge. The run printed::

    [INFO FLW-0020] Starting utilization 58.2% of 3526 um2 (target 58%).
    global placement   worst slack max -6.1    tns max -18.7
    detailed placement worst slack max -11.7   tns max -99.4
    Design area 3527 um^2 58% utilization.
    [INFO FLW-0033] 25068 cells: LVT 15.8% RVT 54.4% SLVT 29.8%

The floorplan and scan check (``make tile-check``) passed: 58.2% starting utilization, pins on
the south edge on M3 and M5, supplies on M6, four chains of 581 or 582 flops with every scan
flop on a chain, ``scan_en`` on all 2,349 SE pins, and the 707 slotted registers within 1 um
of their slots. ``signoff run signoff/obc_tile.toml --early`` on the placed database gave
SIGNOFF PARTIAL with lock, placement, exceptions, constrained and sdc passing.

What is not met: the SLVT share is 29.8% against the specification's 28%, since repair chose
SLVT cells for the slab and rotation trees. The next run should cap SLVT during repair or
recover it by swapping cells with slack back to RVT. Hold, the clock tree and routing were not
run at this interval.

The check was also run once on a copy of the tile's settings with a utilization target of 70%
on the first floorplan, and it failed as it should::

    FAIL  utilization setting 0.700, target 0.58
    FAIL  starting utilization 58.0% (4706 of 8113 um2), setting 70% +- 2
    check_floorplan: 2 failed
