===========================================
bench-mutants: testbench, coverage, mutants
===========================================

``signoff run signoff/mdp_slice.toml --only design,bench`` and ``--only
mutants,coverage`` on commit ``53686ce``. All twelve runs pass in 11.4 s of
simulation.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Bar
   * - updates per 1,000 cycles (``+test=workload``)
     - 800
     - at least 800
   * - snapshots per 1,000 cycles (``+test=workload``)
     - 200
     - at least 200
   * - line and branch coverage
     - 98.8% and 98.8%
     - 90%
   * - mutants caught over all modules
     - 29 of 30
     - 85%
   * - mutants caught in control logic
     - 18 of 20
     - 70%

Earlier draws left six survivors. Three got better tests: a round-robin check
of every header's class (``+test=wheels``), the release rule checked on every
header with a cursor lagging by nearly a lap, and a sweep of appends meeting
the pop of a slot's only entry. The second of these found a design question:
with the time base stepping between the due test and the publish point, an
entry that had waited about 65,000 ticks carried a publish tick 63 ticks
before its release modulo 2^16. The specification now settles that case (the
interface document, Due and publish). Taking the publish tick at the due test
was tried and rejected, because it stamps the header before updates that the
snapshot contains (six runs failed that way).

Three survivors remained. The analysis of each after second-pass follows below.

The new ring checks were seen to fail once: with the ring node of commit
``2fc88a8`` (which dropped a held result for a different access) the
``+test=ring_reset`` run fails 16 checks, the first being
``read of INTERVAL[0] behind a held read of INTERVAL[1]: done 11 ring cycles
after the held result was seen, expected 254 to 288``.

Survivors of second-pass
========================

The same three mutants survived second-pass, the ECO run and CI (numbers 7,
92 and 107 of the draw). Each was traced again through the RTL and the
interface document. One of them can be shown from the ports after all, by an
entry that waits a whole wrap of the time base, and ``+test=long_stall`` now
catches it. The other two cannot be shown by any stimulus that keeps the
interface rules, and the argument for each is given in full below. Both stay
survivors.

``signoff run signoff/mdp_slice.toml --only design,bench`` and ``--only
mutants,coverage`` were run on the testbench of commit ``1dcb609`` (RTL of
``53686ce``), with ``-j 2``.

.. list-table::
   :header-rows: 1

   * - Figure
     - second-pass (``0d41ac5``)
     - this run
   * - runs passing
     - 12 of 12
     - 12 of 12
   * - ``+test=long_stall``, cycles (``FIGURE cycles``)
     - 55,746
     - 59,462
   * - line and branch coverage
     - 98.8% and 98.8%
     - 99.4% and 99.4%
   * - mutants caught over all modules
     - 29 of 30
     - 29 of 30
   * - mutants caught in control logic
     - 18 of 20
     - 19 of 20
   * - survivors
     - 7, 92, 107
     - 7, 92

The lines still not covered are ``conflation.v`` 379 and 380, the load of
the second skid entry, which the argument for mutant 92 shows to be
unreachable.

Refill at the due boundary (``calendar_wheel.v``, now caught)
-------------------------------------------------------------

Mutant 107 drops ``~refilling`` from ``cursor_advance`` (line 192) in the
wheel of class 3, so the cursor may step in the refill cycle after a pop of a
head with others behind it. The earlier argument was that the popped head
stays in the slot flops during the refill (``head_load`` loads the next head
only at the end of that cycle, line 106) and still reads as due, which holds
the cursor through ``~(cursor_nonempty & cursor_due)``. That misses the case
that the interface document describes under Due and publish. A head that has
waited 2^16 - ``WHEEL_SLOTS`` ticks is due in its last tick at the due test,
and if the time base steps before the publish point, which is the refill
cycle, ``cursor_due`` reads it as not due there. Only ``~refilling`` then
holds the cursor for that cycle, so that the new head is tested in the next
one. The mutant steps on, and since the cursor lags the time base by nearly
2^16 ticks at that point, it sweeps the other slots one a cycle before it
comes back to the new head.

The new trial at the end of ``+test=long_stall`` sets this up in each class
after a core reset, with the time base at 0x0004 for the clear pass:

#. A blocker snapshot is published and held in egress (``egress_ready``
   low), so that the next entries stay in the wheel.
#. Entry H is queued at tick 0x0004 and entry J at 0x0004 + ``WHEEL_SLOTS``,
   in the same slot behind H (interval 0, so each is released at once).
#. The time base steps to 0x0004 - ``WHEEL_SLOTS`` modulo 2^16 (0xFFC4), H's
   last due tick, and sixteen entries of the next class, the partner, are
   released there.
#. ``egress_ready`` goes high. The time base steps once when the partner's
   first header shows, which puts the step between H's due test and its
   publish point.

