=======================
Narrows-MDP slice plan
=======================

The slice keeps the depth of its 256 instruments and publishes throttled
top-of-book snapshots of them to four subscriber classes. An update from the
order-book neighbour writes one price level into the depth banks. For every
class that subscribes to the instrument and has nothing pending for it, the
update also queues the instrument on that class's calendar wheel at a release
tick, which keeps publications of one instrument at least the class's minimum
interval apart. A sweeper pops due entries from the four wheels in turn, reads
the instrument's whole 1,024-bit depth in one access and sends a header beat and
four data beats to the session framer. Everything runs on ``core_clk`` (850 MHz)
except the control ring node and its half of the bridge, which run on
``ring_clk`` (100 MHz, asynchronous).

The slice is one flat level on ASAP7 with 22 SRAM macros, implemented on the
rebanked memories. The depth state sits in sixteen ``fakeram_256x64`` banks, one
level of one side per bank. The withdrawn ``fakeram_256x128`` is used nowhere.
The flow's setup step copies the installed platform under ``build/`` and deletes
the withdrawn views from the copy, and a project check shows that no withdrawn
name appears in the netlist or the floorplan DEF.

What is seen at the ports and registers is specified in the interface
document. This plan covers how the slice is built and derives its sizes and
margins.

Targets
=======

The measured figures are from run ``release-1.1``, the release build of
release 1.1 (commit ``3454478``, one build from an empty folder, synthesis to
sign-off), with extracted parasitics and 5% OCV. A figure of an earlier run
appears only where the text names that run.

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - Item
     - Target
     - Measured
   * - ``core_clk``
     - 1.176 ns (850 MHz) at SS, 0.63 V and 100 C with 5% OCV, hold also at
       FF, with 35 ps of setup and 8 ps of hold uncertainty
     - setup +12.2 ps at SS (at a clock-gate enable in conflation),
       +190.3 ps at TT, +265.6 ps at FF; hold +9.0 ps at FF (at a scan link
       within one leaf), +25.4 ps at SS
   * - ``ring_clk``
     - 10 ns (100 MHz), asynchronous to ``core_clk``
     - timed at 10 ns; ring port paths +4.75 ns and more at SS; 56 crossings,
       each listed with its scheme (sign-off's crossing check passes)
   * - Modes
     - functional, and scan shift at 100 MHz with 16 chains balanced within 5%
     - shift setup +4.66 ns at SS, shift hold +9.0 ps at FF (from
       ``ring_rst_n``); 16 chains of 803 to 804 flops, shifted through in
       simulation
   * - Throughput
     - four updates and one snapshot every five cycles, sustained
     - 800 updates and 200 snapshots per 1,000 cycles in the workload run,
       800.0 updates per 1,000 cycles in the bursty run
   * - Latency
     - at most 8 cycles from a due pop to the first egress beat without
       contention, with a one-cycle snapshot read
     - 3 cycles from the pop to the header and a one-cycle read of 16 of 16
       banks in 8 of 8 snapshots, on the RTL and on the final netlist (the own
       checks ``latency_rtl`` and ``latency_netlist``)
   * - Clock
     - enters at the southwest corner, with at most 350 ps of insertion and
       80 ps of skew, and port registers within 30 ps of the mean arrival
     - insertion 240.2 to 300.4 ps, skew 60.2 ps, port registers within
       27.2 ps of the mean, at SS
   * - Vt mix
     - SLVT on at most 25% of cells, LVT unrestricted
     - 8.1% (5,012 of 61,844 cells)
   * - Outline
     - rectangle, 1.3:1 landscape, 53% starting utilization, fixed at RTL freeze
     - die 231.822 x 178.740 um, core 229.662 x 176.580 um, 53.03% at the
       floorplan (fixed at RTL freeze, ``runs/rtl_freeze.rst``)
   * - Layers
     - signals on M1 to M7, power grid on M8 and M9
     - no signal net above M7; the grid's straps on M8 and M9, with M1 and M2
       rails and M5 stripes on the macros (see Power grid)
   * - Static IR drop
     - within 2.5% per rail, for 2 mW per depth or last-publish macro and
       1 mW per other macro
     - 1.68% on VDD and 1.18% on VSS, both at the ingest buffer, an
       estimate

The workload and bursty figures are from the testbench's ``+test=workload``
and ``+test=bursty`` runs, which pass with the other ten in the sign-off of
``release-1.1``, on the RTL and on both netlists. The 3 cycles were first seen
in the snapshot-path unit simulation, which drives the sweeper, depth store
and egress alone with ``egress_ready`` high and a due entry at every
opportunity. It is a unit-level check made while the RTL was written and is
not one of the testbench runs. The own check ``latency`` repeats the count on
the whole RTL (``scripts/rtl_ports.sh``), and the own checks ``latency_rtl``
and ``latency_netlist`` (``scripts/latency.sh``) count 3 cycles in each of
eight snapshots on the RTL and on the final netlist of ``release-1.1``. The
own check ``withdrawn`` of the same run finds no withdrawn view in the final
netlist, the floorplan and final databases or the GDS.

Units
=====

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - Module
     - Function
     - Main state
   * - ``ingest_buffer``
     - ingest port and the 64-entry update buffer (U0, U1)
     - pointers, ready flop, ``fakeregfile_64x64``
   * - ``conflation``
     - apply point (U2), subscription and pending flags, append queue,
       last-publish SRAM, release ticks (U3, U4), clear pass
     - 2 x 4 x 256 flag flops, 88-entry append queue, two skid entries
       beside U3, ``fakeram_256x64``
   * - ``calendar_wheel`` (x4)
     - slots, cursor, append and pop for one class
     - per slot head, tail, the upper bits of the head release and a
       nonempty flag in flops, ``fakeram7_256x34``
   * - ``sweeper``
     - due heads, round robin over classes (S1), publish point (S2), sequence
       numbers
     - publication register, four sequence counters
   * - ``depth_store``
     - 16 banks, write and clear, 1,024-bit capture register (S3)
     - 16 x ``fakeram_256x64``, capture register in 8 slices
   * - ``egress``
     - header and data beats, a three-beat queue of the 256-bit output
       register and a two-entry skid buffer, ``snapshot_ready``
     - output register, two skid registers, beat counter
   * - ``control_regs``
     - interval registers, register decode for subscriptions and sequence
       numbers
     - four intervals
   * - ``ring_bridge``
     - four-phase handshake between the ring node and ``control_regs``
     - held request and response, synchronizers
   * - ``ring_node``
     - ring frames, ring-local registers, split access with retry
     - output frame register, access and result state, 8-bit hold counter
   * - wrappers
     - ``sram_256x64``, ``sram_256x34``, ``regfile_64x64``, ``clock_gate``
       (ICG, test enable on ``scan_en``), ``sync_2ff``, ``reset_sync``
     -

``WHEEL_SLOTS`` is the top's only parameter (a power of two, 64 here, accepted
32 to 128). ``SLOT_BITS`` is its base-2 logarithm and is passed down, as is
``WHEEL_SLOTS`` itself. Ticks are the 16-bit ``time_base`` registered once in the
top (``now``) and are compared modulo 2^16.

The kit's models of the two fakerams OR each write into the old word, and the
shipped model of ``fakeregfile_64x64`` has other pin names than its LEF. We
therefore use our own models of all three, written from the LEF and Liberty,
with a plain overwrite, in every simulation.

Update path
===========

The update path takes one update per cycle while the depth banks are free.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Stage
     - Work
   * - U0
     - The buffer's read port is addressed with the read pointer.
   * - U1
     - The update is registered from the buffer and decoded (bank
       ``side*8 + level``, row = instrument).
   * - U2
     - Apply point. In a cycle with no publication (the banks are single-port
       and the snapshot read has priority) and with room in the append queue,
       the depth word is written, and for each class the live flags are tested
       and set: ``append[c] = subscribed[c][i] & !pending[c][i]``, then
       ``pending[c][i] <= 1`` for those classes. If any class appends,
       {instrument, class mask} is pushed into the append queue. A held update
       tests the live flags again in every cycle.
   * - queue
     - The append queue (88 entries) holds {instrument, class mask} in U2
       order. Its head reads the last-publish row of its instrument in every
       cycle that publications and the clear pass leave free, when the word
       is sure to find a place on arrival.
   * - U3
     - The last-publish word is registered in the cycle it leaves the SRAM,
       into U3 or, while U3 is taken, into one of two skid entries beside it.
       The skid entries keep the raw word. The release tick of each class in
       the mask is computed only in U3.
   * - U4
     - The entry is offered to the wheel of every class in its mask and held
       until each has taken it.

The release tick of class ``c`` is computed with ``now`` and ``INTERVAL[c]`` of
the cycle in which the entry moves from U3 to U4::

    next    = last[c] + interval[c]
    d       = (next - now) mod 2^16
    release = (1 <= d <= interval[c]) ? next : now

A wheel appends to slot ``release mod WHEEL_SLOTS``. An empty slot takes the
entry as head and tail with no link write. Otherwise the link row of the old
tail is written with {next instrument, release} and the tail moves. A slot
keeps only the upper ``16 - SLOT_BITS`` bits of its head's release (the lap),
because the low bits are the slot number.

Only the nonempty flag says whether a slot holds entries. The head and tail
flops have no reset and keep their last values when the slot's last entry is
popped, so an empty slot has a stale tail, and after reset an unknown one.
Nothing may use a slot's head or tail unless its flag is set.

