=====================
mdp_slice interface
=====================

The slice takes price-level updates on a 64-bit valid/ready stream, keeps the
depth of its 256 instruments, and sends throttled snapshots of them on a 256-bit
valid/ready stream to the session framer. Each snapshot is one header beat and
four data beats. Which instruments are published to which of the four
subscriber classes, and how often, is set through registers reached over a
daisy-chained control ring. Everything here is seen at the slice's ports, and
every rule that a testbench needs is stated once.

Ports
=====

.. list-table::
   :header-rows: 1
   :widths: 24 7 8 11 10 40

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Budget outside the slice
   * - ``core_clk``
     - in
     - 1
     -
     - south, at the southwest corner
     - 1.176 ns period
   * - ``ring_clk``
     - in
     - 1
     -
     - south
     - 10 ns period, asynchronous to ``core_clk``
   * - ``core_rst_n``, ``ring_rst_n``
     - in
     - 1
     - none
     - south
     - asynchronous, active low
   * - ``ingest_valid``, ``ingest_data``
     - in
     - 1, 64
     - ``core_clk``
     - west
     - 470 ps input delay
   * - ``ingest_ready``
     - out
     - 1
     - ``core_clk``
     - west
     - 470 ps output delay
   * - ``egress_valid``, ``egress_first``, ``egress_last``, ``egress_data``
     - out
     - 1, 1, 1, 256
     - ``core_clk``
     - east
     - 590 ps output delay
   * - ``egress_ready``
     - in
     - 1
     - ``core_clk``
     - east
     - 590 ps input delay
   * - ``time_base``
     - in
     - 16
     - ``core_clk``
     - south
     - 650 ps input delay
   * - ``ring_in_valid``, ``ring_in_data``
     - in
     - 1, 40
     - ``ring_clk``
     - south
     - 4.5 ns input delay
   * - ``ring_out_valid``, ``ring_out_data``
     - out
     - 1, 40
     - ``ring_clk``
     - south
     - 4.5 ns output delay
   * - ``scan_mode``, ``scan_en``, ``scan_in``
     - in
     - 1, 1, 16
     - shift clock
     - north
     - 20% of the period
   * - ``scan_out``
     - out
     - 16
     - shift clock
     - north
     - 20% of the period

All data ports are sampled and launched on the rising edge of their clock. Every
port is driven by BUFx2_ASAP7_75t_L and every output sees 4 fF, except the two
clock ports, which are driven by BUFx4_ASAP7_75t_L. In functional operation
``scan_mode`` and ``scan_en`` must be 0. ``scan_in`` is then ignored and
``scan_out`` is 0 in the RTL (the chains are stitched in the netlist).

The slice has one parameter, ``WHEEL_SLOTS`` (a power of two from 32 to 128,
64 in this design). ``SLOT_BITS`` is its base-2 logarithm.

Streams
=======

A transfer happens at a rising edge of ``core_clk`` at which valid and ready are
both high.

On ingest, the slice samples ``ingest_data`` only at a transfer.
``ingest_ready`` never depends on ``ingest_valid`` in the same cycle, and the
slice does not require ``ingest_valid`` to stay high until a transfer.

On egress, once ``egress_valid`` is high it stays high, with ``egress_first``,
``egress_last`` and ``egress_data`` unchanged, until the transfer. A core reset
is the only exception. ``egress_ready`` may change in any cycle. After a reset
has acted, ``egress_first`` and ``egress_last`` are always 0 or 1, and they and
``egress_data`` have a meaning only while ``egress_valid`` is high. Beats of one
snapshot may be separated by idle cycles.

Formats
=======

Update
------

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Field
     - ``ingest_data``
     - Meaning
   * - instrument
     - [63:56]
     - 0 to 255
   * - side
     - [55]
     - 0 bid, 1 ask
   * - level
     - [54:52]
     - 0 to 7
   * - price
     - [51:20]
     - 32 bits, not interpreted
   * - quantity
     - [19:0]
     - 20 bits, not interpreted

