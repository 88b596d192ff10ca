====================================================
search-offer: offer only what the search finds first
====================================================

The search cursor of run ``wheel-cursor`` (R29 and R30 in the design review)
had two faults in where it stood and what it offered:

* It stayed on its slot while the slot's head was due, and offered that head
  without a search. A head that became due in place (its ahead flag cleared
  as ``now`` reached its tick), or that was appended where the cursor stood
  (after a pop, after the clear pass, or while the cursor was held), was
  offered while an older head of its class waited in another slot.
* An append in U4 whose release was already behind ``now`` held its class's
  cursor. U3 takes a release as ``now`` and U4 presents it a cycle later, so
  with a time base stepping every cycle every append was behind, and the
  cursor stood still in every cycle with an append.

Both come from deciding the offer apart from the search, so the offer now
follows it. In every cycle without an offer the cursor moves to the slot the
search finds first, and its head is offered only when the search of the same
cycle or of the cycle before put it there (``placed`` flop). One cycle of
delay is safe because a release taken after a search is at least the ``now``
of that search. An offer then stands until its pop while the head reads as
due. A first version withdrew the offer whenever the search moved on, and the
sustained workload fell to 186.9 snapshots per 1,000 cycles and the bursty
rounds at one tick a cycle to 38 to 65 snapshots a round: entries overdue by ``WHEEL_SLOTS``
ticks or more fall to the end of the search order each time ``now`` passes
their slot, so the cursor chased them and never offered (38 to 65 snapshots a
round). The second version offered from ``placed`` while letting the cursor
move in the same cycle, and ``long_stall``'s landing-step trial caught a
snapshot published twice, since the pop then went to the slot the cursor had
moved to. The cursor now stays while its placed head is being offered.

An append that U4 presents with a release not ahead of ``now`` takes part in
the search as a due head of its slot, and the hold is gone. The wheel's ahead
flags also reset now, through their group's clock gate, for the four-state
simulation of the final netlist.

Function
========

Bench runs at ``WHEEL_SLOTS`` 64 unless named, with the cursor of
``400484f`` and with the mended one (``e904ced``); ``make bench-slots`` ran
the twelve runs at 32 and 128 slots on both. Each new trial fails on
``400484f`` at 32, 64 and 128 slots and passes on ``e904ced`` and on the
head.

.. list-table::
   :header-rows: 1
   :widths: 34 36 30

   * - Trial (run)
     - Before
     - After
   * - the failing case of R29, step to T0 + ``WHEEL_SLOTS`` 1 to 16 cycles
       after K's acceptance (``wheels``)
     - A (release T0+64) published ahead of K (T0+63) at steps 6 and 7, at
       every size
     - release order in all 16 tries; K was released a tick before A in 11
       of them, and in the other 5 the two tie and A, queued first, leaves
       first
   * - first entries after a core reset, each class alone, first release in
       slot ``WHEEL_SLOTS-1`` (``long_stall``)
     - instrument 1 (slot 0) published ahead of instrument 0, every class
     - instrument 0 first, header 7 cycles after its release
   * - first entries after a core reset, four classes, 64 updates to idle
       instruments back to back (``long_stall``)
     - instrument 43 ahead of instrument 0 in every class at 64 slots; first
       header 29, 50 and 71 cycles after the first release at 32, 64 and 128
     - instrument 0 first in every class, header 7 cycles after its release
   * - bursty rounds on a backlog of 128, one tick a cycle (``bursty``)
     - 114 to 119 snapshots a round at 32 slots, 119 to 123 at 64, 121 to
       124 at 128
     - 128 in every round

The bench takes about 10 s in all; the three runs above grew by 0.1 to 0.2 s.

Synthesis
=========

