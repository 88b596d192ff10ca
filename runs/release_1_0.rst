====================================================================
release-1.0: the release build, from an empty folder
====================================================================

One run of ``make signoff SIGNOFF_ARGS=--record`` on a clean checkout of
commit ``adda464``, in an empty build folder, at twelve threads throughout,
started at 18:09 UTC and ended at 21:52 UTC. Every stage, the whole
sign-off, the project's own checks and the hand-off views ran in it at that
commit. ``signoff run signoff/mdp_slice.toml --release`` then ran on the same
build with an output folder of its own.

Against the flow of ``closure-pass`` (``c824803``) the commit differs in
three places:

* the grid's M8 straps 0.54 um further up (``e5d4c8e``), so that no strap
  straddles a macro edge (``closure_ir.rst``);
* the timing models' reset-port arcs and the models' SDC without driving
  cells (``adda464``, ``views.rst``);
* a comment of the tree stage.

Up to the clock tree the build is the same as ``closure-pass``'s: the
placed database is byte for byte that of a build of ``e5d4c8e`` through
placement, and the tree stage printed the same lines (same repairs, same
slack). The straps moved the rail stacks' vias, so global routing differs.

Stages
======

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Stage
     - Result
   * - synthesis, floorplan
     - 57,569 cells (51,515 logic cells without buffers and ties), as in
       ``closure-pass``. Outline unchanged (die 231.822 x 178.740 um), 81 M8
       straps of each net every 2.16 um, offset 2.97 um. 4 minutes.
   * - placement
     - 55.5% utilization, setup WNS +1.2 ps at SS with ideal clocks, as in
       ``closure-pass``. 9 minutes.
   * - clock tree
     - as in ``closure-pass``: 1,058 gate copies; design repair 299 buffers
       in 122 nets; setup repair to +14.1 ps; hold repair 10,930 buffers,
       stopping at -49.1 ps at the ingest register file's data pins; the
       shift-mode pass 133 delay cells at 35 receivers. Setup +13.2 ps,
       hold -51.0 ps after legalization. 23 minutes.
   * - global route
     - 0 overflow, 20.86% of the resources used (M2 to M4 at 34 to 36%, M5
       10.4%, M6 7.5%, M7 0.4%), 700,601 um of wire. Repair: 18 buffers in 9
       nets for 9 slew violations; 50 of 1,004 setup endpoints under the
       margin repaired (508 cells resized, 343 of them to a faster Vt);
       2,900 hold buffers; setup +9.4 ps, hold +17.7 ps; then 7 delay cells
       from ``flow/route_hold.tcl``, hold +18.0 ps. 42 minutes.
   * - detailed route
     - 0 violations after seven passes (26,990, 3,871, 2,987, 59, 5, 5, 0),
       581,882 um of wire and 799,649 vias. 1 hour 20 minutes, 29.5 GB at
       the peak.
   * - final
     - The ECO's extraction read setup -2.3 ps and hold +7.0 ps; 41 Vt
       swaps in two rounds took setup to +10.2 ps, hold unchanged, none
       undone for hold. 73,281 standard cells (without taps and fill),
       10,382.0 um2 of cells, 59.5% utilization, SLVT 7.0% (5,148 cells).
       ``core_clk`` insertion 240.4 to 297.9 ps, skew 57.4 ps, port
       registers within 27.8 ps of the mean (``6_clocks.log``);
       ``ring_clk`` 82.0 to 96.5 ps. GDS merged. 12 minutes.

Pictures
========

Congestion map of the global route (red is 80 to 100% of a tile's tracks in
use):

.. image:: release_1_0_congestion.png

Routed layout (supply nets hidden):

.. image:: release_1_0_layout.png

As in ``closure-pass``, the busiest tiles lie just south of the north bank
row, between about x = 125 and 155 um, where the capture slices take the
read buses of the banks, and in the middle of the logic band. No tile
overflows.

Worst paths
===========

From the sign-off's timing, extracted parasitics, 5% OCV, typical-only
SRAM views (estimates where a path touches a macro). Shift mode has the
same worst hold path as func at SS and TT.