Every 64-bit value is a valid update.

Depth word
----------

The depth state holds one 64-bit word for each instrument, side and level. An
update replaces the word of its instrument, side and level.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Field
     - Bits
     - Content
   * - price
     - [63:32]
     - the update's price
   * - quantity
     - [31:12]
     - the update's quantity
   * - time
     - [11:0]
     - bits [11:0] of the tick at the update's apply point

A word that no update has written since the last core reset is zero.

Snapshot
--------

A snapshot is a header beat followed by data beats 0 to 3.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Header field
     - ``egress_data``
     - Content
   * - instrument
     - [7:0]
     -
   * - class
     - [9:8]
     - 0 to 3
   * - zero
     - [15:10]
     -
   * - release tick
     - [31:16]
     - the tick at which the entry became due
   * - publish tick
     - [47:32]
     - the tick at the publish point
   * - sequence
     - [63:48]
     - per class, 0 for the class's first snapshot after core reset, then
       one more for each snapshot, wrapping at 2^16
   * - zero
     - [255:64]
     -

Data beat ``k`` carries depth words of banks ``4k`` to ``4k+3``, where bank
``b`` is ``side * 8 + level``. Bank ``4k + j`` is in
``egress_data[64j+63:64j]``.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Beat
     - Banks
     - Content
   * - data 0
     - 0 to 3
     - bid, levels 0 to 3
   * - data 1
     - 4 to 7
     - bid, levels 4 to 7
   * - data 2
     - 8 to 11
     - ask, levels 0 to 3
   * - data 3
     - 12 to 15
     - ask, levels 4 to 7

``egress_first`` is 1 on the header beat only and ``egress_last`` on data beat 3
only. A snapshot cut by a core reset is never finished, so the framer finds the
next snapshot by ``egress_first``.

Publication
===========

Ticks
-----

The slice registers ``time_base`` every cycle, and that value, ``now``, is the
tick used inside. All tick arithmetic is modulo 2^16, and "T lies 1 to N ticks
after U" means ``1 <= (T - U) mod 2^16 <= N``. ``time_base`` is expected to
count up. Each step is less than ``2^16 - WHEEL_SLOTS`` ticks. Any rate of
advance is allowed.

Apply point and depth state
---------------------------

Accepted updates are applied in the order of acceptance, one per cycle at most.
The apply point of an update is the cycle in which it writes its depth word. It
comes a few cycles after the update's acceptance, and later while updates wait
in the 64-entry buffer.

Conflation
----------

At its apply point, an update to instrument ``i`` is tested for every class
``c``. If ``i`` is subscribed in ``c`` and no entry for (``i``, ``c``) is
pending, a new entry is queued for (``i``, ``c``) and becomes pending.
Otherwise nothing is queued for that class, and the update is carried by the
snapshot of the entry that is already pending. An entry stops being pending at
its publish point. So there is never more than one pending entry per
instrument and class, and every update to a subscribed instrument is contained
in the next snapshot of that instrument in each class that was subscribed at
its apply point.

Release tick
------------

A new entry gets its release tick a few cycles after its apply point, or later
when other new entries are waiting ahead of it. With ``last`` the publish
tick of the previous snapshot of (``i``, ``c``), ``interval`` the value of
``INTERVAL[c]`` and ``now`` the tick, all at that moment::

    next    = last + interval
    release = next   if next lies 1 to interval ticks after now
    release = now    otherwise

After a core reset every instrument counts as published at ``now - 2^15`` of the
clear pass, so its first entry is released at ``now``. An instrument that has
not been published for a multiple of 65,536 ticks can wait up to one interval,
as the formula says.

Due and publish
---------------

An entry is due unless its release lies 1 to ``WHEEL_SLOTS-1`` ticks after
``now``. Due entries are published one at a time. At the publish point the
instrument's 16 depth words are read, the entry stops being pending, and the
header's publish tick is ``now``. The snapshot holds the depth state at the
publish point, that is, the effect of exactly those updates whose apply point
came before it.

