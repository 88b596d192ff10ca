=================================================
history: from the first placement to release 1.2
=================================================

The runs below took the slice from its first full-size placement to a routed
layout that misses four sign-off checks. Each run has its own record in this
folder. This one keeps them in order with what each decided, and gives the
two builds of ``second-pass`` and the figures before and after them. The
sections after them follow closure and the builds of releases 1.0 and 1.0.1.

Runs in order
=============

.. list-table::
   :header-rows: 1
   :widths: 18 12 36 34

   * - Run
     - Commit
     - Result
     - What followed
   * - ``place-w64-q32``
     - not recorded
     - detailed placement, setup -68.0 ps at the last-publish SRAM's address
       behind the 32-entry append queue
     - the queue grown to 88 entries for the worst burst, and a setup repair
       after resizing
   * - ``wheel-slots``
     - not recorded
     - at 32 slots the floorplan fails (the north row leaves 2.54 um for the
       link SRAM channels); at 64 slots 55,876 placed cells
     - ``WHEEL_SLOTS`` stays at the planned 64
   * - ``place-w64``
     - not recorded
     - +9.1 ps with ideal clocks, 55,876 cells
     - the ring node fixes
   * - ``place-ring-fix``
     - ``53686ce``
     - +4.4 ps, 55,112 cells
     - RTL freeze at ``53686ce`` (``rtl_freeze.rst``)
   * - ``bench-mutants``
     - ``53686ce``
     - twelve bench runs pass, coverage 98.8%, mutants 29 of 30 and 18 of 20
     - three survivors kept with their reasons
   * - ``cts-trial-stock``
     - not recorded
     - stock tree: insertion 452 to 642 ps, skew 189 ps
     - the designed tree, the SDC read again after the tree, repair at SS
       and FF
   * - ``cts-designed``
     - not recorded
     - insertion 340.5 to 470.4 ps, skew 129.9 ps; detailed routing stops,
       the macros' M4 pins 30 to 36 nm off the tracks
     - every macro on a row that puts its pins on the tracks (``e419cbc``)
   * - ``gatesim-synth``
     - ``e419cbc``
     - the bench fails on the synthesized netlist from random starts, then
       passes 12 of 12 after two bench fixes for power-up
     - the bench judges no transfer before each reset is first sampled high
   * - ``cts-gates``
     - ``e419cbc``
     - trials e1 to e9; with gates cloned to their registers, insertion 260.2
       to 311.8 ps and skew 51.6 ps
     - the committed tree (``be05b1e``)
   * - ``route-first``
     - ``f9773ff``
     - GDS and the full sign-off, ``SIGNOFF OPEN`` with 22 checks passing
     - the supply grid rebuilt, gates sized by load, a fanout limit, delay
       cells for shift-mode hold (``0d41ac5``)
   * - ``second-pass``
     - ``0d41ac5``, ``8b14119``
     - a clean run, ``SIGNOFF FAIL`` with 24 checks passing; an ECO run on
       its routed database
     - the ECO taken out of the final stage; four pending rows

Both builds of second-pass
==========================

The clean run was ``make signoff SIGNOFF_ARGS=--record`` on a clean checkout
of commit ``0d41ac5`` in an empty build folder: every stage from synthesis to
GDS, then the whole sign-off in both modes at SS, TT and FF and the own
checks. Its verdict::

    SIGNOFF FAIL mdp_slice (not signed off): 24 passed; failed: drc,
    electrical; open: ir, slack; not applicable: frozen, antenna, rebuilt,
    levels, faults, record

drc and electrical count as failed because their rows had been taken out of
``signoff/pending`` ahead of the run, in the expectation that the grid and
repair fixes would clear them. Their misses are rows now. The make process
was stopped while the own checks ran after the sign-off, and ``make
own-checks`` then ran them on the same build: 6 of 6 pass.

