=====================
Dandong-OBC interface
=====================

This document gives what is seen at the ports and registers of ``obc_top``: the port timing,
the fields of requests, records and results, the handshake and ordering rules, the behaviour
in reset and the APB register map. The box test arithmetic and the reasons behind the rules are
in *Dandong-OBC specification*.

Ports
=====

All ports except the APB ones are timed on ``clk``. An interface budget holds for all of its
signals, the ready going back included, and counts from the mean clock arrival at the
registers. Inputs are driven by ``BUFx2_ASAP7_75t_R``, and outputs drive 4 fF.

.. list-table:: Core
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Edge
     - Use
   * - ``clk``
     - in
     - 1
     - south, middle
     - core clock, 0.889 ns, on M7 below the channel between the second and third lower tiles
   * - ``rst_n``
     - in
     - 1
     - west
     - core reset, active low, asynchronous assertion

.. list-table:: Request, west edge, 360 ps in and out
   :header-rows: 1

   * - Port
     - Dir
     - Width
   * - ``req_valid``
     - in
     - 1
   * - ``req_ready``
     - out
     - 1
   * - ``req_data``
     - in
     - 160

.. list-table:: Result, west edge, 400 ps in and out
   :header-rows: 1

   * - Port
     - Dir
     - Width
   * - ``res_valid``
     - out
     - 1
   * - ``res_ready``
     - in
     - 1
   * - ``res_data``
     - out
     - 176

.. list-table:: Fill, north edge, 480 ps in and out
   :header-rows: 1

   * - Port
     - Dir
     - Width
   * - ``fill_valid``
     - in
     - 1
   * - ``fill_ready``
     - out
     - 1
   * - ``fill_addr``
     - in
     - 11
   * - ``fill_data``
     - in
     - 128

.. list-table:: APB, west edge, on ``pclk``, 2.5 ns in and out (50% of 5 ns)
   :header-rows: 1

   * - Port
     - Dir
     - Width
   * - ``pclk``
     - in
     - 1
   * - ``presetn``
     - in
     - 1
   * - ``psel``, ``penable``, ``pwrite``
     - in
     - 1 each
   * - ``paddr``
     - in
     - 12
   * - ``pwdata``
     - in
     - 32
   * - ``prdata``
     - out
     - 32
   * - ``pready``, ``pslverr``
     - out
     - 1 each

.. list-table:: Test, west edge
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Use
   * - ``test_mode``
     - in
     - 1
     - high in the ``shift`` mode, low in ``func``
   * - ``scan_en``
     - in
     - 1
     - shift enable, low in ``func``
   * - ``scan_in``, ``scan_out``
     - in, out
     - 36, 36
     - chains 0 to 3 are the top's, chains ``4 + 4t`` to ``7 + 4t`` are tile ``t``'s

The test ports are timed only in the ``shift`` mode (10 ns on both clocks). Their budget is as
built.

``pclk`` may stop while no snapshot is pending, and ``clk`` while no request, result or fill is
outstanding. A snapshot waits for ``clk``, and ``clk`` must run during an APB reset. Either
clock may run slower than its rated period, at any phase to the other, as long as the ``pclk``
period is at least the ``clk`` period.

Transfers
=========

The request, result and fill interfaces use valid and ready. A transfer happens at a rising
edge of ``clk`` at which valid and ready are both high. ``req_ready`` and ``fill_ready`` never
depend on ``req_valid`` or ``fill_valid`` in the same cycle, and the block does not rely on a
sender keeping valid high until the transfer. Once ``res_valid`` is high, it stays high with
``res_data`` unchanged until the transfer, unless a core reset drops the result.

No port accepts a transfer while the logic behind it is in reset. ``req_ready``,
``fill_ready`` and ``res_valid`` are low while the core is in reset, and ``pready`` is low
while the APB domain is in reset (section `Resets`_).

Request
=======