The due test is made two cycles before the publish point (the wheel's offer is
a flop, and the pop comes in between), so ``now`` can step once or twice
between the two. For an entry that waits less than ``2^16 - WHEEL_SLOTS`` ticks
past its release this changes nothing: the publish tick is the release or
later. An entry that has waited longer, which takes ``egress_ready`` held low
for about 65,000 ticks, is taken as due because its release reads as far
behind ``now``. If the time base then steps before the publish point, the
header's release tick can read as after its publish tick modulo 2^16. The
release can then lie d ticks after the publish tick, where d is less than
``WHEEL_SLOTS`` and at least ``WHEEL_SLOTS`` less the advance of ``now`` over
the two cycles before the publish point (``WHEEL_SLOTS-2`` or
``WHEEL_SLOTS-1`` with steps of one tick). The header is still correct in full
ticks. The tick
fields are 16 bits, so a wait of a whole wrap cannot be told from a wait of a
few ticks, and the subscriber must not read such a header as an early
release. Taking the publish tick at the due test instead would stamp the
header before updates that the snapshot contains, which is worse.

Order
-----

Within one class, entries are published in order of release tick, and entries
with equal release ticks in the order they were queued, while no pending entry
of the class has been due for ``WHEEL_SLOTS`` ticks or more. Otherwise (egress
held off, the other classes taking the sweeper, or a step of ``time_base``),
the order among the due entries of that class is free. Across classes, when several have a due entry, the class after the last
one served is taken first, in the order 0, 1, 2, 3, 0.

Latency
-------

Take an entry already queued with release tick T, no other entry due,
``egress_ready`` high and ``time_base`` counting up by one tick at a time. The
entry is popped at most 3 cycles after ``time_base`` first presents T (the
time-base register, the cursor step and the offer register), and the header
beat is presented at most 8 cycles after the pop, so at most 11 cycles after
``time_base`` first presents T. The depth read takes one cycle.

Throughput
----------

With updates offered in every cycle, ``egress_ready`` high and an entry due at
every opportunity, the slice accepts four updates and publishes one snapshot
every five cycles, sustained. The testbench's workload run prints
``FIGURE updates_per_kcycle`` and ``FIGURE snapshots_per_kcycle``, which must
reach 800 and 200. The same holds for bursts of updates to idle instruments
while snapshots go out every five cycles, as long as the subscriptions do not
change during the burst.

Control ring
============

Frame
-----

The ring carries one 40-bit frame per ``ring_clk`` cycle on ``ring_in_data``
and ``ring_out_data``, qualified by ``ring_in_valid`` and ``ring_out_valid``.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Field
     - Bits
     - Values
   * - hop
     - [39:35]
     - nodes still to pass before the target
   * - op
     - [34:33]
     - 0 idle, 1 read, 2 write, 3 reserved
   * - status
     - [32:31]
     - 0 none, 1 done, 2 busy, 3 error
   * - address
     - [30:16]
     - register address
   * - data
     - [15:0]
     - write data, or read data in the answer

Node behaviour
--------------

The node has one output register. A frame sampled with ``ring_in_valid`` high
at ``ring_clk`` edge t is presented on ``ring_out_data`` with ``ring_out_valid``
high from edge t to edge t+1, so the next node samples it at edge t+1. Outside
a ring reset every valid frame is forwarded exactly once. When
``ring_in_valid`` is low at edge t, ``ring_out_valid`` is low from edge t to
edge t+1, and ``ring_out_data`` then has no meaning.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Incoming frame
     - Outgoing frame
   * - hop not 0
     - the same frame with hop reduced by one
   * - hop 0, and op idle or status not none
     - unchanged
   * - hop 0, op not idle, status none
     - served: hop stays 0 and the status is set. A read answered done
       carries the register value in its data field. Every other answer, and
       every write, keeps the frame's data field.
   * - served, op 3
     - status error, no effect

Ring-local registers are answered in the same pass with status done.