Snapshot path
=============

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Stage
     - Work
   * - S0
     - Each wheel offers the head of the cursor's slot from flops, when it
       is present, not being refilled, due and found first by the search.
   * - S1
     - When ``snapshot_ready`` is high, no clear pass runs and no publication
       is in S2, the sweeper picks one offering class by round robin (the
       class after the last one served first) and pops it. If the slot holds
       more entries, the popped head's link row is read and the next entry
       becomes head when the data arrives.
   * - S2
     - Publish point. All 16 banks read the instrument's row, the pending flag
       of (instrument, class) is cleared, the last-publish row is read for the
       publication's read-modify-write, and the header is formed with the
       class's sequence number. The publish tick is ``now`` of this cycle, in
       the header and in the last-publish SRAM alike.
   * - S3
     - The read data is registered in the 1,024-bit capture register, one
       cycle after the read, and the header is pushed into the egress queue.

Wheels
------

A head is due unless its release lies 1 to ``WHEEL_SLOTS-1`` ticks after
``now``, that is, in ``now``'s lap after ``now``'s slot or in the next lap
before it. The wheel tests this on lap bits and slot numbers, with no
subtraction. Beside its nonempty flag each slot keeps an ahead flag, which is set
when a head is loaded with a release that lies ahead of ``now`` and cleared in
the cycle in which ``now`` reaches the slot's tick. A step of ``WHEEL_SLOTS``
ticks or more reaches every slot. The slots whose tick ``now`` reached, and the
slots after ``now``'s slot, are decoded once in ``mdp_slice`` for all four
wheels. So in every cycle the nonempty slots without the flag are exactly the
slots with a due head. The one exception is a head that has waited nearly
2^16 ticks and reads as ahead again. When the cursor finds such a head not due,
it sets the flag one cycle later, and the head becomes due again when ``now``
reaches its tick.