.. list-table:: ``req_data``
   :header-rows: 1

   * - Bits
     - Field
     - Format
   * - [17:0], [35:18], [53:36]
     - origin x, y, z
     - signed, leaf unit u
   * - [69:54], [85:70], [101:86]
     - direction x, y, z
     - signed Q1.15
   * - [117:102]
     - entry distance ``t_min``
     - unsigned, u
   * - [133:118]
     - exit distance ``t_max``
     - unsigned, u
   * - [141:134]
     - leaf slot
     - unsigned
   * - [145:142]
     - box count
     - unsigned, valid 1 to 8
   * - [159:146]
     - ray tag
     - returned as is

A request whose ``t_min`` is above its ``t_max`` misses every box.

Bank record and fill address
============================

.. list-table:: ``fill_data`` (one bank word)
   :header-rows: 1

   * - Bits
     - Field
     - Format
   * - [13:0], [27:14], [41:28]
     - center x, y, z
     - signed, u
   * - [51:42], [61:52], [71:62]
     - half-extents x, y, z
     - unsigned, u
   * - [81:72], [91:82], [101:92], [111:102]
     - quaternion w, x, y, z
     - signed Q1.9
   * - [127:112]
     - instance index
     - stored, not used by the culler

``fill_addr[10:8]`` is the bank, which is the box index, and ``fill_addr[7:0]`` is the slot.
Box ``i`` of a leaf at slot ``s`` is the record at bank ``i``, slot ``s``. A record must have
``258,048 <= w^2 + x^2 + y^2 + z^2 <= 266,240``, otherwise its results are defined but not
conservative (*Dandong-OBC specification*, section Box test).

Result
======

.. list-table:: ``res_data``
   :header-rows: 1

   * - Bits
     - Field
   * - [7:0]
     - hit mask, bit ``i`` set when box ``i`` is hit
   * - [31:8]
     - box order, position ``k`` (0 first) at ``[8+3k +: 3]`` holds a box index
   * - [159:32]
     - distances in box order, position ``k`` at ``[32+16k +: 16]``
   * - [173:160]
     - ray tag
   * - [174]
     - any hit, the OR of the hit mask
   * - [175]
     - box count error

Each box gets the key ``{miss, entry[15:0], index[2:0]}``, where ``miss`` is the inverse of its
hit bit, and the box order lists the boxes by ascending key. Ties in distance therefore go to
the lower box index, and every hit comes before every miss, even a hit whose entry distance is
0xFFFF. A hit reports its entry distance from the box test, and a miss reports 0xFFFF.

Boxes with an index at or beyond the box count are misses. A count of 0 or above 8 is a count
error. Then every box is a miss, so the hit mask is 0, the order is 0 to 7, all distances are
0xFFFF, any hit is 0 and the error bit is 1.

For example, take a request with count 3 and tag 0x1234, where box 0 hits at 500, box 1 misses
and box 2 hits at 200. The order is 2, 0, 1, 3, 4, 5, 6, 7, the distances are 200, 500 and six
times 0xFFFF, and the result is ``0x5234ffffffffffffffffffffffff01f400c8fac64205``. With a count
of 9 instead, the result is ``0x9234fffffffffffffffffffffffffffffffffac68800``.

Ordering
========

*Results.* Every accepted request gives exactly one result, and results leave in request order,
count errors included. The only exception is a core reset, which drops the requests that have
no result yet.

*Fills.* Fills are written in the order in which they are accepted. A request accepted at the
same edge as a fill's handshake or later sees the new record. A request accepted earlier whose
leaf has already read the banks sees the old record. A request accepted earlier whose leaf has
not read the banks yet may see either record, and it may see the new record for one box and
the old one for another. The order is free in that case, and the L1 and the traversal unit must
not rely on it.

Flow control
============