For the ECO run, commit ``8b14119`` added a setup ECO by Vt swaps to the final
stage (``flow/eco_vt.tcl``). A clean checkout of it took a copy of the clean
run's build folder once detailed routing had ended, ``make final`` rebuilt
the final stage alone (the content stamps of every earlier stage matched),
and ``make signoff`` ran on it at commit ``4b4fd03``, whose pending list names
the clean run's misses. A first start at commit ``6c0b0e9`` was stopped
part-way and gave no verdict. The 39 swaps met setup in every mode and corner
(+11.0 ps at SS in func), but the sign-off found the database damaged::

    fail opens: 121 of 67217 nets open: u_conflation.g_queue[50].u_entry_gate.enable
    (_98256_/Y on M1 at 195.372 67.718 um does not reach
    u_conflation.g_queue[50].u_entry_gate.u_icg/ENA), ...

    SIGNOFF FAIL mdp_slice (not signed off): 21 passed; failed: routing,
    lvs, parasitics; open: ir, drc, slack, electrical; not applicable:
    frozen, antenna, rebuilt, levels, faults, record

The 121 open nets are those of the swapped cells. Each swap marks its nets
dirty for the incremental global router that the ECO starts, the router
dropped their detailed wiring, and nothing routed them again. The routing
check also found 8,700 rule violations. The final stage therefore runs
without the ECO again, and the figures in the README are the clean run's.
The ECO needs a detailed route of the touched nets after the incremental
global route, and a check of the whole database after it, before it goes
back into the flow.

Before and after
================

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Figure
     - ``route-first``
     - ``second-pass``, clean run
     - ``second-pass``, ECO run
   * - func setup at SS
     - -42.2 ps, 226 endpoints
     - -17.6 ps, 35 endpoints
     - +11.0 ps
   * - func hold at FF
     - +0.2 ps
     - -3.1 ps, 4 endpoints
     - as the clean run
   * - shift hold, worst corner
     - -127 ps at SS, 35 endpoints
     - -45.3 ps at FF, 6 endpoints
     - as the clean run
   * - data slew over 320 ps at SS
     - 30 pins, worst 327.8 ps
     - 91 pins, worst 393.1 ps
     - 86 pins
   * - clock slew at TT
     - 60.8 ps (limit 60)
     - 51.2 ps
     - not read
   * - static IR drop, VDD and VSS (estimates)
     - 28.3% and 11.5%
     - 2.94% and 2.20%
     - 2.94% on VDD
   * - DRC markers judged
     - 7,752 (V6 and V8 spacing)
     - 1,719 (V8 spacing)
     - further markers (M2 and M3 corner spacing, V1 enclosure)
   * - supply shorts
     - 2
     - 0
     - not read
   * - routing check
     - 0 violations, 1 short
     - 0 violations, 0 open nets
     - 8,700 violations, 121 open nets
   * - ``core_clk`` insertion, skew (extracted)
     - 228.1 to 283.7 ps, 55.6 ps
     - 240.5 to 297.9 ps, 57.4 ps
     - 240.4 to 297.8 ps (flow's view)
   * - SLVT share
     - 7.4%
     - 7.2%
     - 7.3%
   * - standard cells, routed
     - 63,141
     - 66,015
     - 66,015
   * - sign-off checks passing
     - 22
     - 24
     - 21

The clean run's cells grew by 2,874 over ``route-first``, most of them the
2,134 buffers that the placement's repair put into 1,165 nets once the fanout
limit of 24 applied. The ECO run's slack was read from its sign-off report,
the clock figures from its final stage's own view.

One question left open at RTL freeze is settled by the clean run. The
last-publish SRAM's address path, behind the append queue's head select,
missed by 15.7 ps at the global route of ``route-first``, and its sign-off
figure was not read out then. In the clean run of ``second-pass`` it has
+9.9 ps of setup at SS (sign-off timing reports), so the registered queue head
that ``rtl_freeze.rst`` keeps in reserve is not needed for now.

After second-pass
=================

Run ``closure-pass`` (``closure_pass.rst``) took each miss of
``second-pass`` to its cause, with a record for each class
(``closure_setup.rst``, ``closure_hold.rst``, ``closure_slew.rst``,
``closure_ir.rst``, ``closure_drc.rst``), and its sign-off passed. Two faults
of the flow showed only in that run and were fixed in it: the final stage's
ECO sourced the functional SDC over the stage's own and stopped OpenROAD
(found on the tree-stage database before the final stage ran), and its
extraction in the same session dropped the router's patch shapes from the
written database, which failed routing, drc and lvs at the first sign-off.

After closure-pass
==================

The release build, run ``release-1.0`` (``release_1_0.rst``), is one build
of commit ``adda464`` from an empty folder. Against ``closure-pass`` it has
the grid's M8 straps 0.54 um higher (``e5d4c8e``), so that no VSS strap is
centred on a macro edge and the floorplan check's M5 item passes, and the
timing models' reset-port arcs mended (``views.rst``, The reset ports
traced). Up to the clock tree the build repeated ``closure-pass``'s figures;
the moved straps moved the rail stacks' vias, and global route left setup at
+9.4 ps against +20.2 ps there, with 2,900 hold buffers against 2,769. The
final stage's ECO took setup from -2.3 to +10.2 ps with 41 swaps. The
sign-off passed, the own checks passed 9 of 9, and every view read back
clean.

