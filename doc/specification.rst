=========================
Dandong-OBC specification
=========================

Dandong-OBC is the oriented-box leaf culler of a GPU ray-tracing core. The traversal unit
sends it one ray and one leaf slot per request. A leaf holds up to eight oriented boxes, one
in each of eight leaf banks. Eight tiles each test the ray against one box of the leaf, and
the top sorts the eight entry distances and returns the hit mask, the box order and the
distances. The L1 writes box records into the banks through a fill port, and an APB port
gives control bits, status and counters.

The block is hardened in ASAP7 at 1.125 GHz as eight copies of one hardened tile
(``obc_tile``) under a top (``obc_top``) that holds the nine SRAMs, the feeders and the sort.
The tiles hold about 216,000 of the about 233,000 placed cells.

What is seen at the ports and registers (field layouts, handshakes, ordering, resets and the
register map) is specified in the document *Dandong-OBC interface*. This document gives the
design behind it and the numbers that the design must meet.

Normal operation
================

A request is accepted into a request register. If the request queue is empty and the issue
logic can take it, it goes straight to issue. Otherwise it waits in the queue SRAM. The issue
logic sends one leaf every ``BOX_II`` cycles, as long as it holds a credit for a free
result-buffer entry. In the issue cycle all eight banks are read at the leaf slot. Each column
of the spine copies the ray into its own register and hands the ray and its two banks' records
to its two tiles. Every tile returns a hit bit and an entry distance a fixed number of cycles
later. The feeders register the eight results, the boxes at or beyond the request's box count
are masked to misses, and the sort orders the boxes by miss bit, entry distance and box index.
The result enters the result buffer, which returns results in request order.

The tile pipeline never stalls. Back-pressure on the result port stops issue through the
credits, and a full queue takes ``req_ready`` low.

Levels, clocks and modes
========================

.. list-table::
   :header-rows: 1

   * - Level
     - Contents
     - Sign-off configuration
   * - ``obc_tile``
     - one box test per ``BOX_II`` cycles, hardened, 8 instances ``u_tile0`` to ``u_tile7``
     - ``signoff/obc_tile.toml``
   * - ``obc_top``
     - queue, issue, feeders, banks, fill, sort, result buffer, APB, crossings, 8 tiles as
       macros
     - ``signoff/obc_top.toml``

.. list-table::
   :header-rows: 1

   * - Clock
     - Period in ``func``
     - Period in ``shift``
     - Use
   * - ``clk``
     - 0.889 ns
     - 10 ns
     - core clock, reaches every tile
   * - ``pclk``
     - 5.0 ns
     - 10 ns
     - APB clock, top only, asynchronous to ``clk``

The two modes are ``func`` and ``shift`` (scan shift at 100 MHz), named so in every
constraint file and configuration. Setup and hold are checked at the SS corner (0.63 V, 100 C),
hold also at FF, with 27 ps of setup and 8 ps of hold uncertainty.

The resets are ``rst_n`` for the core and ``presetn`` for the APB domain. Both are asserted
asynchronously and released through a reset synchronizer in their own domain (section
`Resets`_). Everything else uses a synchronous reset, because no ASAP7 scan flop has an
asynchronous one.