The request queue holds 102 requests. ``req_ready`` is low while the queue is full, while
``CTRL.accept_enable`` is 0 and in reset. The issue logic holds one credit per result-buffer
entry, 16 in all, and issues a leaf only with a credit. A credit returns when its result
transfers on the result port. With ``res_ready`` low, issue therefore stops after 16 leaves,
the queue fills, and from an empty block 118 requests (16 issued and 102 queued) are accepted
before ``req_ready`` stays low. No result is lost, and the tiles never stall.

The fill port takes at most one fill per cycle. ``fill_ready`` is low while the fill register
holds a record that cannot be written in the current cycle, because a leaf reads the banks in
that cycle, and in reset. A fill is written within two cycles of its handshake.

Latency and throughput
======================

Without contention (empty queue, a free credit, no issue in the last ``BOX_II`` cycles,
``res_ready`` high), a request accepted in cycle ``c`` gives ``res_valid`` in cycle ``c + L``.
``L`` is ``11 + TILE_LATENCY`` from ``rtl/obc_pkg.sv``, which is 28 cycles at the built
``BOX_II`` = 3. The specification's limit is 32 cycles.

The block issues one leaf every ``BOX_II`` cycles, eight box tests per leaf whatever the box
count. That is 4,000 box tests per 1,000 cycles at ``BOX_II`` = 2 and 2,667 at 3, with requests
sustained at one every ``BOX_II`` cycles. Bursts of up to one request per cycle are taken into
the queue. ``ID.BOX_II`` reads the built interval.

Tile outputs
============

Each tile (``obc_tile``) returns the result of a box on ``out_valid``, ``out_hit`` and
``out_entry``, ``TILE_LATENCY`` cycles after the box's ``in_valid``. ``out_hit`` and
``out_entry`` load only at the edge that raises ``out_valid``, so while ``out_valid`` is low
they hold the last result. The one exception is an edge at which the tile's ``rst_n`` is low,
which may load them with the result of a box that the reset drops. From power-up until the
first result they are unknown.

Resets
======

``rst_n`` must stay low for at least 24 ``clk`` cycles and 3 ``pclk`` cycles, and ``presetn``
for at least 4 ``pclk`` cycles (*Dandong-OBC specification*, section Resets). Either can fall at any time,
alone or together with the other.

When a reset falls, its ports go low without waiting for a clock edge, within the reset-to-port
delay of the constraints (one ``clk`` period for ``rst_n`` and one ``pclk`` period for
``presetn``). No transfer completes at a clock edge that the fall
precedes by more than that delay. A transfer at an edge closer to the fall may still complete,
and it then counts as completed before the reset. An APB access whose ``pready`` is already
low at that edge can still act at it. It then waits and completes after the reset like any
other access, so a write acts twice. After the reset rises, its ports go high
again after the third or fourth clock edge of their domain, when the internal reset has ended.
A sender may present a transfer at any time, and the port takes it once it is open.

.. list-table::
   :header-rows: 1

   * - Item
     - Core reset alone (``rst_n``)
     - APB reset alone (``presetn``)
   * - ports
     - ``req_ready``, ``fill_ready``, ``res_valid`` low
     - ``pready`` low, so an APB access waits and completes after the reset
   * - requests and results
     - queued and in-flight requests and undelivered results are dropped, without a result
     - continue
   * - banks
     - keep their contents
     - continue
   * - fills
     - a fill accepted at one of the last two ``clk`` edges before ``rst_n`` falls, or at an
       edge closer to the fall than the reset-to-port delay, may be lost, and the L1 must
       repeat it. Earlier fills are stored.
     - continue
   * - counters in the core
     - clear to 0
     - keep counting
   * - APB registers
     - keep their values, accesses continue
     - return to their reset values
   * - control bits in the core
     - follow ``CTRL`` through the synchronizers during the reset, so they hold the APB values
       when the ports reopen
     - take the reset values of ``CTRL`` through the synchronizers, so requests are accepted
       and counted again
   * - snapshot
     - a pending snapshot completes with a capture made before the fall, possibly while the
       core is still in reset, or else after the reset with the values that the core holds then
     - a pending snapshot is abandoned

