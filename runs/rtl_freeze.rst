==========
RTL freeze
==========

The RTL is frozen at the ``rtl/`` tree of commit ``53686ce`` (git tree
``c86260a``), unchanged since. Later RTL changes need a reason from a report,
a review finding or a failing test, and are recorded here.

Synthesis it rests on
=====================

``make synth`` (``flow/synth.tcl``, SS corner, ``ASAP7_USE_VT = LVT RVT
SLVT``), report ``1_report.log``:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - standard cells
     - 57,569
   * - standard-cell area
     - 7,833.6 um2
   * - macro area (22 macros)
     - 13,672.4 um2
   * - Vt mix (cells)
     - LVT 26.5%, RVT 61.1%, SLVT 12.4%

Outline
=======

The floorplan sizes the core from this synthesis at 53% utilization and a
1.3:1 aspect ratio (``CORE_UTILIZATION_TARGET = 53``, ``CORE_ASPECT = 1.3``,
``CORE_MARGIN_UM = 1.08`` in ``flow/config.mk``). The outline is fixed from
here on:

.. list-table::
   :header-rows: 1

   * - Outline
     - Size
     - Area
   * - die
     - 231.822 x 178.740 um
     - 41,435.9 um2 (0.0414 mm2)
   * - core
     - 229.662 x 176.580 um (aspect 1.301)
     - 40,553.7 um2
   * - utilization at the floorplan
     - 53.03%
     -

The floorplan check in CI (``scripts/check_floorplan.tcl``) holds the
utilization to 53% within one point and the aspect ratio to 1.3 within 1%.

What the first full pass asked of the RTL
=========================================

At global route the one path group left short was the last-publish SRAM's
address, through the 88-entry append queue's head multiplexer (-15.7 ps after
repair, seven endpoints). In the sign-off run of the routed layout
(``route-first``) the worst setup paths are the enables of cloned clock gates
(-42.2 ps), a matter of where the flow puts the gate copies; the sign-off
reports were read for their worst paths only, and whether the address path
still misses there was not read out. The freeze keeps the RTL as it is. A
registered queue head, which would take the multiplexer off the macro pin, is
the first RTL change should the layout not close that path.