The sizing parameter is ``BOX_II``, the tile's initiation interval in cycles per box. It is
a localparam of the package ``obc_pkg`` (``rtl/obc_pkg.sv``), and it is never overridden at
an instance. It was planned at 2, and the RTL works at 2 and 3. The first synthesis gave
34,657 tile cells at 2 and 25,396 at 3 against the planned 27,000, so ``BOX_II`` is 3 (the
run record *Choice of the tile's initiation interval*). The package also holds every latency
derived from ``BOX_II``.

Box test
========

The tile tests one ray against one oriented box. The arithmetic is bit exact. The reference
model and the tile implement the algorithm below, and the benches compare them bit for bit.

The exact box
-------------

A record stores a center ``c``, half-extents ``e`` and a quaternion ``q = (w, x, y, z)``. We
define the exact box as the set of points ``p`` with ``|R^T (p - c)|_i <= e_i`` for each
axis ``i``, where ``R`` is the rotation of the normalized stored quaternion ``q / |q|``. The
ray is the segment ``o + t d`` for ``t_min <= t <= t_max``, taken exactly from the stored
values. With a unit direction, ``t`` is the distance in the leaf unit ``u``.

The test is conservative. For every record whose stored quaternion has
``1 - 2^-6 <= |q|^2 <= 1 + 2^-6`` (258,048 to 266,240 in stored integers), whenever the exact
segment meets the exact box, the test reports a hit, and its entry distance is at most the
exact entry distance. False hits are allowed within the widening described below. Rounding
any unit quaternion to Q1.9 keeps ``|q|^2`` within about ``1 ± 2^-8``, so the range only
rejects records that were not written from a rotation. Outside the range the result is still
defined by the same formulas, wraps included, but it is not conservative. Note that ``q`` and
``-q`` give the same rotation, so the identity can be stored exactly as ``w = -512``.

Numeric formats
---------------

.. list-table::
   :header-rows: 1

   * - Quantity
     - Bits
     - Format
     - Unit
   * - origin ``origin_j``
     - 18
     - signed
     - u
   * - direction ``d_j``
     - 16
     - signed Q1.15
     -
   * - entry and exit distance ``t_min``, ``t_max``
     - 16
     - unsigned
     - u
   * - center ``c_j``
     - 14
     - signed
     - u
   * - half-extent ``e_j``
     - 10
     - unsigned
     - u
   * - quaternion ``w``, ``x``, ``y``, ``z``
     - 10
     - signed Q1.9
     -
   * - matrix term ``a[i][j]``
     - 20
     - signed, wrapped
     - 2^-18
   * - offset ``o_j = origin_j - c_j``
     - 19
     - signed, exact
     - u
   * - rotated direction ``dp_i``
     - 20
     - signed, floor, wrapped
     - 2^-18
   * - rotated offset ``op_i``
     - 20
     - signed, floor, wrapped
     - u
   * - ``dmag_i = |dp_i|``
     - 20
     - unsigned
     - 2^-18
   * - mantissa ``mt``
     - 16
     - unsigned fraction of ``m = 1 + mt / 2^16``
     -
   * - seed ``r0`` and its square ``sq``
     - 11, 21
     - unsigned
     - 2^-10, 2^-20
   * - reciprocal ``r1``
     - 17
     - unsigned, about ``2^16 / m``
     -
   * - sign-folded offset ``oh_i``
     - 21
     - signed
     - u
   * - widened extent ``ew_i``
     - 11
     - unsigned
     - u
   * - plane numerators ``an``, ``af``
     - 22
     - signed
     - u
   * - products ``xn``, ``xf``
     - 39
     - signed
     -
   * - plane distances ``tn``, ``tf``
     - 19 saturated, 20 after the adjustment
     - signed
     - u
   * - box entry distance
     - 16
     - unsigned
     - u

In the permitted ``|q|^2`` range no wrap ever acts. Every term of ``a`` is a term of
``n R^T`` with ``n = |q|^2``, so it is at most ``(1 + 2^-6) 2^18 = 266,240`` against the
20-bit limit of 524,288. The rotated direction is at most ``sqrt(3) (1 + 2^-6) 2^18``, which
is 0.88 of the limit, and the rotated offset at most
``sqrt(3) (2^17 + 2^13) (1 + 2^-6) = 244,981`` u.

Algorithm
---------

In the listing, integers are unbounded, ``>>`` is an arithmetic (floor) shift, and the tables
``R0`` and ``K`` follow it.

.. code-block:: python

   def wrap(value, bits):
       value &= (1 << bits) - 1
       return value - (1 << bits) if value >> (bits - 1) else value

   def sat19(value):
       return max(-2**18, min(2**18 - 1, value))

   def box_test(origin, d, t_min, t_max, c, e, q):
       w, x, y, z = q

       # quaternion group, 10 products, a = n * R^T in units of 2^-18
       ww, xx, yy, zz = w * w, x * x, y * y, z * z
       wx, wy, wz = w * x, w * y, w * z
       xy, xz, yz = x * y, x * z, y * z
       a = [[ww + xx - yy - zz, 2 * (xy + wz), 2 * (xz - wy)],
            [2 * (xy - wz), ww - xx + yy - zz, 2 * (yz + wx)],
            [2 * (xz + wy), 2 * (yz - wx), ww - xx - yy + zz]]
       a = [[wrap(term, 20) for term in row] for row in a]

       # rotation group, 18 products, direction first
       o = [origin[j] - c[j] for j in range(3)]
       dp = [wrap(sum(a[i][j] * d[j] for j in range(3)) >> 15, 20) for i in range(3)]
       op = [wrap(sum(a[i][j] * o[j] for j in range(3)) >> 18, 20) for i in range(3)]

       entry, exit_ = t_min, t_max
       parallel_miss = False
       for i in range(3):
           dmag = abs(dp[i])
           oh = -op[i] if dp[i] < 0 else op[i]
           ew = e[i] + ((e[i] + 63) >> 6) + 1

           # parallel axis
           if dmag <= 3:
               parallel_miss = parallel_miss or abs(oh) > ew + 1
               continue

           # reciprocal group, 1 product per axis
           p = dmag.bit_length() - 1
           if p >= 16:
               mt = (dmag >> (p - 16)) - 2**16
           else:
               mt = (dmag << (16 - p)) - 2**16
           r0 = R0[mt >> 10]
           sq = r0 * r0
           r1 = (r0 * 2**27 - (2**16 + mt) * sq) >> 20

           # slab group, 2 products per axis
           an = -ew - oh
           af = ew - oh
           s = p - 2
           tn = sat19((an * r1) >> s)
           tf = sat19(-((-(af * r1)) >> s))
           k = K[p]
           tn = tn - (abs(tn) >> k) - 1
           tf = tf + (abs(tf) >> k) + 1

           # reduction
           entry = max(entry, tn)
           exit_ = min(exit_, tf)

       hit = not parallel_miss and entry <= exit_
       return hit, (entry if hit else 0xFFFF)

The seed table ``R0`` has 64 entries of 11 bits, ``R0[i] = round(2048 / (m_lo + m_hi))``
with ``m_lo = 1 + i/64`` and ``m_hi = 1 + (i+1)/64``::

   1016 1001  986  971  957  943  930  917  904  892  880  868  857  846  835  824
    814  804  794  785  776  767  758  749  741  732  724  716  708  701  694  686
    679  672  665  659  652  646  639  633  627  621  615  610  604  599  593  588
    583  577  572  567  563  558  553  548  544  539  535  531  526  522  518  514

The table also delivers ``sq``, so the tile spends no product on it. The shift table ``K``
for ``p = 2 .. 19`` is::

   p  2  3  4  5  6  7  8  9 10 11 12 13 14 15 16 17 18 19
   K  1  2  3  4  5  6  7  8  9 10 10 11 11 11 11 11 11 11

What each step means
--------------------

The quaternion group forms ``a = n R^T`` from ten exact products, without normalizing. Both
the rotated offset and the rotated direction therefore come out scaled by ``n``. A slab
distance is a ratio of the two, so the scale cancels everywhere except against the extent,
and the test against ``e`` in the scaled frame is the exact test against ``n e``.

The rotation group turns the direction into the box frame in units of 2^-18 and the offset
in units of u, each with one floor. ``dp`` is therefore below the exact ``n R^T d`` by less
than one LSB, and ``op`` below the exact ``n R^T o`` by less than 1 u.

``oh`` folds the sign of the direction into the offset, so each slab is crossed with a
positive direction ``dmag``, and the near plane is always ``-ew`` and the far plane ``+ew``.

The reciprocal group normalizes ``dmag`` to ``m 2^p`` with ``m`` in [1, 2), looks up a seed
``r0`` for the top six bits of the mantissa and refines it once as ``2 r0 - m r0^2``. The
refinement needs one product per axis, because the table holds ``r0^2``. ``r1`` is about
``2^16 / m``, so a plane at numerator ``a`` lies at ``(a r1) >> (p - 2)``.

The slab group forms the two plane distances. The near plane is shifted with floor and the
far plane with ceiling, then both are saturated to 19 bits and moved outward by the relative
error bound. The reduction intersects the three slabs with the ray's own interval.

Why it is conservative
----------------------

*Offset floor and quaternion length.* ``ew = e + ceil(e / 64) + 1``. Since
``n <= 1 + 2^-6``, ``ceil(e / 64) >= (n - 1) e``, so ``ew >= n e + 1``. The extra 1 u
covers the floor of ``op`` for either sign of the direction. For a positive direction the
exact scaled offset lies in ``[oh, oh + 1)``, and for a negative one in ``(oh - 1, oh]``. In
both cases ``an`` is at or below the exact near numerator and ``af`` at or above the exact far
numerator. A quaternion shorter than 1 only makes the scaled box larger.

*Parallel rule.* A component with ``dmag <= 3`` has an exact scaled value below 4 LSB of
2^-18. Over any ``t <= 65535`` the scaled position drifts by less than
``4 x 65535 / 2^18 = 0.99998`` u along that axis. The rule rejects the box only when
``|oh| > ew + 1``. Then the exact starting offset is beyond ``ew + 1`` in magnitude, the
drift keeps it beyond ``ew``, and ``ew`` is beyond ``n e``, so the exact segment misses.
Otherwise the axis sets no limit, which can only add hits. The extra 1 u in the rule is the
drift along the ray.

*Direction and reciprocal error.* For a non-parallel axis, ``dmag >= 2^p``, so the floor of
``dp`` is a relative error below ``2^-p``. The reciprocal ``r1`` has a relative error of at
most ``rho = 2^-12`` against ``2^16 / m`` over every mantissa, truncation for ``p > 16``
included. The largest error over every ``dmag`` is ``2^-13.6``. Together the plane distance
has a relative error below ``g / (1 - g)`` with ``g = rho + (1 + rho) 2^-p``. ``K[p]`` is the
largest ``k`` with ``2^-k >= g / (1 - g)``, so ``|t| >> k`` plus 1 (for the floor of that
shift) moves each plane outward by at least its error. The floor and ceiling of the ``s``
shift already round outward.

*Saturation.* ``sat19`` only acts far outside [0, 65535]. A near plane clamped up from below
``-2^18`` stays below ``t_min``, and a far plane clamped down from above ``2^18 - 1`` stays
above ``t_max``. The other two clamps move a plane outward.

*Reduction.* Each computed slab contains its exact slab, so the computed interval contains the
exact one. A hit is never lost, the reported entry is never later than the exact entry, and it
lies within ``[t_min, t_max]``.

We checked the tables and the bound ``2^-13.6`` by enumeration, and the guarantee on 80,000
random records and rays (grazing, axis-aligned and general) against exact rational
arithmetic, without a false miss or a late entry. The reference model's own tests repeat
this.

Worked examples
---------------

*Identity box.* The record holds ``c = (100, 0, 0)``, ``e = (50, 50, 50)`` and
``q = (-512, 0, 0, 0)``, so ``n = 1`` and ``a = 2^18 I``. The ray has origin
``(0, 10, -20)``, direction ``(32767, 0, 0)``, ``t_min = 0`` and ``t_max = 1000``.

.. list-table::
   :header-rows: 1

   * - Step
     - Axis x
     - Axes y and z
   * - offset ``o``, ``op``
     - -100
     - 10, -20
   * - ``dp``
     - 262,136
     - 0, 0 (parallel)
   * - ``ew``
     - 50 + 1 + 1 = 52
     - 52
   * - parallel rule
     -
     - 10 and 20 are within 53, so no miss
   * - ``p``, ``mt``, ``r0``, ``r1``
     - 17, 65,532, 514, 32,768
     -
   * - ``an``, ``af``, ``s``
     - 48, 152, 15
     -
   * - ``tn``, ``tf`` before and after the adjustment (``k = 11``)
     - 48, 152, then 47, 153
     -

The entry is ``max(0, 47) = 47`` and the exit ``min(1000, 153) = 153``, so the box is hit at
47. Exactly, the ray enters at 50.0015. Two units come from the widening and one from the
adjustment. As a request to slot 5 with count 1 and tag 0xABC, the request is
``0x2af04140fa0000000000001ffffffec000280000``, the bank 0 record is
``0x000000000002000c8320c80000000064``, and the result is
``0x4abcffffffffffffffffffffffffffff002ffac68801``.

*Non-unit quaternion, near-parallel axis.* A 180-degree rotation about ``(1, 1, 1)`` is stored
as ``q = (0, 296, 296, 296)``, with ``|q|^2 = 262,848 / 2^18 = 1.0027``. The box is centered at
the origin with ``e = 1020`` on each axis. In the box frame the ray starts at
``(1019, -2000, 0)`` and runs along y, which in the leaf is origin ``(-1673, 1346, -654)`` and
direction ``(21845, -10923, 21845)``, with ``t_max = 4000``. The exact ray lies inside the x
slab by 1 u and enters the box at 980.01.

The test gives ``op = (1021, -2006, 0)`` and ``dp = (-3, 262845, -3)``. The x offset is
``1.0027 x 1019 = 1021.7``, floored. Axes x and z are parallel, and ``ew = 1020 + 16 + 1 =
1037``, so ``|oh| = 1021`` is well inside ``ew + 1``. Without the ``ceil(e / 64)`` term, ``ew``
would be 1021 and the margin would be gone. On the y axis, ``p = 18``, ``mt = 175``,
``r1 = 65,359``, ``an = 969`` and ``tn = 966``, lowered to 965. The box is hit at 965, 15 u
before the exact entry.

Sort
====

The sort takes the eight keys ``{miss, entry[15:0], index[2:0]}`` and orders them ascending.
The box index makes every key unique, so the order is total and ties in distance go to the
lower index. The miss bit keeps a hit whose entry saturated to 0xFFFF ahead of every miss. The
network is Batcher's odd-even merge sort for eight keys (19 comparators in 6 layers) with
three register stages, two layers each. The result fields are given in *Dandong-OBC
interface*, section Result.

Pipeline and latency
====================

The latency from an accepted request to ``res_valid`` is counted without contention, that is
with an empty queue, a free credit, the last issue at least ``BOX_II`` cycles back and
``res_ready`` high. A request accepted in cycle ``c`` (the edge that ends cycle ``c``
completes the handshake) gives ``res_valid`` in cycle ``c + L``.

.. list-table::
   :header-rows: 1

   * - Section
     - Built at ``BOX_II`` = 2
     - Built at ``BOX_II`` = 3
   * - request register, queue bypass, issue register
     - 2
     - 2
   * - column registers, bank read
     - 3
     - 3
   * - tile, ``in_valid`` to ``out_valid`` (``TILE_LATENCY``)
     - 15
     - 17
   * - receive register, sort in three stages
     - 4
     - 4
   * - result buffer, output register
     - 2
     - 2
   * - request accepted to ``res_valid`` (``L``)
     - 26
     - 28

The built numbers follow from the localparams in ``rtl/obc_pkg.sv`` and
``rtl/obc_top_pkg.sv``, and the top bench's latency run measures 28 cycles. The limit is 32
cycles. The top's sections take 11 cycles, so the tile may take at most 21 cycles at either
interval. The tile takes 15 cycles at ``BOX_II`` = 2 and 17 at 3, because its groups share
fewer multipliers over more phases. A request that waits in the queue SRAM, rather than
bypassing it, reaches the issue register 3 cycles later.

Tile
----

The tile registers ``in_ray`` and ``in_box`` in the ``in_valid`` cycle, and ``out_valid``,
``out_hit`` and ``out_entry`` are registers. Boxes can arrive at any spacing of ``BOX_II``
cycles or more, because issue waits whenever credits or requests run out. Every multiplier
schedule must hold for every such spacing.

.. list-table::
   :header-rows: 1

   * - Group
     - Products per box
     - Multipliers at ``BOX_II`` = 2
     - Multipliers at ``BOX_II`` = 3
   * - quaternion
     - 10
     - 5
     - 4
   * - rotation (direction first)
     - 18
     - 9
     - 6
   * - reciprocal
     - 3
     - 2
     - 1
   * - slab
     - 6
     - 3
     - 2
   * - total
     - 37
     - 19
     - 13

A group of ``P`` products gets ``ceil(P / BOX_II)`` multipliers. Multipliers keep their
partial sums in carry-save form across one register, and the sums of products share one
reduction tree, so no stage holds more than one tree and one carry-propagate adder. The
rotation and slab pipeline registers have stable, bit-ordered names (for example
``u_rotate.direction_q`` and ``u_slab.near_q``), because the slot placement script finds them
by name.

A shared multiplier picks its operands for phase ``p`` with the valid bit of that phase. One
valid register drove every multiplier of a group, about 50 loads through two levels of
buffers, and this fan-out was the tile's worst path after placement. Each multiplier unit
now selects with its own copy of the bit, a register loaded from the valid bit one stage
earlier, so it equals the shared bit in every cycle but the one after a reset edge, when no
box is in flight. The copies carry a ``keep`` attribute, since synthesis would otherwise merge
them back into one register.

Credits
-------

A leaf takes a credit at issue and returns it when its result leaves the result buffer. At the
planned numbers the loop from issue to the returned credit is about 26 cycles, so 13 leaves
are in flight at one leaf every two cycles. The 16 credits (one per result-buffer entry) cover
that with three to spare. At ``BOX_II`` = 3 the loop is about 31 cycles and needs 11.

Throughput
----------

One leaf every ``BOX_II`` cycles gives 8 box tests per leaf, or 4,000 box tests per 1,000
cycles at ``BOX_II`` = 2 (4.5 G box tests/s at 1.125 GHz) and 2,667 at 3 (3.0 G box tests/s),
which is what we build. The specification's floor is 2,640. The top testbench
prints ``FIGURE box_tests_per_kcycle`` in its sustained run and ``FIGURE idle_latency_cycles``
in its latency run.

Top units
=========

.. list-table::
   :header-rows: 1

   * - Unit
     - Instance
     - Job
   * - request queue
     - ``u_queue``
     - request register, ``obc_queue_ram`` (``fakeram7_64x256``), tail and head registers,
       bypass
   * - issue
     - ``u_issue``
     - one leaf every ``BOX_II`` cycles at most, 16 credits, tag and count FIFO to the result
       assembly
   * - feeder, one per column
     - ``u_feeder0`` to ``u_feeder3``
     - ray copy register, bank address and write control for two banks, ``clk_en`` for two
       tiles, receive registers for two tiles
   * - leaf bank
     - ``u_bank0`` to ``u_bank7``
     - ``obc_bank_ram`` (``fakeram_256x128``), bank ``t`` feeds tile ``t``
   * - fill
     - ``u_fill``
     - fill register and write register, bank write in a cycle without a bank read
   * - sort
     - ``u_sort``
     - eight-key network, three stages, at the spine center
   * - result buffer
     - ``u_resbuf``
     - 16 entries of 176 bits, output register
   * - APB registers
     - ``u_apb``
     - control, snapshot registers, error response
   * - clock-domain crossing
     - ``u_cdc``
     - ``obc_sync`` synchronizers for the control bits, snapshot handshake

Column ``c`` (0 to 3, west to east) holds tiles ``2c`` (upper row) and ``2c + 1`` (lower row),
their banks and feeder ``u_feeder<c>``.

*Request queue.* The queue SRAM has 64 words of 256 bits and no write mask. A request takes
five 32-bit lanes, so eight requests fill five words. Lanes are assembled in a tail register
and the SRAM only writes whole words, five writes per eight requests. A head register holds
the word being read, so each issue needs at most one new read, five reads per eight issues.
At one request per cycle and one leaf every two cycles that is
``5/8 + 5/16 = 0.94`` accesses per cycle, and reads take priority. Requests still in the tail
register issue from there. The 512 lanes hold ``floor(512 / 5) = 102`` requests, tail register
included. When the queue is empty, tail register included, and issue can take the request, it
bypasses the SRAM. ``fakeram7_64x256`` ships without a simulation model, so the project writes
its own.

*Banks and fill.* A bank is read in the leaf's issue cycle, all eight at the same slot, and
written in any other cycle. A fill waits in the fill register until the next cycle has no bank
read, and then moves to a write register that holds the record on the banks' data pins through
the write cycle. The fill register is therefore free again at once, and the port takes one fill
per cycle while no leaf reads the banks. At ``BOX_II`` = 2 a bank is free at least every second
cycle, so a fill is written within two cycles of its handshake. ``rd_out`` of
``fakeram_256x128`` goes straight to the tile's ``in_box``. The macro model drives ``rd_out``
unknown in the cycle after ``ce_in`` is low, which is harmless because the tile samples it
only with ``in_valid``.

*Result assembly.* The feeders' receive registers take the eight tile outputs. At the sort
input, boxes with index at or beyond the count become misses, and a count error makes every
box a miss and sets the error bit. A leaf with a count error still runs through the pipeline,
so results stay in request order.

*Control and status.* APB accesses complete in the APB domain and never wait for the core.
The control bits reach the core through two-flop synchronizers. Status and counters cross by a
request and acknowledge handshake, both level-based, so a reset of either side alone cannot
leave it stuck. The core captures status and counters into a snapshot register that has no
reset, so a core reset cannot tear a capture. A core reset holds the acknowledge unequal to
the request, clears a ready level and arms a capture for the first cycle after the reset. That
capture serves every request pending at the release, also one whose synchronized request
changes at the releasing edge. The ready level is synchronized to the APB side beside the
acknowledge and rises one cycle after that capture. The APB side completes a request only with
ready high, so a request made during a core reset waits for it to end and then returns a capture
made after it.

The APB registers register read data and ``pslverr`` in the setup phase. An APB reset holds
``pready`` low, and an access phase that waits through the reset registers them again at every
edge of the reset, so the access completes with the response of the registers after the reset. The crossing of the snapshot data is
quasi-static under the handshake.

Floorplan
=========

Sizes
-----

The tile is sized from its synthesized, scan-inserted cell area of about 3,190 um2 (27,000
cells) at the starting utilization of 58%, which gives about 5,500 um2. We make it 120 x 46 um
(5,520 um2), with the long edge against the spine.

The top is two rows of four tiles with the spine between them. Its width is
``4 x 120 + 3 x 10 = 510`` um of tiles and channels plus 5 um at the west and east ends, so
about 520 um. The spine must hold the 84 um upright banks with 6 um above and below them, so
it is 96 um high. The height is ``2 x 46 + 96 = 188`` um plus 4 um at the north and south
edges, so about 196 um. The margins keep the tiles off the die edge and leave room for pin
access. The top is about 101,900 um2.

The spine has about 37,100 um2 left after the nine SRAMs (12,800 um2). At the tile's average
of 0.12 um2 per cell, the top's own 17,000 cells need about 2,000 um2, so the spine's size is
set by the banks and its wiring, not by placement density.

Placement
---------

.. list-table::
   :header-rows: 1

   * - Instances
     - Orientation
     - Place
   * - ``u_tile0``, ``u_tile2``, ``u_tile4``, ``u_tile6``
     - R0
     - upper row, pins on the south edge facing the spine
   * - ``u_tile1``, ``u_tile3``, ``u_tile5``, ``u_tile7``
     - MX
     - lower row, pins on the (mirrored) north edge facing the spine
   * - ``u_bank0``, ``u_bank2``, ``u_bank4``, ``u_bank6``
     - R180
     - spine, west of the column's feeder channel, pins facing east, read data at the top
   * - ``u_bank1``, ``u_bank3``, ``u_bank5``, ``u_bank7``
     - R0
     - spine, east of the column's feeder channel, pins facing west, read data at the bottom
   * - queue SRAM
     - MY
     - west end of the spine, pins facing east

The bank macro has all its pins on its west edge on M4, with ``rd_out`` in the lowest 36.6 um
and the write data, address and controls above. Turning the upper tile's bank by 180 degrees
puts its read data at the top, next to the upper tile, and leaves the lower tile's bank in R0
with its read data next to the lower tile. The two read-data regions then cover the upper and
lower 36.6 um of the spine inside the 6 um margins, and leave a band of
``96 - 2 x 6 - 2 x 36.6 = 10.8`` um in the middle for the ray copy register.

Between the two banks of a column runs the feeder channel. The tile's record pins sit directly
above it. The 112 record pins at every second M5 track take ``112 x 0.096 = 10.8`` um, so the
channel is about 12 um wide and the read data run straight up and down on M5. Both tiles of a
column use the same tracks, because their read-data regions do not overlap. Each tile has 277
signal pins in one group on its spine edge, which take about 27 um at every second M5 track of
the 120 um edge. The group lies at the same place in every tile, so the banks line up in every
column.

In column 0 the space west of the banks must hold the queue SRAM (33.25 um wide) and its tail
and head registers (about 20 um). That places the feeder channel about 70 to 82 um from the
tile's west edge. The request and result registers and the APB logic sit next to the queue
SRAM at the west end, and the result buffer and the issue logic between column 0 and column 1.
The sort and the fill register sit at the spine center, below the center channel.

Channels and pins
-----------------

The channels between the tiles of a row are 10 um wide, within the limit of 10 um for plain
channels. The center channel (x about 255 to 265 um) carries the fill bus from the north edge
down to the spine, and the center channel of the lower row carries the clock from the south
edge up to the spine.

.. list-table::
   :header-rows: 1

   * - Pins
     - Edge
     - Count
     - Layers
   * - core, request, result, APB, test
     - west, within the spine's 96 um
     - 498
     - M4 and M6
   * - clock ``clk``
     - south, middle, below the lower row's center channel
     - 1
     - M7
   * - fill
     - north, above the center channel
     - 141
     - M5 and M7
   * - tile pins
     - tile's south edge
     - 277
     - M5

The tiles block M1 to M6, so the west pins stay within the spine's part of the west edge. At
every second track, 249 pins on M4 take 24 um and 249 on M6 take 32 um. The queue SRAM blocks
M4 over its own 46.8 um, so the M4 pins go to the strips above and below it. The 141 fill pins
do not fit on one vertical layer within 10 um (M5 at every second track holds 104). With 71 on
M5 (6.8 um) and 70 on M7 (9.0 um) they fit above the center channel.

``clk`` enters at the middle of the south edge, between the second and third lower tiles
(``u_tile3`` and ``u_tile5``). That channel lies under the midpoint of the four columns' tile
clock pins, so the clock trunk climbs it straight to the spine's center line and splits evenly
from there (section `Clocking`_). The pin is on M7, the layer of the trunk's vertical legs.

The tiles route up to M6 and the top up to M7. The SRAMs block M1 to M4, so the top routes
over them from M5 up.

Slot placement
--------------

In the tile, data flow from the spine edge through stage columns from west to east: quaternion,
rotation, reciprocal, slab. The project's own script places the rotation and slab pipeline
registers in bit-ordered columns from a committed slot map, after the scan swap and before
global placement, and fixes them. After routing, every one of those registers must lie within
1 um of its slot.

Clocking
========

The core clock enters at the middle of the south edge and climbs the lower row's center channel
on M7 to the spine's center line. There the trunk splits as an H-tree, first to two half nodes
and then to one node per column, each on the center line midway between its column's upper and
lower tile clock pins. One more branch serves the west end's registers and the queue SRAM.
Vertical legs run on M7 and horizontal legs on M6, because M7 is vertical in the kit and M8
carries power. Every column node is about 300 um of wire from the port and every tile clock pin
about 350 um, against 544 um from a port on the west edge to the farthest tile clock pin. Each
column node drives its two tile clock pins and the root of the column's own tree, which clocks
the column's two banks, its feeder and the nearby top registers. The project's script builds
the trunk from SLVT ``BUFx16f`` cells. The tile's tree starts at a root clock gate next to its
clock pin.

.. list-table::
   :header-rows: 1

   * - Budget
     - Value
   * - insertion delay, every ``clk`` sink of the flattened design, every corner
     - 595 ps at most
   * - skew over the same sinks
     - 100 ps at most
   * - trunk, ``clk`` port to the eight tile clock pins, at SS
     - 240 ps at most, the pins within 10 ps of each other
   * - tile tree, clock pin to the tile's registers, at SS
     - 220 ps at most and 35 ps of spread, ``gate_en_q`` included
   * - each of the top's own trees, from its node, at SS
     - as the tile tree
   * - SRAM clock pins
     - 20 to 25 ps ahead of the registers' mean
   * - planned insertion and margin
     - 460 ps, 135 ps to spare

The planned insertion delay is the trunk's 240 ps plus the tile tree's 220 ps, 460 ps at SS,
which leaves 135 ps of the 595 ps limit for routing. The tiles' registers then lie in a window
of 10 + 35 = 45 ps, and the top's own trees, on the same budget from their nodes, put the top's
registers inside that window. The SRAMs' Liberty views ask 50 ps of hold on every input at every
corner, so their clocks lead the registers' mean by 20 to 25 ps rather than being balanced into
the window. That gives about 50 ps of skew after the tree. After routing we aim at 500 ps of
insertion and 80 ps of skew at SS, with the port registers within 40 ps of their mean at every
corner. Port budgets count from the mean clock arrival at the registers, about 460 ps at SS in
this plan, which matches the traversal unit's clock.

*As built.* Routing moved the tree stage's branches by -50 to +60 ps from its placement
estimates, so the routed top's clock is finished by a scripted ECO in three rounds, each a
balance on extracted parasitics: late units lose delay cells or move to earlier nets of the
ungated tree, early units gain delay cells, slow leaf nets are split and outlying port
registers are moved. The second round also puts one delay cell in front of each tile's clock
pin, because the top's registers lay a cell's delay after the tiles' registers; the third
moves single late registers to earlier nets of their own unit. The second and third rounds
route on kept guides so that the wires they measured stay. A fourth and a fifth round
repair slew, setup and hold without clock edits. A sixth round gives the earliest top
registers, which are not port registers, one delay cell a leaf net, moves the latest to an
earlier net of their own unit, and buffers every slow load pin whatever its net's fanout. On
the release run's routed top (run release-1) the insertion delay is 480.5 ps at SS, 114 ps
inside the limit, the port budgets' reference is 423.5 ps at SS, the skew is 93.9, 70.8 and
72.7 ps at SS, TT and FF, and the port registers lie within 27.7 ps of their mean at every
corner.

*Closure flow for release 1.1.* Release 1.1 builds the same clock by a flow in which the tree
is balanced on wires that stay. Its rules are these, each from the cells and wires of the run
that uses it:

- *Trunk.* The nets from the ``clk`` port through the trunk's buffers to the eight tile clock
  pins and the branch roots' inputs are routed first and alone, on guides that hold the
  horizontal runs to M6 along the centre line and the vertical runs to M7, with the trunk's
  non-default rule (double spacing on M4 to M7). M2 to M4 are blocked along the rows for that
  route, but for 1.5 um round each trunk pin, because the centre line lies on a pair of M6
  supply straps and the router otherwise took three legs to M2 beside their via stacks. The
  wires are then written again as ``FIXED``, so that no later route moves them, and the
  trunk's cells are held in place. Before that, the trunk's cells leave the weak supply rows
  beside the tiles' inner edges (see *ECO stage*), since they cannot move later. The stage
  stops when a trunk net has more wire below M5 than 3 um a pin, the clearance either side of
  each pin, or when a trunk cell is still on a weak row.
- *Measurements at global route.* Every clock measurement reads one SPEF a corner, made again
  each time: the global-route estimate of every other net, with the trunk's extracted nets
  merged in (``flow/lib/spef_merge.py``). The estimate alone leaves the trunk without wires,
  about 90 ps short at a column node.
- *Balance step and moves.* A balance step is the mean delay, at SS on that SPEF, of the tree
  stage's delay cells (``BUFx8``), about 28 ps. A unit moves to an earlier net when it is three
  quarters of a step late, since a move's arrival is an estimate and a delay cell's is
  measured. A move reaches 60 um, twice the leaf clusters' diameter. Its arrival is the
  driver's output arrival plus a line fitted on the stage's own leaf nets (offset and slope)
  and half of M5's resistance times its capacitance for the wire's own square term (0.0017
  ps/um2). A moved register goes only to a leaf net that holds registers alone and that has
  taken fewer than two moved pins, since an estimate counts no other move's load.
- *Window.* Every top register must lie within the skew aim's half (42.5 ps) less 5 ps of the
  target, the tiles' mean pin arrival plus the tile's mean insertion delay. The 5 ps is the
  tile pins' allowed change from the balance to the final route. Port registers aim at 35 ps
  about their mean, the aim of 40 ps less the same 5 ps. Early registers go behind one delay
  cell a leaf net, late leaf nets of the ungated tree move their driver, and late registers
  move to an earlier leaf net of their own unit. The balance runs two passes, each measured
  again; each pass first repairs clock slew over 45 ps at SS, and the first also moves the
  units. A leaf
  below a clock gate never moves its driver: moved to the ungated tree it takes its registers
  out from under the gate, which changes what they store (42 registers on top-1.1-1), and moved
  within its gate it loads the gate's few nets with long wires. The balance and the ECO stage
  map each register to the first clock gate above it at their start and stop when any register
  maps to another gate at their end.
- *Repair at global route.* The resizer never runs with a SPEF loaded. It works on the
  global-route estimate, and the trunk gets its measured pin-to-pin delays and its cells'
  delays from an SDF a corner, divided by the SDC's derates, with its extracted wire
  capacitance as a load. The tile pins must then read within 2 ps of the merged SPEF. Hold is
  repaired to 22 ps at FF, because hold lost 13 to 16 ps between the estimate and extraction in
  the 1.0 runs against the aim of 5 ps at sign-off. Data slew and capacitance keep 40% and 20%
  back, since slew grew by up to half from the estimate to extraction (0.32 to 0.486 ns), so
  that 0.19 ns at global route stays under the aim of 0.29 ns. Gate cloning stays off: a
  clone of a clock gate landed on a ``scan_en`` bin net 255 um from the bin. ``scan_en`` and
  ``test_mode`` are held constant in ``func``, so their case analysis is lifted while
  ``repair_design`` runs. After the last setup repair a last hold pass restores the 22 ps,
  since the later slew and setup repairs took hold back to 8.7 ps on top-1.1-1.
- *ECO stage.* On the routed top's extraction, which read the same slack as sign-off's on
  release-1's final top, the clock is repaired first, since its changes move setup and hold:

  - Clock pins over 55 ps of slew at SS. The limit is 60 ps at TT; a slew that the wire sets
    reads the same at SS and TT (134.1 and 132.5 ps at one register of top-1.1-1), and one that
    a cell sets reads higher at SS, so the TT limit read at SS is on the safe side, less 5 ps
    for the new wires. Their drivers take the strongest tree cells (``BUFx12f``, ``ICGx4``),
    and a net still slow is split in two by position, each half behind a buffer at its centre.
  - Registers more than 75 ps before the routed late end at SS (the skew aim of 85 ps less
    both 5 ps guards), port registers aside, go behind a delay cell a leaf net: the route moves
    the late end (from 451.3 to 474.2 ps on top-1.1-2), and nothing after it can make a whole
    gated unit earlier, so the early end follows, as at the balance.
  - SRAM clock pins more than half a step before their target, the tiles' mean pin arrival
    plus the tile's insertion delay less the SRAMs' 22 ps lead, get as many delay cells in
    front of their tap buffer as bring them nearest it: the flat skew counts every SRAM, and
    the balance's long moves overshot u_bank4 to u_bank6 by 38 to 40 ps on top-1.1-2, whose
    flat skew read 133.9 ps at SS from u_bank6.
  - Port registers more than 27 ps before their mean at SS get as many delay cells as bring
    them nearest the mean, where that keeps them within 27 ps after it: the aim of 40 ps, less
    3 ps for the new wires and 10 ps for the gap between the flow's reading and sign-off's (the
    earliest port register read 7.6 ps on top-1.1-1 and 10.5 ps on top-1.1-2 further from the
    mean at sign-off). A step is measured again here as at the balance.

  Then load pins over 280 ps of data slew get a buffer for each group of nearby pins and
  repeaters every 70 um (a ``BUFx8`` at SS, 0.81 ps/fF, driving 70 um of signal wire, about
  12 fF), setup is repaired to 15 ps and hold to 10 ps, the aims plus 5 ps for the changed
  nets' new wires. Paths into the sinks below the clock cells that the stage added (its splits
  and delay cells) keep 25 ps of hold: their new clock nets have no wires before the route, so
  their capture arrival reads early there, and on top-1.1-3 the four worst hold endpoints at
  sign-off (-2.0 to +8.1 ps at FF, against +10.0 ps for the whole design before the route)
  were all such sinks. Hold endpoints of data inputs get, on top of the 10 ps, the distance at FF
  between the SDC's reference register in this session and the one sign-off takes: the input
  budgets count from the register nearest the mean clock arrival over the session's corners,
  here SS and FF, while sign-off times one corner a session and takes the register nearest
  that corner's mean. On top-1.1-1 the flow's reference was 8.0 ps later at FF, and an input's
  hold slack of 8.7 ps in the flow read 0.7 ps at sign-off. The cells on the weak supply rows,
  the first rows beside each tile's inner edge, move off them. Only the changed nets are
  routed again: those of new, resized or moved cells, and every net whose pins differ from
  before, since ``repair_timing`` swaps the inputs of commutative gates in place (on
  top-1.1-1 such a swap left two nets open at sign-off).