At power-up the core's control bits are unknown until the APB registers have been reset, and
``req_ready`` follows ``CTRL.accept_enable``. At power-up, ``presetn`` must therefore have been
low for at least 4 ``pclk`` cycles before ``rst_n`` rises. A power-up reset of the core alone
leaves ``req_ready`` unknown until the APB reset.

When both resets are low, both columns apply. The first snapshot request after either reset can
take longer than usual, because the handshake first brings its request and acknowledge back in
step.

APB registers
=============

APB accesses take no wait states. ``pready`` is high in the access phase, so an access takes two
``pclk`` cycles, except while the APB domain is in reset. ``paddr`` is a byte address, and
accesses must be word aligned (``paddr[1:0] = 0``). The response to an unaligned address is not
specified.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset value
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x0B0C0003
     - [31:16] 0x0B0C, [3:0] ``BOX_II``
   * - 0x004
     - ``CTRL``
     - RW
     - 0x00000003
     - [0] ``accept_enable``, [1] ``count_enable``
   * - 0x008
     - ``SNAP``
     - RW
     - 0x00000000
     - writing 1 to [0] requests a snapshot, reads give [0] ``busy`` and [1] ``valid``
   * - 0x00C
     - ``STATUS``
     - RO
     - 0x00000000
     - [6:0] queue occupancy (0 to 102), [12:8] leaves in flight, result buffer included
       (0 to 16), [16] reserved, reads 0
   * - 0x010
     - ``REQ_COUNT``
     - RO
     - 0x00000000
     - requests accepted
   * - 0x014
     - ``RES_COUNT``
     - RO
     - 0x00000000
     - results delivered
   * - 0x018
     - ``FILL_COUNT``
     - RO
     - 0x00000000
     - fills accepted
   * - 0x01C
     - ``ERR_COUNT``
     - RO
     - 0x00000000
     - requests with a box count error

Bits not listed read 0 and ignore writes. An access to an address outside the map, or a write
to a read-only register, gets ``pslverr`` = 1 and ``prdata`` = 0, and changes nothing. The
``ID`` value is given for the built ``BOX_II`` = 3.

*Control.* ``accept_enable`` = 0 holds ``req_ready`` low, while queued requests still issue.
``count_enable`` = 0 holds all four counters. A write to ``CTRL`` takes effect in the core
within three ``clk`` edges after the ``pclk`` edge that completes it. Events in those cycles
may or may not be counted.

*Counters.* The counters count in the core, clear on a core reset and wrap at 2^32.
Each count counts its event one ``clk`` cycle after the handshake, ``ERR_COUNT`` at the
acceptance of a count-error request. In one snapshot, with ``count_enable`` at 1 since the core
reset, queue occupancy plus leaves in flight is ``REQ_COUNT - RES_COUNT`` or one more. Once
traffic has stopped, all four counts are exact.

*Snapshot.* ``STATUS`` and the four counts are copies that the APB side takes from one capture
in the core, so all five values come from the same ``clk`` cycle. To read them:

#. Write ``SNAP`` with bit 0 = 1. ``SNAP.busy`` reads 1 from then on. A write while ``busy`` is
   1 is ignored.
#. Read ``SNAP`` until ``busy`` is 0. While the core runs, ``busy`` falls within 4 ``pclk``
   cycles and 4 ``clk`` cycles of the write, counted for a request made during a core reset
   from the end of that reset, when the core ports reopen. While the core is in reset the
   snapshot waits for the reset to end.
#. Read ``STATUS`` and the counts.

``SNAP.valid`` is 0 after the APB reset. A write that requests a snapshot clears it, and the
copy of that snapshot sets it.
The copies keep the last snapshot until the next one completes, also over a core reset.
