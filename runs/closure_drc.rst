==========================================================
closure-drc: one via definition at every V8 crossing
==========================================================

Class: DRC markers of the kit's deck in sign-off (check ``drc``).

Before
======

``second-pass`` (clean run of commit ``0d41ac5``), sign-off's DRC deck on
the merged GDS: 1,719 markers, all V8 spacing, in 87 of 432 windows. Every
marker lay where an M8 strap crosses an M9 strap.

Cause
=====

Two grid definitions put V8 cuts at the same crossing. The rail grid's via
stacks (``add_pdn_connect -layers {M2 M9}``, two columns) place two V8 cuts
on each rail under an M9 strap, 0.057 um either side of the strap's centre.
The M8 straps stand in a grid of their own, which does not see the rail
grid's stacks, and each strap lies on a rail of its own net; its own
M8-to-M9 array, 3 by 11 cuts at a pitch of 0.114 um from its own origin,
filled the crossing. Where the two arrays met, cuts of the two definitions stood
closer than the deck's V8 spacing. A count of V8 cut pairs closer than
57 nm on the floorplan database of the ``second-pass`` build (a scratch
OpenROAD session over every V8 shape) gave 4,724 pairs among 99,711 cuts.

Fix
===

Commit ``fac38e7`` (``flow/pdn.tcl``): the straps' array is kept to ten
columns at the same 0.114 um cut pitch (``add_pdn_connect -grid straps
-layers {M8 M9} -cut_pitch 0.114 -max_columns 10``), which centres it on
the crossing so that its cuts fall on the pitch of the rail stack's two
cuts and coincide with them rather than landing beside them. Each crossing
then has one set of cut positions. The same count on floorplans built with
the change: 0 pairs closer than 57 nm (90,428 cuts), and 0 again with the
M8 straps at the new 2.16 um pitch of the IR fix (190,204 cuts). V6 and V7
pairs, M8 spacing between the nets and the M5 macro stripes counted 0 in
the same sessions.

After
=====

``closure-pass``, sign-off's deck on the merged GDS (87 of 432 windows, as
before)::

    gds/wires: 0 wires, vias or pins of the database are missing from the GDS
    gds/cells: 0 cells differ between the GDS and the database
    deck: ran 258 rules

.. list-table::
   :header-rows: 1

   * - Figure
     - ``second-pass``
     - ``closure-pass``
   * - judged DRC markers
     - 1,719 (all V8.S.1-2)
     - 0
   * - markers in rules that stock blocks also break (not judged)
     - 52,298 in 16 rules
     - 53,915 in 19 rules
   * - routing check (router's rules, opens, shorts)
     - 0 violations
     - 0 violations

The first final stage of this run wrote its database after an extraction in
the same session, and its GDS lacked the detailed router's patch shapes.
Its deck then found 26,679 markers in five rules that stock blocks keep
clean (V1 enclosure by M2, corner spacing on M2 and M3, M4 spacing, V1
corner spacing), none of them V8, and the routing check 36,048 violations,
mostly minimum area on M2. The final stage that the figures above come from
extracts in a session of its own (commit ``c824803``). The deck runs on a
draw of 87 windows, so the other 345 windows were not checked in this run.