The repairs made the synthesized netlist larger, and by more than their own
logic. One wheel synthesized alone (yosys with the flow's mapping script, the
kit's RVT sequential cells) came to 1,267.5 um2 at ``d499e8a`` and 1,288.8 um2
at ``53dbb8e``, but the flat synthesis of the whole block moved by up to
140 um2 between equivalent forms of the same logic:

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - RTL
     - cells
     - cell area (um2)
   * - ``d499e8a`` (before)
     - 60,962
     - 8,200.1
   * - ``e904ced``: append bit made by shifting a one-hot
     - 63,236
     - 8,421.4
   * - ``53dbb8e``: append bit from the slot decode (built)
     - 62,833
     - 8,390.9
   * - the append competing with the tree's slot after the tree (not kept)
     - 61,466
     - 8,282.3
   * - ``53dbb8e`` without the ahead flags' reset (not kept)
     - 61,768
     - 8,302.7
   * - ``53dbb8e`` without the same-cycle offer (not kept)
     - 62,749
     - 8,362.0
   * - ``d499e8a`` with the ahead flags' reset only (not kept)
     - 62,266
     - 8,308.2

Every form of the repairs lands above the 8,226 um2 that keeps the fixed core
within 54%, so the start utilization of the built RTL, 54.41%, is an open row
of ``signoff/pending``. The floorplan check reports a listed figure as open
and fails anything above it. The form that competes after the tree was
smaller, but at placement its worst path through a wheel was 3 ps worse
(-0.3 ps against +2.9 ps at ``offer_valid``), and it would still have missed
the window, so the built form was kept.

Clock tree
==========

Run ``wheel-cursor-2`` spread the routed register clock arrivals over
82.1 ps, against the 80 ps of the own clock check. The latest registers sat
behind gates of eight registers on late leaves (``g_wheel[1]``'s tail gates,
up to 40 ps after the mean), the earliest behind gate copies of one or two
registers on early leaves (``u_depth_store.g_capture[1]``, 42 ps before it).
The tree builder balances the gates' clock pins, not the registers behind
them. Offsets from the mean moved by 5.5 ps (one deviation) between the tree
stage's estimate and extraction, so the tree stage can correct them.

``flow/cts_balance.tcl`` now runs after the tree: a gate whose latest
register lands more than 20 ps after the mean is sized up a step, and one
whose earliest lands more than 28 ps before it gets a ``BUFx4f`` ahead of its
clock pin (about 18 ps). On ``wheel-cursor-2``'s tree it took the estimate
from 67.9 to 51.3 ps. A first form that moved gates to other leaves also
moved the ring domain's gates onto the core tree, and moved gates later than
it predicted, so it was not kept.

Scan chain ends on shared buffers
=================================

The working build of ``3785934`` routed clean and read a skew of 56.5 ps,
but its four-state netlist simulation still read the sweeper's pop as
unknown after the first snapshot, with the ahead flags now reset. The X came
from wheel 0's ahead flag of slot 8, loaded from a head bus whose lap bits
were driven by ``g_slot[44].tail_inst[7]``, a register never loaded. The
final netlist had moved three cell inputs from ``u_conflation.append_release``
bits 9 and 24 to wheel 0's tail registers of slots 44 and 3. The placed
database was right, and the tree-stage database was not, with and without the
gate balance (two tree-stage reruns of the same placed database).

The cause was the chain restitching in the tree stage
(``flow/scan_restitch.tcl``). Chains 4 and 5 of this netlist ended at those
two ``append_release`` registers, and placement had put one buffer on each
register's output that drove both the ``scan_out`` port buffer and functional
loads::

    scan_out[4] <- output597 (net loads 1) <- place12429 (net loads 2) <- u_conflation.append_release[9]

The restitch walked back from the port through every repeater and took
``place12429``'s input as the chain's tail, so connecting the new chain end
there moved the functional loads with it. The tail now stops at the first
repeater whose output serves ``scan_out`` alone (``a50be11``). Sign-off was
not run on this build. The connectivity check below passes on
``wheel-cursor-2``, whose chain ends had no shared buffer.

``scripts/check_connectivity.tcl`` now holds every input of a logic cell to
its source in the placed database, looking through buffers and delay cells,
with the repairs' pin swaps and gate clones allowed. It runs after the tree
stage and fails the stage, and it is an own check on the final database. It
passes on ``wheel-cursor-2``'s final database, finds the three cells on the
tree stage of ``3785934``, and finds the planted fault ``connect_rewire``.

Run search-offer
================

``make signoff SIGNOFF_ARGS=--record`` of ``ce9b374`` in a build folder that
a clean checkout filled from synthesis (the tree stage and everything after
it ran again once the restitch was mended). Sign-off: SIGNOFF PASS (28
passed, the rest not applicable), and ``runs/signoff.csv`` is the record it
wrote. The own checks pass 10 of 10, the floorplan check with its listed
open figure. Figures that rest on the typical-only SRAM views are estimates.

::

    SIGNOFF PASS mdp_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    check_connectivity: passed (56540 cells of 3_place.odb keep their sources in 4_cts.odb)
    clock_figures: core_clk at 13020 register and 23 macro clock pins, insertion 239 to 293 ps (mean 270), skew 54 ps (89 ps late against early)
    LATENCY 8 snapshots: pop to first egress beat at most 3 cycles (limit 8), depth read over at most 1 cycle, at least 16 of 16 banks in it
    check_floorplan: OPEN utilization at floorplan 54.41%, listed at 54.41% in signoff/pending

.. list-table::
   :header-rows: 1

   * - Figure
     - ``wheel-cursor-2`` (``d499e8a``)
     - ``search-offer`` (``ce9b374``)
   * - synthesized cells, cell area, start utilization
     - 60,962, 8,200.1 um2, 53.93%
     - 62,833, 8,390.9 um2, 54.41%
   * - clock tree, flow's estimate: skew
     - 67.9 ps
     - 53.8 ps
   * - global route: overflow, setup and hold (flow's view)
     - 0, +19.3 ps, +10.0 ps
     - 0, +14.2 ps, +10.0 ps
   * - routed cells, cell area
     - 65,298, 9,979 um2
     - 67,082, 10,155 um2
   * - setup at SS (sign-off)
     - +13.7 ps
     - +12.1 ps
   * - hold at FF (sign-off)
     - +7.6 ps
     - +2.9 ps, ``scan_in[0]`` to a chain's first scan input
   * - ``core_clk`` insertion and skew (own check, extracted)
     - 233 to 315 ps, 82 ps (failed)
     - 239 to 293 ps, 54 ps
   * - four-state latency simulation of the final netlist
     - failed (pop unknown)
     - 3 cycles, passes
   * - power at the workload (estimate)
     - 65.9 mW
     - 66.0 mW
   * - IR drop VDD, VSS (estimate)
     - 0.95%, 0.91%
     - 0.96%, 0.69%

The tree-stage balance reported 51 gates outside -28 to +20 ps of the mean,
43 sized up, 8 behind a buffer and 12 still outside. The hold slack at FF
fell from 7.6 to 2.9 ps at a scan input fed from ``scan_in[0]``. The flow's
own view after the final stage, with its larger hold margins by class, read
a worst hold slack of -2.8 ps; its endpoint was not looked up. ``make hold-cells`` was not run on this build, so the
hold-repair cells are not split by class.
