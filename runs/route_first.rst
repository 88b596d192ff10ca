=====================================================
route-first: the first full pass, placement to GDS
=====================================================

``make final`` on commit ``f9773ff`` (the stages built one after the other in
one build folder, each from the database of the one before; the placement is
byte-identical to that of a clean checkout's CI run), then ``make signoff``.
Eight threads throughout.

.. image:: route_first_layout.png

Stages
======

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Stage
     - Result
   * - placement
     - 55,048 standard cells and 2,440 taps, 8,663.1 um2 of cells, 55.1%
       utilization, SLVT 6.1%; setup WNS -3.8 ps, TNS -7.6 ps at SS with
       ideal clocks. Every macro's M4 pins on the M4 tracks (floorplan check).
   * - clock tree
     - ``core_clk`` insertion 260.2 to 311.8 ps, skew 51.6 ps, port registers
       within 23.7 ps of the mean (``cts-gates``); 1,796 clock gates; 5,810
       hold buffers; setup +0.27 ps, hold -7.09 ps on the placement
       estimate. 10 minutes.
   * - global route
     - 0 overflow on every layer, 19.66% of the resources used (M2 to M4 at
       33 to 35%, M5 8.8%, M6 6.7%, M7 0.3%), 668,261 um of wire. Repair: 43
       buffers for 17 slew violations; 815 setup endpoints failing before
       repair, 7 after, WNS -15.7 ps and TNS -38.9 ps, all at the
       last-publish SRAM's address pins; 375 hold buffers, hold WNS +10.0 ps.
       19 minutes.
   * - detailed route
     - 0 violations after seven passes (27,161, 3,841, 2,781, 72, 6, 6, 0),
       551,625 um of wire and 731,519 vias, no macro pin off the tracks
       (no DRT-0418 or DRT-0419). 2 hours 6 minutes, 26.4 GB at the peak.
   * - final
     - 63,141 standard cells (without taps and fill), 9,625.1 um2 of cells,
       57.4% utilization, SLVT 7.4% of the cells. ``core_clk`` insertion
       228.1 to 283.7 ps, skew 55.6 ps, port registers within 23.0 ps of
       the mean, from the extracted parasitics (``6_clocks.log``);
       ``ring_clk`` 81.5 to 95.5 ps. GDS merged. 15 minutes.

Congestion map of the global route (the heat map of a global route repeated
on ``5_1_grt.odb`` by ``flow/image_congestion.tcl``; red is 80 to 100% of a
tile's tracks in use):

.. image:: route_first_congestion.png

The busiest tiles lie south of the north bank row between x = 110 and 140 um,
where the capture slices take the read buses of the ask-side banks, and along
the south edge of the middle band. No tile overflows.

Worst paths
===========

From the sign-off run's timing reports (``build/signoff/full/timing``),
extracted parasitics, 5% OCV, typical-only SRAM views (estimates where a path
touches a macro):

.. list-table::
   :header-rows: 1
   :widths: 12 12 14 62

   * - Mode
     - Corner
     - Check
     - Worst
   * - func
     - SS
     - setup
     - -42.2 ps, ``u_conflation.append_release[32]`` to the enable of
       ``g_wheel[2].u_wheel.g_slot[25].u_head_gate.u_icg_clone_1``; 226 of
       28,998 endpoints miss, 3.48 ns in all. The five worst endpoints are
       the copies of that one gate.
   * - func
     - FF
     - hold
     - +0.2 ps at ``now[1]``, met
   * - shift
     - SS, TT, FF
     - hold
     - -127 ps (SS), -115 ps (TT and FF), ``u_ring_bridge.request_level`` to
       ``u_ring_bridge.u_request_sync.stage1``; 35 endpoints, the crossing
       receivers of the bridge (synchronizer first stages and the held
       request registers)

The func setup misses follow from the tree: a gate is clocked a gate's delay
before its registers, and each copy now sits at its registers' centre, away
from the enable's logic, so the clock-gating check of the enable lost the
margin that the flow's repair saw on the global route's estimate (which
reported -15.7 ps, at the last-publish SRAM's address pins). The shift-mode
hold misses are the two trees' difference (about 260 ps of ``core_clk``
insertion against 90 ps of ``ring_clk``) on paths that only the functional
crossings use: in func mode they carry ``set_false_path -hold``, in shift
mode they are timed like any other path.

Sign-off
========

``make signoff SIGNOFF_ARGS=--record`` (``signoff run signoff/mdp_slice.toml
-j 8 --out build/signoff/full --record``, 41 minutes), both modes, SS, TT
and FF. It wrote ``runs/signoff.csv``. Its verdict::

    SIGNOFF FAIL mdp_slice (not signed off): 5 passed; failed: gatesim, size,
    equiv, rtl, structure, crossings, placement, macros, grid, antenna, power,
    corners, parasitics, sdc, constrained, exceptions, goals, record; open:
    routing, ir, drc, lvs, slack, clocks, electrical; not applicable: frozen,
    rebuilt, levels, faults

Every check listed as failed failed on one item only, ``pending/*``: the
pending list still held a row for it from before the layout existed
(``nothing fails under the pending row ...: remove the row``); all its other
items passed. The list was then cut to the real misses, and the same command
run again (``signoff run signoff/mdp_slice.toml -j 8 --out
build/signoff/full2``, 41 minutes)::

    SIGNOFF OPEN mdp_slice (not signed off): 22 passed; open: routing, ir,
    drc, lvs, slack, clocks, electrical; not applicable: frozen, antenna,
    rebuilt, levels, faults

``record`` passed against the ``runs/signoff.csv`` that the first run wrote
(18 of 18 figures within 2%).

The misses (each a row of ``signoff/pending``):

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Check
     - Tool's line and cause
   * - slack
     - ``setup/func/SS: -0.042196 ns``, 226 of 28,998 endpoints, and
       ``hold/shift/SS: -0.12712 ns``, 35 endpoints (Worst paths above).
   * - electrical
     - ``slew/func/SS: 30 pins over; worst _59797_/A 0.3278 ns (at most
       0.32)``, 104 pins at FF (353 ps). All on two nets of placement
       buffers, a BUFx10 and a BUFx24 that drive 108 and 113 gates.
   * - clocks
     - ``slew/func/TT: 60.837 ps (at most 60)`` at 3 register clock pins
       behind one wheel slot head gate. Skew and port offsets pass.
   * - ir
     - ``drop/VDD: 28.288 % (at most 2.5), 198 mV at
       u_ingest_buffer.u_buffer.u_macro`` and ``drop/VSS: 11.532 %``, with
       107.3 mW at the workload; the average drop on VDD is 6.9 mV (1.0%).
       The worst lies where a macro's current enters its M4 rails, so the
       macro grid's connection is the first suspect (estimate: typical-only
       macro power).
   * - routing
     - ``shorts: 1 shorts: VDD to VSS on M8 at 2.700 8.640 um``: a via stack
       of the core grid (M2 rails to M9) meets an M8 strap of the other net,
       which the separate strap grid laid.
   * - lvs
     - ``shorts: 1 shorts: VDD to VSS (the database has no metal on V8 at
       226.192 170.448 um)``, over depth bank 15; not yet traced.
   * - drc
     - ``rule/V6.S.1-2-3: 4474`` and ``rule/V8.S.1-2: 3278`` markers in 87
       of 432 windows, in the supply grid's via arrays (the core grid's M2
       to M9 stacks and the macro grid's M4 to M9 stacks have no
       ``-cut_pitch``); 57,296 markers of 17 rules that stock blocks break
       too are not judged.

The three survivors of the mutants are those of ``bench-mutants``; 15 more
were set aside by the tool's rule. The own checks (``make own-checks``):
6 of 6 pass on the routed database: scan shift through
16 chains of 803 to 804 flops; no unknown control output after reset (RTL, 36
snapshots); release tick to header 6 cycles (limit 8), depth read one cycle
in 16 of 16 banks; 63,141 standard cells, SLVT 7.4% (limit 25%); floorplan,
scan and memory views of the final database and netlist; ``core_clk``
insertion 228 to 284 ps (mean 258), skew 56 ps, port registers at most 23 ps
from the mean, ``ring_clk`` 81 to 95 ps.

Next
====

An ECO round on the routed database (``repair_design`` for the two buffer
nets, the gate enables by sizing or by moving the copies back toward the
enable logic, the clock pins behind the slow gate), ``-cut_pitch`` on every
via connection of the grid and one grid definition for the M8 straps, the
macros' supply connection for IR, and for shift mode either hold buffers at
the 35 crossing receivers or an exception with a written reason.
