============================================
wheel-cursor: the wheel's cursor as a search
============================================

The cursor of each calendar wheel followed ``now`` one tick a cycle. It
compared its 16-bit tick with ``now``, moved at most one tick a cycle and not
at all while its head was due or a pop or refill was under way. That gave
three faults (R26 to R28 in the design review):

* After ``now`` ran 2^16 ticks or more ahead, the cursor swept only up to
  ``now``'s tick and left due entries in the slots beyond it, for as long as
  the time base held.
* With the time base stepping every cycle the cursor never caught up, since
  each publication cost it about four ticks. The header latency grew by four
  cycles a round, and past a lap of lag the class left release order.
* The sweeper idled while the cursor walked empty slots one a cycle, with due
  entries waiting further on.

All three come from following ``now`` tick by tick, so the cursor was
rebuilt. Each slot now has an ahead flag next to its nonempty flag. It is set
when a head is loaded with a release ahead of ``now``, cleared in the cycle
in which ``now`` reaches the slot's tick (all of them after a step of
``WHEEL_SLOTS`` or more), and set by the cursor when it finds its head not
due, which only a head that has waited nearly a wrap can do. The nonempty
slots without the flag are the slots with a due head. The cursor, now a slot
number, jumps in one cycle to the first of them counted from the slot of
``now+1`` (a search tree over the candidates after ``now``'s slot, then all
candidates), and stays on a head until it is popped. It does not move while
U4 holds an append whose release is behind ``now``, and a refilled head is
offered only once a search has placed the cursor again. The slots reached in
a cycle and the slots after ``now``'s are decoded once in ``mdp_slice``. The
staged-release ports from conflation are gone, since a release computed in U3
is never behind ``now``.

The last rule came from the bench. The first version kept the cursor on its
slot through a refill. In ``+test=port_gating`` a later lap's entry then
became head of slot 12 and was offered at once, while slot 22 held an entry
released 54 ticks earlier, and the model's order check reported it.

Function
========

Bench runs with the cursor before the change (``37d6027``) and after it
(``79f224f``, and again on ``d499e8a``, whose lap tests changed no bench
result), at ``WHEEL_SLOTS`` 64 unless named. The trials are those of the
design review's rows R26 to R28; ``make bench-slots`` runs the twelve runs at
32 and 128 slots.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Trial (run)
     - Before
     - After
   * - lap lost: B queued 92 ticks after A, stall of 2^16 + 8 ticks (``long_stall``)
     - B not published 3,000 cycles after ``egress_ready`` rose, at 32, 64
       and 128 slots
     - X, A and B published 16 cycles after ``egress_ready`` rose, at 32, 64
       and 128 slots
   * - time base stepping every cycle, ``INTERVAL`` 63, 40 rounds (``wheels``)
     - one class: 33 of 39 headers late (first 13 cycles after the release);
       four classes: 361 of 468 late, and release order lost
     - one class: at most 6 cycles; four classes: at most 13 cycles with up
       to 11 + 5 per header of other classes in between, none late, order kept
   * - one tick every 32 cycles, rounds of 640 cycles (``bursty``)
     - 126 or 127 snapshots a round in rounds 1 to 5
     - 128 in every round
   * - saturated load for 4,000 and 12,000 cycles, then the time base held
       (``wrap``)
     - passes
     - passes, 924 pairs owed at the stop and none after 4,650 cycles

The saturated trial does not fail before the change. Its steps keep the time
base's advance under 2^15 ticks in any 4,096 cycles, so the old cursor lagged
by less than a wrap and caught up within the trial's 7,000 cycles. It stays in
the bench as a check of the new cursor, and is listed as a trial that did not
show the fault.

Four trials aim at parts of the new cursor. Each was seen to fail on a
hand-made fault of its part, in a copy of the RTL under ``/tmp`` (not
committed):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Trial (run)
     - Fault made
     - Seen
   * - due readings: entries of all classes offered, then left 1 to
       ``WHEEL_SLOTS-1`` ticks ahead after half a wrap (``long_stall``)
     - the cursor's due test reads a head 4 ticks ahead as due
     - "class 0 published an entry whose release lies 4 ticks after now"
   * - backlogs of one entry a slot in every class, drained with the time
       base held at slots 0 and 63 and stepping by 1,000 and 2,000 ticks
       (``long_stall``)
     - one node of the search tree takes its right child always
     - 32 pairs owed after 4,000 cycles with the time base held
   * - sixteen entries due at one step with the sweeper idle, then 1,000
       ticks a cycle (``long_stall``)
     - the cursor moves whenever nothing is offered
     - "published again with no new update"
   * - heads that are not due loaded just before a release, every class
       (``wheels``)
     - loaded heads never flagged ahead
     - "header 15 cycles after time_base first presented the release"

The model's order check now unwraps a release from the acceptance tick of
the update that queued the entry, since an entry can wait more than a wrap
(the backlog drained with a stepping time base showed a false order miss at
128 slots). The lagging-cursor trials are spaced four laps apart at 128
slots, where the last publish lay within an interval of the next start; they
failed there before the change too.

Sign-off's mutants on ``79f224f`` are in ``runs/bench_mutants.rst``.

Layout
======

Run ``wheel-cursor`` is ``make signoff`` of ``e89e187`` (RTL and flow as at
``79f224f``) in the working build, from synthesis. It was judged at global
route against run ``pins-fixed`` (``68c0fe5``, the cursor before the change,
same flow):

