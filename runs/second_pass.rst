=================================================================
second-pass: the grid, tree and repair fixes, placement to GDS
=================================================================

Two builds, both with eight threads throughout:

* ``make signoff SIGNOFF_ARGS=--record`` on a clean checkout of commit
  ``0d41ac5`` in an empty build folder: every stage from synthesis to GDS,
  then the whole sign-off and the project's own checks (the clean run).
* Commit ``8b14119`` added a Vt-swap ECO to the final stage
  (``flow/eco_vt.tcl``). A clean checkout of it took a copy of the clean
  run's build folder once detailed routing had ended; ``make final`` rebuilt
  only the final stage (the content stamps of every earlier stage matched),
  and ``make signoff`` then ran on it (the ECO run). Its sign-off found the
  GDS open at 121 nets, so after this run the final stage runs without the
  ECO again and the flow is the clean run's.

The changes against ``route-first`` (commit ``0d41ac5``): via arrays of the
supply grid at a cut pitch of 0.114 um; M8 straps 0.32 um wide on rails of
their own net every 5.4 um, running the full width; the macros joined to M8
by M5 stripes; clock gates sized by register count (ICGx2 up to 8, ICGx3 up
to 16, ICGx4 above); a fanout limit of 24 in the flow's repairs; and the
shift-mode hold of the crossing receivers fixed by delay cells in the tree
stage (``flow/shift_hold.tcl``).

