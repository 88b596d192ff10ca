=============
Design review
=============

Before any design work the plan was reviewed against the requirements alone.
The review worked concrete cases through the plan step by step (area and pins
against the floorplan, timing budgets across boundaries and corners, the clock
and power plans, and the design's own hazards) and reported only faults it
could show with a failing case. R1 to R14 came from the first review. R15 to
R17 came from a second review of the fixed plan, and R18 to R20 from a review
of the changed plan against the requirements. Every fix of R1 to R20 is part
of the plan and the interface document. Where the RTL carries out a fix in
another way than the plan first gave it (R2, R6, R7, R10 and R17), or the flow
does (R5 and R11), the table gives the fix as built.

R21 to R25 are not review findings. The routed run ``second-pass`` found
them in the layout, and run ``closure-pass`` shows each fix at sign-off (the
class records in ``runs/`` give the figures before and after). R26 to R28 are
faults of the wheel's cursor as it stood until then, following the time base
one tick a cycle, each with a failing case at the ports. The cursor became a
search (``runs/wheel_cursor.rst``). R29 to R31 are faults of that search
cursor, where it stood and where it offered, again with failing cases at the
ports. A head is now offered only once a search that saw it has found it
first (``runs/search_offer.rst``, ``runs/refill_search.rst``).

Every ``+test`` run named below passes in the sign-off of run ``refill-search``,
on the RTL and on the synthesized and final netlists.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 30 23

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Pending flags read in U1 were stale in U2. Two back-to-back updates to
       one instrument both saw the flag clear, so the second appended a second
       entry, wrote a link row pointing at itself and broke the slot's list. In
       the reverse case a publication cleared the flag while an update held its
       stale copy, and the update was neither published nor queued again.
     - serious
     - The test-and-set is made in U2 on the live flag flops, and again in every
       cycle that U2 is held.
     - |hazards|: back-to-back updates to one instrument, and a second and
       third update swept cycle by cycle across the publications of the
       first
   * - R2
     - The cursor could leave a tick while an entry for it was still being
       appended. An update in U3 got release T, the time base stepped to T+1
       and the cursor left the empty slot as U4 appended, so the entry waited a
       lap or a whole tick wrap. A pop followed by a head refill had the same
       gap.
     - serious
     - Every due head is a candidate of the cursor's search until it is
       popped, so no entry can be left behind. An append that U4 presents
       with a release not ahead of ``now`` takes part in the search as a due
       head of its slot, and a head is offered only once the search has found
       it first (R29, R30).
     - |hazards|: the time base steps in each cycle of an append to an idle
       slot, and a slot holding two or more entries is popped across a tick
       edge; |wheels|: in every slot of every class, an append a tick behind
       ``now`` as the head of the next slot becomes due
   * - R3
     - Clock gates blocked the synchronous reset of gated banks. A flag group
       whose gate stayed closed during reset kept a pending flag, and that
       instrument was never published again in that class. Gated slot and
       configuration registers failed alike.
     - serious
     - Every clock gate in front of a bank with a reset value is also enabled
       while the synchronized reset is asserted.
     - |core-reset|: core reset with entries pending in every class, then one
       update to each, each of which must be published again
   * - R4
     - The bridge's toggle handshake lost or invented accesses when one side was
       reset. A core reset between the ring's request and the core's response
       made the ring see the access as done although it was never performed. A
       ring reset alone flipped the request toggle and the core performed an
       access nobody asked for.
     - serious
     - A four-phase level handshake. Each reset is synchronized into the other
       domain, both halves stay in reset while either domain is, and a cut
       access is answered with the error status and never repeated.
     - |bridge-reset| sweeps each reset across every phase of a ring write
       and a ring read, with read-back. |core-reset| and |ring-reset| make an
       access in the first ring cycle after the reset ends, and |ring-reset|
       also checks the split access itself.
   * - R5
     - Clock insertion exceeded 350 ps where one gate served a bank spread
       over the die. With about 420 um from the southwest pin to a leaf, a
       compact gated group reached about 305 ps at SS, and a capture register
       gated as one bank over its eight channel mouths about 390 ps.
     - serious
     - One gate per capture slice at its channel mouth, local gate groups for
       egress and configuration, and an insertion budget derived level by
       level in the plan. As built, the flow clones every gate whose
       registers number more than 24 or spread over more than 30 um, puts
       each gate at its registers' centre with no buffer below it, sized by
       its register count (ICGx2 up to 8, ICGx3 up to 16, ICGx4 above), and builds
       the tree of SLVT buffers on the two clock ports alone; the tree builder
       buffers the path from the corner pin to the root instead of a placed
       LVT trunk.
     - the clock script after clock tree synthesis, over every register and
       macro clock pin, in |run-clock|: 240.5 to 297.9 ps in ``second-pass``
   * - R6
     - The capture register could be overwritten under back-pressure, or the
       five-cycle spacing lost. With ``egress_ready`` low as the next snapshot
       was read, its data landed over a beat that had not left.
     - moderate
     - The output register and a two-entry skid buffer form a three-beat
       queue. ``snapshot_ready`` allows a pop only when the previous header
       has gone and the data beats still to push fit into the free entries,
       and the sweeper never picks in the cycle after a pick.
     - |backpressure| with ``egress_ready`` toggling and held low at each
       beat, and the throughput figures of |workload|
   * - R7
     - U3 lost the last-publish word while held. When an append waited for the
       link SRAM, the word was on the SRAM output for one cycle only, and the
       release was computed from another row.
     - moderate
     - The word is registered in the cycle it arrives, in U3 or in one of the
       two skid entries beside it.
     - |hazards| (updates swept across the publications of their instrument)
       and |intervals| (hot instruments of one class, where publications meet
       appends), both with the interval check on the headers
   * - R8
     - The kit models of the two fakerams OR each write into the old word. A
       level updated from 100 to 99 read 103, and link rows pointed at the
       wrong instruments.
     - moderate
     - Our own models of all three macros, with a plain overwrite, in every
       simulation.
     - |hazards|: one level written twice with values whose OR differs from the
       second
   * - R9
     - Stream ports could complete a transfer as core reset began, and a cut
       snapshot was not marked. The registered ready stayed high for the edge
       at which the reset started, and after a cut snapshot the framer
       miscounted beats.
     - moderate
     - ``ingest_ready`` and ``egress_valid`` are gated by the reset, and
       ``egress_first`` marks header beats. (R16 changed how the gating is
       timed.)
     - |core-reset| and |port-gating|: core reset with ``ingest_valid`` high
       and in the middle of a snapshot, then the next snapshot must start with
       ``egress_first``
   * - R10
     - Back-pressure longer than 2^15 ticks froze the cursor and could release
       an entry early. The modular comparison read a far-behind cursor as
       ahead of now, and a head 30 ticks in the future as due.
     - moderate
     - A head is due unless its release lies 1 to ``WHEEL_SLOTS-1`` ticks after
       now, tested on the cursor's head in every cycle, and a head found not
       due is left out of the search until now reaches its tick.
     - |long-stall|: ``egress_ready`` held low across more than 2^15 ticks of a
       fast time base
   * - R11
     - The bank rows and pin channels did not fit. Eight banks in the east two
       thirds left under 6 um per channel for 278 pins and their hold buffers,
       and the south row's link SRAMs sat in the southwest corner region.
     - moderate
     - Bank rows at the east end with 10 um channels, link SRAMs in the north
       row, the last-publish SRAM and ingest buffer at the west edge, and
       about 55 um of the south row left for the corner region. As built, the
       backs of the pairs are abutted (rows of 174.1 um), the channels hold no
       rows and carry only wiring, so the capture slices and hold buffers sit
       at their mouths, and the link channels are 7.8 um.
     - the floorplan check in CI, and the congestion maps and layout pictures
       of |run-floorplan|: no overflow at global route and no violation after
       detailed route in ``second-pass``
   * - R12
     - A last-publish tick of zero after the clear pass delayed first
       publications. With the timer starting with the slice, a first update at
       tick 5 with an interval of 40 was released at 40.
     - minor
     - The clear pass writes the time base minus 2^15, and the modular release
       rule is stated in the interface document and followed by the model.
     - |intervals|: a first update right after the clear pass with a long
       interval, and |wrap| for the rule across the tick wrap
   * - R13
     - An interval check at the port failed a correct design. Back-pressure
       bunched snapshots at the port, and an interval raised after queueing did
       not move a queued entry.
     - minor
     - The interval is checked between the headers' release and publish
       ticks, against the interval in force when the later entry was queued.
     - the testbench's interval check, run in |backpressure| and with an
       interval change mid-traffic in |intervals|
   * - R14
     - The 80 ps skew target did not bound the port registers. Egress flops
       75 ps late passed the skew check but sat outside sign-off's window round
       the mean.
     - minor
     - Port-path registers are held within 30 ps of the mean arrival.
     - the clock script's port-register offsets in |run-clock|: at most
       28.7 ps in ``second-pass``
   * - R15
     - A reset of one domain was asserted asynchronously into the other
       domain's running logic, whose flops take reset through D for scan. The
       receiving synchronizer asserted asynchronously, so strobe and address
       flops of the bridge could change inside their setup window, a clock gate
       enabled by the reset could give a short pulse, and a wrong interval or
       subscription could be written in a core that was never reset.
     - serious
     - Every reset synchronizer synchronizes assertion as well as release, so
       each domain and each bridge half sees the other domain's reset only as a
       flop output of its own clock. Held address and data registers have no
       reset.
     - |bridge-reset|: a ring reset during core-register writes, with
       read-back, and sign-off's crossing check, which passes in
       ``second-pass``
   * - R16
     - Gating ``egress_valid`` and ``ingest_ready`` with the asynchronous reset
       violated setup in the running neighbours and could let a transfer
       complete into a block in reset.
     - serious
     - The assertion of ``core_rst_n`` is synchronized too. That one
       synchronized reset resets the core logic and gates ``ingest_ready`` and
       ``egress_valid``, each the AND of two ``core_clk`` flops and so a timed
       path inside its output budget.
     - |port-gating|, and sign-off's output-budget timing checks, which pass
       in ``second-pass`` (``egress_valid`` +160.0 ps at SS)
   * - R17
     - Last-publish stalls were never recovered. With bursty traffic (the first
       32 frames of a 640-cycle round all to idle instruments, then 96 frames
       only to pending ones) the last-publish SRAM needed 192 accesses in 160
       cycles while the depth banks had no spare cycle later, so the ingest
       buffer filled and the rate settled near 762 per 1,000 cycles.
     - serious
     - An append queue after U2 holds {instrument, class mask}. Its
       last-publish reads take every cycle that publications and the clear
       pass leave free, decided from flops, so they never hold the depth
       writes unless the queue is full. The queue has 88 entries, from the
       longest all-append burst at the rated load (85 frames). Two skid
       entries beside U3 let a read issue while U4 may stay held until the
       word lands. The derivation is in the plan.
     - |bursty|
   * - R18
     - Two requesters with different core-register accesses X and Y, whose
       frames reached the ring node about 8 ring cycles apart, locked each
       other out. Y's frame dropped X's held result and started Y, X's retry
       dropped Y's result and started X, and so on at every pass. Two writes
       with different data to one register flipped it at every pass and
       neither was ever answered done.
     - moderate
     - A held result is kept until a frame of its own access collects it, and
       every other core-register frame is answered busy with no effect
       meanwhile. An 8-bit counter on the free ``ring_clk`` drops an
       uncollected result after 256 cycles, and the ring reset clears both.
       A result held across a core reset follows the same rule.
     - |ring-reset|: four pairs of requesters on ``INTERVAL[1]``, frames 8
       ring cycles apart, both answered done in order; and an uncollected
       result that holds off another access until the 256-cycle drop
   * - R19
     - The wheel's bypass rule compared the append slot's tail with the popped
       instrument and nothing else. An empty slot keeps a stale tail (unknown
       after reset). With instrument 7 last popped from slot 9 and now at the
       head of slot 3 with entries behind it, its pop matched an append to
       slot 9, and a wheel built to the rule would have treated two different
       slots as one.
     - moderate
     - The match counts only with the append slot's nonempty flag set, as the
       RTL already does. The popped slot and the append slot are updated
       independently, and the flags take ``appended | (flags & ~emptied)``,
       so an append to a slot that a pop empties leaves it nonempty.
     - |wheels|: the same-slot bypass sweep, and 48 trials in which a pop of
       an instrument meets an append to the slot that it last left, whose
       stale tail names it
   * - R20
     - The interface document's ring reset table contradicted itself by one
       edge. The node behaviour said a frame sampled at one edge is presented
       after the next, while the reset table had the frame sampled at edge R
       forwarded although ``ring_out_valid`` is low from edge R+1.
     - minor
     - The node has one output register, so a frame sampled at edge t is
       presented from edge t to edge t+1. ``ring_out_valid`` is that register
       ANDed with the synchronized ring reset, which falls at edge R+1. Frames
       sampled up to edge R are forwarded, those sampled at edges R+1 to Q+1
       are dropped, and both places now say so.
     - the ``ring_out_valid`` monitor in |ring-reset|
   * - R21
     - Func setup at SS misses by 17.6 ps at 35 endpoints in |run-second|.
       The worst runs from ``g_wheel[2].u_wheel.cursor[2]`` to the enable of
       ``g_wheel[2].u_wheel.g_slot[59].u_tail_gate``, and 25 of the 35 are
       enables of wheel slot gates. A gate copy sits at its registers' centre
       and is clocked a gate's delay before them, so its enable has less time
       than the registers behind it.
     - serious
     - Fixed in the flow. The repairs keep a 20 ps setup margin, and the
       final stage swaps Vt along the paths under 10 ps as plain master
       swaps that keep every wire (31 swaps). Setup at SS is +15.2 ps.
     - |run-closure|, ``runs/closure_setup.rst``
   * - R22
     - Hold misses at two kinds of port path in |run-second|. In shift mode,
       ``ring_rst_n`` and ``core_rst_n`` into the first stages of their reset
       synchronizers miss by 45 ps at FF, because the flow keeps the
       functional SDC's hold exception on the resets while shift mode times
       them. In func mode at FF, ``time_base[10]`` to ``now[10]`` misses by
       3.1 ps (three ``time_base`` inputs, and one path between two capture
       slices by 0.9 ps).
     - moderate
     - Fixed in the flow. The tree stage's shift-mode view times the reset
       ports as shift mode does and puts delay cells before the misses, and
       the repairs keep an 18 ps hold margin. Hold is +4.9 ps (func) and
       +4.0 ps (shift) at FF.
     - |run-closure|, ``runs/closure_hold.rst``
   * - R23
     - Data slew at SS is over 320 ps at 91 pins in |run-second| (worst
       393 ps, at the test enable of a capture slice's gate). 82 of them are
       the enable and test-enable pins of clock-gate copies. The tree stage
       makes the copies and extends those nets after the placement's repair,
       and the repair after global routing saw them under the limit.
     - moderate
     - Fixed in the flow. Design repair runs after the gate copies and
       before the tree's timing repair, with 25% slew and 20% capacitance
       margins. No pin is over the limit, the worst 290 ps at SS.
     - |run-closure|, ``runs/closure_slew.rst``
   * - R24
     - The static drop on VDD is 2.94% (20.6 mV) at the ingest buffer's
       register file on the west edge in |run-second|, against 2.5% (an
       estimate). The buffer lies 13 um from the nearest column of VDD feed
       points, and its current comes along the 0.32 um M8 straps.
     - moderate
     - Fixed in the grid. M8 straps every 2.16 um a net (5.4 um before), so
       each M5 stripe over a macro meets a strap of each net every 2.16 um.
       VDD drops 1.68% (11.8 mV), at the same macro (estimate).
     - |run-closure|, ``runs/closure_ir.rst``
   * - R25
     - The DRC deck finds 1,719 V8 spacing markers in 87 of 432 windows in
       |run-second|. Each lies at a rail stack under an M8 strap of its own
       net, where the stack's two V8 cuts and the strap's 3 by 11 V8 array,
       drawn by two grid definitions, fall on the same spot out of step.
     - serious
     - Fixed in the grid. The straps' V8 arrays are kept to ten columns,
       in step with the stacks' cuts. No V8 marker is left, and the deck finds no marker beyond the rules that stock blocks break.
     - |run-closure|, ``runs/closure_drc.rst``
   * - R26
     - The cursor compared its tick with ``now`` modulo 2^16. After a stall
       of 2^16 ticks or more it swept only to ``now``'s tick and left due
       entries in the slots beyond, for as long as the time base held (with
       ``egress_ready`` low from T0 to T0 + 2^16 + 8, entry B queued at T0 +
       92 was never published).
     - serious
     - The cursor searches all slots for a due head, counted from the slot of
       ``now+1``, and jumps to it in one cycle.
     - |long-stall|: the stall of the failing case at every accepted
       ``WHEEL_SLOTS`` (``make bench-slots``), due readings 1 to
       ``WHEEL_SLOTS-1`` ticks ahead after half a wrap, and backlogs drained
       with the time base held or stepping by 1,000 ticks; |wrap|: a
       saturated load, then the time base held
   * - R27
     - With the time base stepping every cycle the cursor, one tick a cycle
       and none while it popped, never caught up. With ``INTERVAL`` 63 the
       header came 4 cycles later each round (9, 13, ... 65), and once the
       lag passed ``WHEEL_SLOTS`` a class left release order.
     - serious
     - As R26. The search reaches the due head in one cycle whatever the lag,
       and each head's ahead flag is cleared when ``now`` reaches its tick.
     - |wheels|: one class and all four classes with the time base stepping
       every cycle, 40 rounds, header within 11 cycles and release order;
       heads that are not due loaded just before a release
   * - R28
     - The sweeper idled while the cursor walked empty slots one a cycle,
       with due entries waiting further on: 126 or 127 snapshots in a
       640-cycle round of the bursty last-publish load instead of 128.
     - moderate
     - As R26. Empty slots are never visited.
     - |bursty|: 128 snapshots in every round at one tick every 32 cycles
   * - R29
     - The search cursor stayed on its slot while the slot's head was due,
       and offered it without a search. A head that became due in place, or
       was appended where the cursor stood, overtook an older due head. With
       ``INTERVAL`` 63 and the cursor waiting on A's slot (release T0+64), K
       (release T0+63, in the slot before) was published after A when the
       step to T0+64 reached the port about 7 cycles after K's acceptance.
       After a core reset, a class's first entry (release in slot 63) was
       published after the second (slot 0, where the cursor stood).
     - serious
     - The cursor follows the search in every cycle without an offer, and its
       head is offered only once the search has found it first, in the same
       cycle or the one before. The offer then stands until its pop.
     - |wheels|: the failing case with the step 1 to 16 cycles after K's
       acceptance; |long-stall|: the first entries after a core reset in
       each class alone and in all four
   * - R30
     - An append in U4 with a release behind ``now`` held its class's
       cursor. With a time base stepping every cycle every append is a tick
       behind, so the cursor stood still in every cycle with an append: 114
       to 125 snapshots in a 640-cycle round instead of 128, and no snapshot
       for 43 cycles after the clear pass with all four classes appending.
     - serious
     - Such an append takes part in the search as a due head of its slot,
       and holds nothing.
     - |bursty|: 128 snapshots in every round at one tick a cycle;
       |long-stall|: the four-class start after a core reset, first header
       within 11 cycles
   * - R31
     - A head refilled into the cursor's slot after a pop was offered on the
       search of the refill cycle, which still ranked the slot by the popped
       head's flags. A refilled head a lap later than the popped one that
       became due in the next cycle overtook an older due head of another
       slot. With ``INTERVAL`` 63, B (release T+64, refilled behind A's pop)
       was published ahead of K (release T+1) when the time base stepped to
       T+64 three cycles after egress rose, at 32, 64 and 128 slots.
     - serious
     - A search in a refill cycle that finds the cursor's slot places nothing
       there; the refilled head is offered only once the next cycle's search,
       which sees it, finds it first.
     - |wheels|: the failing case with the last step 0 to 23 cycles after
       egress rises, from T+1 and from T+63

An open question stays beside R29 and R30. With the time base stepping every
cycle and a standing backlog, the longest wait of a pending entry grows
without a bound, because entries due for ``WHEEL_SLOTS`` ticks or
more fall to the end of the search order each time ``now`` passes their slot.
The interface specification frees the order in that case and states no limit
on waiting, so the testbench does not check one. A trial outside the
testbench, with the bursty rounds at one tick a cycle, read a longest wait
growing from 611 to 4,922 cycles over 20 rounds at 64 slots while 128
snapshots a round went out (611 to 5,677 on the cursor before R29 and R30).

Runs named above
================

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Run
     - Name
   * - sustained workload
     - |workload|
   * - bursty load
     - |bursty|
   * - core reset
     - |core-reset|
   * - ring reset
     - |ring-reset|
   * - bridge under reset
     - |bridge-reset|
   * - port gating
     - |port-gating|
   * - back-pressure
     - |backpressure|
   * - long stall
     - |long-stall|
   * - intervals and subscriptions
     - |intervals|
   * - hazards
     - |hazards|
   * - tick and sequence wrap
     - |wrap|
   * - floorplan run with congestion map
     - |run-floorplan|
   * - clock script after clock tree synthesis
     - |run-clock|
   * - clean run of the full flow and sign-off
     - |run-second|
   * - closure run of the full flow and sign-off
     - |run-closure|

The twelve ``+test`` runs are those of the testbench, each of which the
sign-off's bench check runs. The run records are in ``runs/``.

.. |workload| replace:: ``+test=workload``
.. |bursty| replace:: ``+test=bursty``
.. |core-reset| replace:: ``+test=core_reset``
.. |ring-reset| replace:: ``+test=ring_reset``
.. |bridge-reset| replace:: ``+test=bridge_reset``
.. |port-gating| replace:: ``+test=port_gating``
.. |backpressure| replace:: ``+test=backpressure``
.. |long-stall| replace:: ``+test=long_stall``
.. |intervals| replace:: ``+test=intervals``
.. |hazards| replace:: ``+test=hazards``
.. |wrap| replace:: ``+test=wrap``
.. |wheels| replace:: ``+test=wheels``
.. |run-floorplan| replace:: the routed runs ``route-first`` and ``second-pass`` (``runs/route_first.rst``, ``runs/second_pass.rst``)
.. |run-second| replace:: the clean run of ``second-pass`` (``runs/second_pass.rst``)
.. |run-closure| replace:: run ``closure-pass`` (``runs/closure_pass.rst``)
.. |run-clock| replace:: the tree trials ``cts-gates`` (``runs/cts_gates.rst``) and the routed runs ``route-first`` and ``second-pass`` (``runs/route_first.rst``, ``runs/second_pass.rst``)