Release 1.0 is that commit. The run was ``make signoff
SIGNOFF_ARGS=--record`` on a clean checkout of it in an empty build folder,
and its sign-off gave::

    SIGNOFF PASS mdp_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The release bars, ``signoff run signoff/mdp_slice.toml --release`` on the
same build with an output folder of their own, gave::

    SIGNOFF PASS mdp_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

with the record check comparing 18 figures against ``signoff.csv``.

After release-1.0
=================

The timing views fell short for a top in four places: one clock-to-output
arc an output, from its latest path, so that a top timing hold against a
model saw up to 256 ps at SS that the block does not have; no model of shift
mode; a read-back against the flat block without derates, within 75 ps
either way; and a port table typed from scratch sessions. Run
``views-both-modes`` (``views.rst``, Models of both modes) tried late and
early models of both modes on release-1.0's database, and run
``release-1.0.1`` (``release_1_0_1.rst``) built the layout again from an
empty folder with the same figures and released them with commit
``8f2a5e5``.

Run ``release-1.0.1`` was ``make signoff SIGNOFF_ARGS=--record`` in an
empty build folder, from a clean checkout that moved from ``33eec59`` to
``8f2a5e5`` during detailed routing. The two commits differ only in the view
builders and documents, none of them an input of a flow stage, so every
stage ran on the inputs of ``8f2a5e5``, and the sign-off, the own checks and
the views ran at that commit::

    SIGNOFF PASS mdp_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The layout and every sign-off figure equal release 1.0's. The own checks
passed 9 of 9, and ``make views`` built every hand-off view and read each
back in 1,024 s (``views.rst``, On release-1.0.1). The release bars, on the
same build with an output folder of their own, gave::

    SIGNOFF PASS mdp_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

with the record check comparing 18 figures against ``signoff.csv``, which
the run's sign-off had rewritten unchanged.

Against release 1.0 (``adda464``) only the timing views, their checks and
the documents changed. The flow, the constraints, the RTL, the sign-off
configuration and the layout are as released.

* Each mode (func and shift) has a late and an early timing model at SS, TT
  and FF, each written in a session of its own, for ``read_liberty -max``
  and ``-min``. Their arcs carry the block's own derates, and the top sets
  the block cell's derates to 1.0 (integration notes, Hand-off views).
* The read-back times each pair as the top is told to, with the sign-off's
  port drivers, and holds every port of both modes (setup and hold, inputs
  and outputs) to the flat block as sign-off times it, at most 10 ps
  optimistic and 40 ps pessimistic. In run ``release-1.0.1`` the models are
  at most 3.3 ps optimistic (output setup at SS) and 30.5 ps pessimistic
  (input hold at ``egress_ready``, SS) at any port. The figures per mode and
  corner are in ``release_1_0_1.rst``.
* ``make views-faults`` plants nine faults and catches 9 of 9 on the release
  build. The four model faults, among them an early model whose
  clock-to-output arcs are the late ones, each fail at 317 ports or more and
  by 21.7 ps or more beyond the bound.
* ``make views`` writes the integration notes' port table of both modes with
  the worst paths, the models' read-back table and the table of hold inside
  the block. That hold is 7.0 ps on ``core_clk`` and 17.4 ps on ``ring_clk``
  at FF in both modes with the ports left out, and it stays the same when
  the clock pins are driven from a BUFx12f_ASAP7_75t_SL leaf or at 5 to
  60 ps of transition.
* The plan gives release-1.0's as-built figures.

After the release ``signoff/pending`` had no open row, and the commits that
followed ``8f2a5e5`` (``ccd898c``, ``9ee0917`` and ``164df7e``) changed
documents and run records only.

After release-1.0.1
===================

Release 1.1 took out the hold-repair cells that no sign-off path needed
(``hold_cells.rst``, ``release_1_1.rst``):