H's header must show a release ``WHEEL_SLOTS``-1 or ``WHEEL_SLOTS``-2 ticks
after its publish tick, or the trial fails as not having reached the
boundary. J's release then lies 127
ticks after ``now``, so J is due, and round robin (interface, Order) must take
J's class right after the partner's next header. The class has fallen behind,
which frees the order within it but not between classes. In the design the
cursor holds on the slot and J is offered two cycles after H's publish point.
The check is made only where, as here, every class holds its due entries in
the slot under its cursor. While a cursor that lags by a lap walks between
slots, its class can have a due entry elsewhere and miss a turn (from the
RTL, not simulated), and the bench does not judge that case.

.. list-table::
   :header-rows: 1

   * - Version
     - Result of ``+test=long_stall``
   * - RTL
     - passes. In all four classes H is released at 0004 and published at
       ffc5, and 19 headers follow the blocker in the expected order.
   * - mutant 107 (the sign-off's mutant run)
     - fails, ``refill boundary, class 3: headers after the held entry are
       class 0 instrument 129, then class 0 instrument 130; expected class 0,
       then instrument 77 of class 3, which is due``
   * - step requested three cycles late (a scratch copy of the testbench)
     - fails, LATESTEP

Reset value of ``request_seen`` (``ring_bridge.v``, survivor)
-------------------------------------------------------------

Mutant 7 resets ``request_seen`` to 0 instead of 1 (line 88, in the branch
``if (!core_half_rst_n)`` of line 87).

Where it differs. ``request_seen`` is read only in ``request_rise`` (line 74),
which drives ``request_valid`` (line 93) and the capture gate
``u_request_gate`` (line 103). While ``core_half_rst_n`` is low,
``request_valid`` and ``acknowledge_level`` are held at 0 (lines 89 and 90),
so the mutant can only load the capture registers ``request_write``,
``request_address`` and ``request_data`` (lines 108 to 112). ``control_regs``
writes from them only in a cycle with ``request_valid`` high
(``write_accepted``, its line 44), and the bridge keeps the response made from
them only when ``response_valid`` is high, which is ``request_valid`` one
cycle later (its line 87). Every cycle with ``request_valid`` high follows an
edge at which ``request_rise`` also captured the three registers afresh. At every edge after
the first one with ``core_half_rst_n`` high, both versions load
``request_seen`` from ``request_core`` (line 92). So the two differ only at
the first ``core_clk`` edge after the core half leaves reset, edge M, and only
if ``request_core`` is 1 there. The design then keeps ``request_valid`` low,
and the mutant raises it and performs the access that the ring half still
holds a second time.

Why ``request_core`` is 0 at edge M. ``request_core`` is ``request_level``
through the two flops of ``u_request_sync`` (lines 76 to 80), so at M it is
the value sampled at edge M-2. Let P be the reset pin whose release ends the
core half's reset, low from t0 to t1, where t1 - t0 is at least 40 ns, four
``ring_clk`` periods (interface, Integration notes).

#. P reaches the ring half through its own ``ring_clk`` synchronizer
   (``u_ring_reset_sync`` for ``ring_rst_n``, ``u_core_reset_to_ring`` for
   ``core_rst_n``). Its first stage samples the pin low at the first or
   second ``ring_clk`` edge after t0 and its output follows one edge later,
   so ``core_available`` (line 56) is low from the third edge after t0 at the
   latest. ``request_level`` is then cleared (lines 64 and 65) at the fourth
   edge at the latest, which is no later than t0 + 40 ns and so no later
   than t1.
#. Only line 67 can set ``request_level`` again, and only once
   ``core_available`` is high. That needs P's ring-side synchronizer to see
   the pin high at two ``ring_clk`` edges after t1, so ``request_level``
   stays 0 until more than 10 ns after t1.
#. P reaches the core half through its ``core_clk`` synchronizer
   (``u_core_reset_sync`` or ``u_ring_reset_to_core``), whose first stage
   samples it high at edge B, the first or second ``core_clk`` edge after t1.
   ``core_half_rst_n`` (line 72) rises after edge B+1, so M is B+2, as in the
   interface document's numbering. The other pin has no part in it: it was
   already seen high on ``core_clk``, or its release would end the reset.
#. Edge M-2 is edge B, after t1 and at most two ``core_clk`` periods
   (2.35 ns) after it, inside the interval of steps 1 and 2 in which
   ``request_level`` is 0. So ``request_core`` is 0 at M, and both versions
   load ``request_seen`` with 0 and leave ``request_valid`` low.

The argument covers power-up too, where both pins start low for at least
40 ns, and needs nothing from the ring traffic. Whatever access the ring half
had started, its level is down before the core half looks. The set value of
``request_seen`` is therefore a second guard that the 40 ns rule makes
redundant.

If the rule were broken. A ``core_rst_n`` pulse of about 5 ns that falls
between two ``ring_clk`` edges reaches the core half (its synchronizer samples
it at four ``core_clk`` edges) and not the ring half. Given while a
core-register access waits for its acknowledge (after the first frame was
answered busy and before the core half has answered), it leaves
``request_level`` high across the core half's reset. The design never
answers that access, so the retried frame and every later core-register
frame are answered busy, the failure that the interface document warns of.
The mutant takes the level as a new request at M, performs the access during
the clear pass, where it ends with error, and the retried frame is answered
error. A ``ring_rst_n`` pulse as short does the same without a clear pass,
and the mutant then performs the access twice.

First skid entry held (``conflation.v``, survivor)
--------------------------------------------------

Mutant 92 drops ``first_taken`` from the next value of ``skid_first_valid``
(line 350), which becomes ``lp_capture & u3_taken``. The other uses of
``first_taken`` (lines 340, 341 and 351) are unchanged.

Where it differs. In a cycle with ``first_taken`` high and no word landing
while U3 stays taken, the mutant marks the first skid entry empty, and the
last-publish word in it is lost. ``first_taken`` (line 336) is
``skid_second_valid`` when U3 moves and ``skid_first_valid`` when it stays,
and the second entry loads only while ``first_taken`` is high (line 341). The
first entry is full only while U3 is (lines 349 and 350), so U3 staying with
the first entry full means that ``u4_free`` (line 331) is low. Every
differing cycle therefore needs, in that cycle or before it, a cycle in which
the first skid entry is full and U4 is held. The facts below show that there is no such
cycle, so ``first_taken`` is 0 in every reachable cycle and line 350 gives the
same value in both versions.

Four facts from the RTL:

#. A wheel refuses an append (``append_ready``, ``calendar_wheel.v`` line 73)
   only in the cycle in which it pops a head with others behind it
   (``link_read``, line 66) and the append joins a list, or in the refill
   cycle after such a pop (``refilling``, lines 168 to 174) and the append
   starts a list. So U4 is held in cycle y only if there is a pick in y or in
   y-1.
#. Picks are at least three cycles apart. ``pick`` (``sweeper.v`` line 76)
   needs ``publish_valid`` low, which is the pick of the cycle before, and a
   pick in p raises ``header_valid`` in p+1, so the ``snapshot_ready`` that
   egress registers for p+2 is low (``egress.v`` lines 123 and 151).
#. The last-publish SRAM takes no append read (``lp_append_read``, line 280)
   while ``publish_valid`` or ``publish_write`` is high, that is in p+1 and
   p+2 after a pick in p. A read lands in the next cycle (``lp_in_flight``,
   line 323).
#. An append that a pop in p holds because it joins a list is taken in p+1.
   The pop left entries in the slot (``slot_emptied``, line 108, needs a
   single entry), there is no pop in p+1 (fact 2), so the append still joins,
   and the refill does not block a joining append (line 73). No other wheel
   pops or refills in p+1.

The first skid entry fills from empty only when a word lands while U3 stays
full (line 340), that is in a cycle z in which U4 is held, so z is p or p+1
for a pick in p (fact 1).

* z = p+1, a refill hold. The entry is full in p+2. U4 is free in p+2 (no
  pick in p+1 or p+2, fact 2), so U3 moves and takes the entry, and no word
  lands in p+2 (no read in p+1, fact 3). The entry is empty from p+3.
* z = p, a pop hold. The entry is full in p+1. U4 still holds the same word,
  which is taken in p+1 (fact 4), so U3 moves and takes the entry. A read
  issued in p can land in p+1 and fill it again, so it may be full in p+2.
  U4 is free in p+2 (fact 2) and nothing lands there (fact 3), so U3 takes
  the entry, and it is empty from p+3.

In both cases the entry is full only in cycles in which U4 is free, and it is
empty again in p+3, before the next pick (p+3 at the earliest) can hold U4. A
core reset clears all of these flops at once, since conflation, the wheels,
the sweeper and egress share ``core_rst_sync_n``. The argument uses no
property of the inputs, so no stimulus, legal or not, reaches the difference.
Only a change to the logic could, for example picks two cycles apart. The
mutant would then drop a last-publish word, the entry in it would never reach
a wheel, its instrument would stay pending in those classes, and the drain
check would report it as never published.

A scratch copy of the testbench with probes on these signals (not part of the
repository) agrees on all twelve runs of the RTL: the first skid entry is
full in 179 cycles and U4 is held in 421, never in the same cycle, and the
second entry is never full. The same probes saw the core half leave reset
222 times (193 of them in ``+test=bridge_reset``, where ``request_level`` is
high in 1,061 cycles of a core-half reset) and ``request_core`` low at every
first edge after it.

Survivors after the cursor search
=================================

``signoff run signoff/mdp_slice.toml --only coverage,mutants`` on ``79f224f``
(the wheel's cursor as a search, ``runs/wheel_cursor.rst``) and again on
``d499e8a`` (its ahead-of-now tests by lap): lines and branches 99.4%, 28 of
30 mutants caught over all modules and 19 of 20 in control logic, with the
same three survivors. The draw took four mutants from the new cursor logic. On the
bench before the aimed trials (``e89e187``) they all survived, with 26 of 30
and 18 of 20. Three of them now fail a trial (the due readings, the fresh
heads and the landing steps), and the search tree's mutant of an earlier draw
fails the backlog drained with the time base held (that draw was on
``f1dd266``, with the bench before the cursor's trials). The survivors are the two
above and one more.

``~loaded`` stuck at 1 for one slot's ahead flag (``calendar_wheel.v``,
survivor). With the fault the flag keeps its old value, or the cursor's
finding, through a head load instead of taking the loaded head's reading. We
find no stimulus that reaches the difference:

* A slot's flag is 1 only while its head's release lies ahead of ``now``. It
  is set from an exact reading at a load or by the cursor's own due test, and
  cleared when ``now`` reaches the slot's tick. So a head whose flag is 1 is
  never offered or popped.
* A slot becomes empty only by a pop, so its flag is 0 when it empties, and
  nothing sets the flag of an empty slot (the cursor's finding needs a
  nonempty slot). A refill follows a pop of the same slot, and an append
  starts a list only in an empty slot or beside a pop of its only entry. In
  every load the flag is therefore 0.
* The cursor's finding that meets a load of the same slot would have been
  made in the cycle before, on a head that was not due and so not offered.
  A refill needs a pop in that cycle, which cancels the finding, and an
  append that starts a list needs the slot empty or a pop in the load's
  cycle, which needs an offer in the cycle before.

The flags have no reset, and the argument holds from a reset on. A start with
a flag at 1 on an empty slot, as the gate-level simulations' random starts
give, would expose the fault, but the mutants are judged on the RTL from a
start of zeros.

Append a tick behind now (``calendar_wheel.v``, now caught)
-----------------------------------------------------------

The draw on ``3785934`` left one more survivor, number 28: bit 37 of
``appending`` stuck at 0 in the wheel of class 3. That bit puts an append in
U4 whose release is not ahead of ``now`` into the cursor's search as a due
head of slot 37. A release is taken in U3, so with the time base stepping
every cycle the append reaches the wheel a tick behind ``now``. If a head
released a tick later in the next slot becomes due in that cycle, the
mutant's search finds that head, places the cursor on it and offers it, and
the older entry is published second. No trial had an append arrive in the
exact cycle in which a younger head becomes due.

The new trial at the end of ``+test=wheels`` sets this up in every slot of
every class. Instruments 40 (A) and 41 (B) are subscribed in all four classes
with ``INTERVAL`` 16. The time base is held at P while B is published and
queued again, so that B's entries are heads released at P + 16. The time base
then steps every cycle, and A is pushed so that its release is taken at
P + 15. A reaches the wheels in the cycle in which B becomes due, and must be
published first in each class. P moves by one slot a round, and the delay
from pushing an update to its release tick (7 ticks) is measured before the
first round. A round whose releases are not P + 15 and P + 16 fails as not
having reached the alignment.

.. list-table::
   :header-rows: 1

   * - Version
     - Result of ``+test=wheels``
   * - RTL, 32, 64 and 128 slots
     - passes, A first in all 128, 256 and 512 slot-class pairs
   * - search bit of slot 37 stuck at 0 in class 3 (copy of the wheel and
       its instance)
     - fails at 64 and 128 slots, ``append behind now, class 3, 64 slots:
       B (release a026, slot 38) published ahead of A (release a025, slot
       37), whose append reached the wheel as B became due``
   * - slot 0 in class 0, slot 63 in class 1, slot 31 in class 2
     - each fails in its own class at every size where the slot exists
   * - slot 0, 37 or 127 in every class
     - fails in all four classes
   * - A pushed a cycle late (scratch copy of the testbench)
     - fails every round, ``A released at 84ff and B at 8501, expected 8500
       and 8501``

The model's order check reports the same faults. The trial adds 8,600
cycles to the run at 64 slots (50,780 to 59,411) and about 0.2 s. The twelve
runs take 10.1 s at 64 slots.

``signoff run signoff/mdp_slice.toml --only mutants`` on ``d7c0718`` (the RTL
of ``3785934``): 28 of 30 caught over all modules and 19 of 20 in control
logic. Mutant 28 is caught by ``+test=wheels``. The survivors are the three
argued above, the bridge's ``request_seen`` reset value (8), the ahead flag
kept through a head load (24) and the hold of the first skid entry (93).