The cursor is a slot number. In every cycle without an offer it moves to the
first slot with a due head, counting from the slot of ``now+1``. While the
class keeps up, that is the oldest tick a due head can have, so heads leave in
order of release. A search tree over ``2 x WHEEL_SLOTS`` bits (the candidates
after ``now``'s slot, then all candidates) gives that slot. The cursor's head
is offered once a search that saw that head has found it first, in the same
cycle or the one before, and the offer then stands until the pop. A head that
becomes due in place, or that is appended or refilled where the cursor stands,
is therefore offered only when no older head of its class is due. One cycle of
delay is safe, because a release taken after a search is at least the ``now``
of that search. In the cycle after a pop that leaves entries in its slot, the
slot's flags still belong to the popped head while the next one is loaded, so
a search of that cycle that finds the cursor's slot places nothing there: the
refilled head is offered only once the search of the next cycle, which sees
it, finds it first. The offer is not withdrawn when the search moves on, because an entry
that has been due for ``WHEEL_SLOTS`` ticks or more drops to the end of the
search order as ``now`` passes its slot, and a cursor that followed it would
never offer.

A release is taken in U3 and reaches the wheel from U4 one cycle later, so
with a time base that steps every cycle every append is already behind
``now``. An append that U4 presents with a release that is not ahead of
``now`` takes part in the search as a due head of its slot. The cursor can go
to that slot before the entry lands, and no head with a later release is
offered ahead of it. Nothing can be left behind the cursor however far
``now`` runs ahead, because every due head stays a candidate until it is
popped.

For example, with ``WHEEL_SLOTS`` 64 and ``now`` at 0x1005, a head released
at 0x1003 (slot 3) is found before one released at 0x1004 (slot 4), and a
head released at 0x1046 (slot 6) keeps its ahead flag until ``now`` reaches
0x1046. If ``now`` then steps to 0x9005, every flag is cleared and all three
heads are due. If instead ``now`` steps from 0x1005 to 0x1006 as U4 appends
an entry released at 0x1005, a head released at 0x1006 becomes due in the
same cycle, and the search finds slot 5 first.

With the time base counting one tick a cycle, an entry released at T is
popped at most 3 cycles after ``time_base`` first presents T: the time-base
register, the search and the offer register. After a pop the search places
the cursor again in the next cycle, so the wheel can offer a head three cycles
after a pop, or four when the head is an append that waited a cycle for the
refill to free the head bus. The sweeper pops at most every fifth cycle, so
one snapshot leaves every five cycles while due entries wait.

Egress
------

The output register and a two-entry skid buffer form a queue of three beats.
Beats enter it in order and leave from the output register when
``egress_ready`` is high. The header is pushed from the sweeper's publish
registers in S3, and the four data beats follow from the capture register,
one per cycle while the queue has room. ``egress_ready`` therefore reaches only
the queue's control flops, the clock-gate enables of the three registers and
``snapshot_ready``.

Without contention a snapshot takes these cycles, counted from its pop:

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Cycle
     - Event
   * - 0
     - pop (S1)
   * - 1
     - S2, depth read, publish tick registered
   * - 2
     - bank data registered in the capture register, header pushed
   * - 3
     - header at the port, data beat 0 pushed
   * - 4 to 7
     - data beats 0 to 3 at the port

The header thus reaches the port 3 cycles after the pop, well inside the limit
of 8. The snapshot-path unit simulation measured 3 cycles for every snapshot.

A new read must not overwrite data beats that are still in the capture
register. A pop in cycle ``t`` lands its read at the end of cycle ``t+2``, but
the sweeper sees ``snapshot_ready`` as a flop, so the decision for that pop is
computed in cycle ``t-1``, from that cycle's ``egress_ready`` and the beats
still to push. ``egress_ready`` in cycles ``t`` to ``t+2`` is unknown at that
point. ``snapshot_ready`` is therefore high only when the previous header has
been pushed and the data beats still to push fit into the free queue entries.
Those beats then enter the queue by cycle ``t+2`` whatever ``egress_ready``
does. ``snapshot_ready`` cannot see a pick in its own cycle, so the sweeper
also never picks in the cycle right after a pick, and publish points are never
in consecutive cycles. Conflation relies on that (ordering rule 2).

The skid buffer needs two entries. With a pop every five cycles, the decision
for the next pop is made when the header and data beat 0 have left, beat 1 is
in the output register and beats 2 and 3 are still in the capture register.
Three beats of the previous snapshot are unsent. With a single skid entry the
two beats still to push would not fit, the pop would wait one more cycle, and
the slice would publish only every six cycles (167 snapshots per 1,000
cycles). With two entries one snapshot follows every five cycles while
``egress_ready`` stays high, which the snapshot-path unit simulation (200
snapshots in 1,000 cycles) and the workload run show.

Five-cycle frame
----------------

At the rated load one frame of five cycles carries one publication and four
updates. A typical steady-state frame, with the publication's read-modify-write
in the publish point's cycle and the next:

.. list-table::
   :header-rows: 1
   :widths: 10 30 30 30

   * - Cycle
     - Depth banks
     - Last-publish SRAM
     - Link SRAM of the popped class
   * - 0
     - read (S2 of snapshot n)
     - publication read
     - append write
   * - 1
     - write (update A)
     - publication write
     - append write
   * - 2
     - write (update B)
     - append read (queue head)
     - append write
   * - 3
     - write (update C)
     - append read
     - free
   * - 4
     - write (update D)
     - append read
     - pop read (S1 of snapshot n+1)

Ordering rules
==============

1. An update's pending test-and-set happens in its depth write cycle, and a
   publication clears the flag in its depth read cycle. The banks are
   single-port, so the two never share a cycle, and every update is either in
   the next snapshot of each subscribing class or queued again.
2. An append of class ``c`` for instrument ``i`` reads the last-publish row
   after the write of the previous publication of (``i``, ``c``). The
   publication clears the pending flag in S2, and U2 does not apply in S2, so
   the append is pushed in S2+1 at the earliest and read in S2+2 at the
   earliest, after the write in S2+1. No forwarding is needed. This relies on
   publish points never being in consecutive cycles, since each publication
   reads its row in S2 and writes it back in S2+1. Publications take the SRAM
   before queued append reads.
3. The append queue keeps U2 order, and entries leave U4 in that order.
4. The release rule is the formula above. The interval register is
   ``SLOT_BITS`` wide, so an entry is never more than ``WHEEL_SLOTS-1`` ticks
   after the ``now`` at which its release was computed. Each slot's list
   therefore stays sorted by release tick, even though an entry can wait in
   the append queue, because the release is computed after the queue.
5. The slot head and tail read-modify-write is one cycle, with a bypass for an
   append and a pop on the same slot in the same cycle. The append sees the
   slot as the pop leaves it. The wheel detects the pop of a slot's only entry
   meeting an append to that slot when the append slot's nonempty flag is set
   and its tail equals the popped instrument. The append then starts a new
   list. An instrument is never twice in one wheel, so with the flag set a
   match can only be the popped slot's own tail, and that slot then holds one
   entry. The tail match alone is not enough. An empty slot keeps a stale
   tail, and if instrument 7 was the last entry popped from slot 9 and now
   heads slot 3 with others behind it, its pop matches an append to slot 9
   although the two touch different slots.

   Apart from that choice the popped slot and the append slot are updated
   independently, also when they are the same slot. A pop of a slot's last
   entry marks the slot emptied, an append marks its slot appended, and the
   flags take ``appended | (flags & ~emptied)``. When both hit one slot the
   slot therefore stays nonempty, with the new entry as head and tail.
6. A pop read and an append write to the same link SRAM never share a cycle.
   The append waits one cycle. In the cycle a head refill lands, an append
   that would start a new list in an empty slot also waits one cycle, because
   the refill and the new head use the same head write bus. This second stall
   needs a refill and a new list in one cycle, so it is rare, and at the
   rated load it costs nothing. The skid entries beside U3 absorb both
   stalls.
7. After core reset a clear pass writes every depth row to zero and every
   last-publish field to ``now - 2^15`` in 256 cycles, with ``ingest_ready``
   low and no pops, so every instrument starts as long since published.

Memory port budgets
===================

.. list-table::
   :header-rows: 1
   :widths: 20 8 22 24 26

   * - Memory
     - Count
     - Per update
     - Per snapshot
     - Use per five-cycle frame
   * - ingest buffer, ``fakeregfile_64x64`` (1R1W, both ports on ``core_clk``)
     - 1
     - 1 write, 1 read
     - none
     - 4 of 5 on each port
   * - depth banks, ``fakeram_256x64``
     - 16
     - 1 write to one bank
     - 1 read of all 16
     - 5 of 5 (4 writes, 1 read)
   * - last publish, ``fakeram_256x64``
     - 1
     - 1 read if some class appends
     - 1 read and 1 write
     - 3 of 5 steady, 6 of 5 in a burst (queued)
   * - wheel links, ``fakeram7_256x34``
     - 4
     - 1 write per appending class with a nonempty slot
     - 1 read of the popped class if its slot holds more entries
     - at most 4 of 5 with a publication, 5 of 5 without

The depth banks have no spare cycle at the rated load. Any stall on the update
path is therefore lost for good. The ingest buffer fills and the rate at the
port drops. Only the publication's own cycle and a full append queue may hold
U2.

The buffer never reads an entry in the cycle it is written, because the read
pointer only reaches entries written in earlier cycles.

A link SRAM takes one append per cycle at most, since U4 holds one entry. In a
frame with a publication the last-publish SRAM lets at most three appends
through, so a link SRAM sees at most three writes and one pop read. In a frame
without a publication it sees at most five writes.

Last-publish SRAM and the append queue
--------------------------------------

Each publication takes two SRAM cycles (read in S2, write in S2+1), so a frame
with a publication leaves three cycles for append reads. Each pending entry
conflates later updates, so over a long run appends cannot outrun
publications, and in steady state the SRAM is busy three cycles of five. A
burst is different. If all four updates of a frame append, the frame needs six
cycles and the append queue grows by one entry.

A cycle-level count of that schedule (publication read-modify-write first,
queue reads in the free cycles, a push visible to the SRAM one cycle later)
gives a peak of ``b + 1`` entries after ``b`` such frames. The longest such
burst is bounded by the flags. Every append needs an instrument that has some
subscribed class not pending. At most 256 instruments qualify when a burst
starts, each append uses one up, and each publication during the burst can
make one more qualify. Four appends a frame for ``b`` frames therefore need
``4b <= 256 + b``, so ``b <= 85``.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Traffic at the rated load
     - All-append frames
     - Peak queue entries, counted
     - Peak queue entries, measured
   * - bursty load (in each 640-cycle round, 32 frames to idle instruments and
       then 96 frames to pending ones)
     - 32
     - 33
     - 32
   * - worst case: 256 idle instruments at the start of the burst
     - 85
     - 86
     - 84

U2 tests for room against the count before the same cycle's queue read, which
costs one more entry. That gives a bound of 87, rounded up to 88 entries
(``APPEND_QUEUE_DEPTH``) of 12 bits. With them no traffic at the rated load
stalls U2 while the subscriptions stay unchanged. A queue of 32 would stall U2
once per round of the bursty load, and since the banks have no spare cycle
that slot is lost (511 of 512 updates, 798 per 1,000 cycles).

The measured peaks come from a unit simulation of conflation with the four
wheels and a behavioural sweeper, made while the RTL was written and not part
of the testbench. It sustained 800.0 updates per 1,000 cycles on the bursty
pattern and 800.5 over the worst all-idle burst, with U2 never held by a full
queue.

An append read is decided from flops only. It issues in a cycle with no
publication read or write, no clear pass, an entry in the queue and room for
the word. A read issued in cycle ``t`` lands at the end of cycle ``t+1``, while
U3 moves on only when every class of U4 has been taken, which the wheels
decide combinationally in the same cycle (``append_ready``). The decision
therefore assumes that U4 stays held for two cycles, and counts the word
already in flight. The word lands in U3 or in one of two skid entries beside
it. With a single skid entry a read could follow another only while U3 was
empty, so only two of the three free cycles of a frame would carry a read. A
burst frame would then grow the queue by two entries instead of one, and the
queue would need about twice the depth.

A ``SUBSCRIBE`` write during a burst can make up to 16 more instruments
qualify. Beyond the queue, U2 then holds and the ingest buffer absorbs the
rest, which lowers the rate only while it lasts.

Resets
======

``core_rst_n`` and ``ring_rst_n`` are active low and asynchronous at the pins.
Each goes through a ``reset_sync`` in every domain that needs it, and both its
assertion and its release pass two flops there. No flop in the design has an
asynchronous reset, so every domain, and each half of the bridge, sees a reset
only as a flop output of its own clock. ``scan_mode`` bypasses the
synchronizers for the tester.

.. list-table::
   :header-rows: 1
   :widths: 25 20 55

   * - Signal
     - Clock
     - Resets
   * - ``core_rst_sync_n``
     - ``core_clk``
     - all core logic, and it gates ``ingest_ready`` and ``egress_valid``
   * - ``ring_rst_sync_n``
     - ``ring_clk``
     - ``ring_node`` and the ring half of the bridge
   * - ``ring_rst_core_n``
     - ``core_clk``
     - only the core half of the bridge
   * - ``core_rst_ring_n``
     - ``ring_clk``
     - only the ring half of the bridge

A reset of one domain clears that domain and both halves of the bridge,
nothing else. The configuration lives in the core domain and is cleared with
it.

Functional flops use synchronous resets, and flops without a needed reset value
(data, held crossing data, pipelines qualified by a valid) have none. A clock
gate in front of a bank with a reset value is enabled while its reset is
asserted (``enable = load | !rst_n``), so a synchronous reset reaches gated
state.

``ingest_ready`` and ``egress_valid`` are each the AND of a functional flop and
``core_rst_sync_n``. They drop at the first ``core_clk`` edge at which the
synchronized reset is low and change only at ``core_clk`` edges, so they are
ordinary timed paths inside their output budgets. The second stage of the core
reset synchronizer is a port-path register for that reason.

The bridge uses a four-phase level handshake. Held request and response
registers have no reset and change only when a new access starts, so a reset
cuts an access cleanly. The core performs it once or not at all, and the ring
node answers the cut access with the error status. The interface document gives
every case.

The ring node keeps the result of a finished access until a frame of that
same access collects it, and answers every other core-register frame busy
meanwhile. If a different access dropped the result and started itself
instead, two requesters whose frames reach the node about 8 cycles apart
would drop each other's result on every pass, and two writes with different
data to one register would flip it forever. An 8-bit counter on the free
``ring_clk`` drops a result that nobody collects after 256 cycles, far longer
than a ring round trip, so a requester that went away cannot hold the node.
The ring reset clears the result and the counter. A core reset does neither,
and a result held across it follows the same rule.

The core half finds the rise of the synchronized request with a request-seen
flop, which resets to 1. A request that is still high from before a reset is
therefore not served again. The ring half starts a new access only once the
synchronized acknowledge has also fallen, so an acknowledge left over from
before a reset is never taken as the answer to it. ``control_regs`` decodes a
request in the cycle it arrives, a write takes effect at that edge, and the
response follows exactly one cycle later.

Both rules need each half of the bridge to see every reset. A pin pulse short
enough for the ring half to miss would reset the core half alone and drop the
acknowledge of an access in progress. The ring half would then wait for it
forever and answer busy to every later core-register frame. The interface
document therefore requires each reset pin to be held low for at least 4
``ring_clk`` cycles (40 ns). After a reset the core half leaves reset first,
because its synchronizers run on the faster clock, so it sees the request low
before the ring half can raise it again.

Size
====

``WHEEL_SLOTS`` moves the size most. Each slot of each wheel holds 28 flops at
64 slots (head 8, tail 8, the head's lap of ``16 - SLOT_BITS`` bits, nonempty
1, ahead 1) and needs about 70 more cells for its share of the slot read
multiplexers, the head write multiplexers, the slot decode and the cursor's
search. The rest of the design does
not depend on it. The flop counts below are those of the RTL.

.. list-table::
   :header-rows: 1
   :widths: 40 15 45

   * - Unit
     - Flops
     - Main contributors
   * - four wheels of 64 slots
     - 7,324
     - 4 x 64 x 28 slot flops, cursors, offers
   * - conflation
     - 3,546
     - 2,048 flags, 1,056 append queue, U2 to U4 with the two skid entries
   * - depth_store
     - 1,026
     - 1,024 capture register
   * - egress
     - 798
     - output register, two skid registers, held publish tick
   * - sweeper, control, ring node, bridge, ingest, top
     - 425
     -
   * - total
     - 13,119
     -

.. list-table::
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - ``WHEEL_SLOTS``
     - Cells
     - Cell area
     - Core (um)
     - Pin to far corner
   * - 32
     - 40,800
     - 6,870 um2
     - 225.2 x 172.3
     - 398 um
   * - 64 (planned)
     - 52,000
     - 9,000 um2
     - 236.5 x 180.9
     - 417 um
   * - 128
     - 74,600
     - 13,270 um2
     - 257.5 x 197.1
     - 455 um
   * - 64, first synthesis of the flow
     - 58,271
     - not recorded
     - not recorded
     - not recorded
   * - 64, synthesized at RTL freeze
     - 57,569
     - 7,834 um2
     - 229.662 x 176.580
     - 406 um
   * - 64, placed at RTL freeze (run ``place-ring-fix``)
     - 55,112
     - 8,675 um2
     - 229.662 x 176.580
     - 406 um
   * - 64, routed (run ``release-1.0``)
     - 73,281
     - 10,382 um2
     - 229.662 x 176.580
     - 406 um
   * - 64, routed (run ``release-1.1``)
     - 61,844
     - 9,554 um2
     - 229.662 x 176.580
     - 406 um

The estimate is ``29,500 + 352 * WHEEL_SLOTS`` cells and
``4,740 + 66.6 * WHEEL_SLOTS`` um2, with flops at 0.29 um2 before scan and the
other cells at about 0.128 um2. It counted 33 flops per slot, six more than the
wheels as built keep. The first synthesis row is the flow's first synthesis of
an earlier RTL, in which the append queue had 32 entries and U3 had no skid
entries. It came out 12% above the estimate. The frozen RTL synthesizes 11%
above it and places 6% above it. The routed count adds the clock gates'
copies, the tree, and the hold and repair buffers. In run ``release-1.0``
most of it was hold buffers for an 18 ps hold margin on chains stitched
before the tree: 10,930 after the tree and 2,900 after global routing, 13,970
hold-repair cells in all. With the chains stitched again by leaf and margins
by class (see Timing repair), run ``release-1.1`` has 2,514
(``runs/hold_cells.rst``).
The core is the one fixed at RTL freeze (see Outline), and the pin-to-corner
path is its width plus its height.

We plan for 64 slots. With 32 the core is too narrow for the north macro row at
53% (see the floorplan below), and the saving is small against the macros.
With 128 the path from the clock pin to the far corner grows by about 37 um,
which costs about 17 ps of insertion and leaves almost none of the clock
margin, and each slot read multiplexer gains a level in the one-cycle slot
loop. The final value of ``WHEEL_SLOTS`` was set from the placed cell count
in run ``wheel-slots``: 64 slots placed 55,876 cells, 7% above the planned
52,000, while 32 slots would have been about 16% below it and did not fit the
north row.

The sign-off limits hold the synthesized cell count under 104,000. That is
a ceiling at twice the planned size, set that high because synthesis settings
alone move the count by about half, and it is not a second estimate. The
planned size stays about 52,000 placed standard cells, and the README reports
each run's measured counts against that figure.

Scan replacement adds about 0.073 um2 per flop (about 940 um2) after the
outline is fixed, and placement, hold and timing repair add more. The cells
then fill about 40% of the area left beside the macros, which leaves room for
the hold buffers at the macro pins. In run ``release-1.1`` the routed cells
take 9,554 um2, 35.5% of the 26,881 um2 of core beside the macros, and 57.4%
utilization with the macros and taps (``release-1.0``: 10,382 um2 and
59.5%).

Vt mix
------

Flops, clock gates and hold buffers are LVT, and the clock tree's buffers SLVT
(see The tree as built). SLVT may also be used by
timing repair on the paths that need it, mainly the slot read-modify-write loop
of each wheel (about 20 cells per slot on the critical cone, about 5,100 cells
at 64 slots) and the flag test-and-set at U2. The limit is 25% of all cells,
13,000 at the planned count. We plan for at most 15% after synthesis and keep
the remaining 10 points for repair after the clock tree and after routing. The
flow reports the SLVT share after placement, and the own checks report it on
the final database.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Stage
     - Planned SLVT share
     - Measured
   * - synthesis
     - at most 15%
     - 12.4% (7,136 of 57,569 cells, the frozen RTL's synthesis)
   * - after clock tree and repair
     - at most 22%
     - not reported in run ``release-1.0``
   * - routed
     - at most 25%
     - 8.1% (5,012 of 61,844 cells, run ``release-1.1``; 7.0% in
       ``release-1.0``)

Floorplan
=========

Outline
-------

Utilization is counted as synthesized standard-cell area plus macro area over
core area. The macros take 13,672 um2: seventeen ``fakeram_256x64`` of
16.72 x 42 um, four ``fakeram7_256x34`` of 8.93 x 42 um and one
``fakeregfile_64x64`` of 8.36 x 28 um. The die has a margin of 2.16 um round the
core and is 1.3:1. With ``A`` the measured cell area in um2:

* core area ``C = (A + 13,672) / 0.53``,
* core width ``W = 1.3 * H + 1.296``, from ``W + 4.32 = 1.3 * (H + 4.32)``,
* core height ``H`` from ``W * H = C``, rounded to the nearest row of 0.27 um,
  and ``W`` then rounded to the nearest site of 0.054 um.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Cell area
     - Core
     - Die
     - Core area
     - Utilization
   * - planned, 9,000 um2 at 52,000 cells
     - 236.466 x 180.900 um (670 rows)
     - 240.786 x 185.220 um
     - 42,776 um2
     - 53.0%
   * - measured, 7,834 um2 at RTL freeze (57,569 cells)
     - 229.662 x 176.580 um (654 rows)
     - 231.822 x 178.740 um
     - 40,554 um2
     - 53.03%

The outline is fixed at RTL freeze from the measured row (``runs/rtl_freeze.rst``).
The wheel's cursor search, added after the freeze, and its repairs bring the
synthesized cell area to 8,447 um2 (63,521 cells at ``45babfe``), so the
fixed core now starts at 54.54%. That is over the one point that the
floorplan check allows, and it stands as an open row of ``signoff/pending``
(``runs/search_offer.rst``, ``runs/refill_search.rst``).
Up to release 1.1 the flow derived it again from each synthesized netlist,
which gave the same core until the memory clock gates of release 1.2 added
area and made it one site narrower (run ``release-1.2-rc1``). From
``68c0fe5`` the core's size is set (``CORE_WIDTH_UM`` = 229.662,
``CORE_HEIGHT_UM`` = 176.580 in ``flow/config.mk``), and the size that the
netlist would give is only reported.

As built, ``flow/floorplan.tcl`` makes the core 1.3:1 rather than the die,
with a margin of 1.08 um (``CORE_MARGIN_UM``): ``W = sqrt(1.3 * C)`` rounded
to a site, and ``H = C / W`` rounded to a row. For the measured row that gives
``C`` = 40,577 um2, 4,253 sites and 654 rows. The core is then 1.301:1 and
the die 1.297:1, and the floorplan check in CI holds the core to 1.3 within 1%
and the utilization to 53% within one point.

Macros and channels
-------------------

The macros have all their pins on one vertical edge on M4 and block M1 to M4,
so they are placed in R0 (pins west) or MY (pins east) only, and wires cross
them on M5 to M7. On ``fakeram_256x64`` the read data pins run from 0.05 to
18.2 um up that edge and the write data from 19.1 to 37.2 um, followed by the
address, ``we_in``, ``ce_in`` and ``clk`` (at 41.7 um).

The depth banks are placed along the north and south core edges at the east
end, ask side (banks 8 to 15) to the north and bid side (banks 0 to 7) to the
south. Each row holds four facing pairs. The west bank of a pair is MY and the
east bank R0, so their pins face a 10 um channel between them, and the backs of
neighbouring pairs are 2 um apart. A row is ``4 * (16.72 + 10 + 16.72) + 3 * 2``
= 179.76 um long and flush with the east core edge. In the north row the read
pins sit next to the channel mouth. In the south row they sit at the die edge
end, so the read data runs about 30 um up the channel to the capture flops.

.. list-table::
   :header-rows: 1
   :widths: 36 16 16 32

   * - Macros (planned core)
     - x (um)
     - y (um)
     - Orientation
   * - pair 3 (banks 0 and 1 south, 8 and 9 north)
     - 193.026
     - 0 and 138.900
     - MY west, R0 east
   * - pair 2 (banks 2, 3, 10, 11)
     - 147.586
     - 0 and 138.900
     - MY west, R0 east
   * - pair 1 (banks 4, 5, 12, 13)
     - 102.146
     - 0 and 138.900
     - MY west, R0 east
   * - pair 0 (banks 6, 7, 14, 15)
     - 56.706
     - 0 and 138.900
     - MY west, R0 east
   * - link SRAMs, classes 0 and 1
     - 0 and 14.930
     - 138.900
     - MY, R0 (6 um channel)
   * - link SRAMs, classes 2 and 3
     - 25.860 and 40.790
     - 138.900
     - MY, R0 (6 um channel)
   * - last-publish SRAM
     - 0
     - 46.000
     - MY (pins east)
   * - ingest buffer
     - 0
     - 92.000
     - MY (pins east)

The x column gives the lower left corner of the west macro of each pair. The
east bank of pair ``q`` starts 26.72 um further east.

The channels are sized from their pins. A depth pair has 280 pins, which carry
about 205 distinct nets through the channel mouth (128 read bits, the 64 shared
write-data bits, 8 address bits, ``we_in`` and ``ce_in`` per bank and two clock
pins). A 10 um channel has 277 vertical tracks on M3, 208 on M5 and 156 on M7,
641 in all, so the nets take about a third. The macros need 50 ps of hold on
their inputs (55 ps with the derate for their typical-only view), which can take
up to five hold buffers per input, 740 per pair at most, about 54 um2. The
channel's capture slice (128 flops and its clock gate) adds about 47 um2, so the
cells fill about a quarter of the 420 um2 of channel. A 6 um channel would put
the same cells and nets into 385 tracks and 252 um2, the case that failed in
the design review (R11). The link SRAMs have 81 pins each, so their pairs get
6 um channels.

The north row must hold the bank row and the link group:
``179.76 + 2 + 2 * (8.93 + 6 + 8.93) + 2`` = 231.48 um. The planned core is
236.466 um wide, which leaves 4.99 um. That sets a floor on the cell area.
Below about 8,050 um2 of cells the north row no longer fits at 53%. The link channels
could then shrink to 4 um (floor about 7,300 um2), and below that the link SRAMs
would move to the west column.

The middle band between the rows is ``180.900 - 84`` = 96.9 um high. The west
column of the last-publish SRAM (42 um) and the ingest buffer (28 um) with their
halos takes y 46 to 120 um of it, and the ingest pins use the 19 um above.

Macros as built
---------------

``flow/macros.tcl`` finds the macros by instance name and places them in whole
sites and rows, every one on a row of the form 4 + 8k from the core's bottom
so that its M4 pins lie on the M4 tracks (run ``cts-designed`` found pins 30 to
36 nm off the tracks, which the detailed router could not reach). It differs
from the planned table above in four ways:

* The backs of neighbouring pairs are abutted, with no 2 um gap. A macro takes
  310 sites (16.74 um) and a channel 186 sites (10.04 um), so a bank row is
  174.10 um long, flush with the east core edge.
* The banks run from west to east in number order, bank 0 (MY) and bank 1
  (R0) forming the west pair of the south row and banks 8 and 9 that of the
  north row.
* The link channels take the room left in the north row before the bank row,
  at most a full channel. At this outline that is 145 sites (7.83 um), and a
  gap of 4.05 um is left before the first bank.
* The ingest buffer sits below the last-publish SRAM, both flush with the west
  core edge and pins east, centred in the band between the rows. The ingest
  pins lie on the west edge below the buffer.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Macros (run ``release-1.0``)
     - x of the lower left corner (um)
     - y (um)
   * - banks 0 to 7 (south row), MY and R0 by turns
     - 56.646, 83.430, 100.170, 126.954, 143.694, 170.478, 187.218, 214.002
     - 2.160 to 44.160
   * - banks 8 to 15 (north row), MY and R0 by turns
     - the same as banks 0 to 7
     - 133.920 to 175.920
   * - link SRAMs of classes 0 to 3, MY and R0 by turns
     - 1.080, 17.874, 26.838, 43.632
     - 133.920 to 175.920
   * - last-publish SRAM, MY
     - 1.080
     - 84.240 to 126.240
   * - ingest buffer, MY
     - 1.080
     - 51.840 to 79.840

The rows of standard cells end 5.4 um from a macro's side
(``MACRO_ROWS_HALO_X``) and 2 um above and below it (``MACRO_ROWS_HALO_Y``).
That is more than half a channel, so the pin channels hold no rows and carry
only wiring, and the final DEF of ``release-1.0`` has no standard cell inside
the eight depth channels. The capture slices and the hold buffers of the bank
inputs are therefore placed in the middle band, not in the channels as
planned. The channel's 641 tracks for about 205 nets are
unchanged by this. The placer spreads each capture slice over 23 to 82 um of
x. The bid-side slices take y 44 to 104 um above the south row, while the
ask-side slices are pressed into a strip at y 126 to 131 um under the north
row, where the global route finds its busiest tiles (see Known risks).

The north row as built needs ``3,224 + 4 * 166 + 75`` sites for the banks,
the link SRAMs and the gap, plus two link channels of at least 75 sites
(4.05 um), which ``flow/macros.tcl`` enforces. That is 4,113 sites or 222.1 um
of core width. With the core 1.3:1 at 53%, the floor on the synthesized cell
area is about 6,440 um2. The 32-slot synthesis of run ``wheel-slots`` (5,895 um2)
gave a core 219.078 um wide and failed there, and the frozen RTL (7,834 um2)
clears it by 7.6 um.

The middle band between the bank rows is ``133.92 - 44.16`` = 89.76 um high.

Regions
-------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Region
     - Content
   * - bank rows, east end of the north and south edges
     - depth banks in facing pairs
   * - channel mouths, in the middle band
     - capture slice of the pair (128 flops) with its clock gate copies (the
       channels hold no rows)
   * - north row, west end
     - the four link SRAMs in two facing pairs, above their wheels
   * - west edge, middle
     - last-publish SRAM above the ingest buffer, both with pins east, and the
       ingest input and ready flops east of the buffer
   * - middle band, west
     - ingest decode, conflation with its flags and append queue, the four
       wheels, sweeper
   * - middle band, east end
     - beat multiplexers, output and skid registers, ahead of the egress pins
   * - south row, west end (55.6 um)
     - clock entry, reset synchronizers, time-base register, ring node, bridge
       and ``control_regs``, under the south pins

The regions are where the macros and pins draw the logic. The flow fences no
region, and the placer of ``release-1.0`` kept the ring node and the core
reset synchronizer in the southwest corner, but put the time-base register,
``control_regs`` and part of the bridge in the middle band above it
(y 47 to 97 um), and wheel 0's slots partly into the corner.

The 1,024 capture outputs converge on the beat multiplexers at the east end of
the middle band. They run east on M4 and M6 in the band (about 2,000 and 1,500
tracks) and on M6 over the rows. The floorplan run's congestion map checks this
region and the channel mouths.

Pins
----

``flow/pins.tcl`` places ``core_clk`` itself and gives every other group a
stretch of its edge, found from the macros' boxes. The pin placer then picks
the slots, on M4 for the west and east edges and on M5 for the south and
north ones. The planned placement and what the final DEF of ``release-1.0``
holds:

.. list-table::
   :header-rows: 1
   :widths: 14 30 28 28

   * - Edge
     - Ports
     - Planned
     - Run ``release-1.0``
   * - west
     - ``ingest_valid``, ``ingest_data[63:0]``, ``ingest_ready``
     - y 122 to 136 um, between the ingest buffer and the north row, on M4
       and M6
     - y 43.6 to 49.8 um, below the ingest buffer, on M4 (allowed from 4 um
       to 2 um below the buffer)
   * - east
     - ``egress_*`` (260 ports)
     - y 50 to 131 um, middle band, on M4 and M6
     - y 89.1 to 128.6 um, on M4 (allowed over the whole band, 2 um clear of
       each bank row)
   * - south
     - ``core_clk`` at the southwest corner, then ``core_rst_n``,
       ``ring_rst_n``, ``ring_clk``, ``time_base[15:0]``, ``ring_in_*``,
       ``ring_out_*``
     - x 1 to 52 um, west of the bank row, on M5 and M7
     - ``core_clk`` at x 1.98 um, the resets and ``ring_clk`` at x 9.8 to
       10.0 um, ``time_base`` and the ring ports at x 45.3 to 54.6 um, all on
       M5 (allowed up to 2 um west of the bid row)
   * - north
     - ``scan_mode``, ``scan_en``, ``scan_in[15:0]``, ``scan_out[15:0]``
     - x 60 to 180 um on M5, routed over the macros
     - x 16.0 to 212.5 um on M5 (allowed from 4 um to 4 um short of the east
       edge)

Within its stretch the pin placer puts each pin near its logic, so the
ingest pins end just below the buffer and the egress pins lie level with the
output registers (y 86 to 127 um). The ingest pins are below the buffer
rather than above it because the buffer stands below the last-publish SRAM
as built.

Since the pin placer follows the placement, a change to the netlist moved
the pins: the memory clock gates' build, ``release-1.2-rc1``, had 394 of 462
pins elsewhere. From ``68c0fe5`` every signal pin is placed where release 1.1
put it, from ``flow/pin_positions.tcl``, which ``scripts/pin_positions.py``
generates from release 1.1's abstract LEF; ``flow/pins.tcl`` stops on a port
missing from the table or a die of another size.

Clocking
========

``core_clk`` tree
-----------------

The clock enters at the southwest corner, while the farthest sinks (the north
bank row and capture slices at the east end, the egress registers) lie about
417 um of Manhattan path away in the planned core, and 406 um in the core as
built. Every sink of a balanced tree sees about that path. A buffered LVT trunk
of BUFx12f on M6 and M7 runs from the pin to the centre of the core, and two
branch levels of BUFx12f split it to 16 regions. Below them, leaf buffers feed
the clock gates and the macros' clock pins. The budget below is an estimate
from the kit's SS LVT Liberty, with wires at 12 ohm/um and 0.16 fF/um on M6 and
M7 and 19 ohm/um and 0.17 fF/um on M5, and without derate.

.. list-table::
   :header-rows: 1
   :widths: 12 46 12 15 15

   * - Level
     - Cells and wires
     - Path
     - Estimate
     - Allowance
   * - root
     - BUFx12f at the pin, 70 um on M7
     - 70 um
     - 30 ps
     - 32 ps
   * - trunk
     - two BUFx12f, 70 um each on M6, to the core centre
     - 140 um
     - 67 ps
     - 70 ps
   * - branch
     - BUFx12f driving 104 um on M6 to the quadrants, BUFx12f driving 52 um on
       M5 to the 16 regions
     - 156 um
     - 83 ps
     - 85 ps
   * - leaf
     - BUFx12f and BUFx6f, 26 um each on M5, to groups of about six gates or to
       a macro
     - 52 um
     - 66 ps
     - 70 ps
   * - gate
     - a clock gate (ICGx1 up to ICGx4) driving at most 16 flops, or one
       BUFx6f below it per 32 flops, or one BUFx12f per macro clock pin
       (from release 1.2 a clock gate per macro clock pin, see below)
     - up to 25 um
     - 41 to 78 ps
     - 80 ps
   * - total
     -
     - 418 um
     - 287 to 324 ps
     - 337 ps

The allowances leave 13 ps of the 350 ps limit. A 5% late derate on the
estimate gives 301 to 340 ps. This is why no gate may drive flops spread across
the die. A capture register gated as one bank over eight channel mouths would
add a long leaf after the gate and reach about 390 ps. We therefore use one
gate per capture slice at its channel mouth, local gate groups for the wheel
slots, the flag groups, the egress registers and the configuration, and no
more than one buffer level below a gate.

An ICGx1 reaches the 60 ps clock-pin slew limit at typical with about 12 flops,
so larger directly driven groups need the gate upsized to ICGx2 or ICGx4 or a
buffer below it. A macro clock pin loads 25 fF and gets its own BUFx12f (45 ps);
from release 1.2 it gets its own clock gate instead (next section).

The 80 ps skew is shared as follows.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Source of skew
     - Allowance
   * - gate level: direct groups, buffered groups, ungated registers and macro
       pins, after balancing
     - 35 ps
   * - wire and placement differences between regions
     - 25 ps
   * - 5% OCV on the non-common path (about 250 ps)
     - 13 ps
   * - reserve
     - 7 ps

Registers on port paths must sit within 30 ps of the mean arrival. The mean is
set by the gated groups that hold most of the flops. The egress output register
uses the same gate-and-buffer structure and lands near it. The time-base
register and the second stage of the core reset synchronizer sit beside the
clock entry, so the tree must delay their clock to the mean. The ingest input
and ready flops lie at the west edge in the middle band.

The project's clock script measures insertion and skew over every register
and macro clock pin after clock tree synthesis and reports each port
register's offset from the mean.

The tree as built
-----------------

The flow builds the tree with ``flow/cts_prepare.tcl``, ``flow/cts.tcl`` and
``CTS_ARGS`` in ``flow/layout.mk`` (run records ``cts-gates`` and
``route-first``):

* Every clock gate whose registers number more than 24, or spread over more
  than 30 um (half the perimeter of their box), is cloned until each copy
  drives at most 24 registers within 30 um. A copy has the same clock, enable
  and test enable as its original. Every gate then moves to its registers'
  centre and drives them with no buffer below it: ICGx2 for up to 8
  registers, ICGx3 up to 16, ICGx4 above (an ICGx2 over 12 registers reached
  60.8 ps of clock slew at TT in run ``route-first``). Run ``release-1.0``
  made 1,058 copies of the netlist's 733 gates, 1,791 gates in all (1,316
  ICGx2, 459 ICGx3, 16 ICGx4).