- *Second ECO round.* The same stage runs again on the first round's routed database, and the
  final stage takes its result. The first round repairs with its new clock cells and its
  changed nets unrouted, and the route of those nets can take back more than the 5 ps kept
  for them: on top-1.2-2 the first round read setup +12.7 ps before its route and -6.9 ps on
  its extraction, at the queue SRAM's write data. The second round reads those nets routed,
  and its own changes are fewer.
- *Third ECO round, flat skew rule.* The same stage runs a third time on the second round's
  routed database, with one more rule ahead of the other clock rules, and the final stage takes
  its result. The other rules read late arrivals with the SDC's derates and both corners
  loaded; the flat clock-tree check (``make check-clock-tree``) takes the latest late arrival
  against the earliest early one at each corner alone, without derates, and on top-1.2-2 it
  read 108.6 ps
  at SS (``u_bank0``'s clock pin at 354.8 ps early against ``u_sort.key1_q[75]_reg`` at
  463.4 ps late) where the SRAM rule had found every SRAM within half a step of its target.
  The rule reads the input stage's extraction as the check does, in a session of its own at
  SS, with the tiles' earliest and latest registers taken from their views' clock-tree paths.
  Every SRAM clock pin and top register clock pin whose early arrival lies more than 90 ps
  (the 100 ps limit less 5 ps for the new wires and 5 ps for the gap between this reading and
  the flat one) before the latest late sink gets delay cells, as many as take it past that
  point at the measured early delay of a delay cell; registers go by leaf net. A port register
  stays where the delay would take it more than 27 ps after its ports' mean, as the port rule
  reads it. Tile registers are reported and left, since a tile's clock pin carries all of its
  registers and its boundary paths.

