=================================================
refill-search: the refilled head waits its search
=================================================

The offer rule of run ``search-offer`` offers a head once the search has found
it first, in the same cycle or the one before (``placed`` flop). One case of
that rule offered a head that no search had seen (R31 in the design review).
In the cycle after a pop that leaves entries in its slot (``refilling``), the
cursor slot's candidate bit still came from the popped head's nonempty and
ahead flags, since the refilled head and its ahead flag are loaded only at the
end of that cycle. The search of that cycle ranked the slot at the popped
head's tick. When it found the cursor's slot first, ``placed`` was set, and in
the next cycle the refilled head was offered if it read as due. A refilled
head a lap later than the popped one that became due in that next cycle
overtook an older due head of another slot.

``45babfe`` keeps ``placed`` low after a refill cycle whose search found the
cursor's slot (``placed <= cursor_move & ~clear_busy & ~(refilling &
search_agrees)``). The refilled head is then offered only once the search of
the next cycle, which sees its flags, finds it first. A search of the refill
cycle that finds another slot still places the cursor there, since that slot's
flags are current. The offer register is set in the same cycle as before, so
the pop-to-offer timing and the snapshot rate do not change.

Function
========

The trial ``refill_cursor_sweep`` (``+test=wheels``, class 2, ``INTERVAL``
``WHEEL_SLOTS-1``, T = T0 + ``WHEEL_SLOTS-1``) publishes A at T0 and queues it
again for T, publishes X at T0 with its header held, queues B at T0, lets X
alone leave at T+1 so that B is published at T+1 with its header held, queues
B again for T + ``WHEEL_SLOTS`` (A's slot, behind A) and K at T+1. Egress then
rises and the time base steps to T + ``WHEEL_SLOTS`` 0 to 23 cycles later,
in one set from T+1 and in a second from T + ``WHEEL_SLOTS`` - 1 (a one-tick
step). A, K and B must leave in that order in all 48 tries. Bench runs of
``+test=wheels`` by ``make bench-slots BENCH_SLOTS="32 64 128"``:

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - ``WHEEL_SLOTS``
     - ``c29030e`` (before)
     - ``45babfe`` (after)
   * - 32
     - 46 of 48 in order; with delay 3 in both sets B (release 0x65ea) was
       published at 0x65ea ahead of K (release 0x65cb)
     - 48 of 48
   * - 64
     - 46 of 48; delay 3 in both sets, B ahead of K
     - 48 of 48
   * - 128
     - 46 of 48; delay 3 in both sets, B ahead of K
     - 48 of 48

All twelve bench runs pass at 32, 64 and 128 slots on ``45babfe``, and the
sign-off bench of the run below passes 16 of 16 items. The mutant and
coverage figures are unchanged (28 of 30, 19 of 20; 99.5% of lines and
branches).

Synthesis
=========

The synthesized cell area rose from 8,390.9 to 8,446.7 um2 (62,833 to
63,521 cells in sign-off's count), far more than the one gate per wheel that
the change adds; the flat synthesis moves by about 100 um2 between equivalent
forms (``runs/search_offer.rst``). The start utilization in the fixed core is
54.54%, and the open row of ``signoff/pending`` now gives that figure.

Run refill-search
=================

``make flow`` of ``45babfe`` in a build folder that a clean checkout filled
from synthesis, then ``make signoff SIGNOFF_ARGS=--record`` on the same build
after the checkout moved to ``6a4a9a7`` (bench, pending row and documents
only; no stage ran again). Sign-off: SIGNOFF PASS (28 passed, the rest not
applicable), and ``runs/signoff.csv`` is the record it wrote. The own checks
pass 10 of 10, the floorplan check with its listed open figure, and the views
read back. Figures that rest on the typical-only SRAM views are estimates.

::

    SIGNOFF PASS mdp_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    check_connectivity: passed (57169 cells of 3_place.odb keep their sources in 4_cts.odb)
    cts: 19 clock gates with registers outside -28.0 to +20.0 ps of the mean, 13 sized up, 6 behind a buffer, 3 still outside
    eco_vt: 96 swaps, 0 undone for hold
    clock_figures: core_clk at 13021 register and 23 macro clock pins, insertion 234 to 289 ps (mean 263), skew 56 ps (89 ps late against early)
    check_floorplan: OPEN utilization at floorplan 54.54%, listed at 54.54% in signoff/pending

.. list-table::
   :header-rows: 1

   * - Figure
     - ``search-offer`` (``ce9b374``)
     - ``refill-search`` (``45babfe``)
   * - synthesized cells, cell area, start utilization
     - 62,833, 8,390.9 um2, 54.41%
     - 63,521, 8,446.7 um2, 54.54%
   * - placed standard cells (``3_report.log``)
     - 62,620
     - 63,596
   * - clock tree, flow's estimate: skew
     - 53.8 ps
     - 49.2 ps
   * - global route: overflow, setup and hold (flow's view)
     - 0, +14.2 ps, +10.0 ps
     - 0, +17.8 ps, +10.0 ps
   * - final Vt swaps (``eco_vt``), flow's setup before them
     - not noted
     - 96, -2.7 ps
   * - routed cells, cell area, SLVT share
     - 67,082, 10,155 um2, 7.9%
     - 68,321, 10,296 um2, 9.2%
   * - setup at SS (sign-off)
     - +12.1 ps
     - +16.3 ps, ``now[5]`` to the enable of ``g_wheel[3]``'s ahead-flag
       gate copy (group 1)
   * - hold at FF, func (sign-off)
     - +2.9 ps
     - +5.5 ps, ``scan_in[15]`` to a chain's first scan input
       (``u_depth_store.g_capture[7].slice_data[54]``)
   * - hold at FF, shift (sign-off)
     - +2.9 ps
     - +3.1 ps, ``ring_rst_n`` to ``u_ring_bridge.request_seen``
   * - hold at SS and TT (sign-off)
     - +24.7 ps, +11.0 ps
     - +26.6 ps, +16.4 ps
   * - ``core_clk`` insertion and skew (own check, extracted)
     - 239 to 293 ps, 54 ps
     - 234 to 289 ps, 56 ps
   * - port registers from the mean (flow; sign-off at SS)
     - 21.4 ps; 19.0 ps
     - 21.7 ps; 18.8 ps
   * - clock slew at TT, worst data slew at SS
     - 54.8 ps, 273.0 ps
     - 56.3 ps, 283.8 ps
   * - routing
     - 0 violations, 0 of 68,275 nets open
     - 0 violations, 0 of 69,504 nets open
   * - DRC markers in the rules that stock blocks break (not judged)
     - 54,916 in 20 rules
     - 54,261 in 21 rules
   * - power at the workload (estimate)
     - 66.0 mW
     - 66.1 mW (52.9 mW macros)
   * - IR drop VDD, VSS (estimate)
     - 0.96%, 0.69%
     - 0.96%, 0.77%

Hold-repair cells
=================

``make hold-cells HOLD_NAME=refill_search`` on this build's tree-stage,
global-route and final databases: 2,337 hold-repair cells on the final
database (1,937 from the tree stage's resizer, 140 delay cells on ingest
inputs, 139 from the shift-mode pass, 121 at global route, none routed
later). By class of the endpoint served: scan across leaves 1,436, ingest
inputs 259, crossings 139, scan on the same leaf 130, logic 112, macro pins
95, ring inputs 68, scan inputs 45, registers across leaves 28, time base
25. The worst extracted hold at FF in the flow's view is 4.5 ps, at the
scan inputs fed from ``scan_in``, then 8.8 ps at scan inputs on the same
leaf.

Views
=====

``make views`` first stopped on this layout at the timing model of shift mode
at FF: ``write_timing_model`` gave ``egress_data[53]`` (driven through a
larger output buffer than its neighbours) a second load template
(``template_2``), and ``scripts/views/model.tcl`` read clock-to-output tables
on ``template_1`` only. Each output's tables now keep the template and load
index of their own driver in the structure (``03a37e9``). ``make views`` then
passed on the same build, every read-back within its bounds (shift at FF:
at most 0.9 ps optimistic, at most 13.8 ps pessimistic at ``time_base[14]``
input hold), and the internal hold sweep has no point below zero (shift
``core_clk`` 8.8 ps). The regenerated tables of ``doc/integration.rst`` were
not committed; that document stays release 1.1's.