.. list-table::
   :header-rows: 1
   :widths: 12 14 10 64

   * - Address
     - Name
     - Access
     - Content
   * - 0x0000
     - ``ID``
     - read
     - 0x4D44
   * - 0x0001
     - ``PARAMS``
     - read
     - [7:0] ``WHEEL_SLOTS``, [15:8] zero
   * - 0x0002
     - ``STATUS``
     - read
     - [0] core available (the core is not in reset, as seen on ``ring_clk``),
       [1] core clearing (the core is in reset or runs its clear pass, as
       seen on ``ring_clk``; it can rise one edge after bit 0 falls),
       [2] a core-register access is in flight, [3] a core-register result is
       held, [15:4] zero

Only 0x0000 to 0x0002 and the core registers at 0x1000 to 0x1FFF are defined.
A write to a ring-local register, and any access to an address from 0x0003 to
0x0FFF or from 0x2000 to 0x7FFF, is answered in the same pass with status
error and has no effect.

Core registers
--------------

Addresses 0x1000 to 0x1FFF are core registers. They live on ``core_clk`` and are
reached through the bridge.

.. list-table::
   :header-rows: 1
   :widths: 22 20 12 46

   * - Address
     - Name
     - Access
     - Content
   * - 0x1000 + c (c 0 to 3)
     - ``INTERVAL[c]``
     - read, write
     - [SLOT_BITS-1:0] minimum interval of class c in ticks, reset 0. Higher
       bits are ignored on write and read as zero.
   * - 0x1100 + 16c + w (c 0 to 3, w 0 to 15)
     - ``SUBSCRIBE[c][w]``
     - read, write
     - bit j set means instrument 16w + j is subscribed in class c, reset 0
   * - 0x1200 + c (c 0 to 3)
     - ``SEQUENCE[c]``
     - read
     - the sequence number that class c's next snapshot will carry. A snapshot
       counts from its publish point, so a read can include one snapshot whose
       header has not been presented yet.

An access to any other address from 0x1000 to 0x1FFF, a write to
``SEQUENCE``, and every core-register access during core reset and the clear
pass after it end with status error and have no effect. While the core is in
reset the node answers error at once (see the table below). Otherwise the
access goes through the split access like any other and ends with error.

A write to ``INTERVAL[c]`` changes the release of entries computed after it and
never moves an entry already released. Clearing a ``SUBSCRIBE`` bit does not
remove an entry that is already pending, so that snapshot is still published.

Split access
------------

A core register cannot be answered in the same pass, so the node starts the
access and the requester sends the same frame again until the answer is done
or error. The node keeps at most one access in flight and at most one held
result. A held result waits for a frame of its own access (same op and
address, and for a write the same data), and every other core-register frame
is answered busy with no effect until then.

A result that no such frame collects is dropped 256 ``ring_clk`` cycles after
it arrives. A frame sampled at any of the 256 edges after the arrival still
finds it, so ``STATUS[3]``, read at every edge, is 1 at exactly 256
consecutive edges unless the result is collected earlier. A ring round trip
is far shorter (at most 32 hops), so a requester that keeps retrying always
collects its own result.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Node state when a core-register frame is served
     - Answer
   * - nothing in flight, no result held, and the bridge idle
     - busy. The access starts.
   * - an access in flight (any address)
     - busy, no effect
   * - a result held for the same access
     - the held result (done or error, with the read data for a read done),
       and the result is dropped
   * - a result held for a different access
     - busy, no effect. The held result is kept.
   * - nothing in flight and no result held, but the bridge still finishing
       the handshake of the previous access
     - busy, no effect
   * - core not available (``STATUS[0]`` 0), whatever the other state
     - error, no effect. A held result is kept.

For example, a requester writes 5 to ``INTERVAL[2]``. Its first frame (op 2,
address 0x1002, data 5) comes back busy. At the rated clocks a frame sampled 4
``ring_clk`` edges after the one that started the access finds the result, so
the next identical frame from then on comes back done and the node is idle
again. The bridge has finished its handshake by the 6th edge, from which a
different access can start. A different access sent before that is answered
busy and has to be repeated.

