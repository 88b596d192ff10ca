=============================================================
closure-setup: repair margins and a Vt-swap ECO as a stage
=============================================================

Class: setup in func at SS in sign-off (check ``slack``).

Before
======

``second-pass`` (clean run of commit ``0d41ac5``): -17.6 ps, 35 of 28,993
endpoints, 0.155 ns in all. Worst path ``g_wheel[2].u_wheel.cursor[2]`` to
the enable of ``g_wheel[2].u_wheel.g_slot[59].u_tail_gate.u_icg``. The flow
read +0.5 ps after global route and -17.6 ps on its extraction of the
routed database, so about 18 ps went between the route estimate and
extraction.

Cause
=====

Read on the sign-off path of ``second-pass``: the cursor register is clocked
at 277.5 ps (a leaf behind ``register_clock_1_buffer``), the slot's tail
gate at 187.8 ps, since a clock gate's clock pin sits ahead of its
registers on the tree; the ICG's enable setup is 54.2 ps; and the cursor
fans out through three levels of decode to the 64 slots' gates. An enable
path therefore has about 90 ps less of the cycle than a data path between
registers, and the repairs after the tree and after global route ran with
no setup margin, so the 18 ps lost to extraction went straight into the
result. The decode itself met with margin on every slot but those whose
gates stand furthest from the cursor.

Fix
===

Commit ``fac38e7``:

* ``SETUP_SLACK_MARGIN = 20`` in ``flow/layout.mk``: the repairs after the
  tree and after global route aim 20 ps above zero, covering the 18 ps
  measured between global route and extraction in ``second-pass``.
* A setup ECO as the first step of the final stage (``flow/eco_vt.tcl``):
  the routed database is extracted, read at both corners, and each round
  moves every cell on the setup paths under 10 ps one Vt flavour faster
  (RVT to LVT, LVT to SLVT) with a plain master swap; a swap that leaves a
  hold path through the cell under 5 ps is undone. Registers, clock gates,
  delay cells and the tree's buffers are left alone. The kit's LEFs give
  identical pin and obstruction shapes for the R, L and SL flavours of every
  swapped master (compared for the 212 masters of the scratch trial below;
  they differ only in name and Vt layers), so the wiring stays as routed
  and no router runs. The earlier ECO of ``second-pass`` went through the
  incremental global router and left 121 nets unwired.
* On the routed database of ``second-pass`` (a scratch session): -17.57 to
  +10.22 ps in 8 rounds and 212 swaps, hold unchanged at -0.91 ps, 0 nets
  without wiring before and after.

The RTL was not changed: the paths were met by the margin and the swaps,
so a registered slot-enable decode was not needed.

After
=====

``closure-pass``: the repair after global route ended at +20.2 ps on its
estimate (1,004 endpoints under the margin before it, 50 repaired as the
stage's 5% bound allows, 606 cells resized). The final stage's extraction
of the routed database read +4.1 ps before the ECO, so routing took 16 ps
of the 20 ps margin, and the ECO took it to +15.2 ps in three rounds and
31 swaps (none undone for hold)::

    eco_vt: before
    worst slack max 4.07
    eco_vt: round 1, 5 paths under 10 ps, worst 4.1 ps, 13 swaps
    eco_vt: round 2, 3 paths under 10 ps, worst 4.5 ps, 8 swaps
    eco_vt: round 3, 2 paths under 10 ps, worst 8.4 ps, 10 swaps
    eco_vt: 31 swaps, 0 undone for hold
    worst slack max 15.23

Sign-off::

    setup/func/SS: 0.015232 ns (at least 0), u_conflation.append_release[32]$_DFF_P_/QN
    to u_conflation.u_first_gate.u_icg_clone_1/ENA

.. list-table::
   :header-rows: 1

   * - Figure
     - ``second-pass``
     - ``closure-pass``
   * - func setup at SS (sign-off)
     - -17.6 ps, 35 endpoints
     - +15.2 ps, none failing
   * - func setup at TT, FF
     - +168.4 ps, +256.5 ps
     - +184.0 ps, +259.6 ps
   * - setup after global route (flow's estimate)
     - +0.5 ps
     - +20.2 ps
   * - flow's extraction before the ECO
     - -17.6 ps
     - +4.1 ps
   * - Vt swaps in the final stage
     - none (clean run)
     - 31 (17 cells to SLVT, 14 to LVT)
   * - SLVT share of cells
     - 7.2%
     - 7.2% (5,239 of 73,148)

The worst sign-off path is still a clock-gate enable, now that of the
conflation stage's first gate. The wheel slot gates' enables pass. The Vt
swaps touched only cells off the clock tree, and their wiring was not
changed (the swapped masters' pins are identical). A first final stage of
this run extracted the database in the same session as the swaps and then
wrote it, which dropped the detailed router's patch shapes from the written
database and its GDS (sign-off: routing, drc and lvs failed on them); the
final stage now extracts in a session of its own (commit ``c824803``) and
the figures above are from that stage.
