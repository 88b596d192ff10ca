====
Runs
====

Each row is one flow run that decided something. ``signoff.csv`` holds the
figures of the last recorded sign-off run; the signoff command writes it
(``make signoff SIGNOFF_ARGS=--record``), and later runs are held to it. The testbench, coverage and
mutant runs are in bench_mutants.rst. Timing is at the SS corner
with the func SDC (5% OCV, 35 ps setup uncertainty) and ideal clocks before
the clock tree. Area is the standard-cell area without taps. A record of each
run is in the file named in the first column.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold
     - Overflow
     - DRC
     - Area (um2)
     - Cells
   * - ``place-w64-q32`` (place_w64_q32.rst)
     - detailed placement
     - -68.0
     - -109.1
     - not timed
     - not routed
     - not routed
     - 8,708
     - 55,604
   * - ``wheel-slots`` (wheel_slots.rst)
     - floorplan failed at 32 slots
     - -103.4 (synthesis)
     - -10,533 (synthesis)
     - not timed
     - not routed
     - not routed
     - 5,895 (synthesis)
     - 43,576 (synthesis)
   * - ``place-w64`` (place_w64.rst)
     - detailed placement
     - +9.1
     - 0
     - not timed
     - not routed
     - not routed
     - 8,736
     - 55,876
   * - ``place-ring-fix`` (place_ring_fix.rst)
     - detailed placement
     - +4.4
     - 0
     - not timed
     - not routed
     - not routed
     - 8,675
     - 55,112
   * - ``cts-trial-stock`` (cts_trial_stock.rst)
     - clock tree (stock), global route stopped
     - -186.3 (after the tree)
     - -34,592
     - 4,405 hold buffers
     - not finished
     - not routed
     - not recorded
     - not recorded
   * - ``cts-designed`` (cts_designed.rst)
     - global route; detailed route stopped (macro pins off the M4 tracks)
     - +0.2 (after global route)
     - 0
     - met at SS and FF, 10,446 hold buffers
     - 0
     - not routed
     - not recorded
     - not recorded
   * - ``cts-gates`` (cts_gates.rst)
     - clock tree trials (tree only) and ``make cts``
     - +0.27 (after the tree and repair, placement parasitics)
     - 0
     - -7.09 ps after the tree's repair, 5,810 hold buffers
     - not routed
     - not routed
     - not recorded
     - not recorded
   * - ``route-first`` (route_first.rst)
     - GDS and the full sign-off run, both modes
     - -42.2 (func, SS, extracted)
     - -3,481
     - func met (+0.2 ps at FF); shift -127 ps at SS (35 endpoints)
     - 0
     - 0 router violations; 7,752 DRC markers (V6 and V8 spacing in the grid's via arrays, 87 of 432 windows); 2 supply shorts
     - 9,625
     - 63,141
   * - ``second-pass`` (second_pass.rst), clean run
     - GDS and the full sign-off run, both modes, from a clean checkout
     - -17.6 (func, SS, extracted)
     - -155
     - func -3.1 ps at FF (4 endpoints); shift -45 ps at FF (6 endpoints)
     - 0
     - 0 router violations; 1,719 DRC markers (V8 spacing at the rail stacks under the M8 straps, 87 of 432 windows); no short
     - 9,824
     - 66,015
   * - ``second-pass`` (second_pass.rst), ECO run
     - final stage with the Vt-swap ECO (taken out after this run), then the full sign-off run
     - setup met in every mode and corner (func, SS, extracted)
     - 0
     - as the clean run
     - 0
     - routing check: 121 open nets and 8,700 rule violations left by the ECO; lvs and parasitics fail
     - 9,824
     - 66,015
   * - ``history`` (history.rst)
     - every run above in order, with what each decided, and the two builds of ``second-pass`` before and after
     - as in the rows above
     -
     -
     -
     -
     -
     -
   * - ``rebank`` (rebank.rst)
     - own checks of the two rebank results on the final builds of ``second-pass`` (ECO run and clean run): no ``fakeram_256x128`` in the netlist, databases or GDS; due pop to first egress beat 3 cycles and a one-cycle, 16-bank depth read on the RTL and the final netlist
     - as ``second-pass``
     -
     -
     -
     -
     -
     -
   * - ``views`` (views.rst)
     - hand-off views of the ECO run's final build of ``second-pass`` (GDS, abstract LEF, netlists, SPEF, boundary SDC, timing models at SS, TT and FF), each read back: LEF and netlists match the database's 464 pins and 66,037 instances; the models within 75 ps of the flat block at every port for setup and every input for hold (up to 67 ps apart), output hold not judged (up to 255 ps too well)
     - as ``second-pass``
     -
     -
     -
     -
     -
     -
   * - ``closure-pass`` (closure_pass.rst)
     - GDS and the full sign-off run, both modes, in a build started empty and carried on at two later commits that left the earlier stages' inputs alone; SIGNOFF PASS
     - +15.2 (func, SS, extracted)
     - 0
     - met in both modes at SS, TT and FF (+4.9 ps func and +4.0 ps shift at FF)
     - 0
     - 0 router violations; 0 judged DRC markers (87 of 432 windows); no short, no open
     - 10,373
     - 73,148
   * - class records of ``closure-pass``: ``closure-setup`` (closure_setup.rst), ``closure-hold`` (closure_hold.rst), ``closure-slew`` (closure_slew.rst), ``closure-ir`` (closure_ir.rst), ``closure-drc`` (closure_drc.rst)
     - each miss of ``second-pass`` with its cause, fix and figures before and after: setup -17.6 to +15.2 ps; hold at FF -3.1 to +4.9 ps (func) and -45.3 to +4.0 ps (shift); 91 to 0 pins over the slew limit; VDD drop 2.94% to 1.68%; 1,719 to 0 V8 markers
     - as ``closure-pass``
     -
     -
     -
     -
     -
     -
   * - ``release-1.0`` (release_1_0.rst)
     - GDS, the full sign-off run, the own checks and the hand-off views, one build of ``adda464`` from an empty folder; SIGNOFF PASS, own checks 9 of 9, views read back clean
     - +10.2 (func, SS, extracted)
     - 0
     - met in both modes at SS, TT and FF (+5.0 ps func and +3.8 ps shift at FF)
     - 0
     - 0 router violations; 0 judged DRC markers (87 of 432 windows); no short, no open
     - 10,382
     - 73,281
   * - ``views-both-modes`` (views.rst, section Models of both modes)
     - ``make views`` with late and early models of func and shift mode, on the final database of ``release-1.0``; every read-back passed, models at most 3.3 ps optimistic and 30.5 ps pessimistic at any port; 9 of 9 planted faults caught
     - as ``release-1.0``
     -
     -
     -
     -
     -
     -
   * - ``release-1.0.1`` (release_1_0_1.rst)
     - the layout of ``release-1.0`` built again from an empty folder, sign-off, own checks and views at ``8f2a5e5``; SIGNOFF PASS with the same figures, own checks 9 of 9, views read back (models at most 3.3 ps optimistic and 30.5 ps pessimistic), release bars SIGNOFF PASS
     - +10.2 (func, SS, extracted)
     - 0
     - met in both modes at SS, TT and FF (+5.0 ps func and +3.8 ps shift at FF)
     - 0
     - 0 router violations; 0 judged DRC markers (87 of 432 windows); no short, no open
     - 10,382
     - 73,281
   * - ``hold-cells`` (hold_cells.rst)
     - ``make hold-cells`` on the databases of ``release-1.0.1``: 13,970 hold-repair cells, 12,809 of them on scan links, with the loss of hold between global route and extraction by class
     - as ``release-1.0.1``
     -
     -
     -
     -
     -
     -
   * - ``hold-trial`` (hold_cells.rst)
     - chains stitched again by leaf, hold margins by class, delay cells ahead of the resizer, on the placed database of ``release-1.0.1``, through the final stage; 1,996 hold-repair cells; sign-off timing failed, since the classes' pins had lost their setup uncertainty in the flow's view
     - -7.5 (func, SS, extracted)
     -
     - +2.3 ps at FF
     - 0
     - 0 router violations
     -
     -
   * - ``release-1.1`` (release_1_1.rst)
     - the second trial run as the release build of ``3454478`` from an empty folder, sign-off, own checks and views; 2,514 hold-repair cells; SIGNOFF PASS, own checks 9 of 9, views read back (models at most 3.3 ps optimistic and 32.0 ps pessimistic, 9.0 ps of hold inside the block), release bars SIGNOFF PASS
     - +12.2 (func, SS, extracted)
     - 0
     - met in both modes at SS, TT and FF (+9.0 ps func and shift at FF)
     - 0
     - 0 router violations; 0 judged DRC markers (87 of 432 windows); no short, no open
     - 9,554
     - 61,844
   * - ``memclk-1`` to ``memclk-5`` (release_1_2.rst)
     - memory clock gates hung on the register tree, five trials from synthesis on the gated RTL to the tree stage or global route; ``memclk-5`` (``6c5363c``): every macro within 13 ps of the mean but one (21 ps), 2,226 hold-repair cells to global route
     - +19.6 (global route, after repair)
     -
     - +10.0 ps at FF (global route, flow's view)
     - 0
     - not routed
     -
     -
   * - ``release-1.2-rc1`` (release_1_2.rst)
     - candidate build of ``6c5363c`` from an empty folder; SIGNOFF PASS at 65.439 mW (estimate), own checks 9 of 9; outline one site narrower and 394 pins moved, early-model read-back missed at ``egress_ready`` hold (53.4 ps against 40); release bars not run
     - +13.5 (func, SS, extracted)
     - 0
     - met in both modes at SS, TT and FF (+3.2 ps func and shift at FF)
     - 0
     - 0 router violations; 0 judged DRC markers (87 of 432 windows); no short, no open
     - 9,563
     - 61,810
   * - ``pins-fixed`` (release_1_2.rst)
     - ``make signoff`` of ``68c0fe5`` (outline and pins fixed at release 1.1's) in the working build, stopped in sign-off by the session's end; every macro within 11.3 ps of the mean, 2,260 hold-repair cells, sign-off's slack check passed
     - +12.0 (func, SS, extracted)
     - 0
     - +6.3 ps at FF (func and shift)
     - 0
     - 0 router violations
     -
     -
   * - ``wheel-cursor`` (wheel_cursor.rst)
     - ``make signoff`` of ``e89e187`` (cursor as a search) in the working build; sign-off failed ``electrical`` (``scan_mode`` slew 327.4 ps) and ``record``, own floorplan check failed (start utilization 54.11%)
     - +12.5 (func, SS, extracted)
     - 0
     - +8.4 ps at FF
     - 0
     - 0 router violations
     - 10,114
     - 62,242 synthesized
   * - ``wheel-cursor-2`` (wheel_cursor.rst)
     - ``make signoff SIGNOFF_ARGS=--record`` of ``d499e8a`` from a clean checkout; SIGNOFF PASS, own checks 7 of 9 (``core_clk`` skew 82.1 ps, four-state netlist latency simulation)
     - +13.7 (func, SS, extracted)
     - 0
     - +7.6 ps at FF (func and shift)
     - 0
     - 0 router violations; no judged DRC marker
     - 9,979
     - 60,962 synthesized
   * - ``search-offer`` (search_offer.rst)
     - ``make signoff SIGNOFF_ARGS=--record`` of ``ce9b374`` from a clean checkout (tree stage onwards again after the restitch fix); SIGNOFF PASS, own checks 10 of 10 (start utilization 54.41% open in ``signoff/pending``)
     - +12.1 (func, SS, extracted)
     - 0
     - +2.9 ps at FF (func and shift)
     - 0
     - 0 router violations; no judged DRC marker
     - 10,155
     - 62,833 synthesized
   * - ``refill-search`` (refill_search.rst)
     - ``make flow`` of ``45babfe`` from a clean checkout, ``make signoff SIGNOFF_ARGS=--record`` on that build at ``6a4a9a7``; SIGNOFF PASS, own checks 10 of 10 (start utilization 54.54% open in ``signoff/pending``)
     - +16.3 (func, SS, extracted)
     - 0
     - +3.1 ps at FF (shift), +5.5 ps (func)
     - 0
     - 0 router violations; no judged DRC marker
     - 10,296
     - 63,521 synthesized
