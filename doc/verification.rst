Verification
============

The design is verified at three levels. The reference model and its vectors come first, the
two benches run on the RTL and on the netlists under ``signoff``, and a few checks of our own
cover what ``signoff`` does not measure. This page describes those own checks. Their figures
and the runs that made them are in ``runs/``.

Benches
-------

``tb/obc_top_tb.sv`` is the top bench, written from the interface document. Its runs are
listed in ``designs/obc_top.json``, among them the sustained ``workload`` run that measures
throughput and gives the activity for power, and ``idle``, which keeps the request port idle.
``tb/obc_tile_tb.sv`` drives one tile with the model's vectors. ``signoff`` runs both on the
RTL, on the synthesized netlist and on the routed netlist, and measures their coverage and the
mutants they catch.

Sign-off does not let a bench reach inside the design, so the checks in the table look at ports
only and run on the netlists as they do on the RTL.

.. list-table::
   :header-rows: 1

   * - Check
     - Bench and runs
     - Fails when
     - Seen to fail on
   * - closed root gate
     - tile, all four runs
     - a box offered without ``clk_en`` after an idle edge gives ``out_valid``
     - RTL copies with ``clk_en | in_valid`` replaced by 1, with ``!rst_n`` replaced by 1, and
       with the gate's test enable inverted (every run fails at cycle 26)
   * - held tile outputs
     - tile, all four runs
     - ``out_hit`` or ``out_entry`` changes while ``out_valid`` is low, after an edge out of
       reset
     - an RTL copy whose ``hit_q`` and ``entry_q`` load at every gated edge (every run fails
       near cycle 37)
   * - unaligned APB addresses
     - top, ``apb``
     - an access takes a wait state, or an unaligned write changes ``CTRL`` or starts a
       snapshot
     - an RTL copy that ignores ``paddr[1:0]`` in the address decode (``CTRL`` reads 0)
   * - ports close on reset
     - top, ``reset_core``, ``reset_apb``, ``reset_both``
     - ``req_ready``, ``fill_ready``, ``res_valid`` or ``pready`` is still high 10 ps after its
       reset falls, or a run has no reset that fell while one of its ports was high
     - RTL copies whose ports are gated by the registered internal reset alone (each port is
       named in its own failure), and a bench copy that never records an open port

*Closed root gate.* The tile's enable register loads ``clk_en``, ``in_valid``, any valid bit
and ``!rst_n``, so after an edge that saw none of them, with ``scan_en`` low, the next edge must
not reach the tile's registers. The bench tracks that state from its own inputs and, at such an
edge, offers a box with ``in_valid`` high and ``clk_en`` low. A closed gate drops it, because
valid bit 1 and the input registers sit below the gate. A gate that ticks takes it, and
``out_valid`` then rises ``TILE_LATENCY`` cycles later with no box in flight. The feeders
never send a box without ``clk_en``, so this probe exists only in the tile bench. Probes go
after the first reset, after a ``clk_en`` cycle without a box, and into every idle gap of at
least ``TILE_LATENCY + 5`` cycles, at least three edges before the next box, so that the box
still finds the gate closed. The runs ``ii``, ``ii_plus_one``, ``random`` and ``gaps`` make 2,
3, 90 and 103 probes.

*Held tile outputs.* The tile's output registers load only with the valid bit of their stage,
and the interface states that they hold while ``out_valid`` is low (*Dandong-OBC
interface*, section Tile outputs). The bench compares both outputs with the previous cycle in
every cycle with ``out_valid`` low, unless the edge that began the cycle had ``rst_n`` low.

*Unaligned APB addresses.* The ``apb`` run reads and writes every byte offset 1 to 3 of the nine
words from 0x000 to 0x020, writing 0 near ``CTRL`` and 1 elsewhere, which ``CTRL`` and ``SNAP``
would take. The interface leaves the response to an unaligned address open, so ``pslverr`` and
``prdata`` are not judged. An unaligned address is not in the register map, so the bench
requires that it changes nothing: ``CTRL``, ``SNAP`` and ``ID`` read their earlier values
afterwards.

*Ports close on reset.* The interface bounds the reset-to-port delay by one period of the
port's clock, and the simulations have no delay, so the bench requires each port to be low
10 ps after the fall, which also shows that it did not wait for a clock edge. Each port's
value from just before every fall is kept, and ``reset_core`` must see ``req_ready``,
``fill_ready`` and ``res_valid`` high at some fall, and ``reset_apb`` ``pready``. For
``res_valid`` the run holds ``res_ready`` low until a result waits, then resets. In the top's
bench run under ``signoff``, the ports were high at 38, 27, 11 and 42 falls.