* The tree builder runs on the two clock ports' nets alone, with SLVT
  BUFx12f, BUFx6f and BUFx4f. It buffers the wire from the corner pin to its
  root itself; the LVT trunk on M6 and M7 of the budget above is not built.
  SLVT took about 43 ps off every path against LVT (trials e1 and e2).
* Up to release 1.1 the SRAM clock pins were taken off the clock net before
  the tree and hung on it after, each on an SLVT BUFx12f from the free leaf
  net nearest it. From release 1.2 each SRAM clock pin sits behind a clock
  gate of its own in the memory wrapper (``rtl/sram_256x64.v``,
  ``rtl/sram_256x34.v``, ``rtl/regfile_64x64.v``: one gate per single-port
  SRAM, one per port of the register file), enabled by the macro's own
  ``ce_in``, ``wen_in`` or ``ren_in``, with its test enable held low, since
  no macro is on a scan chain. The 23 gates are taken off the clock net
  before the tree, made ICGx8DC (SLVT), and hung after it on the free leaf
  net nearest the macro pin. A macro that lands more than 12 ps from the
  mean tries the four tree nets within 40 um of its gate whose arrival
  promises the mean, timing each, then four within 80 um, and keeps the
  best. The north row's clock pins lie at the die's edge, 44 um from the
  nearest row where their gates stand, and the gate's delay into the pin is
  about 58 ps there against 31 ps in the south row, so the north gates hang
  one level up the tree (runs ``memclk-1`` to ``memclk-5``,
  ``runs/release_1_2.rst``).