.. list-table::
   :header-rows: 1
   :widths: 10 10 18 62

   * - Mode
     - Corner
     - Check
     - Worst
   * - func
     - SS
     - setup
     - +10.2 ps, ``g_wheel[2].u_wheel.cursor[2]`` to the enable of
       ``u_conflation.u_first_gate.u_icg_clone_1``
   * - func
     - TT, FF
     - setup
     - +191.4 ps (TT), +266.9 ps (FF), ``egress_ready`` to the enable of
       ``u_egress.u_out_gate.u_icg_clone_5``
   * - func
     - SS
     - hold
     - +31.0 ps, ``time_base[14]`` to ``now[14]``
   * - func
     - TT
     - hold
     - +17.8 ps, ``scan_in[1]`` to a wheel slot register's scan input
   * - func
     - FF
     - hold
     - +5.0 ps, ``time_base[11]`` to ``now[11]``
   * - func
     - SS, TT, FF
     - output setup, output hold
     - +156.0 ps (SS, ``u_core_reset_sync.stage2`` to ``egress_valid``),
       +40.1 ps (FF, ``egress_data[71]``)
   * - shift
     - SS, TT, FF
     - setup
     - +4.52 ns (SS), +4.63 ns (TT), +4.68 ns (FF), ``scan_lockup_9_4`` to
       a ring node register's scan input
   * - shift
     - SS, TT
     - hold
     - +31.0 ps (SS), +17.8 ps (TT), as func
   * - shift
     - FF
     - hold
     - +3.8 ps, ``ring_rst_n`` to ``u_ring_bridge.request_seen``

Against ``closure-pass``: setup at SS 5.0 ps less (+15.2 there), after an
ECO of 41 swaps from -2.3 ps against 31 swaps from +4.1 ps; global route
had left +9.4 ps against +20.2, with 2,900 hold buffers against 2,769 and
the straps' rail stacks in other places. Hold at FF is the same in func
(+5.0 against +4.9 ps) and 0.2 ps less in shift (+3.8 against +4.0 ps).

Sign-off
========

``signoff run signoff/mdp_slice.toml -j 12 --out build/signoff/full
--record``, as ``make signoff`` runs it, both modes, SS, TT and FF, 25
minutes::

    SIGNOFF PASS mdp_slice: 28 passed; not applicable: frozen, antenna, rebuilt,
    levels, faults, record

``runs/signoff.csv`` holds the figures that this run wrote.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Check
     - Lines
   * - slack
     - ``setup/func/SS: 0.010174 ns``, ``hold/func/FF: 0.004951 ns``,
       ``hold/shift/FF: 0.00381 ns``; 36 of 36 items pass
   * - electrical
     - ``slew/func/SS: 0 pins over; worst _97278_/A1 0.2866 ns (at most
       0.32)``
   * - ir
     - ``drop/VDD: 1.6804 % (at most 2.5), 11.8 mV at
       u_ingest_buffer.u_buffer.u_macro (5.26, 65.76)``; ``drop/VSS: 1.1749
       %`` (estimates)
   * - drc
     - 0 judged markers; 54,135 markers in 19 rules that stock blocks break
       too, not judged; 87 of 432 windows
   * - routing, lvs
     - 0 violations, 0 shorts, 0 of 74,481 signal nets open; 0 wires of the
       database missing from the GDS
   * - power
     - 107.6 mW at the workload, 94.7 mW of it in the macros (estimate)

Release bars
============

``signoff run signoff/mdp_slice.toml --release -j 12 --out
build/signoff/release`` on the same build, 26 minutes::

    SIGNOFF PASS mdp_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The record check compared 18 figures against ``runs/signoff.csv`` as this
run's sign-off had written it (``record: 18 of 18 items passed``).

Own checks
==========

``make own-checks`` after the sign-off, on the same build: 9 of 9 pass.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Own check
     - Result
   * - scan shift
     - passes, 16 chains of 803 to 804 flops shifted through
   * - four-state outputs, latency (RTL)
     - pass
   * - final cells
     - passes, 73,281 standard cells, 5,148 SLVT (7.0%), utilization 59.5%
   * - floorplan, scan and memory views
     - passes: ``check_floorplan: passed (utilization 53.03%, aspect 1.301,
       16 chains of 803 to 804 flops)``; no M5 stripe of the grid lies off
       its macro (46 did in ``closure-pass``)
   * - clock figures
     - passes, ``core_clk`` 240 to 298 ps, skew 57 ps; port registers within
       28 ps of the mean
   * - withdrawn view
     - passes, no ``fakeram_256x128`` in the netlist, the floorplan and
       final databases or the GDS; 16 depth banks in each, 17 placements of
       ``fakeram_256x64`` in the GDS
   * - latency on the RTL and on the final netlist
     - pass, due pop to first egress beat at most 3 cycles in 8 of 8
       snapshots, one depth read over 16 of 16 banks

Views
=====

``make views`` then built every hand-off view in 985 s and read each back:
the GDS, the abstract LEF and both netlists clean, and the timing models at
SS, TT and FF within 21 ps of the flat block at every judged port (the reset
ports within 13 ps), so the target ended with ``views: passed`` and ``make
signoff`` exited 0 (``views.rst``, On release-1.0). ``make views-faults``
on these views caught 7 of 7 planted faults.

Open after this run
===================

Nothing that a check fails. Hold at FF keeps 5.0 ps (func) and 3.8 ps
(shift), setup at SS 10.2 ps, and the DRC deck ran on 87 of 432 windows.
The models are too good on output hold (up to 248 ps) and there is no model
of shift mode (``views.rst``).