Two requesters can meet at the node. Say requester X writes 0x11 and
requester Y writes 0x22 to ``INTERVAL[1]``, and their frames reach the node
8 ``ring_clk`` cycles apart. X's first frame starts X. Y's frame finds X in
flight or X's result held and comes back busy, with no effect. X's next frame
collects done, and Y's frame after that starts Y, which completes in the same
way. Each write is performed once, and the register ends at 0x22.

The node cannot tell requesters apart. A frame from another requester that
matches the held access takes its result, and the first requester's retry then
starts the access again. A requester that stops retrying holds off every other
core-register access until its result is dropped. A result dropped this way is
lost, and the next frame of that access starts it again, so a write is then
performed twice with the same data.

Bridge
======

The bridge carries one access at a time between the ring node (``ring_clk``)
and the core registers (``core_clk``) by a four-phase level handshake.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Step
     - Action
   * - 1
     - The ring half registers op, address and data (held, no reset) and raises
       the request level.
   * - 2
     - The core half sees the request rise through two flops, performs the
       access once (a write takes effect at that ``core_clk`` edge), registers
       the status and read data (held, no reset) and raises the acknowledge
       level.
   * - 3
     - The ring half sees the acknowledge through two flops, takes the held
       result for the node and lowers the request.
   * - 4
     - The core half sees the request low and lowers the acknowledge. The ring
       half sees it low and is idle.

Each half is held in reset while its own domain or the other domain is in
reset, and it sees the other domain's reset only through a synchronizer of its
own clock. A reset during an access therefore never makes the core perform an
access twice, perform one that was not requested, or use an address or data
other than the requested ones. A write cut by a reset has taken effect
completely or not at all. The ring node answers a cut access with status error
and never repeats it on its own.

Resets
======

Each reset is asynchronous at its pin and reaches every domain through a
two-flop synchronizer of that domain, for assertion and release alike. Its
minimum pulse width is given under Integration notes. At power-up both resets
are asserted together. Nothing at the ports has a meaning before the first
reset has acted.

In the tables, edge A is the first ``core_clk`` edge at which ``core_rst_n`` is
sampled low and edge B the first at which it is sampled high again. Edges R and
Q are the same for ``ring_rst_n`` on ``ring_clk``. Because the first stage of a
synchronizer can resolve either way when the pin changes close to an edge, each
of these edges is the first or second edge after the pin changes. The
synchronized ring reset, which the ring node uses, goes low at edge R+1 and
high at edge Q+1, so the node's flops first read it low at edge R+2 and first
read it high again at edge Q+2.

Core reset alone
----------------

The core logic is in reset at every ``core_clk`` edge from A+2 to B+1, the
clear pass writes rows at edges B+2 to B+257, and the ring keeps running.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Port
     - During core reset
     - After core reset
   * - ``ingest_ready``
     - low after edge A+1. A transfer can still complete at edges A and A+1.
       Those updates, and all updates in the buffer, are discarded.
     - low through the clear pass. No transfer completes before edge B+256, and
       with ``ingest_valid`` high a transfer completes at edge B+262 at the
       latest. An update offered in the first cycle that ``ingest_ready`` is high
       is accepted at that edge and is the first update applied.
   * - ``egress_valid``
     - low after edge A+1. A beat can still be taken at edges A and A+1. A
       snapshot in progress is cut and never finished.
     - low until an entry is due. The first beat is a header with
       ``egress_first`` high and sequence 0 for its class.
   * - ``egress_first``, ``egress_last``, ``egress_data``
     - no meaning
     - no meaning while ``egress_valid`` is low
   * - ``time_base``
     - sampled, unused
     - sampled. The clear pass writes ``now - 2^15`` as every last-publish
       tick.
   * - ``ring_out_valid``, ``ring_out_data``
     - frames are forwarded as usual. Once the ring half sees the reset (at the
       latest 3 ``ring_clk`` edges after ``core_rst_n`` falls), core-register
       frames are answered error, an access in flight is cut with result
       error, and a held result is kept. Before that, they follow the
       split-access rules. Ring-local registers answer as usual, with
       ``STATUS[0]`` 0.
     - ``STATUS[0]`` rises at the latest 3 ``ring_clk`` edges after
       ``core_rst_n`` rises. A core-register access that reaches the core
       during the clear pass completes with error. One started at one of the
       last three edges at which ``STATUS[1]`` reads 1 can complete done
       instead, and is then performed after the clear pass. After the pass,
       all core
       registers read their reset values (``INTERVAL`` 0, ``SUBSCRIBE`` 0,
       ``SEQUENCE`` 0).