* Registers without a gate, which the tree builder puts on a register tree of
  their own, sit about a gate's delay before the mean. Those that land more
  than 15 ps early get a BUFx4f for each leaf net, in place of the gate's
  delay.

In run ``release-1.0`` the tree builder made 502 SLVT buffers on ``core_clk``,
six on every path from the pin to a clock gate or an SRAM's buffer, and 31 on
the tree of the 309 ungated registers, three on each path. ``flow/cts.tcl``
then added the 22 SRAM buffers (one serves both pins of the register file)
and four BUFx4f for 22 early ungated registers. The figures, at SS with the
SDC's 5% derate, against the budget above:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - ``core_clk``, every register and macro clock pin
     - Budget
     - After the tree (placement parasitics)
     - Routed (extracted)
   * - insertion
     - 287 to 324 ps (estimate), at most 350 ps
     - 269.0 to 321.2 ps
     - 240.4 to 297.9 ps (mean 268.3)
   * - skew
     - at most 80 ps
     - 52.3 ps
     - 57.4 ps
   * - port registers from the mean
     - within 30 ps
     - 26.0 ps over 407
     - 27.8 ps over 407
   * - clock slew at TT (sign-off)
     - at most 60 ps
     - not measured
     - 50.5 ps

The figures after the tree are from ``4_clocks.log`` and the routed ones from
``6_clocks.log``. The own check ``clock`` reads the same on the final
database (240 to 298 ps, skew 57 ps). The latest sinks are slot registers of wheel 0
(297.9 ps), which the placer put at the west edge below the ingest buffer,
about 45 um from the clock pin, and the earliest is the egress output register
(240.4 ps). That leaves 52.1 ps of the insertion limit, 22.6 ps of the skew
limit and 2.2 ps of the port-register window. Sign-off's own port-skew check,
which counts 324 port registers and allows 5% of the period around the mean
(58.8 ps), reads at most 25.3 ps.

