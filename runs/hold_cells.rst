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

Setup misses by 7.5 ps at sign-off, and hold is +2.3 ps. The paths were not
read: the build folder of this run was lost before they were, so no cell
area or power figure was taken either.

Why the flow saw +10.9 ps where sign-off saw -7.5 ps
====================================================

The tree stage gave the capture clock pins of four classes a larger hold
uncertainty with ``set_clock_uncertainty -hold VALUE PINS`` alone. In
OpenSTA a clock uncertainty set on a pin replaces the clock's own at that
pin, for both checks, so these pins lost the SDC's 35 ps of setup
uncertainty. A two-register case in ``sta`` (3.1.0) on the platform's
``DFFHQNx1_ASAP7_75t_R`` at TT, period 1 ns, shows it:

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Uncertainty at the capture register's clock pin
     - Setup slack
     - Hold slack
   * - the SDC's alone (setup 35 ps, hold 8 ps on the clock)
     - 899.87 ps
     - 26.73 ps
   * - pin hold 12 ps added
     - 934.87 ps
     - 22.73 ps
   * - pin hold 12 ps and pin setup 35 ps
     - 899.87 ps
     - 22.73 ps

So the tree stage, the repair after global routing and the Vt ECO of run
``hold-trial`` timed setup with no uncertainty at about 1,560 clock pins (the scan
links across leaves, the chains' first flops, the SRAMs and the ``time_base``
registers), and every functional path into those registers read 35 ps better
than sign-off reads it. The Vt ECO stopped at +10.9 ps on that view, and
sign-off found -7.5 ps on paths the ECO had not seen as short.

Second trial: ``release-1.1``
=============================

Changes against ``hold-trial``, all in the tree stage and the final stage:

* The pins of the larger classes get the SDC's setup uncertainty (35 ps) as
  well as their hold uncertainty. The tree stage reads both from the
  functional SDC and stops if they differ from its own figures; with the
  setup uncertainty edited to 40 ps in a copy of the SDC, that test stopped
  with its error.
* Links across leaves are held to 18 ps, scan and functional alike (+8 ps
  over HOLD_SLACK_MARGIN, was +4 ps for scan links only). Release 1.0.1's
  worst scan link across leaves went from 18.0 ps at global route to 7.0 ps
  extracted, 11.0 ps lost, and functional links across leaves lost 10.9 ps at
  the 99th percentile. The functional ones are the register-to-register hold
  paths under 18 ps on the placement estimate whose registers hang on
  different leaves: 54 clock pins. A pin in two classes takes the larger
  margin.
* The Vt ECO's setup margin is 12 ps (was 10 ps). It stops as soon as the
  worst path reaches the margin, and release 1.0.1's +10.174 ps came from
  10 ps; release 1.1 must not fall below that figure.

Run ``release-1.1``: ``make signoff SIGNOFF_ARGS=--record`` on a clean
checkout of ``3454478`` in an empty build folder, twelve threads, run as the
release build (``release_1_1.rst``). Synthesis and placement repeat release
1.0.1's. The tree stage::

    scan_restitch: links within one leaf 4514 of 12841 before, 11330 after
    cts: hold margin +8 ps for scan links across leaves, 1511 clock pins
    cts: hold margin +8 ps for register links across leaves, 54 clock pins
    cts: hold margin +6 ps for chain heads, 16 clock pins
    cts: hold margin +14 ps for SRAM clock pins, 23 clock pins
    cts: hold margin +16 ps for time_base registers, 16 clock pins
    cts: 132 delay cells ahead of the hold repair
    [INFO RSZ-0032] Inserted 1956 hold buffers.
    shift_hold: 130 delay cells at 35 receivers; 0 still under 20 ps

Global route::

    [INFO RSZ-0032] Inserted 295 hold buffers.
    route_hold: before
    worst slack min 9.97
    worst slack max 13.72
    route_hold: 1 delay cells; 0 endpoints still under 10 ps

