Choice of the tile's initiation interval
========================================

The plan sized the tile at about 27,000 cells with ``BOX_II`` = 2 and allowed 3 after the
first synthesis. We synthesized the tile at both intervals with ``flow/lib/synth.tcl`` (ASAP7
SS, LVT, RVT and SLVT, DFFHQNx1 flops only, 889 ps clock, no wire load) before scan insertion.

.. list-table::
   :header-rows: 1

   * - ``BOX_II``
     - cells
     - flops
     - cells without flops
     - area (um2)
     - synthesized worst slack
     - tile latency
   * - 2
     - 34,657
     - 2,627 and 22 clock gates
     - 32,008
     - 4,496
     - +139 ps
     - 15 cycles
   * - 3
     - 25,396
     - 2,327 and 22 clock gates
     - 23,047
     - 3,356
     - +132 ps
     - 17 cycles

An interval of 3 comes nearer the planned 27,000 cells (25,396, 6% under), while 2 lands
28% over it. The area is in the rotation group's multipliers (1,809 um2 of 4,496 at
``BOX_II`` = 2), which shrink from 9 to 6 at 3. We therefore set ``BOX_II`` = 3 in
``rtl/obc_pkg.sv``.

The cost is throughput and latency. One leaf every three cycles gives 2,667 box tests per
1,000 cycles (3.0 G box tests/s), against the specification's floor of 2,640. The top bench's
workload run measured 2,667 and its latency run 28 cycles, within the 32-cycle limit
(``signoff run signoff/obc_top.toml --only bench``, this commit).

A flat synthesis with ``abc -D 889`` gave 36,387 and 27,758 cells and missed timing by about
140 ps at both intervals, because ABC then relaxes every path to 889 ps of its own estimate,
which leaves out clock-to-output, setup, uncertainty and derate. The project's script sets
the ABC target to 575 ps for that reason.