Stages
======

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Stage
     - Result
   * - floorplan
     - Outline unchanged (die 231.822 x 178.740 um). The supply grid's M8
       straps, 33 of VDD and 32 of VSS, cross the whole die; no M8 pad of a
       rail stack overlaps an M8 strap of the other net (2,812 did in the
       grid of ``route-first``, counted on its floorplan). The
       floorplan check and its 16 planted faults pass.
   * - placement
     - 57,135 standard cells and 2,440 taps, 8,817.0 um2 of cells, 55.5%
       utilization, SLVT 6.1%; setup WNS +1.2 ps at SS with ideal clocks.
       The placement's repair found 1,137 nets over the fanout limit and put
       2,134 buffers in 1,165 nets (55 buffers in 28 nets in
       ``route-first``), which is most of the 2,087 cells more than there.
       The database is byte-identical in the clean run and in a build made
       beside it from the same files.
   * - clock tree
     - 1,058 gate copies; 1,791 clock gates (1,316 ICGx2, 459 ICGx3, 16
       ICGx4). ``core_clk`` 269.0 to 321.3 ps, skew 52.3 ps; ``ring_clk``
       93.3 to 106.4 ps (placement estimate). 6,102 hold buffers; then 120
       HB4xp67 at 33 crossing receivers for shift-mode hold (worst before
       -161.8 ps, after over +20 ps). Setup +0.2 ps, hold -6.9 ps (at the
       ingest buffer's data pins) on the placement estimate. 15.5 minutes.
   * - global route
     - 0 overflow, 20.62% of the resources used (M2 to M4 at 34 to 35%, M5
       10.4%, M6 7.1%, M7 0.3%), 691,237 um of wire. Repair: 140 buffers in
       84 nets for 27 slew and 81 fanout violations; 1,210 setup endpoints
       failing before repair (WNS -49.1 ps), none after (WNS +0.5 ps); 656
       hold buffers, hold WNS +10.0 ps. 24 minutes.
   * - detailed route
     - 0 violations after seven passes (26,555, 3,693, 2,888, 73, 6, 6, 0),
       573,207 um of wire and 762,338 vias. 1 hour 59 minutes, 27.1 GB at
       the peak.
   * - final
     - 66,015 standard cells (without taps and fill), 9,824.3 um2 of cells,
       58.1% utilization, SLVT 7.2% (4,751 cells). ``core_clk`` insertion
       240.5 to 297.9 ps, skew 57.4 ps, port registers within 28.7 ps of
       the mean, from the extracted parasitics (``6_clocks.log``);
       ``ring_clk`` 82.3 to 97.0 ps. GDS merged. In the ECO run the final
       stage first extracts the routed database and swaps Vt along the
       failing setup paths (``flow/eco_vt.tcl``): its extraction put func
       setup at SS at -17.6 ps (the clean run's sign-off: -17.569 ps), and
       39 swaps took it to +10.1 ps, hold unchanged at -0.9 ps on the flow's
       view; SLVT 7.3% (4,790 cells), ``core_clk`` 240.4 to 297.8 ps.

Congestion map of the global route (red is 80 to 100% of a tile's tracks in
use):

.. image:: second_pass_congestion.png

As in ``route-first``, the busiest tiles lie south of the north bank row
between x = 110 and 140 um, where the capture slices take the read buses of
the ask-side banks. No tile overflows. The macros read 70 to 80% (not
examined further).

Worst paths
===========

From the clean run's sign-off timing reports, extracted parasitics, 5% OCV,
typical-only SRAM views (estimates where a path touches a macro):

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
     - -17.6 ps, ``g_wheel[2].u_wheel.cursor[2]`` to the enable of
       ``g_wheel[2].u_wheel.g_slot[59].u_tail_gate.u_icg``; 35 of 28,993
       endpoints miss, 0.155 ns in all (-42.2 ps and 226 endpoints in
       ``route-first``). The ECO run met setup at SS (below).
   * - func
     - TT, FF
     - setup
     - +168.4 ps (TT), +256.5 ps (FF)
   * - func
     - SS, TT
     - hold
     - +21.7 ps (SS), +8.6 ps (TT, ``scan_in[15]`` to a capture slice's
       scan input)
   * - func
     - FF
     - hold
     - -3.1 ps, ``time_base[10]`` to ``now[10]``; 4 endpoints, three from
       the ``time_base`` port and one between two capture slices (-0.9 ps)
   * - shift
     - SS, TT, FF
     - setup
     - +4.52 ns (SS) and more
   * - shift
     - SS, TT, FF
     - hold
     - -43.1 ps (SS), -42.5 ps (TT), -45.3 ps (FF), ``ring_rst_n`` to
       ``u_ring_reset_to_core.stage1``, and ``core_rst_n`` to
       ``u_core_reset_sync.stage1`` (-45.1 ps at FF); 2 endpoints at SS and
       TT, 6 at FF with the func misses. The crossing receivers that missed
       in ``route-first`` (-127 ps) pass.

The shift-mode misses are the reset ports': in shift mode the tester drives
both resets on its clock and their paths are timed for hold, while the flow
keeps the functional SDC's ``set_false_path -hold`` from the resets and so
never repairs them. The func hold misses at FF are small (3.1 ps at most);
the repair after global routing met them on its estimate.

Sign-off
========

The clean run: ``make signoff SIGNOFF_ARGS=--record`` (``signoff run
signoff/mdp_slice.toml -j 8 --out build/signoff/full --record``, about 38
minutes), both modes, SS, TT and FF::

    SIGNOFF FAIL mdp_slice (not signed off): 24 passed; failed: drc,
    electrical; open: ir, slack; not applicable: frozen, antenna, rebuilt,
    levels, faults, record

drc and electrical count as failed because the pending rows for them had
been taken out before the run. Every other check that passed in
``route-first`` passed again, except record, which wrote
``runs/signoff.csv`` and had nothing to compare; routing, lvs and clocks,
open there, pass.
The make process was stopped while the project's own checks ran after the
sign-off; ``make own-checks`` then ran them on the same build: 6 of 6
pass (scan shift through 16 chains of 803 to 804 flops, no unknown control
output after reset, release tick to header 6 cycles, 66,015 cells with SLVT
7.2%, floorplan and memory views, ``core_clk`` 240 to 298 ps with skew 57 ps
and port registers at most 29 ps from the mean).

The ECO run: ``make signoff SIGNOFF_ARGS=--record`` at commit ``4b4fd03``
on the build described above (the pending list names the clean run's
misses)::

    SIGNOFF FAIL mdp_slice (not signed off): 21 passed; failed: routing,
    lvs, parasitics; open: ir, drc, slack, electrical; not applicable:
    frozen, antenna, rebuilt, levels, faults, record

A first start at commit ``6c0b0e9``, whose list still lacked the drc row,
was stopped part-way and gave no verdict.

``runs/signoff.csv`` holds the figures that the clean run wrote.

The ECO run's sign-off passed setup in both modes at SS, TT and FF after 39
Vt swaps (none of a clock gate or a clock buffer); hold and IR drop (2.94%)
were as in the clean run, and data slew was over at 86 pins at SS (91
there). Its database was
damaged, though: parasitics, lvs and routing failed, the routing check with
121 open nets and 8,700 rule violations (corner spacing on M2 to M6, mostly
M3), and the DRC deck with further markers (M2 and M3 corner spacing, V1
enclosure). The LVS lines::

    fail gds/wires: 18 wires, vias or pins of the database are missing from
    the GDS: on M2 at 128.814 49.797 um, on M2 at 84.936 51.183 um, ...
    fail opens: 121 of 67217 nets open: u_conflation.g_queue[50].u_entry_gate.enable
    (_98256_/Y on M1 at 195.372 67.718 um does not reach
    u_conflation.g_queue[50].u_entry_gate.u_icg/ENA), ...

The clean run has none of these. The swapped masters are LVT and RVT cells taken
to SLVT (11 BUFx2, 8 OA211x2, 5 BUFx3, 4 AO32x1 and 11 others), and the ECO's
database has 121 signal nets with no detailed wiring, against none in the
clean run's (a count over every net of both ``6_final.odb``): the nets of
the swapped cells. Each swap marks its nets dirty for the incremental global
router that ``flow/eco_vt.tcl`` starts (without it the swap crashes), and
the router dropped their wiring; nothing routed them again. The ECO
session also wrote a DEF of 49.8 MB against the clean run's 90.9 MB, a sign
that more of the routed database changed than those nets; the rule
violations agree. The ECO needs the closing
recipe of an incremental route (``global_route -end_incremental`` and a
detailed route of the touched nets) and a check of the whole database after
it, and stays out of the flow until then.

The misses (each a row of ``signoff/pending``):

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Check
     - Tool's line and cause
   * - slack
     - ``hold/func/FF: -0.003057 ns``, 4 endpoints, and ``hold/shift/FF:
       -0.045259 ns``, 6 endpoints, and ``setup/func/SS: -0.017569 ns``,
       35 endpoints (Worst paths above).
   * - electrical
     - ``slew/func/SS: 91 pins over; worst
       u_depth_store.g_capture[0].u_capture_gate.u_icg/SE 0.3931 ns (at most
       0.32)``, the same in shift mode; TT (286.5 ps) and FF pass. Of the 91
       pins, 45 are test enables and 37 enables of clock-gate copies (capture
       slices, egress and conflation), 6 flop inputs and 3 buffer pins. The
       tree stage makes the copies and extends those nets to them after the
       placement's repair, and the repair after global routing saw the nets
       under the limit.
   * - ir
     - ``drop/VDD: 2.9374 % (at most 2.5), 20.6 mV at
       u_ingest_buffer.u_buffer.u_macro``; ``drop/VSS: 2.1977 %`` passes.
       The average drop is 2.9 mV on VDD and 3.6 mV on VSS (the check's
       logs), with 107.5 mW at the workload, 94.7 mW of it in the macros.
       The ingest buffer sits on the west edge, its centre 13 um from the nearest
       column of feed points, so its current reaches it along the 0.32 um
       M8 straps (estimate: typical-only macro power).
   * - drc
     - ``rule/V8.S.1-2: 1719`` markers in 87 of 432 windows, such as (2.79,
       43.74) and (5.85, 41.31) um: each lies at a rail stack under an M8
       strap of its own net (the straps are centred on those rails), where
       the stack's two V8 cuts and the strap's 3 by 11 V8 array, from two
       grid definitions, stand out of step. The V6 markers of
       ``route-first`` are gone; 52,298 markers of 16 rules that stock
       blocks break too are not judged.

The three survivors of the mutants are those of ``bench-mutants``.

Next
====

The setup ECO with a detailed route of the swapped cells' nets; the rail stacks' top cuts in step with the M8 straps' arrays (one column
under the strap's centre line, or no strap array where a stack stands);
hold at the two port paths, for the reset port in a flow view that times it
as shift mode does; a slew repair of the gate copies' nets after the tree
builds them; and more supply at the west edge. Each needs a run
from the floorplan or the tree.