``ring_clk`` and shift mode
---------------------------

``ring_clk`` serves about 200 flops in the southwest corner region (the ring
node, the ring half of the bridge and the synchronizers in that domain). Its
tree is one BUFx12f and a few leaf buffers, about 80 ps of insertion (estimate).
As built in run ``release-1.0`` it serves 112 registers through 12 buffers,
with 82.0 to 96.5 ps of insertion and 14.4 ps of skew (extracted).

In shift mode both clock ports carry the 100 MHz tester clock in phase and are
timed together. Their trees differ by about 170 ps (258 against 88 ps of mean
insertion in run ``route-first``), so a DLLx1 lockup latch
sits wherever a chain changes clock domain. The same difference made the
ring-to-core crossing paths miss hold in shift mode by up to 127 ps at 35
receivers (run ``route-first``), paths whose hold the functional mode does not
time. After the tree's repair, ``flow/shift_hold.tcl`` times them as shift mode
does (``ring_clk`` at ``core_clk``'s period and phase, the two hold exceptions
between the domains lifted) and puts HB4xp67 delay cells before each receiver
under 20 ps of hold slack, one a round. Shift mode also times the two reset
ports into the first stages of their synchronizers for hold, which the
functional SDC excepts, so the script lifts that exception too and repairs
those paths the same way. Run ``release-1.0`` took 133 cells at 35 receivers
in six rounds, and run ``release-1.1`` 130 in five. The functional mode bounds the same paths by the one-period
``set_max_delay`` below, which the added delay leaves far inside. In
``release-1.0`` the trees differ by 180 ps (268.3 against 88.1 ps), and
shift-mode hold is met at every corner. The reset ports reach the first
stages of their synchronizers with +23.8 ps at FF, and the closest path is
+3.8 ps at FF, from ``ring_rst_n`` to the bridge's ``request_seen`` flop
(+9.0 ps in ``release-1.1``). ``flow/shift_hold.tcl`` does not time that
path, so the figure is what placement and routing leave it.

Crossings
---------

The two clocks meet only in the bridge and the reset synchronizers. Each
crossing (the request and acknowledge levels into ``sync_2ff``, the held
address, data and write flag, the held response, the ``clear_busy`` level and
the resets into ``reset_sync``) is bounded by a ``set_max_delay
-ignore_clock_latency`` of one ``core_clk`` period (1,176 ps) with
``set_false_path -hold``, and there are no clock groups. Held data changes at
the same edge as its qualifying level, and the receiving side captures it at
the third edge of its clock after the level arrives (two synchronizer stages,
then the capture gate), so the data has two receiving periods (2,352 ps from
ring to core, 20 ns from core to ring). The one-period bound leaves about
1,176 ps of that.

Port timing budgets
===================

The port budgets count from the mean clock arrival at the registers. What is
left inside the slice for an input is the period, less the external delay, the
setup uncertainty (35 ps), the port-register offset (30 ps), the clock path OCV
(5% of 350 ps, 18 ps) and the capture flop's setup. For an output the launch
flop's clock-to-output takes the place of the setup. The rest is divided by
1.05 for the 5% data-path derate. Flop figures are for SDFHx1 LVT at SS, with
25 ps of setup and 75 ps of clock-to-output at a short port load. The ring ports
have 5 ps of clock path OCV on their short tree, and the scan ports are timed in
shift mode at 100 MHz.

.. list-table::
   :header-rows: 1
   :widths: 26 14 14 20 26

   * - Interface
     - Clock
     - External
     - Left inside
     - Path inside
   * - ``ingest_valid``, ``ingest_data``
     - ``core_clk``
     - 470 ps
     - 569 ps
     - pin to input flop at the west edge
   * - ``ingest_ready``
     - ``core_clk``
     - 470 ps
     - 522 ps
     - ready flop AND core reset flop to pin
   * - ``egress_ready``
     - ``core_clk``
     - 590 ps
     - 455 ps
     - pin to the queue's control flops, the clock-gate enables of the
       output and skid registers, and ``snapshot_ready``
   * - ``egress_valid``, ``egress_first``, ``egress_last``, ``egress_data``
     - ``core_clk``
     - 590 ps
     - 408 ps
     - output register to pin, and for ``egress_valid`` also the core reset
       flop
   * - ``time_base``
     - ``core_clk``
     - 650 ps
     - 398 ps
     - pin to time-base register
   * - ``ring_in_*``
     - ``ring_clk``
     - 4.5 ns
     - 5.15 ns
     - pin to ring node input register
   * - ``ring_out_*``
     - ``ring_clk``
     - 4.5 ns
     - 5.10 ns
     - ring node output register to pin
   * - scan ports
     - shift clock
     - 2 ns (20%)
     - about 7.5 ns
     - pin to first or from last chain flop

