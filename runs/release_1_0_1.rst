=====================================================================
release-1.0.1: the release build of the views of both modes
=====================================================================

One build from an empty folder with ``make signoff SIGNOFF_ARGS=--record``
at twelve threads, started at 02:08 UTC on a clean checkout of ``33eec59``.
While detailed routing ran, the checkout was moved forward to ``8f2a5e5``,
the release commit, before any step that reads the files that changed: the
commits between the two change the view builders and read-backs
(``scripts/views/``) and documents, none of them an input of a flow stage,
of the sign-off configuration or of the own checks. So every stage ran on
the same inputs as at ``8f2a5e5``, and the sign-off (04:52 to 05:20 UTC), the
own checks and ``make views`` ran at ``8f2a5e5``. ``signoff run
signoff/mdp_slice.toml --release`` then ran on the same build with an output
folder of its own.

The flow is that of ``adda464`` (release 1.0), and every figure equals run
``release-1.0``'s: the final report's slack (setup -2.26 ps before the ECO,
hold +6.96 ps), the ECO's 41 swaps in two rounds, 73,281 cells, 581,882 um
of wire and 799,649 vias, and every figure of the sign-off's report except
the RTL simulation's time (9.7 s against 13.7 s). The GDS files differ in
their checksum only.

Stages
======

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Stage
     - Result
   * - synthesis, floorplan
     - 57,569 cells (51,515 logic), as in ``release-1.0``. 4 minutes.
   * - placement
     - as in ``release-1.0``. 8 minutes.
   * - clock tree
     - as in ``release-1.0``. 23 minutes.
   * - global route
     - as in ``release-1.0``: 0 overflow, setup +9.4 ps, 2,900 hold buffers
       and 7 delay cells. 44 minutes.
   * - detailed route
     - 0 violations, 581,882 um of wire, 799,649 vias. 1 hour 14 minutes,
       29.0 GB (29,022,392 kB) at the peak.
   * - final
     - ECO from -2.3 ps to +10.2 ps with 41 Vt swaps, 73,281 cells, SLVT
       7.0%; ``core_clk`` 240.4 to 297.9 ps. 9 minutes.

Sign-off
========

``signoff run signoff/mdp_slice.toml -j 12 --out build/signoff/full
--record``, as ``make signoff`` runs it, 28 minutes::

    SIGNOFF PASS mdp_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup at SS +10.174 ps, TT +191.4 ps, FF +266.9 ps; hold at FF +4.951 ps
(func) and +3.810 ps (shift), at SS +31.0 ps, at TT +17.8 ps; shift setup
+4.52 ns at SS; VDD drop 1.680% (11.8 mV, estimate), no pin over the slew
limit, 0 judged DRC markers on 87 of 432 windows, 0 routing violations,
LVS clean, 107.6 mW at the workload (estimate). The worst paths are those
of ``release_1_0.rst``. The record check wrote the same 16 figures to
``runs/signoff.csv`` as ``release-1.0`` had, so the file is unchanged.

Own checks
==========

``make own-checks`` after the sign-off: 9 of 9 pass, with the lines of
``release-1.0`` (16 chains of 803 to 804 flops, 73,281 cells and 7.0% SLVT,
clock 240 to 298 ps, no withdrawn view, 3 cycles from a due pop to the
first egress beat on the RTL and on the final netlist).

Views
=====

``make views`` at ``8f2a5e5`` built every hand-off view in 1,024 s and read
each back, and the target ended with ``views: passed``: the GDS, the
abstract LEF and both netlists as in ``release-1.0``, and the late and early
timing models of func and shift mode at SS, TT and FF. The models' figures
equal those of run ``views-both-modes`` (``views.rst``), which had the same
scripts on release-1.0's database. Model slack less flat slack at the most
optimistic and the most pessimistic port of each mode and corner (ps), with
the bounds of +10 and -40 ps:

.. list-table::
   :header-rows: 1
   :widths: 10 10 40 40

   * - Mode
     - Corner
     - Most optimistic
     - Most pessimistic
   * - func
     - SS
     - +3.33 (``ring_out_data[30]``, output setup)
     - -30.50 (``egress_ready``, input hold)
   * - func
     - TT
     - +0.64 (``ring_out_data[6]``, output setup)
     - -19.95 (``time_base[13]``, input hold)
   * - func
     - FF
     - +0.79 (``ring_out_data[31]``, output hold)
     - -14.61 (``time_base[13]``, input hold)
   * - shift
     - SS
     - +3.34 (``ring_out_data[0]``, output setup)
     - -30.50 (``egress_ready``, input hold)
   * - shift
     - TT
     - +0.64 (``ring_out_data[6]``, output setup)
     - -19.95 (``time_base[13]``, input hold)
   * - shift
     - FF
     - +0.79 (``ring_out_data[31]``, output hold)
     - -14.61 (``time_base[13]``, input hold)

Hold inside the block at FF, ports left out, the same in both modes:
6.96 ps on ``core_clk`` (``u_depth_store.g_capture[1].slice_data[66]`` to
the scan input of ``u_depth_store.g_capture[2].slice_data[62]``) and
17.36 ps on ``ring_clk``, moving by at most 0.001 ps over the sweep of the
clock pins' drive (BUFx12f_ASAP7_75t_SL with 5 and 60 ps at its input, and
5 to 60 ps of transition at the pins). No point is below zero.

The generated tables of ``doc/integration.rst`` (ports of both modes, model
read-back, internal hold) came out as committed, and
``scripts/integration_tables.tcl`` on this final database rewrote the pin,
supply and macro tables unchanged. ``make views-faults`` on these views
caught 9 of 9 planted faults, the model faults at 317 to 832 ports and
21.7 to 297.3 ps beyond the bound (``views.rst``).

Release bars
============

``signoff run signoff/mdp_slice.toml --release -j 11 --out
build/signoff/release`` on the same build, beside ``make views``, 27
minutes::

    SIGNOFF PASS mdp_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The record check compared 18 figures against ``runs/signoff.csv``
(``record: 18 of 18 items passed``).

Open after this run
===================

Nothing that a check fails. Hold at FF keeps 5.0 ps (func) and 3.8 ps
(shift) at the ports and 7.0 ps inside the block, setup at SS 10.2 ps, and
the DRC deck ran on 87 of 432 windows. The early models are pessimistic by
up to 30.5 ps on input hold, and at FF give ``time_base[13]`` a hold miss of
1.35 ps that the block does not have. The slow and fast SPEF are one
extraction.