*Root clock gate.* One gate (wrapper ``obc_clock_gate``, cell ``ICGx1_ASAP7_75t_L``, test
enable on ``scan_en``) drives every tile register except its enable register ``gate_en_q``.
That register loads ``clk_en | in_valid | (any in-flight valid) | !rst_n`` on the ungated
clock. The first box after idle therefore gets every edge, the gate stays open one cycle past
the last ``out_valid``, and a synchronous reset always sees clock edges. The feeder raises
``clk_en`` one cycle before ``in_valid``.

``gate_en_q`` sits on an ungated branch that is balanced with the gated sinks at about 460 ps.
A register at the early root (about 240 ps) would capture from the top's ``clk_en`` register at
about 460 ps, a skew of about 220 ps at SS. The gate itself samples the enable at the root of
the next cycle, at about ``240 + 889`` ps, so the enable path has about 560 ps of setup
slack. The project's skew and insertion-delay script checks every ``clk`` sink of the
flattened design at every corner.

*Top gating.* The top's wide registers (result buffer, queue tail and head, column registers,
sort stages) are clock gated by their enables, through ``obc_clock_gate`` with the test enable
on ``scan_en``. An idle block clocks only its trunk, the tiles' enable registers, its
pointers and the APB logic.

Power
=====

.. list-table::
   :header-rows: 1

   * - Level
     - Grid
     - Static IR drop share
   * - tile
     - M1 and M2 rails, M5 and M6 straps, power pins on the M6 straps
     - 1.0%
   * - top
     - M5 and M6 in the spine (they reach the SRAMs' M4 supply rails), M7 straps that land on
       the tile pins, M8 and M9 mesh fed at its M9 straps
     - 2.0%

The drops of the two levels add, so the limit of 3% per rail is shared out as 1%
in the tile (from its M6 pins) and 2% at the top (to those pins). The M7 straps leave the fill
pin span above the center channel free. Each SRAM is taken at 3 mW, 27 mW for the nine.

The top's drop analysis applies each tile's full-load power, from the tile's routed power
report, at that tile's supply pins. A timing Liberty carries no power, and the tiles draw most
of the block's current through the top's M7 to M9, so without it the top's figure would be far
too low. The total current of the top's run must match the sum over both levels. The tile's
full-load power comes from its routed power report, which does not exist yet.

Standard-cell power with the request port idle must stay at or below 15% of full load at TT,
measured from the top testbench's idle and sustained runs. The root gates and the top's
register enables serve that target.

The SRAM timing and power views are typical only. They are timed with a 10% derate, and every
figure that rests on them is an estimate.

Test
====

Every flop except the reset synchronizers is a scan flop (``SDFHx*``), swapped in by the
project's script and stitched by location. Each tile has four chains and the top four more,
36 in all, and each chain has its own port pair. The top's chains use ``scan_in[3:0]`` and
``scan_out[3:0]``, and tile ``t`` uses ``scan_in[4+4t +: 4]`` and ``scan_out[4+4t +: 4]``. The
RTL ties ``scan_out`` low and the flow stitches the chains. The tile's four chains hold 596
flops each at ``BOX_II`` = 3. The ``pclk`` flops form the top's chain 3 (183 flops), and the
``clk`` flops are ordered by location into chains 0 to 2 (about 2,060 each), so that no chain
mixes clocks and no lockup latch is needed.

Every clock gate takes ``scan_en`` on its test-enable pin, so all gated clocks run during
shift. ``test_mode`` makes each reset synchronizer pass its reset input straight through, so
the tester controls the resets in the ``shift`` mode. In ``func``, ``test_mode`` and
``scan_en`` are held low.

Resets
======

Each domain has a reset synchronizer (wrapper ``obc_reset_sync``), two flops cleared
asynchronously by the reset input. Its output falls at once and rises two clock edges after
the reset input rises. The synchronizer flops are not scan flops.

In the core, one further register, ``rst_int_n``, loads the synchronizer output on ``clk``,
so the internal reset both asserts and releases on the clock. Every synchronous reset in the
core uses ``rst_int_n`` or a registered copy of it, including the tiles' ``rst_n``. Bank
writes are gated by it. The asynchronous synchronizer output only gates the ports:
``req_ready``, ``fill_ready`` and ``res_valid`` are ANDed with the synchronizer output and
``rst_int_n``. They therefore fall without waiting for a clock edge and reopen only after the
internal reset has ended. The APB domain has the same structure for ``pready``. The path from
a reset input to these ports has no launching clock, so the constraints give it a maximum delay
of one period of its domain's clock (889 ps, or 5 ns for ``presetn``), counted to the port's
own output budget, with a written reason.

Minimum lengths
---------------

We add the steps in series from the fall of the reset, and we count the synchronizer's two
cycles although its output falls at once, so the figure does not rest on the asynchronous
path. The release gives the internal reset two to three more cycles, which we do not count.

.. list-table::
   :header-rows: 1

   * - ``rst_n`` step
     - ``clk`` cycles
   * - reset synchronizer
     - 2
   * - internal reset register ``rst_int_n``
     - 1
   * - distribution register to the tiles' ``rst_n``
     - 1
   * - tile root gate opens (``gate_en_q``, then the gate)
     - 2
   * - valid bits clear
     - 1
   * - core side of the snapshot handshake (request synchronizer, capture, acknowledge)
     - 4
   * - sum
     - 11
   * - margin
     - 13
   * - APB side of the snapshot handshake (acknowledge and ready synchronizers, copy)
     - 3 ``pclk`` cycles, beside the ``clk`` steps
   * - minimum length of ``rst_n`` low
     - 24 ``clk`` cycles and 3 ``pclk`` cycles

The tile's valid bits all clear on one gated edge, so the tile's depth does not add to the
length. The snapshot handshake's four cycles let a capture that was under way when ``rst_n``
fell settle before the core leaves reset. The margin covers the phase of the fall within a
cycle, a synchronizer flop that resolves late and later growth of the reset distribution. A
snapshot whose capture was made just before ``rst_n`` fell can still be copied on the APB side up
to 2 ``pclk`` cycles and 2 ``clk`` cycles after the fall, through the acknowledge and ready
synchronizers, while the core's first capture after the reset writes the snapshot register 3 to
4 ``clk`` cycles after the rise. The 3 ``pclk`` cycles keep the copy and that capture apart
whatever the ``pclk`` period.

.. list-table::
   :header-rows: 1

   * - ``presetn`` step
     - ``pclk`` cycles
   * - reset synchronizer
     - 2
   * - internal reset register
     - 1
   * - APB registers clear
     - 1
   * - minimum length of ``presetn`` low
     - 4

The APB side of the snapshot handshake needs no time of its own, because it corrects itself
after the reset. What each reset does at the ports is given in *Dandong-OBC interface*,
section Resets.

Known risks
===========

.. list-table::
   :header-rows: 1

   * - Risk
     - Answer
   * - the ray fans out from the spine to eight tiles
     - one ray copy register per column, in the feeder channel between the read-data regions
   * - each bank's record must reach its tile within one cycle of the read
     - read pins face the tile across 6 um, record pins directly above them. With the
       typical access time of 218 ps (240 ps with the derate), about 620 ps remain of the
       862 ps cycle for the wire and the tile's input register
   * - eight distances are pulled back to the spine center
     - receive registers in each column, sort at the center
   * - multiplier partial sums cross bit slices
     - carry-save registers, bit-ordered register columns from the slot map
   * - root clock gates cost insertion delay against the 595 ps cap
     - gate next to the tile clock pin, short tile tree, 135 ps planned margin
   * - the reset reaches the ports without a clock
     - only the port gating uses the asynchronous output, with a bounded, reasoned delay
   * - ``BOX_II`` = 3 leaves 0 to 1 cycle of latency margin
     - the tile's stages are counted in the package, and the latency run checks the limit
   * - 141 fill pins above a 10 um channel
     - pins on two vertical layers, M5 and M7
   * - SRAM views are typical only
     - 10% derate, figures marked as estimates
