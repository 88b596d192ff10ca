==============================================================
closure-slew: design repair after the clock-gate copies
==============================================================

Class: maximum transition on data pins at SS in sign-off (check
``electrical``).

Before
======

``second-pass`` (clean run of commit ``0d41ac5``): 91 pins over the slew
limit at SS, worst 393 ps; 82 of them enable (``ENA``) and test-enable
(``SE``) pins of clock-gate copies.

Cause
=====

The tree stage copies clock gates (1,058 copies in ``second-pass``) after
the placement's design repair. Each copy takes its enable and the scan
enable from the original's nets, so the scan enable (over 1,700 gate loads)
and the gate enables became long nets that no later step repaired: the
repair after global routing works on the estimate, which read these nets
under 320 ps. The worst, ``net20121``, is a BUFx2 (``fanout20138``)
driving 22 ``SE`` pins over 45.8 fF of wire spread from (29, 46) to
(122, 101) um; the flow's own extraction of the routed database
(``6_final.spef``) gives the same 393 ps as sign-off.

Fix
===

Commit ``fac38e7`` (``flow/cts.tcl``, ``flow/layout.mk``): design repair
(``repair_design_helper``) runs after the gate copies and before the tree
stage's timing repair, so these nets get buffer trees where their loads
stand; and the repairs keep a 25% slew margin and a 20% capacitance margin
(``SLEW_MARGIN``, ``CAP_MARGIN``), since sign-off read 393 ps where the
post-route estimate was under 320 ps. In the tree stage of the new run:

::

    repair_design -verbose -cap_margin 20 -slew_margin 25
    [INFO RSZ-0034] Found 65 slew violations.
    [INFO RSZ-0035] Found 81 fanout violations.
    [INFO RSZ-0036] Found 2 capacitance violations.
    [INFO RSZ-0039] Resized 12 instances.
    [INFO RSZ-0038] Inserted 299 buffers in 122 nets.

The repair after global route then found 8 slew violations and put 15
buffers in 8 nets (27 slew and 81 fanout violations in ``second-pass``).

After
=====

``closure-pass``, sign-off::

    slew/func/SS: 0 pins over; worst _97278_/A1 0.2901 ns (at most 0.32)
    capacitance/func/SS: 0 pins over; worst _98474_/Y 12.72 fF (at most 23.04)

.. list-table::
   :header-rows: 1

   * - Figure
     - ``second-pass``
     - ``closure-pass``
   * - pins over 320 ps at SS (func and shift)
     - 91
     - 0
   * - worst data slew at SS
     - 393 ps (a capture slice gate's ``SE``)
     - 290.1 ps (``_97278_/A1``)
   * - worst data slew at TT, FF
     - 286.5 ps at TT
     - 252.9 ps, 239.1 ps
   * - clock slew at TT (limit 60 ps)
     - 51.2 ps
     - 50.9 ps
