Closure flow for release 1.1
============================

Release 1.1 builds the same top as release 1.0 with a flow that closes in one pass: the clock
trunk is routed and fixed first (stage ``4_2_trunk``), the leaf trees are balanced and the
design repaired at global route on the trunk's extraction (``5_1_repair``), every other net is
routed once (``5_2_route``), and one ECO stage follows. The stages are reached with
``TOP_FLOW=1.1`` while release 1.0's flow stays the default. This record covers the trials that
shaped each stage, run on copies of release-1's tree stage database (``4_cts.odb``).

Global route repeats exactly (top-grt-repeat)
---------------------------------------------

The route stage of release 1.0 up to its saved ``5_1_grt`` (global route, repair and
incremental global route) was run twice side by side from release-1's ``4_cts.odb``, each at 4
threads. Both databases were byte-identical to each other and to release-1's own ``5_1_grt.odb``
(``cmp``), and both logs read::

    [INFO FLW-0070] global route: setup WNS -138.6 TNS -21233.9, hold WNS -50.1 TNS -4054.3 ps
    [INFO FLW-0070] global route, repaired: setup WNS -100.7 TNS -325.2, hold WNS -8.2 TNS -54.6 ps

So the top's flow up to detailed routing repeats on this machine. The detailed route itself was
not rerun here.

Trunk route (top-trunk-1 to top-trunk-4)
----------------------------------------

``flow/obc_top/trunk.tcl`` finds the trunk by structure: the nets from the ``clk`` port through
buffers down to the tiles' clock pins and the branch roots' inputs (22 nets and 26 cells on
this database, the tree stage's leaf split buffers in front of the tile pins included). Its
cells are set ``FIRM``. A global route gives the gcell grid (0.570 um square), every guide is
then dropped, and each trunk net gets guides of its own: vias from each pin up to M6, the
driver's row on M6 across every pin, and for a load off that row a column on M7. The detailed
router then routes the trunk alone, and each wire is written again with the ``FIXED`` type,
decoded and compared op by op. The router's patches cannot be read through the Tcl decoder, so
their offsets come from a DEF of the same database.

.. list-table::
   :header-rows: 1

   * - run
     - guides
     - result
   * - top-trunk-1
     - one gcell a pin on every layer, the M6 row and M7 columns one gcell wide, no via guides
     - 0 violations after six passes (426 after the first), 1,242 um of wire, 201 um of it on
       M2: three legs of the centre line ran on M2
   * - top-trunk-2
     - via guides from each pin up, as the global router writes them, the row and columns
       three gcells wide
     - 0 violations, the same 201 um on M2
   * - top-trunk-3
     - the M6 row 2.3 um either side of the driver
     - 0 violations; the stage's own check stopped it (``FLW-0147 trunk net
       clock_trunk_centre_net has 70.0 um of wire below M5``)
   * - top-trunk-4
     - the stacks above M3 as wide as the row
     - the same: 70.0 um below M5 on ``clock_trunk_centre_net``
   * - top-trunk-5
     - M2 to M4 blocked along each row, but for 1.5 um round every trunk pin
     - 0 violations after four passes (266 after the first); the centre net kept 6.4 um below
       M5, all of it pin access inside the clearances, and the check then allowed 5 um a net
   * - top-trunk-6
     - as top-trunk-5, the check at 3 um a pin; the trunk stage of run top-1.1-1
     - 0 violations after four passes, 1,241.5 um: M6 carries 97.9 to 134.2 um on each
       centre-line net, M7 42 to 69 um on each vertical one, and no net has more than 6.4 um
       below M5

The centre line lies on a pair of M6 supply straps (``VSS`` at 99.729 to 100.017 um and ``VDD``
at 100.113 to 100.401 um), and the three trunk buffers whose output pins sit at y = 100.2 um
are boxed in by them and by an M7 strap's via stack next to the centre buffer. Routed alone
(a trial with only ``clock_trunk_centre_net`` guided), the net went up to M6 east of its
driver and ran on M2 west of it, 65 um outside its guides: the router counts a via as dearer
than the same length of wire on a layer in the same direction, so M2 wins a tie with M6 when
the way up is crowded. The nets whose drivers sit half a micron off the line went up to M6.
Blocking M2 to M4 along the rows, but round the pins, settles it (top-trunk-5). The stage
stops when a trunk net has more wire below M5 than 3 um a pin.