Two paths need care. The core reset flop sits in the southwest corner and
``egress_valid`` leaves on the east edge, about 290 um away. A buffered M6
route with a multiplexer (the ``scan_mode`` bypass) and the AND takes about
210 ps (estimate), inside the 408 ps. If the ingest buffer's regfile captured
the port directly, its setup of 50 ps, 55 ps with the 10% derate for its
typical-only view, would leave 541 ps, so the ingest budget holds either way.

For hold, inputs have a minimum external delay of 0 ps. Each input path needs
about 53 ps at FF (hold uncertainty 8 ps, port offset 30 ps, OCV 10 ps, flop
hold 5 ps), which takes two to four hold buffers.

The budgets as met in run ``release-1.1`` (the port tables that ``make
views`` writes into the integration notes from the final database, extracted
parasitics, func mode unless named):

.. list-table::
   :header-rows: 1
   :widths: 30 18 18 34

   * - Interface
     - Setup at SS
     - Hold at FF
     - Worst path
   * - ``ingest_valid``, ``ingest_data``
     - +207.5 ps
     - +22.0 ps
     - ``ingest_valid`` to the buffer's ``stored_count[2]`` (setup),
       ``ingest_data[63]`` to the register file's write data (hold, an
       estimate)
   * - ``ingest_ready``
     - +286.7 ps
     - +85.4 ps
     - second stage of the core reset synchronizer to the pin (setup)
   * - ``egress_ready``
     - +55.7 ps
     - +28.8 ps
     - pin to the enable of an output register's gate copy (setup)
   * - ``egress_valid``, ``egress_first``, ``egress_last``, ``egress_data``
     - +168.7 ps
     - +38.1 ps
     - second stage of the core reset synchronizer to ``egress_valid``
       (setup)
   * - ``time_base``
     - +226.4 ps
     - +22.9 ps
     - ``time_base[8]`` to ``now[8]`` (setup), ``time_base[11]`` to
       ``now[11]`` (hold)
   * - ``ring_in_*``
     - +4.75 ns
     - +12.8 ps
     - pin to the ring node's output register (setup), ``ring_in_data[37]``
       to the node's ``ring_out_data[37]`` flop (hold)
   * - ``ring_out_*``
     - +5.27 ns
     - +40.4 ps
     - ring reset synchronizer to ``ring_out_valid`` (setup)
   * - scan ports, shift mode
     - +7.73 ns
     - +9.3 ps
     - ``scan_in[0]`` to a wheel slot register's scan input (hold)

``egress_ready`` is the tightest port for setup, at a clock-gate enable. A gate
copy is clocked about a gate's delay before its registers, so its enable has
that much less time than the 455 ps derived for the flops. The scan ports
and the ring inputs are the tightest for hold; the ``time_base`` inputs,
which reach the ``now`` register through little logic and kept 5.0 ps in run
``release-1.0``, are held to a larger margin since release 1.1 (see Timing
repair).

The ingest figure moved from +166.2 ps in run ``closure-pass`` to +127.2 ps
in run ``release-1.0``, and the cause was traced on the sign-off timing
reports of both runs. In ``closure-pass`` the worst ingest path was the one
into the buffer's count (+166.2 ps), and the paths into the register file's
write data had +194.9 ps or more. In ``release-1.0`` the register file's
clock arrived 14 ps later at FF, after a detour of its clock branch that
followed the move of the M8 straps, so the hold repair after global routing
put ten BUFx2 on each write-data path where it had put eight or nine, and
``ingest_data[43]`` fell to +127.2 ps while the count path kept +161.5 ps.
Since release 1.1 HB4xp67 delay cells, one or two a pin, go in ahead of the
resizer there, and the write data takes 320 hold-repair cells at 67
endpoints instead of 642; the count path is again the worst, at +207.5 ps.

Timing repair
=============

The flow repairs timing at three points, all at SS and FF with the macros'
typical views at both corners (``flow/layout.mk``):

* After the tree (``flow/cts.tcl``), the scan chains are stitched again by
  leaf (see Scan), and a design repair runs, because the clock-gate copies
  stretch the enable and scan-enable nets that placement had buffered. It
  aims 25% under the slew limit and 20% under the capacitance limit. Hold
  margins are then set by class. Most endpoints are held to
  ``HOLD_SLACK_MARGIN``, 10 ps; the capture clock pins of the classes that
  lose more in routing get a larger hold uncertainty in the flow's view
  only: links across leaves, scan and functional, +8 ps; the chains' first
  flops +6 ps; the SRAM clock pins +14 ps; the registers behind
  ``time_base`` +16 ps. Those pins keep the SDC's 35 ps of setup
  uncertainty, since a pin's uncertainty replaces the clock's for both
  checks. One HB4xp67 delay cell goes before each endpoint more than 30 ps
  short whose setup slack exceeds 150 ps (the ingest register file's write
  data), and a timing repair with a setup margin of 20 ps and these hold
  margins follows. ``flow/shift_hold.tcl`` then repairs shift-mode hold (see
  ``ring_clk`` and shift mode).
* After global routing, a design and timing repair with the same margins
  runs on the global-route parasitics (the stage's SDC carries the larger
  uncertainties). ``flow/route_hold.tcl`` then puts one HB4xp67 delay cell
  before every hold endpoint still under the margin, one per endpoint a
  round, where setup has 120 ps of room. The resizer builds hold delay from
  small buffers and can stall at the ingest buffer's register file, whose
  data pins are fed straight from the ports and need over 110 ps of delay
  at FF.
* In the final stage, ``flow/eco_vt.tcl`` swaps cells on the setup paths under
  12 ps to a faster Vt flavour (RVT to LVT, LVT to SLVT) on the routed and
  filled database, timed on an extraction of it. The flavours share their
  footprint and pins, so a swap touches no wire. Registers, clock gates, delay
  cells and the tree's buffers keep their flavour, and a swap that leaves a
  hold path through the cell under 5 ps is undone.

A hold ECO on the routed database, timed on its own extraction, is not part
of the flow. In run ``release-1.1`` only two endpoints stood under 9 ps on
the routed database's extraction in the project's view (both at 9.0 ps), and
the detailed router, given two new cells, worked over the whole die again
(28 GB). ``runs/hold_cells.rst`` gives the trial.

The margins cover what run ``second-pass`` lost between the flow's estimates
and sign-off: 18.1 ps of setup after the repair at global routing, and up to
13.1 ps of hold after the tree's repair. The slew and capacitance margins
follow the same run, where sign-off read 393 ps on gate-copy enables that the
repair had seen under 320 ps. In run ``release-1.1`` the repairs went as
follows, on the flow's own timing over both corners (hold with the classes'
larger uncertainties unless the project's view is named) and, in the last
row, on sign-off's:

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Step
     - Worst setup
     - Worst hold
   * - repair after the tree, placement parasitics
     - +20.2 ps
     - 1,507 endpoints under the margins before; 132 delay cells, 1,956
       hold buffers and the shift pass's 130 delay cells after, and -9.6 ps
       at a link SRAM's write data once legalized (+4.5 ps in the project's
       view)
   * - repair after global routing
     - -28.2 ps at 1,238 endpoints before, +13.7 ps after
     - -29.7 ps before (a link SRAM's write data), +10.0 ps after 295 hold
       buffers
   * - ``flow/route_hold.tcl``
     - +13.7 ps
     - 1 endpoint at +9.97 ps, 1 delay cell, +10.0 ps after
   * - Vt-swap ECO, on the stage's extraction
     - -0.9 ps before, +12.2 ps after 91 swaps in four rounds
     - +1.9 ps, unchanged; +9.0 ps in the project's view
   * - sign-off
     - +12.2 ps
     - +9.0 ps at FF in func mode and in shift mode

Sign-off finds no pin over the slew or capacitance limit at any corner (worst
292.5 ps against 320 ps, and 11.1 fF against 23.0 fF, at SS). Routing took
little from the endpoints near the margin: every hold path stood at +10.0 ps
or more on the global-route estimate in the project's view, and extraction
and sign-off both read +9.0 ps (``runs/hold_cells.rst``). In run
``release-1.0``, with an 18 ps margin everywhere and the chains stitched
before the tree, the same steps ended at +10.2 ps of setup and +5.0 ps and
+3.8 ps of hold.

Power grid and IR drop
======================

Rails run on M1 and M2 with the cell rows. The grid's straps are on M9
(vertical, 1.2 um) and M8 (horizontal, 0.32 um) (``flow/pdn.tcl``). M9 straps
of VDD and VSS alternate, 2.04 um apart, and each net repeats every 6.48 um
over the full height, crossing both macro rows and every channel; via stacks
join them to the M2 rails at each crossing, at most two columns wide. M8 straps
of each net repeat every 2.16 um over the full width and join the M9 straps.
M8 carries no signals, so the straps can stand that close. They carry the
current sideways from the M9 straps that the bumps feed to those between
them. Each M8 strap is centred on a rail of its own net and is narrow enough
to clear the M8 pads of the other net's stacks, which stand on the rails 0.27 um
away: the M8 straps lie in a grid of their own (in the rail grid pdngen takes
them for the rails' first strap layer), so pdngen does not steer the stacks
round them, and the 1.2 um straps of the first layout ran through those pads
(run ``route-first``: a VDD-to-VSS short). Over each macro, M5 stripes of each
net every 4.32 um cross the macro's M4 power rails (which run across it every
0.768 um) and join the M8 straps above. The first layout joined the M4 rails
straight to M9, and that macro grid cut every M8 strap at the macros, so the
macro rows and the column of macros on the west edge were fed along M9 alone;
the sign-off run measured 198 mV of drop at the ingest buffer's register file.
Every via array is drawn at a cut pitch of 0.114 um, since pdngen's default
arrays break the V6 and V8 spacing rules. The stacks take a column of tracks
on M3 to M7 under each M9 strap.

The rails of each net repeat every 0.54 um, and the M8 pitch of 2.16 um is
four of those, so every M8 strap stays centred on a rail of its own net. The
M9 pitch is below the narrowest macro (8.36 um), so both nets cross every
macro. In run ``release-1.0`` 81 M8 straps of each net cross the whole die,
and sign-off's routing check finds no short between the nets (2,812 M8 pads of
rail stacks overlapped a strap of the other net in the grid of
``route-first``).

