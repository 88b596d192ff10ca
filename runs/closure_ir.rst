=======================================================
closure-ir: M8 straps at 2.16 um over the whole block
=======================================================

Class: static IR drop in sign-off (check ``ir``), limit 2.5% of VDD.

Before
======

``second-pass`` (clean run of commit ``0d41ac5``): 2.94% on VDD, worst at
the ingest register file on the west edge; VSS under the limit. The feed
model is the plan's: 16 um bumps on a 50 um grid a rail, as
``signoff/mdp_slice.power.toml`` gives them.

Cause
=====

The ingest register file draws 5.7 mW (sign-off's power report at the
workload) through the M4 supply pins on its face, which the macro grid's
M5 stripes join to the M8 straps above. In ``second-pass`` the M8 straps
stood every 5.4 um a net, so the current of the macro's west half reached
the M9 bump straps through few M8 straps and long M5 runs. A scratch
analysis on the floorplan database of ``second-pass`` with the macros'
power alone (sign-off's VDD script, standard cells without power) put the
drop at the ingest register file at 20.2 mV and at the next macro, link
SRAM 0, at 13.5 mV: the macro's own feed path, not the cell rows, set the
worst figure.

Fix
===

Commit ``fac38e7`` (``flow/pdn.tcl``): M8 carries no signals in this
block, so its straps stand every 2.16 um a net (0.32 um wide, 0.49 um
apart, offset 2.43 um) rather than every 5.4 um, over the whole die. Each
M5 stripe over a macro now meets an M8 strap of each net every 2.16 um. The
same macro-only analysis on a floorplan with the change: 11.5 mV at the
ingest register file, 6.8 mV at the next (depth bank 9). M5 stripes at
2.16 um over the macros as well gave 9.6 mV and were not taken, since the
strap pitch alone brought the macro's share under half. The bump model is
unchanged.

After
=====

``closure-pass``, sign-off (power at the workload, 107.6 mW, of which the
macros take most; an estimate, since the macros have typical views only)::

    drop/VDD: 1.68 % (at most 2.5), 11.8 mV at u_ingest_buffer.u_buffer.u_macro (5.26, 65.76)
    drop/VSS: 1.1764 % (at most 2.5), 8.23 mV at u_ingest_buffer.u_buffer.u_macro (5.26, 65.76)

.. list-table::
   :header-rows: 1

   * - Rail
     - ``second-pass``
     - ``closure-pass``
   * - VDD
     - 2.94%, 20.6 mV at the ingest register file
     - 1.68%, 11.8 mV at the ingest register file (5.26, 65.76) um
   * - VSS
     - 2.20%
     - 1.18%, 8.2 mV at the same macro

The worst point is still the ingest register file on the west edge, with
0.82 points of the 2.5% left. The grid check passes on both nets. The
drop of the top's own grid adds to the block's figure, as the integration
notes say.

The closer strap pitch has one side effect that the project's floorplan
check finds: where a VSS strap is centred on a macro's lower or upper edge
(for example at y = 133.92 um, the lower edge of the north depth banks), the
grid generator extends the macro's M5 stripes by 0.16 um (0.24 um at the
ingest buffer's upper edge) to reach it, so 46 M5 stripe ends over 14
macros lie off the macros (``check_floorplan: FAIL 46 M5 shapes of the
power grid lie off the macros``). Sign-off's routing, drc and lvs checks
find nothing there. Commit ``e5d4c8e``, after this run, moves the straps
0.54 um (two rail pitches, so that each stays on a rail of its own net), and
no strap then straddles a macro edge: the floorplan check passes on the
floorplan and placement of a build of that commit. That grid has not been
routed or signed off, so its drop is not measured.

Later, on the release build (run ``release-1.0``, ``release_1_0.rst``),
which carries that grid: the floorplan check passed on the final database,
and the sign-off measured ``drop/VDD: 1.6804 %`` (11.8 mV at the ingest
buffer's register file, as here) and ``drop/VSS: 1.1749 %``, with no judged
DRC marker.
