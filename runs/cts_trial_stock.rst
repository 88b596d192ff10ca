========================================================
cts-trial-stock: stock clock tree and global route trial
========================================================

A trial of the flow's stock clock tree and global route on the placement of
``place-w64``, run with the stock scripts (no re-reading of the SDC after the
tree, SRAM clock pins on the stock macro tree, one corner for repair). It was
run to see where the designed tree and routing have to differ, and is not a
candidate.

After the tree, the port budgets were still counted from an ideal clock, and
repair left setup and hold misses on port paths::

    final |       3 |    1578 |      245 |      2 |     6 |    +0.2% | -186.273 |   -34687.2 |   -34592.4 |    261 | egress_valid
    [INFO RSZ-0032] Inserted 4405 hold buffers.

The project's clock script (``scripts/clock_figures.tcl``) measured the trial's
tree at the slow corner over every register and macro clock pin:

.. list-table::
   :header-rows: 1

   * - Figure
     - Trial
     - Specification
   * - insertion delay
     - 452 to 642 ps
     - at most 350 ps
   * - skew
     - 189 ps
     - at most 80 ps
   * - port-path registers beyond 30 ps of the mean
     - 29 of 325
     - none
   * - ``ring_clk`` insertion, skew
     - 173 to 186 ps, 12 ps
     -

The worst port registers were ``u_egress.snapshot_ready`` at -77 ps, the
ingest pointers near -61 ps and the time-base register near -50 ps. The
global route of the trial was stopped before it finished.

What follows from it: the designed tree (trunk from the south-west corner,
SRAM clock pins hung on the register tree, clock wires estimated on M5), the
SDC read again after the tree so that port budgets count from the mean
arrival, and repair at the slow and fast corners. The ingest data inputs go
straight from the port to the register file's pins, which want 50 ps of hold
at every corner, and most of the hold buffers sit there and on the scan
paths.