*Fill rate.* After both resets, ``fill_race`` offers 32 different records for banks 0 to 7 of
slots 0 to 3 back to back on an idle block and requires ``fill_ready`` at every edge, so the 32
fills take 32 cycles. The slots hold other records before the burst, and requests moved there
with the new records must return the new records' results, which differ from the others' in
every box.

*Snapshot at the release of a core reset.* ``reset_core`` writes ``SNAP`` so that the write
completes 0.3 to 1.7 ``clk`` cycles after a 25-cycle ``rst_n`` pulse ends, in steps of 0.1
cycle, and at six points around the release of both resets with ``presetn`` released first, as
at the run's power-up. The counts must not exceed the bench's own counts six cycles after the
release, and ``STATUS`` may hold at most four requests more than those counted and not
delivered.

*Accesses held over an APB reset.* ``reset_apb`` holds reads and writes through a 4-cycle APB
reset, each in its access phase at the fall or set up in one of the first three cycles. They
must complete with the response of the registers after the reset: ``pslverr`` = 1 and
``prdata`` = 0 for 0xADC, ``pslverr`` = 1 for writes to ``STATUS`` and 0xADC, and the reset
values of ``SNAP``, ``REQ_COUNT`` and ``CTRL``.

Scan shift simulation
---------------------

This check proves that every chain of a scan-inserted netlist shifts from its ``scan_in`` pin
to its ``scan_out`` pin. ``make scan-shift-tile`` runs the tile netlist. ``make scan-shift-top``
runs the top netlist with the tile netlist linked into its eight instances, so the 36 chains
run end to end. On the final netlists of run top-trunk-route-2 all 36 chains, 25,442 flops,
shift end to end (``runs/obc_top/checks.txt``).

The script first traces each chain through flops, buffers, inverters and tile instances, and
counts its flops and inversions. It requires every scan flop to be on a chain, every scan
enable and clock-gate test enable to come from ``scan_en``, and the tile's chains to differ by
one flop at most. Icarus then simulates the netlist from an unknown state with the kit's cell
models. ``scan_en`` and ``test_mode`` are high, the resets are inactive, and both clocks run
from one 100 MHz shift clock. Each chain gets its own burst of toggles. A chain passes when its
``scan_out`` leaves X after exactly as many cycles as it has flops, and then repeats the burst
with the inversion that the netlist predicts. Because ``SDFHx1`` has only ``QN``, a chain of odd
length inverts. Every flop output carries 10 ps, so that flops on deeper clock branches don't
race, and hold and skew in shift are left to static timing.

The check was seen to fail on a tile netlist whose chain was cut (one ``SI`` pin tied low):
the trace reported 220 flops on no chain and the simulation reported the chain broken at its
first unknown bit. ``make verify-selftest`` repeats that case and the bad inputs of the three
RTL checks below.

Four-state simulation
---------------------

``make xcheck`` simulates the RTL of the whole top in Icarus with no register initialized, to
show that no control output is unknown after reset (design review item R6). The tiles are RTL,
the queue SRAM uses the project model and the banks the kit's model. Both resets fall before
the first clock edge and are held for their minimum lengths, 24 ``clk`` and 4 ``pclk`` cycles.
The bench then idles for 200 cycles and makes a short transfer:

* APB reads of ``ID`` and ``CTRL``, and a write of ``CTRL``
* eight fills of one leaf
* a request that hits and one with a count error
* a snapshot

The sequence repeats after a core reset alone, applied with a request in flight, and after an
APB reset alone. ``req_ready``, ``fill_ready`` and ``res_valid`` are sampled mid-cycle from the
first fall of ``rst_n``, and ``pready`` and ``pslverr`` on both clocks from the first fall of
``presetn``. The check fails on any X or Z in them, on unknown tile ``out_valid`` after the first
core reset, on unknown ``prdata`` at a read or an unknown bit in the count-error result, on a
transfer that doesn't complete in 400 cycles, and on a result count that differs from the
requests that no reset dropped. It runs twice, with idle inputs at 0 and with them unknown at
another ``pclk`` phase.

The check was seen to fail on an RTL copy with the reset of the result buffer's valid register
removed (``res_valid is x``). A power-up reset of the core alone, with ``presetn`` applied
later, also leaves ``req_ready`` unknown, because the core's control bits come from the APB
registers. The interface therefore requires ``presetn`` at power-up (*Dandong-OBC interface*,
section Resets), and that order is not part of ``make xcheck``.

Counter wrap
------------

