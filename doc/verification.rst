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
first unknown bit. ``make verify-selftest`` repeats that case and the four-state one below.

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

What these checks leave out
---------------------------

Shift timing is left to static timing, and the capture cycle with ``scan_en`` low is not
simulated. In four-state simulation a clock gate with an unknown enable still passes rising
edges, so a gate that stays closed through reset cannot show there. The kit's bank model ORs
each write into the old word, so only the count-error result's data is checked in
``make xcheck``.
