========================================================
place-ring-fix: placement of the RTL with the ring fixes
========================================================

Detailed placement of commit ``53686ce``: the RTL of ``place-w64`` with the
ring node that keeps a held result until its own access collects it. The
flow settings are those of ``place-w64``.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``place-w64``
     - ``place-ring-fix``
   * - synthesized cells
     - 58,591
     - 57,569
   * - placed standard cells (taps aside)
     - 55,876
     - 55,112
   * - taps
     - 2,506
     - 2,493
   * - cell area after placement
     - 8,736 um2
     - 8,675 um2
   * - SLVT share
     - 4.9%
     - 6.1%
   * - core
     - 230.094 x 177.120 um
     - 229.662 x 176.580 um
   * - die
     - 232.254 x 179.280 um
     - 231.822 x 178.740 um
   * - utilization at floorplan, after placement
     - 52.97%, 55.0%
     - 53.03%, 55.1%
   * - setup WNS, TNS at SS (ideal clocks)
     - +9.1 ps, 0 ps
     - +4.4 ps, 0 ps

The worst paths now end on the last-publish SRAM's address, behind the
88-entry append queue's head select and the address priority mux::

    u_conflation.u_last_publish.u_macro/addr_in[4] (fakeram_256x64) 1091.00 1086.61    4.39 (MET)
    u_conflation.u_last_publish.u_macro/addr_in[1] (fakeram_256x64) 1091.00 1080.40   10.60 (MET)

This margin is thin for the clock tree and routing. A registered queue head
would take the 88:1 select off the address path; it is not made yet.