* ``make hold-cells`` counts the hold-repair cells of a build by the stage
  that put each in and the class of the endpoint it serves. Release 1.0.1
  had 13,970, 12,809 of them on scan links: the chains were stitched by
  placement before the tree, so 8,321 of 12,841 links joined flops on
  different leaves, and the 18 ps margin bought a buffer for most of them.
* The chains are now stitched again after the tree, leaf by leaf
  (``flow/scan_restitch.tcl``), so that 11,330 links stay within one leaf.
  Most endpoints are held to 10 ps of hold; links across leaves, the chains'
  first flops, the SRAM clock pins and the ``time_base`` registers to more,
  from release 1.0.1's losses between global route and extraction. One
  HB4xp67 goes before the ingest register file's write data ahead of the
  resizer, and the 40% buffer budget is gone.
* The first trial, ``hold-trial``, left 1,996 cells but failed sign-off
  timing at -7.5 ps of setup. The larger hold uncertainties had been set on
  the clock pins alone, and in OpenSTA a pin's uncertainty replaces the
  clock's for both checks, so the flow timed setup at those registers with
  none. The second trial sets the SDC's setup uncertainty there too, holds
  links across leaves to 18 ps and aims the Vt ECO at 12 ps. It ran as the
  release build, ``release-1.1`` at ``3454478``: 2,514 hold-repair cells,
  cell area 9,554 um2 against 10,382, setup +12.2 ps, hold +9.0 ps in both
  modes and 9.0 ps inside the block, power 107.589 mW against 107.634.
* A hold ECO on the routed database was tried on that build and left out of
  the flow (two endpoints at 9.0 ps, and a router pass over the whole die).
* The ingest setup figure's move from 166.2 ps (``closure-pass``) to
  127.2 ps (``release-1.0``) was traced; ``doc/plan.rst`` gives the cause.
  In release 1.1 the ingest ports keep 207.5 ps.

After release 1.1
=================

Release 1.2 gates the memories' clocks (``release_1_2.rst``), not yet
released:

* ``make power-classes`` split release 1.1's 107.589 mW by class: 52.6 mW in
  the 23 macro clock pins, which took an edge every cycle while the enables
  were high in 6% to 45% of the cycles, and 39 mW of fixed allowances.
* Each SRAM clock pin got a clock gate in its wrapper, enabled by the
  macro's own enable, test enable held low. Five trials (``memclk-1`` to
  ``memclk-5``) hung the gates on the register tree: ICGx8DC, and for the
  north row, whose pins lie 44 um from the nearest row, a net one level up
  the tree, found by timed tries.
* The candidate build ``release-1.2-rc1`` of ``6c5363c`` signed off at
  65.439 mW, with 2,226 hold-repair cells, but its outline (derived from the
  netlist's area) was one site narrower, 394 pins had moved, and the early
  model's read-back at ``egress_ready`` hold missed its bound. ``68c0fe5``
  fixes the outline and places every pin from release 1.1's LEF.

The wheel's cursor became a search (``wheel_cursor.rst``): runs
``wheel-cursor`` and ``wheel-cursor-2``, the second signed off with two own
checks missed. The search's offer then followed the search, an append under
way joined the search, the tree stage balanced the registers behind the
clock gates, and the chain restitching stopped moving functional loads at
shared chain ends (``search_offer.rst``): run ``search-offer`` signed off
with every own check passing and the start utilization, 54.41%, open.
A head refilled where the cursor stood was still offered on the popped
head's flags; the search of a refill cycle now places nothing at the
cursor's slot (``refill_search.rst``), and run ``refill-search`` signed off
with every own check passing and the start utilization, 54.54%, open.

Not run or not checked
======================

* The DRC deck ran on 87 of the die's 432 windows, and the markers in the
  rules that stock blocks break too are not judged (54,135 in 19 rules in
  ``release-1.0``, 57,492 in ``release-1.1``).
* The kit has no antenna rules, so the antenna check does not apply.
* Up to ``second-pass``, the latency from a due pop to the first egress beat
  was measured only on the RTL, and no run had read the GDS for the
  withdrawn view. Both were measured afterwards (``rebank.rst``).
* 128 wheel slots were never run through the flow (the bench runs at 32
  and 128 slots, ``make bench-slots``), and the global route of ``cts-trial-stock``
  was stopped before it finished.