After a core reset nothing is subscribed, so updates change the depth state
but queue nothing until ``SUBSCRIBE`` is written.

A result that the node holds when a core reset begins, including the error
result of an access that the reset cut, is kept through the reset under the
split-access rules. While the core is not available every core-register frame
is answered error, the frame of the held access too, and the result stays.
Once the core is available again, during the clear pass or after it, the next
frame of the same access is answered with that result once (error for a cut
access), and a further identical frame starts a new access. Every other
core-register frame is answered busy until then. The 256 cycles count from
the result's arrival, through the reset as well. A done result held from
before the reset reports an access that took place before the reset, whose
clearing then applies.

Ring reset alone
----------------

The ring node and both halves of the bridge are in reset. The core keeps
accepting updates and publishing snapshots, and its registers keep their
values.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Port
     - During ring reset
     - After ring reset
   * - ``ring_out_valid``
     - Frames sampled at edges up to R are handled normally, and the one
       sampled at edge R is presented from edge R to edge R+1.
       ``ring_out_valid`` is the output register ANDed with the synchronized
       reset, so it is low from edge R+1 until the reset ends. Frames sampled
       at edges R+1 to Q+1 are dropped.
     - ``ring_out_valid`` is low until a frame sampled at edge Q+2 or later is
       presented. Such a frame is handled normally, so a frame presented in
       the first cycle after the reset ends is served or forwarded.
   * - ``ring_out_data``
     - no meaning
     - as for any frame
   * - core registers through the ring
     - an access in flight is cut. A write cut this way has taken effect
       completely or not at all, and no other register has changed.
     - the node holds no access and no result, and its 256-cycle count is
       cleared. ``STATUS[2]`` and ``STATUS[3]`` are 0, and a retried frame
       starts a new access.
   * - ``ingest_*``, ``egress_*``, ``time_base``
     - unaffected
     - unaffected

Both resets
-----------

