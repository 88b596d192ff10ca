===================================================================
hold-cells: where the hold-repair cells go, and how many are needed
===================================================================

Release 1.0.1 routes 73,281 cells, and 13,970 of them are hold-repair cells,
nearly one per flop. This record counts them by the class of the endpoint each
serves, finds the causes, and judges the fixes at global route (run
``hold-trial``) before a full run.

How they are counted
====================

``make hold-cells`` runs ``scripts/hold_cells.tcl`` on the tree-stage,
global-route and final databases, one OpenROAD session each, at FF alone, and
``scripts/hold_cells_table.py`` turns the tables into the summary. A
hold-repair cell is one that a hold repair of the flow put in, known by the
name each repair gives it (``holdN`` from the resizer, ``tree_hold_N``,
``shift_hold_N``, ``route_hold_N`` and ``eco_hold_N`` from the project's own
passes). The script walks down from each cell through further repair cells and
buffers to the first pin that is neither, and classes that endpoint by the
start of its worst hold path in the flow's view (the functional SDC with
``scan_en`` free, as the flow repairs):

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Class
     - Endpoint
   * - scan same leaf
     - a scan input whose launching flop hangs on the same leaf buffer of
       the tree (through its clock gate)
   * - scan across leaves
     - a scan input whose launching flop hangs on another leaf
   * - register same leaf, register across leaves
     - any other register input launched by a register
   * - input port (ingest, time base, ring, scan, other)
     - a path that starts at an input port; the ingest class is the
       register file's write data and enable
   * - macro pin
     - an SRAM input, or a path that an SRAM launches
   * - crossing
     - a register input that this view does not time for hold, so a
       synchronizer's first stage or the ring bridge's held request (the
       view's only hold exceptions are those between the clocks and from the
       reset ports)
   * - logic
     - a cell that drives a gate rather than an endpoint

A stage is known from the name and from whether the cell is already in the
tree-stage database. Slack is taken at global route on the global-route
estimate and on the final database on the flow's extraction
(``6_final.spef``), which in release 1.0.1 read up to 3.5 ps above sign-off.

Release 1.0.1
=============

On the databases of run ``release-1.0.1``
(``make hold-cells RESULTS=... HOLD_NAME=release-1.0.1``)::

    hold-repair cells on the final database: 13970
      tree, resizer                 10930
      tree, shift-mode pass           133
      global route, resizer          2900
      global route, delay cells         7

.. list-table::
   :header-rows: 1
   :widths: 24 10 12 12 14 28

   * - Class
     - Cells
     - Tree stage
     - Global route
     - Endpoints (served)
     - Hold at FF, global route / extracted worst; loss median, 99th percentile, max (ps)
   * - scan across leaves
     - 9,856
     - 7,629
     - 2,227
     - 8,321 (7,621)
     - 18.0 / 7.0; 0.6, 7.3, 20.3
   * - scan same leaf
     - 2,953
     - 2,932
     - 21
     - 4,514 (2,940)
     - 18.1 / 16.6; 0.8, 3.0, 9.6
   * - input port ingest
     - 642
     - 130
     - 512
     - 67 (65)
     - 30.4 / 34.4; -7.7, -0.6, -0.6
   * - macro pin
     - 151
     - 56
     - 95
     - 2,559 (89)
     - 18.0 / 13.8; -0.4, 15.0, 22.3
   * - crossing
     - 133
     - 133
     - 0
     - untimed in this view
     - (shift view, see below)
   * - input port ring
     - 96
     - 96
     - 0
     - 73 (49)
     - 19.1 / 18.5; 0.4, 2.2, 2.2
   * - logic
     - 52
     - 26
     - 26
     - 1,791 (5)
     - 61.9 / 58.8; -0.6, 9.3, 13.9
   * - input port scan
     - 44
     - 31
     - 13
     - 16 (16)
     - 21.7 / 15.9; 3.4, 10.8, 10.8
   * - input port time base
     - 25
     - 14
     - 11
     - 16 (14)
     - 20.6 / 11.8; 8.3, 16.6, 16.6
   * - register across leaves
     - 14
     - 12
     - 2
     - 9,714 (813)
     - 18.1 / 13.9; -0.3, 10.9, 16.0
   * - register same leaf
     - 4
     - 4
     - 0
     - 1,856 (4)
     - 19.1 / 17.4; 1.5, 3.9, 9.7
   * - output port
     - 0
     - 0
     - 0
     - 317 (0)
     - 41.2 / 33.2; 6.6, 17.5, 24.1

The loss is the global-route slack less the extracted slack of each endpoint,
over every endpoint of the class. With the repair cells taken out of the
tree-stage database (``HOLD_STRIP=1``, placement estimate) the endpoints under
a given slack were:

.. list-table::
   :header-rows: 1
   :widths: 28 12 12 12 12 12 12

   * - Class (endpoints)
     - < 0 ps
     - < 6 ps
     - < 10 ps
     - < 12 ps
     - < 18 ps
     - median
   * - scan across leaves (8,321)
     - 878
     - 2,567
     - 4,844
     - 5,878
     - 7,553
     - 8.8
   * - scan same leaf (4,514)
     - 4
     - 16
     - 105
     - 546
     - 2,927
     - 16.0
   * - every class (29,247)
     - 1,057
     - 2,781
     - 5,172
     - 6,661
     - 10,823
     -

Causes
======

