=====================================================================
release-1.1: hold-repair cells recovered
=====================================================================

One build from an empty folder with ``make signoff SIGNOFF_ARGS=--record``
at twelve threads, started at 15:08 UTC on a clean checkout of ``3454478``.
It was the second trial of the fixes of ``hold_cells.rst`` and ran as a
release build. The commits after it change no input of a flow stage, of the
sign-off configuration or of the own checks: ``811e2ff`` added a hold ECO
stage on the routed database and ``42ae4c2`` took it out again, so the tree
at ``42ae4c2`` equals that of ``3454478``, and the rest are records and
documents. ``signoff run signoff/mdp_slice.toml --release`` then ran on the
same build with an output folder of its own.

Against release 1.0.1 the flow differs from the tree stage on: the chains are
stitched again by leaf after the tree, most endpoints are held to 10 ps of
hold instead of 18 ps and the classes that lose more in routing to larger
margins, one HB4xp67 goes before the ingest register file's write data ahead
of the resizer, the 40% buffer budget is gone, and the Vt ECO aims at 12 ps
of setup. ``hold_cells.rst`` gives the causes and both trials.

Stages
======

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Stage
     - Result
   * - synthesis, floorplan, placement
     - 57,569 cells (51,515 logic), 57,135 placed, as in ``release-1.0.1``
       (no input of these stages changed). 8 minutes.
   * - clock tree
     - chains stitched again (links within one leaf 4,514 to 11,330 of
       12,841, 6 lockup latches, 7 repeaters removed); hold margins by class
       at 1,606 clock pins; 132 delay cells, 1,956 hold buffers, 130 shift
       delay cells; setup +20.2 ps after the repair. 6.5 minutes for the
       tree script.
   * - global route
     - 0 overflow, 747,796 um of global routes; setup -28.2 ps at 1,238
       endpoints and hold -29.7 ps (a link SRAM's write data) before the
       repair, +13.7 ps and +10.0 ps after it, with 295 hold buffers and one
       delay cell. 7 minutes.
   * - detailed route
     - 0 violations, 626,454 um of wire, 797,982 vias. 36 minutes, 28.6 GB
       (28,586,124 kB) at the peak.
   * - final
     - Vt ECO from -0.9 ps to +12.2 ps with 91 swaps in four rounds, none
       undone for hold; 61,844 standard cells, SLVT 8.1%; ``core_clk`` 240
       to 300 ps. 4.5 minutes for the report step.

Sign-off
========

``signoff run signoff/mdp_slice.toml -j 12 --out build/signoff/full
--record``, as ``make signoff`` runs it, 17 minutes::

    figures: ... cell_area_um2=9554.1 wire_length_um=6.2645e+05 power_mw=107.59 period_ns=1.176 setup_slack_ns=0.012207 hold_slack_ns=0.008958 ...
    SIGNOFF PASS mdp_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Setup at SS +12.207 ps (``u_conflation.append_release[48]`` to the enable of
``u_conflation.u_first_gate.u_icg_clone_1``), TT +190.3 ps, FF +265.6 ps;
hold at FF +8.976 ps in func mode (a scan link within one leaf,
``g_wheel[1].u_wheel.g_slot[43].head_inst[1]`` to the scan input of
``g_wheel[1].u_wheel.g_slot[60].head_lap[8]``) and +8.958 ps in shift mode
(``ring_rst_n`` into ``u_ring_bridge.request_seen``), at SS +25.4 ps, at TT
+16.1 ps; shift setup +4.66 ns at SS. Output hold +38.1 ps at FF. VDD drop
1.678% (11.7 mV, estimate), VSS 1.175%; no pin over the slew limit (worst
292.5 ps at SS); clock slew 52.3 ps at TT; port registers within 27.2 ps of
the mean at SS; 0 routing violations, LVS clean, 0 judged DRC markers on 87
of 432 windows (57,492 markers in 19 rules that stock blocks break, not
judged); 107.6 mW at the workload (estimate). The record check wrote 16
figures to ``runs/signoff.csv``.

Own checks
==========

``make own-checks`` after the sign-off: 9 of 9 pass. 16 chains of 803 to 804
flops shifted through on the final netlist, with 2 lockup latches each in
chains 7, 8 and 9 and the odd chains inverted, as in release 1.0.1; 61,844
standard cells, 5,012 SLVT (8.1%), utilization 57.4%; ``core_clk`` 240 to
300 ps at 12,781 register and 23 macro clock pins, skew 60 ps, port
registers at most 30 ps from the mean (flow's extraction); no withdrawn
view; 3 cycles from a due pop to the first egress beat on the RTL and the
final netlist.

Views
=====

``make views`` built every hand-off view in 571 s and read each back
(``views: passed``). The LEF read-back found 464 pins, as in the database;
``scripts/integration_tables.tcl`` on this final database rewrote the pin,
supply and macro tables of ``doc/integration.rst`` unchanged from release
1.0.1's, so the pins, straps and macros stand where they stood. (Release
1.0.1's LEF file was no longer at hand, so the two LEF files were not
compared line by line.) Model slack
less flat slack at the most optimistic and the most pessimistic port of each
mode and corner (ps), with the bounds of +10 and -40 ps:

.. list-table::
   :header-rows: 1
   :widths: 10 10 40 40

   * - Mode
     - Corner
     - Most optimistic
     - Most pessimistic
   * - func
     - SS
     - +3.30 (``ring_out_data[9]``, output setup)
     - -32.04 (``scan_in[6]``, input hold)
   * - func
     - TT
     - +0.61 (``ring_out_data[7]``, output setup)
     - -19.79 (``egress_ready``, input hold)
   * - func
     - FF
     - +0.81 (``ring_out_valid``, output hold)
     - -14.08 (``scan_in[6]``, input hold)
   * - shift
     - SS
     - +3.30 (``ring_out_data[9]``, output setup)
     - -32.04 (``scan_in[6]``, input hold)
   * - shift
     - TT
     - +0.61 (``ring_out_data[7]``, output setup)
     - -19.79 (``egress_ready``, input hold)
   * - shift
     - FF
     - +0.81 (``ring_out_valid``, output hold)
     - -14.08 (``scan_in[6]``, input hold)

Hold inside the block at FF, ports left out, the same in both modes:
8.98 ps on ``core_clk`` (the scan link of the sign-off's worst func path) and
14.59 ps on ``ring_clk`` (``u_ring_reset_sync.stage1`` to ``stage2``), moving
by at most 0.001 ps over the sweep of the clock pins' drive. No point is
below zero. At FF the early models give every input a positive hold slack:
the least is +1.20 ps at ``scan_in[0]`` (flat +9.32 ps), and ``time_base[13]``
has +24.38 ps (flat +34.81 ps), where release 1.0.1's early model gave it
-1.35 ps. The pessimism of inputs without capacitance remains.

Release bars
============

``signoff run signoff/mdp_slice.toml --release -j 8 --out
build/signoff/release`` on the same build, after ``make views``, about 20
minutes::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS mdp_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The record check compared 18 figures against the ``runs/signoff.csv`` that
this run had written. The lock check did not apply in the build's checkout,
which has no locked copy of the testbench beside it; ``signoff lock`` in the
project's working checkout, whose ``tb/`` is the same, passed::

    pass files: 0 of 3 locked files are missing or changed
    pass pending: 0 pending rows are not on the locked list
    LOCK PASS

Release 1.1 against release 1.0.1
=================================

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure (sign-off unless named)
     - ``release-1.0.1``
     - ``release-1.1``
   * - hold-repair cells on the final database (``make hold-cells``)
     - 13,970
     - 2,514
   * - routed standard cells
     - 73,281
     - 61,844
   * - ``cell_area_um2``
     - 10,382
     - 9,554.1
   * - ``power_mw`` at the workload (estimate)
     - 107.634
     - 107.589
   * - setup at SS
     - +10.174 ps
     - +12.207 ps
   * - hold at FF, func and shift
     - +4.951 ps, +3.810 ps
     - +8.976 ps, +8.958 ps
   * - hold inside the block at FF, both modes (``make views``)
     - 6.96 ps
     - 8.98 ps
   * - wire length
     - 581,882 um
     - 626,454 um
   * - SLVT share (own check)
     - 7.0% (5,148)
     - 8.1% (5,012)
   * - ``core_clk`` insertion and skew (own check)
     - 240 to 298 ps, 57 ps
     - 240 to 300 ps, 60 ps
   * - VDD drop (estimate)
     - 1.680%
     - 1.678%

By stage, on the final databases (``make hold-cells``, the same script for
both):

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Stage
     - ``release-1.0.1``
     - ``release-1.1``
   * - tree: delay cells ahead of the resizer
     - 0
     - 132
   * - tree: resizer
     - 10,930
     - 1,956
   * - tree: shift-mode pass
     - 133
     - 130
   * - global route: resizer
     - 2,900
     - 295
   * - global route: delay cells
     - 7
     - 1

By class (cells; worst hold at FF after extraction in the flow's view, ps):

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Class
     - ``release-1.0.1``
     - ``release-1.1``
     - ``release-1.1`` worst
   * - scan across leaves
     - 9,856
     - 1,409
     - 12.3
   * - scan same leaf
     - 2,953
     - 105
     - 9.0
   * - input port ingest
     - 642
     - 320
     - 28.9
   * - macro pin
     - 151
     - 245
     - 15.9
   * - crossing (shift-mode pass)
     - 133
     - 130
     - untimed in this view
   * - logic
     - 52
     - 107
     - 59.0
   * - input port ring
     - 96
     - 69
     - 11.0
   * - input port scan
     - 44
     - 44
     - 16.3
   * - input port time base
     - 25
     - 36
     - 29.8
   * - register across leaves
     - 14
     - 49
     - 13.2
   * - register same leaf
     - 4
     - 0
     - 14.6

The cells fell to 18% of release 1.0.1's. Cell area fell by 828 um2 (8.0%),
while power at the workload fell by 0.045 mW only: the hold buffers on scan
links switch only when the flop before them does, and the chains stitched by
leaf took 44,572 um more wire (7.7%), which the record did not split by net.
SLVT rose from 7.0% to 8.1% of the cells, since the count fell while the Vt
ECO swapped 91 cells where release 1.0.1's swapped 41.

Open after this run
===================

Nothing that a check fails. Hold at FF keeps 9.0 ps at the worst port and
inside the block, and setup at SS 12.2 ps. The port registers reach 30 ps
from the mean arrival on the flow's extraction (the limit; 27.2 ps at SS in
sign-off). The DRC deck ran on 87 of 432 windows. The early models are
pessimistic by up to 32.0 ps on input hold. The slow and fast SPEF are one
extraction. The routed hold ECO is not in the flow (``hold_cells.rst``).