When both resets are asserted, each domain behaves as in its own table, and
the bridge stays in reset until both have ended. A ring reset during a core
reset, or the other way round, changes nothing beyond that.

Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Case
     - Outcome or freedom
   * - update to instrument ``i`` applied before the publish point of (``i``,
       ``c``)
     - contained in that snapshot, with no new entry for class ``c``
   * - update whose apply would fall in the publish point's cycle
     - the banks serve the snapshot read first and the update applies one cycle
       later, so it counts as after
   * - update applied after the publish point of (``i``, ``c``)
     - not in that snapshot. A new entry for (``i``, ``c``) is queued if ``i``
       is still subscribed, with a release at least ``INTERVAL[c]`` after the
       publish tick, and the update is in that next snapshot.
   * - which updates fall before a publish point
     - free within the pipeline delay, but the snapshot always shows the effect
       of a prefix of the accepted updates in acceptance order, and that prefix
       never shrinks from one snapshot to the next
   * - two updates to one instrument, back to back
     - at most one pending entry per class. The second is conflated into the
       first's snapshot or, if the publish point falls between them, queues a
       new entry.
   * - two updates to one level before one publish point
     - the snapshot shows the later word
   * - append and pop on one slot in one cycle
     - the pop leaves first and the append sees the slot as the pop left it.
       Popping the only entry and appending to that slot leaves the new entry as
       head. Neither entry is lost or published twice.
   * - publication and append on the last-publish SRAM
     - the publication's read and write go first. An append that follows a
       publish point of the same instrument and class computes its release
       from that publish tick.
   * - pop read and append write on one link SRAM, or a head refill and an
       append that starts a new list in one wheel
     - the append waits one cycle. Only latency is affected.
   * - ``time_base`` steps while an entry is being appended
     - the wheel does not move past a tick for which an append is under way, so
       the entry is never left behind for a lap
   * - snapshot read and next snapshot under back-pressure
     - the next publish point waits until the previous snapshot's beats can no
       longer be overwritten. No beat is lost or reordered.
   * - ``egress_ready`` held low for more than 2^15 ticks
     - no entry is published before it is due, and publication resumes in order
       of release when ``egress_ready`` rises (order free as described under
       Order)
   * - ``INTERVAL[c]`` written while an entry of class ``c`` waits for its
       release to be computed
     - either value may be used. The write takes effect at one ``core_clk`` edge
       between the frame that starts the access and the frame that is answered
       done.
   * - ``SUBSCRIBE`` written while updates to the instrument are in flight
     - an update uses the value in force at its apply point. An update accepted
       after the write's done frame uses the new value, and one accepted earlier
       may use either.
   * - ``SEQUENCE[c]`` read while class ``c`` publishes
     - the value before or after that snapshot
   * - core-register frame to a node with an access in flight, or with a
       result held for a different access
     - busy, no effect
   * - two requesters sending different core-register accesses
     - each access is performed once. The one that starts first is answered
       first, and the other starts at its first frame after that result is
       collected or dropped and the bridge has finished its handshake.
   * - two requesters sending the same access
     - the first matching frame after the result arrives takes it
   * - reset during a ring access or a stream transfer
     - as in the reset tables

Integration notes
=================

Inputs are sampled at the rising edge of their clock and must meet setup and
hold there, within the budgets of the port table. A model of a neighbour in an
RTL simulation should therefore change the slice's inputs away from the edge.
The testbench changes every input a quarter period after the edge. An input
driven exactly at the edge races the clock gates, because a flop behind a gate
sees its clock a delta cycle later than the bench and would take the new
value.

Each of ``core_rst_n`` and ``ring_rst_n`` must be held low for at least 4
``ring_clk`` cycles (40 ns). Both halves of the bridge must see every reset. A
shorter pulse that only the core half saw would leave the ring half waiting
for an acknowledge that never comes, and every later core-register frame
would be answered busy.

Checking from the ports
=======================

A self-checking testbench can hold the slice to these rules with a reference
model of the depth state, the flags and the registers.

* In every header the zero fields are zero. The release tick lies d ticks
  after the publish tick, with d from 1 to ``WHEEL_SLOTS-1``, only for an
  entry that has waited more than ``2^16 - WHEEL_SLOTS`` ticks past its
  release, and d is at least ``WHEEL_SLOTS`` less the advance of ``now`` over
  the two cycles before the publish point (``WHEEL_SLOTS-2`` or
  ``WHEEL_SLOTS-1`` with steps of one tick, see Due and publish).
* Sequence numbers of each class count up by one from 0 after each core reset.
* The data beats of each snapshot equal the model's depth state of the
  instrument after some prefix of the accepted updates, which never shrinks. The
  time field of each word lies between the ticks presented at the update's
  acceptance and at the header beat.
* For consecutive snapshots of one instrument and class, the later release tick
  lies at least the interval after the earlier publish tick, with the interval
  in force when the later entry was queued (either value if it changed in that
  window).
* Every update to an instrument that stays subscribed in class ``c`` is
  contained in a snapshot of (instrument, ``c``). After the traffic stops and ``time_base``
  has passed every release, the last snapshot of every instrument in every
  subscribed class equals the model's depth state.
* The port and reset timing in the tables above, the ring node's answers, and
  the register values read back.