Scan links take 12,809 of the 13,970 cells (92%). A scan link is a flop's
output straight into the next flop's scan input, so its hold slack is the
clock-to-output delay less the scan input's hold time, the 8 ps uncertainty
and the skew between the two clock pins. Placement stitched the chains before
the tree, by location only, and two neighbours hung on different leaves in
8,321 of 12,841 links. Across leaves the median slack before repair was
8.8 ps and 878 links were negative, against 16.0 ps and 4 within one leaf.

The margin did the rest. At 18 ps, 7,553 of the links across leaves and
2,927 of those within one leaf were short, and each took about one BUFx2.
Yet routing took little from these links: within one leaf 0.8 ps at the
median and 3.0 ps at the 99th percentile. The 18 ps came from the worst
paths of run ``second-pass`` (13 ps at a ``time_base`` input), and here the
``time_base`` class again lost the most (16.6 ps), with the output ports,
macro pins and long scan links.

The ingest register file's write data needs about 110 ps at FF from the
ports, built from BUFx2 cells of about 10 ps: 642 cells for 67 endpoints.
The 40% buffer budget of the tree stage changed nothing, as the record of
the closure pass found.

Fixes
=====

All of them went into one trial:

* The chains are stitched again once the tree is built
  (``flow/scan_restitch.tcl``, sourced by ``flow/cts.tcl`` before the
  repairs). Each chain keeps its 803 or 804 flops, its ports and its two ends
  on ``core_clk``; the leaves of its stripe are visited south on the west
  half and north on the east half, the ``ring_clk`` leaves at the turn, and
  within a leaf the flops follow their clock gate. Links within one leaf rose
  from 4,514 to 11,330 of 12,841, with 6 lockup latches where a chain changes
  domain. The own scan checks trace the chains and shift through them on the
  final netlist.
* One margin for most endpoints, HOLD_SLACK_MARGIN = 10 ps, from the loss
  within one leaf (0.6 ps at the 90th percentile and 5.3 ps at most between
  the tree stage's estimate and extraction), and larger margins for the
  classes that lost more, as a larger hold uncertainty at their capture clock
  pins in the flow's view only: scan links across leaves +4 ps, the chains'
  first links +6 ps, the SRAM clock pins +14 ps and the ``time_base``
  registers +16 ps. The stage's SDC carries them on to the repair after
  global routing. Sign-off and ``make hold-cells`` read the project's SDC.
* A hold ECO on the routed database with extracted parasitics was tried
  apart, on release 1.0.1's routed database with raised test margins: 63
  delay cells at 62 endpoints, 0 routing violations, but 70 minutes and
  31 GB, since the detailed router worked over the whole block. It is not in
  the flow.
* Delay cells in place of strings: before the resizer's hold repair, one
  HB4xp67 goes before each endpoint more than 30 ps short whose setup slack
  exceeds 150 ps, a round at a time. That is the register file's write data.
* The 40% buffer budget is gone.

Rejected: a chain order over the whole die by leaf (fewer links across
leaves, about 500 against 1,511) would move the chains' ends away from their
ports on the north edge and change every chain's flops; the stripe order
already leaves the links across leaves under the count target.

Trial at global route
=====================

Run ``hold-trial``: the tree and global-route stages of the flow above, on
the placed database of ``release-1.0.1`` (placement is unchanged by these
fixes), at twelve threads::

    scan_restitch: 12857 flops in 16 chains of 803 to 804, 6 lockup latches, 7 repeaters removed
    scan_restitch: links within one leaf 4514 of 12841 before, 11330 after
    cts: hold margin +4 ps at 1511 clock pins
    cts: 132 delay cells ahead of the hold repair
    [INFO RSZ-0032] Inserted 1471 hold buffers.
    shift_hold: 128 delay cells at 35 receivers; 0 still under 20 ps
    ...
    [INFO RSZ-0032] Inserted 265 hold buffers.
    route_hold: 0 delay cells; 0 endpoints still under 10 ps

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - At global route
     - ``release-1.0.1``
     - ``hold-trial``
   * - hold-repair cells
     - 13,970
     - 1,996
   * - tree stage: delay cells, resizer, shift pass
     - 0, 10,930, 133
     - 132, 1,471, 128
   * - global route: resizer, delay cells
     - 2,900, 7
     - 265, 0
   * - setup at SS after the repair (flow, both corners)
     - +9.4 ps
     - +19.2 ps
   * - hold after the repair (flow's view)
     - +18.0 ps
     - +10.0 ps
   * - overflow
     - 0
     - 0
   * - tree stage time, global-route stage time
     - 21 min, 42 min
     - 12 min, 15 min

By class at global route (cells; worst hold at FF in the project's view):
scan across leaves 989 (14.0 ps), ingest 296 (20.9 ps), macro pin 228
(24.2 ps), crossing 128, scan same leaf 96 (10.1 ps), logic 92, ring 68
(10.4 ps), scan port 42 (19.3 ps), time base 37 (32.3 ps), register across
leaves 20 (10.0 ps).

Full run
========

The same build went on through detailed routing (0 violations, 99 minutes,
27.8 GB), fill and the final stage (85 Vt swaps, setup +10.9 ps on the flow's
extraction). ``make hold-cells HOLD_NAME=hold-trial`` counts 1,996
hold-repair cells on the final database, against 13,970 for release 1.0.1.
``signoff run signoff/mdp_slice.toml --only timing`` on it failed::

    figures: setup_slack_ns=-0.007451 hold_slack_ns=0.002318
    SIGNOFF FAIL mdp_slice (not signed off): 7 passed; failed: slack

Setup misses by 7.5 ps at sign-off, and hold is +2.3 ps. Neither path has
been read yet, the rest of sign-off, the own checks and the views were not
run on this build, and no cell area or power figure was taken. That is the
next step, before the release run.