Total overflow 0 on every layer, 747,796 um of global routes.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - At global route
     - ``release-1.0.1``
     - ``hold-trial``
     - ``release-1.1``
   * - hold-repair cells
     - 13,970
     - 1,996
     - 2,514
   * - tree stage: delay cells, resizer, shift pass
     - 0, 10,930, 133
     - 132, 1,471, 128
     - 132, 1,956, 130
   * - global route: resizer, delay cells
     - 2,900, 7
     - 265, 0
     - 295, 1
   * - setup at SS after the repair (flow, both corners)
     - +9.4 ps
     - +19.2 ps (35 ps too high at about 1,560 pins)
     - +13.7 ps
   * - hold after the repair (flow's view)
     - +18.0 ps
     - +10.0 ps
     - +10.0 ps
   * - overflow
     - 0
     - 0
     - 0

By class at global route (cells; worst hold at FF in the project's view, by
``scripts/hold_cells.tcl`` on the tree-stage and global-route databases):
scan across leaves 1,409 (18.0 ps), ingest 320 (29.5 ps), macro pin 245
(24.1 ps), crossing 130, logic 107, scan same leaf 105 (10.0 ps), ring 69
(10.4 ps), register across leaves 49 (12.6 ps), scan port 44 (25.2 ps),
time base 36 (29.2 ps), register same leaf 0 (15.1 ps), output port 0
(40.8 ps).

Two classes still sat near 10 ps at global route: the 11,330 scan links
within one leaf, and functional links across leaves that were above 18 ps on
the placement estimate and fell on the global routes (worst 12.6 ps). From
release 1.0.1's losses between global route and extraction (within one leaf
3.0 ps at the 99th percentile and 9.6 ps at most; functional across leaves
10.9 and 16.0 ps) a few of them could have ended under the 5 ps that the
block owes a top, so the build went on.

After routing
=============

``make hold-cells HOLD_NAME=release-1.1`` on the final database::

    hold-repair cells on the final database: 2514
      tree, delay cells               132
      tree, resizer                  1956
      tree, shift-mode pass           130
      global route, resizer           295
      global route, delay cells         1

    class                    endpoints served | global route worst median | extracted worst median | loss median   p99   max
    scan across leaves            1505   1115 |         18.0   26.0 |            12.3   26.1 |        -0.2   6.5  13.5
    scan same leaf               11330    106 |         10.0   20.4 |             9.0   20.1 |         0.2   2.4  13.8
    register across leaves        9707    548 |         12.6  149.0 |            13.2  148.1 |         0.6  15.1  20.1
    macro pin                     2559    107 |         24.1  170.6 |            15.9  172.0 |        -0.2  17.6  27.7
    output port                    317      0 |         40.8   61.0 |            31.2   54.4 |         5.6  15.6  24.2

Routing took little from the endpoints near the margin: the worst scan link
within one leaf went from 10.0 ps to 9.0 ps, and the links across leaves
from 18.0 ps to 12.3 ps. The larger losses of the table's last columns fell
on endpoints with slack to spare. Sign-off read the same 9.0 ps at the same
scan link (func, FF), and 9.0 ps in shift mode at ``ring_rst_n`` into the
ring bridge, a path that the flow's repairs do not time; release 1.0.1 had
3.8 ps there. ``release_1_1.rst`` gives the sign-off, the views and the
table against release 1.0.1.

Hold ECO on the routed database
===============================

A hold ECO stage was written and tried on this run's routed database
(``flow/hold_eco.tcl`` at ``811e2ff``): extraction in a session of its own,
the functional SDC with ``scan_en`` free at both corners, one BUFx2 or
HB4xp67 before each endpoint under 9 ps (5 ps for a top plus the 3.5 ps by
which the flow's extraction had read above sign-off), every other cell
locked through ``detailed_placement``, wires taken up only on the nets whose
pins changed, incremental global route and detailed route. On the
global-route database, without detailed routing and at a test margin of
12 ps, it put in 93 cells and moved none of the 64,306 cells already placed.
On the routed database it found two endpoints under 9 ps, both at 9.0 ps::

    hold_eco: 2 endpoints under 9 ps, 2 to take a cell, 0 left
    hold_eco: 2 cells, wires of 2 nets taken up

The detailed router then began its first pass over the whole die (28 GB
after five minutes) and was stopped after eight. It is not in the flow:
release 1.1 meets its hold targets without it, and for two endpoints it
would cost a pass of the router over the block. A change that leaves many
endpoints under the margin would make it worth its time; the router's work
over the whole die is the step to shorten first.