.. list-table::
   :header-rows: 1

   * - Figure
     - ``pins-fixed``
     - ``wheel-cursor``
   * - synthesized cells
     - 57,569 in release 1.1 (the memory clock gates add 23)
     - 62,264
   * - cell area at the floorplan, start utilization
     - 53.03% at RTL freeze
     - 8,270.6 um2, 54.11%
   * - placed cells, cell area
     - not recorded
     - 62,065, 9,306.4 um2 (56.7%)
   * - macro gates from the register mean after the tree
     - within 11.3 ps
     - -8.8 to +13.8 ps
   * - hold buffers at the tree stage and at global route
     - 1,851 and 148
     - 1,743 and 115
   * - global route: overflow, setup and hold (flow's view)
     - 0, +19.5 ps, +10.0 ps
     - 0, +19.3 ps, +10.0 ps

At placement, with ideal clocks, the worst path through a cursor had
-0.3 ps, from ``g_wheel[3]``'s ``cursor[1]`` through the head's lap
multiplexer and the due test's subtraction back to ``cursor[0]``'s enable.
The block's worst was -1.4 ps at the append queue, as in earlier runs. After
the tree stage's repair, setup and hold at global route equal those of the
run before the change, so the run went on: 0 routing violations, then
sign-off.

Sign-off failed two checks, and the own floorplan check failed:

* ``electrical``: five pins over the 320 ps slew limit at SS, the worst
  ``_106410_/A1`` at 327.4 ps. All are on ``scan_mode``, one port driving
  seven reset-bypass gates about 230 um from its pin. The net is constant
  under case analysis in both modes, so the flow's design repair left it
  alone.
* ``record``: cell area, power, synthesized cells, timed endpoints and wire
  length against release 1.1's recorded figures (10,114 um2 against 9,554,
  66.4 mW against 107.6, 62,242 cells against 57,569).
* ``check_floorplan``: "utilization at floorplan is 54.11%, not 53% within 1
  point". The outline is fixed at release 1.1's, which the locked die-area
  limit also holds, so the cursor's cells raised the start utilization.

Everything else passed, including setup at SS (+12.5 ps), hold at FF
(+8.4 ps), the bench on both netlists and the mutants (28 of 30).

Two changes followed:

* ``41a2777``: a repeater (``BUFx4f``) on ``scan_mode``, halfway between its
  pin and its loads, placed before the placement's design repair.
* ``d499e8a``: the three ahead-of-now tests of the wheel (the cursor's due
  test, the head bus's flag and the append hold) compare lap bits instead of
  subtracting 16-bit ticks. A release lies 1 to ``WHEEL_SLOTS-1`` ticks ahead
  of ``now`` when it is in ``now``'s lap after ``now``'s slot, or in the next
  lap before it. The synthesized cell area fell to 8,200.1 um2 (60,984 cells),
  a start utilization of 53.93%. A variant that also took the cursor's
  finding through the cursor's own slot decode came out larger (8,314.2 um2),
  since the synthesis maps for delay and its area moves by tens of um2 with
  the structure, and was not kept.

The search adds about 900 cells a wheel at 64 slots (one wheel synthesized
alone by yosys with the kit's RVT cells, before the refill rule: 5,331 cells
before the change, 6,170 after).

Run wheel-cursor-2
==================

``make signoff SIGNOFF_ARGS=--record`` of ``d499e8a`` from a clean checkout
in an empty build folder. Sign-off: SIGNOFF PASS (28 passed, the rest not
applicable), and ``runs/signoff.csv`` is the record it wrote. Figures rest on
the typical-only SRAM views where macros are involved and are estimates
there.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``wheel-cursor-2``
   * - synthesized cells, logic cells without buffers and ties
     - 60,962, 54,769
   * - start utilization (fixed core)
     - 53.93%
   * - routed standard cells, cell area, utilization
     - 65,298, 9,979 um2, 58.5%
   * - setup at SS, TT, FF (func)
     - +13.7 ps (``g_wheel[0].u_wheel.cursor[3]`` to the enable of
       ``u_conflation.u_u3_gate``), +212.4 ps, +287.0 ps
   * - hold at FF, SS, TT (func and shift)
     - +7.6 ps (a scan link within wheel 0), +24.0 ps, +14.5 ps
   * - hold inside the block (``make views``)
     - +7.63 ps in both modes
   * - shift setup at SS
     - +4.64 ns
   * - power at the workload
     - 65.9 mW (estimate)
   * - static IR drop
     - VDD 0.95%, VSS 0.91% (estimate)
   * - routing, DRC
     - 0 violations, 0 opens; no marker beyond the stock rules (57,023 in
       them) on the windows that the deck ran
   * - SLVT share
     - 8.9%
   * - port registers from their clock's mean
     - 27.9 ps at most (flow's extraction)
   * - coverage, mutants
     - 99.4% lines and branches, 28 of 30 and 19 of 20

Two of the nine own checks failed on this run:

* ``clock``: the skew over every register and macro clock pin of
  ``core_clk`` is 82 ps at SS on the extracted layout (insertion 233 to
  315 ps), against the 80 ps limit; sign-off's ``clocks`` check passed.
  The tree was not changed for the cursor, and a trial of the tree stage
  was not run after it.
* ``latency_netlist``: the four-state simulation of the final netlist
  (Icarus) reads the sweeper's pop as unknown. The wheels' ahead flags have
  no reset, and in the netlist's gates an unknown flag of an empty slot
  reaches the search and the cursor, where the RTL's operators give 0. The
  same check passes on the RTL, and sign-off's two-state gate simulations
  pass on both netlists from random starts. Resetting the flags, in groups
  behind their clock gates as the nonempty flags are, would settle it, and
  needs a new run.

The layout picture is ``runs/wheel_cursor_layout.png`` and the congestion map
``runs/wheel_cursor_congestion.png``. ``make hold-cells`` was not run on this
build, and the views' integration tables were written by ``make views`` but
``doc/integration.rst`` stays release 1.1's.
