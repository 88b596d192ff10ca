==================================================================
closure-pass: every violation class at its cause, to sign-off
==================================================================

One build, at twelve threads throughout, in an empty build folder:

* ``make signoff SIGNOFF_ARGS=--record`` on a clean checkout of commit
  ``1dcb609`` ran synthesis, floorplan, placement and the clock tree, and
  was stopped in the global-route stage (see ``closure_hold.rst`` for why).
* The checkout was moved to commit ``066001b`` (a hold pass at the end of
  the global-route stage) and then to ``fb129e2`` (the final stage's ECO on
  the stage's own constraints), and the same command resumed. The content
  stamps of synthesis to the clock tree matched, since neither commit
  touches their inputs, so those stages were not run again; global route,
  detailed route, the final stage, the whole sign-off, the project's own
  checks and the hand-off views ran at ``fb129e2``. A clean build of
  ``fb129e2`` would run the same stages from the same inputs.

The changes against ``second-pass`` (commit ``0d41ac5``), each with its
class record:

.. list-table::
   :header-rows: 1
   :widths: 16 22 62

   * - Class
     - Record
     - Change
   * - DRC
     - ``closure_drc.rst``
     - V8 arrays of the M8 straps kept to ten columns, in step with the rail
       stacks' cuts
   * - IR drop
     - ``closure_ir.rst``
     - M8 straps every 2.16 um a net (5.4 um before)
   * - slew
     - ``closure_slew.rst``
     - design repair after the clock-gate copies, slew and capacitance
       margins of 25% and 20%
   * - setup
     - ``closure_setup.rst``
     - setup margin 20 ps in the repairs; Vt-swap ECO in the final stage as
       plain master swaps
   * - hold
     - ``closure_hold.rst``
     - reset ports in the flow's shift-mode hold view; hold margin 18 ps;
       delay cells after the global-route repair

Stages
======

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Stage
     - Result
   * - synthesis, floorplan
     - 57,569 cells (51,515 logic cells without buffers and ties), as in
       ``second-pass``. Outline unchanged (die 231.822 x 178.740 um). The M8
       straps stand every 2.16 um a net, 81 of each net.
   * - placement
     - 57,135 standard cells and 2,440 taps, 8,817.0 um2 of cells, 55.5%
       utilization, SLVT 6.1%, setup WNS +1.2 ps at SS with ideal clocks,
       as in ``second-pass``.
   * - clock tree
     - 1,058 gate copies, 1,791 clock gates. Design repair after the copies
       put 299 buffers in 122 nets (65 slew, 81 fanout and 2 capacitance
       violations). Setup repair at the 20 ps margin ended at +14.1 ps
       (2,334 endpoints under it before). Hold repair at the 18 ps margin
       put 10,930 buffers and stopped at -49.1 ps at the ingest register
       file's data pins. The shift-mode pass put 133 delay cells at 35
       receivers. ``core_clk`` 269.0 to 321.2 ps, skew 52.3 ps (placement
       estimate). Setup +13.2 ps, hold -51.0 ps after legalization.
       23 minutes.
   * - global route
     - 0 overflow, 20.85% of the resources used (M2 to M4 at 34 to 36%, M5
       10.2%, M6 7.5%, M7 0.4%), 700,688 um of wire. Repair: 15 buffers in
       8 nets for 8 slew violations; 50 of 1,004 setup endpoints under the
       margin repaired (606 cells resized), setup +20.2 ps; 2,769 hold
       buffers, hold +18.0 ps; then 7 delay cells from ``flow/route_hold.tcl``
       at endpoints at 17.2 ps. 43 minutes (a first start of the stage at
       ``1dcb609`` was stopped after 20 minutes).
   * - detailed route
     - 0 violations after eight passes (26,821, 4,039, 2,985, 78, 5, 5, 8,
       0), 581,101 um of wire and 799,846 vias. 1 hour 34 minutes, 29.3 GB
       at the peak.
   * - final
     - The ECO's extraction read setup +4.1 ps and hold +8.0 ps; 31 Vt swaps
       took setup to +15.2 ps, hold unchanged. 73,148 standard cells (without taps and fill), 10,372.9 um2 of cells, 59.5% utilization, SLVT 7.2% (5,239 cells). ``core_clk``
       insertion 239.3 to 296.7 ps, skew 57.4 ps, port registers within
       28.8 ps of the mean (``6_clocks.log``); ``ring_clk`` 82.2 to 96.2 ps.
       GDS merged. 9 minutes.

Pictures
========

Congestion map of the global route (red is 80 to 100% of a tile's tracks in
use):

.. image:: closure_pass_congestion.png

Routed layout (supply nets hidden):

.. image:: closure_pass_layout.png

As in ``second-pass``, the busiest tiles lie just south of the north bank
row, between about x = 125 and 155 um, where the capture slices take the
read buses of the banks, and in the middle of the logic band. No tile
overflows.

Worst paths
===========

From the sign-off's timing, extracted parasitics, 5% OCV, typical-only
SRAM views (estimates where a path touches a macro). Shift mode at each
corner has the same hold figures as func, because the worst hold path of
each is the same path, except at FF.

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
     - +15.2 ps, ``u_conflation.append_release[32]`` to the enable of
       ``u_conflation.u_first_gate.u_icg_clone_1``
   * - func
     - TT, FF
     - setup
     - +184.0 ps (TT), +259.6 ps (FF), ``egress_ready`` to the enable of
       ``u_egress.u_out_gate.u_icg_clone_5``
   * - func
     - SS
     - hold
     - +24.4 ps, ``u_ingest_buffer.write_pointer[5]`` to a wheel slot
       register's scan input
   * - func
     - TT
     - hold
     - +17.0 ps, ``scan_in[3]`` to a wheel slot register's scan input
   * - func
     - FF
     - hold
     - +4.9 ps, ``time_base[11]`` to ``now[11]``
   * - func
     - SS, TT, FF
     - output setup, output hold
     - +150.4 ps (SS, ``egress_valid``), +38.9 ps (FF, ``egress_data[71]``)
   * - shift
     - SS, TT, FF
     - setup
     - +4.51 ns (SS), ``scan_lockup_9_4`` to a ring node register's scan
       input
   * - shift
     - SS, TT
     - hold
     - +24.4 ps (SS), +17.0 ps (TT), as func
   * - shift
     - FF
     - hold
     - +4.0 ps, ``ring_rst_n`` to ``u_ring_bridge.request_seen``


Sign-off
========

``signoff run signoff/mdp_slice.toml -j 12 --out build/signoff/full
--record`` on the final stage of ``c824803``, both modes, SS, TT and FF,
27 minutes::

    SIGNOFF PASS mdp_slice: 28 passed; not applicable: frozen, antenna, rebuilt,
    levels, faults, record

``runs/signoff.csv`` holds the figures that this run wrote. The first final
stage of the run (at ``fb129e2``, the same swaps) gave the same timing, IR,
power and slew figures, and failed routing, drc and lvs only on the patch
shapes that its extraction had dropped (``closure_drc.rst``).

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Check
     - Lines
   * - slack
     - ``setup/func/SS: 0.015232 ns``, ``hold/func/FF: 0.004944 ns``,
       ``hold/shift/FF: 0.004015 ns``; 36 of 36 items pass
   * - electrical
     - ``slew/func/SS: 0 pins over; worst _97278_/A1 0.2901 ns (at most
       0.32)``
   * - ir
     - ``drop/VDD: 1.68 % (at most 2.5), 11.8 mV at
       u_ingest_buffer.u_buffer.u_macro (5.26, 65.76)``; ``drop/VSS: 1.1764
       %`` (estimates)
   * - drc
     - 0 judged markers; 53,915 markers in 19 rules that stock blocks break
       too, not judged; 87 of 432 windows
   * - routing, lvs
     - 0 violations, 0 shorts, 0 of 74,348 signal nets open; 0 wires of the
       database missing from the GDS
   * - power
     - 107.6 mW at the workload, 94.7 mW of it in the macros (estimate)

Own checks and views
====================

``make own-checks`` after the sign-off, on the same build: 8 of 9 pass.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Own check
     - Result
   * - scan shift
     - passes, 16 chains of 803 to 804 flops shifted through
   * - four-state outputs, latency (RTL)
     - pass; release tick to header 6 cycles, pop to header 3 cycles, depth
       read 1 cycle over 16 of 16 banks
   * - final cells
     - passes, 73,148 standard cells, 5,239 SLVT (7.2%), utilization 59.5%
   * - floorplan, scan and memory views
     - **fails**: ``check_floorplan: FAIL 46 M5 shapes of the power grid lie
       off the macros`` (``closure_ir.rst`` gives the cause)
   * - clock figures
     - passes, ``core_clk`` 239 to 297 ps, skew 57 ps; port registers within
       29 ps of the mean
   * - withdrawn view
     - passes, no ``fakeram_256x128`` in the netlist, the floorplan and
       final databases or the GDS; 16 depth banks in each, 17 placements of
       ``fakeram_256x64`` in the GDS
   * - latency on the RTL and on the final netlist
     - pass, due pop to first egress beat at most 3 cycles in 8 of 8
       snapshots, one depth read over 16 of 16 banks

``make views`` then built every hand-off view. The GDS, the abstract LEF and
both netlists read back clean; the timing models at SS, TT and FF fail their
read-back at the two reset ports, whose setup they give 100 to 180 ps too
well (``views.rst``), so the target ends with ``views: FAIL`` and ``make
signoff`` exits non-zero after its checks.

Open after this run
===================

* The floorplan check's M5 item above. Commit ``e5d4c8e``, after this run,
  moves the M8 straps 0.54 um clear of the macro edges; its floorplan and
  placement pass the check, but its layout has not been routed or signed
  off.
* The comment in ``flow/cts.tcl`` that gives the 20% buffer budget as the
  reason for the 40% setting is wrong (``closure_hold.rst``); it was left as
  run, so that the flow files stay those of this run.
* The timing models' read-back at the reset ports (``views.rst``).
* Hold at FF keeps 4.9 ps (func) and 4.0 ps (shift), and the DRC deck ran on
  87 of 432 windows.