The four counters wrap at 2^32, which no bench run can reach. ``make counter-wrap`` simulates the
RTL of the top in Icarus (``tb/obc_wrap_tb.sv``), sets each counter to 0xFFFFFFFE through its
hierarchical name after reset, and reads all four through a snapshot. It then sends three
requests with box count 0 and three fills, takes the three results, and requires a second
snapshot to read 0x00000001 in ``REQ_COUNT``, ``RES_COUNT``, ``FILL_COUNT`` and ``ERR_COUNT``.
This covers the counters and the 32-bit copies on the APB side. On an RTL copy whose request
counter stops at 0xFFFFFFFF, ``REQ_COUNT`` read ffffffff after the wrap and the check failed.

Sort orders
-----------

The sort compares keys only, and the box index makes the eight keys of a leaf distinct, so
every comparison in the network depends only on the order of the keys. ``make sort-orders``
sends all 8! = 40,320 orders through ``obc_sort`` alone in Icarus
(``tb/obc_sort_orders_tb.sv``), one leaf per cycle, and checks the box order of every result.
It also requires that ``cross_1_2`` is never set when the third stage holds a leaf. On the RTL
all orders sort, ``swap_24`` is low for 5,760 of them, and ``cross_1_2`` is never set. On an
RTL copy with the comparison turned round, ``cross_1_2`` was set for every order and the
orders were wrong.

The reason is the network itself. After the third layer each half of the keys is sorted, say
``a0 < a1 < a2 < a3`` and ``b0 < b1 < b2 < b3``, and the fourth layer leaves ``min(a1, b1)`` in
position 1 and ``min(a2, b2)`` in position 2. Since ``a1 < a2`` and ``b1 < b2``, position 1 is
always below position 2, so ``key2_q[1] > key2_q[2]`` never holds. Before the first leaf,
``key2_q`` has never fed a result, because the third stage loads only behind the valid bits.
``cross_1_2`` is therefore always 0, and the comparator is redundant.

Mutants
-------

Sign-off draws 30 mutants over all modules and 20 in control logic at each level. In the runs
of the current benches (``signoff run ... --only mutants``, default seed), the tile's benches
catch all 50 that are not proved equivalent, among them ``clk_en | in_valid`` stuck at 1 in the
gate enable and the load enable of ``hit_q`` stuck at 1. The top's benches catch 28 of 30 and
18 of 20. Four survive there. One is equivalent by the argument above, and the other three
change only a tile's idle clock.

.. list-table::
   :header-rows: 1

   * - Mutant (top)
     - Verdict
     - Reason
   * - ``u_sort.cross_1_2`` stuck at 0
     - equivalent
     - ``cross_1_2`` is never 1 (section `Sort orders`_), so no input reaches the difference
   * - gate test enable of ``u_tile7`` inverted
     - survives at the top
     - the gate of an idle tile opens. The top's feeders raise ``clk_en`` before every box, so
       no top-level input can offer a box to a closed gate. The tile bench catches the same
       change at the tile's own level
   * - ``!rst_n`` stuck at 1 in the gate enable of ``u_tile3``
     - survives at the top
     - the gate of an idle tile stays open, as above, and the tile bench catches it
   * - ``!rst_n`` stuck at 0 in the gate enable of ``u_tile5``
     - survives at both levels if drawn
     - with known values a set valid bit opens the gate by itself, so the valid bits clear in
       reset with or without the term. It matters only while the enable register or the valid
       bits are unknown, and the kit's clock gate model passes edges on an unknown enable, so
       ``make xcheck`` cannot show it either

A probe that counts each tile's ``gated_clk`` edges through the top bench's 3000 idle cycles
caught the first two on RTL copies with the change made in ``obc_tile`` (2,995 edges against
0). It cannot stand in the top bench, because sign-off's ``design`` check fails a bench that
reaches inside the design (``bench/inside``), so these two stay as survivors at the top.

What these checks leave out
---------------------------

Shift timing is left to static timing, and the capture cycle with ``scan_en`` low is not
simulated. In four-state simulation a clock gate with an unknown enable still passes rising
edges, so a gate that stays closed through reset cannot show there. The kit's bank model ORs
each write into the old word, so only the count-error result's data is checked in
``make xcheck``.

The response to an unaligned APB address is not judged, since the interface does not specify
it. Counter wrap and the sort's orders are checked on the RTL alone, because both checks set or
read internal names. The closed gate is probed only in the tile bench, so a tile copy whose gate
opens while idle passes the top bench. The power-up snapshot of ``reset_core`` reads zero on the
RTL whenever it was captured, because Verilator starts the snapshot register at zero, so only
the gate-level runs, which start from a random state, can show a capture from before the reset.