Where an M8 strap crosses an M9 strap, it lies on a rail of its own net whose
stack already has two V8 cuts there, 0.057 um either side of the M9 strap's
centre. The strap's own V8 array is kept to ten columns, so its cuts fall on
the same spots. With eleven columns, centred, the two arrays stood half a
pitch apart and broke the V8 spacing rule (57 nm) in run ``second-pass``. The
DRC deck of ``release-1.0`` finds no V8 marker in the 87 of the 432 windows
that it ran on.

The analysis assumes 2 mW for each of the seventeen ``fakeram_256x64`` (depth
banks and last-publish SRAM) and 1 mW for each of the other five macros, 39 mW
in all. The cells are estimated at 20 mW until the workload's activity gives
their figure, so the slice draws about 59 mW, 1.3 W/mm2 on average and about
2.9 W/mm2 over a depth bank. At the 0.7 V of the typical corner, 2.5% is
17.5 mV per rail. The sign-off runs of ``route-first`` and ``release-1.0``
measured 107.3 and 107.6 mW at the workload's activity (estimates, with the
macros' typical power), about twice the planned draw. Of the second, 94.7 mW
is the macros'. With the grid as built, ``release-1.0`` measured a worst drop
of 1.68% (11.8 mV) on VDD and 1.17% (8.2 mV) on VSS, both at the ingest
buffer's register file on the west edge, and 0.21% and 0.26% on average. The
check feeds VDD at 132 points and VSS at 100 (``signoff/mdp_slice.power.toml``,
generated from the M9 straps). The register file draws 5.7 mW and lies 13 um
from the nearest column of VDD feed points, so its current reaches it along
the M8 straps. Elsewhere on the die the drop reaches at most 6.5 mV on VDD
(at depth bank 9) and 8.2 mV on VSS (at depth bank 7). Both rails are within
the limit, but both are above the 1% that we plan for the slice (see below).
All of these are estimates, since the macros have typical power only.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Part of the drop (one rail, estimate)
     - Drop
     - Share
   * - M8 and M9 mesh from the feed points (sheet solve)
     - 3.3 mV
     - 0.47%
   * - via stack from M9 to the rails, about 11 uA through 81 ohm
     - 0.9 mV
     - 0.13%
   * - M1 and M2 rails between M9 straps (20 um, 28 ohm/um, about 0.5 uA/um)
     - 0.7 to 1.5 mV
     - up to 0.21%
   * - total
     - about 6 mV
     - about 0.8%

The estimate was made for a sparser first plan of the grid (1.6 um straps of
each net every 20 um on M9 and every 14 um on M8). The built grid has more
metal on both layers (1.2 um straps every 6.48 um on M9, 0.32 um straps every
2.16 um on M8). Away from the ingest buffer the measured drop on VDD (6.5 mV
at most) is close to the estimate, which spreads the current evenly. At the
register file, which draws its 5.7 mW at the edge of the feed pattern, it is
about twice the estimate. The measured drop is the sign-off run's
(``runs/``). The mesh figure comes from a sheet solve of the M8 and M9 straps
with the macro and cell currents above, fed from 16 um bump pads on a 50 um
grid of each net. The feed model matters. Fed at single points, the same grid
reads about 2% on the mesh alone, because the current crowds round each point.
The analysis therefore feeds each bump over its pad.

The slice is one level, so its whole 2.5% is its own share here. In the chip
the drop of the top-level grid and bumps above the slice adds to ours, and the
top-level owner budgets that part. We plan for under 1% so that half the
slice's share stays in reserve.

Scan
====

Every flop except those of the reset synchronizers becomes a scan flop, about
12,850 at 64 slots, stitched into 16 chains of about 800 flops balanced within
5%. No chain ends on a synchronizer's first stage. Clock gates take ``scan_en``
on their test enable, and ``scan_mode`` bypasses the reset synchronizers.

Placement stitches the chains by location, before the clock tree exists.
Once the tree is built, ``flow/scan_restitch.tcl`` stitches them again with
the same flops, ports and ends: each stripe's leaves are visited south on the
west half and north on the east half, with the ``ring_clk`` leaves at the
turn, and within a leaf the flops follow their clock gate, so that a link
rarely joins two leaves whose arrivals differ. Lockup latches go where a
chain changes domain, and repeaters left without a load are removed. In run
``release-1.1`` 11,330 of the 12,841 links stay within one leaf (4,514
before), with 6 lockup latches; the chains hold 803 to 804 flops each, and
the own check ``scan`` shifts a pattern through every chain of the final
netlist.

Known risks
===========

The hand-off sheet names three risks. Their figures in run ``release-1.0``
come from the sign-off timing reports at SS with 5% OCV, where paths that touch
an SRAM carry a further 10% derate for its typical-only view and are
estimates.

Read bus
--------

The sixteen banks are read in one cycle into eight capture slices, and the
1,024 outputs then run east to the beat multiplexers and the egress
registers. The read holds one cycle with a wide margin, and no part of the
bus is among the tightest paths.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Paths
     - Endpoints
     - Worst setup at SS
   * - bank read data into the capture registers
     - 1,024
     - +753.7 ps
   * - enables of the capture slices' gate copies
     - 105
     - +244.2 ps
   * - beat multiplexers into the output and skid registers
     - 768
     - +166.7 ps
   * - address, ``ce_in`` and ``we_in`` of the depth banks
     - 160
     - +244.7 ps

Hold into the capture registers is +120.6 ps at SS, its worst corner. The
global route of ``release-1.0`` has no overflow on any layer and uses 34 to
36% of M2 to M4, and the detailed router reports no violation at its end. The
busiest tiles lie south of the north bank row between x = 125 and 155 um, where
the ask-side capture slices, pressed into a strip under the row (see Macros as
built), take the read buses of their banks.

Wheel slot loop
---------------

Each wheel's slot head and tail read-modify-write, with the bypass for a pop
and an append on one slot, must close in one cycle with SLVT on at most 25% of
the cells. In ``release-1.0`` the loop closes, and it has the least room at
its clock gates.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Endpoints (four wheels)
     - Count
     - Worst setup at SS
   * - slot head and tail registers
     - 6,656
     - +335.9 ps
   * - slot nonempty flags
     - 256
     - +58.4 ps
   * - cursors
     - 64
     - +37.3 ps
   * - enables of the slots' head and tail gates
     - 1,292
     - +19.1 ps

No endpoint misses setup. The 11 endpoints under 20 ps are all clock-gate
enables: the four copies of the gate of the first skid entry beside U3, two
copies of the gate of the second skid entry, a copy of a nonempty-flag gate of
wheel 0, and the tail gates of four wheel slots. All of them start at a
wheel's cursor (``cursor[2]`` of wheel 2 or ``cursor[1]`` of wheel 0). The
worst, +10.2 ps, runs from ``g_wheel[2].u_wheel.cursor[2]`` to the enable of a
copy of ``u_conflation.u_first_gate``. A gate is clocked about a gate's delay
before its registers, and each copy sits at its registers' centre away from the
enable logic, so the enables have less time than the registers behind them.

The SLVT cap does not bind. The routed share is 7.0% (5,148 of 73,281 cells),
after the final stage's Vt-swap ECO took setup at SS from -2.3 to +10.2 ps on
the stage's extraction in 41 swaps (see Timing repair).

Clock from one corner
---------------------

``core_clk`` enters on M5 at (1.98, 0.14) um, and most sinks lie across the
die beside the macros. In ``release-1.0`` the insertion is 240.4 to 297.9 ps
and the skew 57.4 ps, so 52.1 ps of the insertion limit and 22.6 ps of the
skew limit are left. The port-register window binds hardest, with 2.2 ps left
at 27.8 ps. In ``release-1.1``, whose hold cells differ from the tree stage
on, the insertion is 240.2 to 300.4 ps and the skew 60.2 ps, and the
port-register window is at 29.8 ps on the flow's extraction (27.2 ps at SS
in sign-off), with the latest sinks in the depth store's capture slice 2. The latest sinks are not the farthest ones but slot registers of
wheel 0 at the west edge, about 45 um from the pin, since every gate and SRAM
buffer hangs six tree buffers below the pin and the spread comes from the gate
level and the wires. The corner entry also makes the ``core_clk`` tree 180 ps
later than the ``ring_clk`` tree, which shift mode sees as hold on the paths
between the domains (see ``ring_clk`` and shift mode). Hold is met at the
ports beside the entry: the reset ports reach their synchronizers in shift
mode with +23.8 ps at FF, and ``time_base`` reaches the ``now`` register in
func mode with +5.0 ps at FF.

Sources of the figures
======================

Apart from the measured figures, each of which names its run, the figures in
this plan are derived by hand from the kit's LEF and its SS, TT and FF Liberty
for the cells, and from cycle counts of the memory schedules.
Every figure that rests on the SRAMs' timing or power uses their typical-only
views and is an estimate. The measured figures are from the runs named with
them (records in ``runs/``). The latency on the final netlist and the
absence of the withdrawn view in the GDS are measured by the own checks of
``rebank`` and ``release-1.0``.
