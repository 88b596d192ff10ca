==========================================
place-w64: full-size placement at 64 slots
==========================================

Detailed placement of the full design at 64 wheel slots with the 88-entry
append queue, scan flops and 16 stitched chains (803 to 804 flops each, six
DLLx1 lockup latches), and a setup repair after the design repair.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - standard cells (taps aside)
     - 55,876
   * - taps
     - 2,506
   * - cell area
     - 8,736 um2
   * - Vt mix
     - LVT 31.9%, RVT 63.2%, SLVT 4.9%
   * - core, die
     - 230.094 x 177.120 um, 232.254 x 179.280 um
   * - utilization at floorplan, after placement
     - 52.97%, 55.0%
   * - setup WNS, TNS at SS (ideal clocks)
     - +9.1 ps, 0 ps

The worst path runs from the U2 instrument register through the 256:1 select
of the subscription and pending flags to the append queue's count::

    u_conflation.queue_count[6]$_SDFFE_PN0P_/D (SDFHx1_ASAP7_75t_L) 1112.60 1103.46    9.15 (MET)
    u_conflation.u_last_publish.u_macro/addr_in[1] (fakeram_256x64) 1091.00 1079.73   11.27 (MET)

The layout picture is ``place_layout.png``. Not run here: clock tree, routing
and hold timing; the floorplan and scan check passed on this database
(``check_floorplan: passed (utilization 52.97%, aspect 1.299, 16 chains of
803 to 804 flops)``).
