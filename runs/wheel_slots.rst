============================================
wheel-slots: choosing WHEEL_SLOTS from cells
============================================

WHEEL_SLOTS moves the size most, so it was set from the cell count of the
first syntheses. Both runs use the same RTL and flow settings.

.. list-table::
   :header-rows: 1

   * - WHEEL_SLOTS
     - Synthesized cells
     - Cell area (um2)
     - Placed cells
     - Outcome
   * - 32
     - 43,576
     - 5,895
     - not placed
     - floorplan fails: core 219.078 x 168.480 um
   * - 64
     - 58,591
     - 7,916
     - 55,876 (run ``place-w64``)
     - placed

At 32 slots the core derived from 53% utilization and 1.3:1 is 219 um wide,
and the macro script stops::

    Error: macro_place.tcl, 6 macros: the north row leaves 2.54 um for the link SRAM channels

At 64 slots the placed count is 55,876, 7% above the hand-off sheet's estimate
of about 52,000; 32 slots would be about 16% below it even if it fitted. We
keep the planned 64, which is also the default of ``mdp_slice``.
128 slots was not run: it moves the count further from 52,000.
