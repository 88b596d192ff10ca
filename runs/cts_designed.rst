========================================================
cts-designed: first designed clock tree and global route
========================================================

The clock tree and global route of the flow's own stages (``make cts``,
``make grt``, ``make route``) on the placement of ``place-ring-fix``. The SRAM clock pins are
taken off the clock net before the tree and hung on the register tree after
it, the SDC is read again with the tree built so that port budgets count from
the mean arrival, and setup and hold are repaired at SS and FF with a hold
margin of 10 ps.

Clock figures after the tree (``flow/clocks.tcl``, slow corner)::

    clock         sinks      min     mean      max     skew   macros
    core_clk      12782    340.5    392.8    470.4    129.9       23
    ring_clk        112    143.8    146.7    150.9      7.1        0

.. list-table::
   :header-rows: 1

   * - Figure
     - ``cts-trial-stock``
     - ``cts-designed``
     - Specification
   * - ``core_clk`` insertion
     - 452 to 642 ps
     - 340.5 to 470.4 ps
     - at most 350 ps
   * - ``core_clk`` skew
     - 189 ps
     - 129.9 ps
     - at most 80 ps
   * - worst port register from the mean
     - -77 ps
     - -42.8 ps
     - within 30 ps
   * - setup WNS after repair
     - -186.3 ps
     - -0.09 ps (after the tree), +0.20 ps (after global route)
     - 0
   * - hold buffers
     - 4,405
     - 10,036 (tree) and 410 (global route)
     -
   * - global route overflow
     - not finished
     - 0 on every layer, 20% of the resources used
     - 0

The latest sinks are the depth banks' clock pins at the east end
(``g_bank[10]`` at 470.4 ps) and the earliest the bridge's held response
registers near the south-west corner (340.5 ps). The port registers off the
mean are egress data flops (-31 to -33 ps) and a capture register that the
clock script counts among the port registers (-42.8 ps). The tree misses
both insertion and skew: the trunk from
the corner to the east banks is the long leg, as the plan feared (R5).

The hold repair's worst endpoints were the register file's ingest data pins,
which take the port straight to a macro pin that wants 50 ps of hold, and
scan inputs. They add about 10,400 cells, which the placed count of
``place-ring-fix`` does not include.

Detailed routing stopped in its first pass, at about 20% of the die, with
errors on nets of the macro pins::

    [ERROR DRT-0255] Maze Route cannot find path of net u_ingest_buffer.read_data\[38\] in worker of routeBox ( 7980 55860 ) ( 11970 59850 ).
    [ERROR DRT-0255] Maze Route cannot find path of net g_wheel\[0\].u_wheel.link_read_data\[16\] in worker of routeBox ( 7980 143640 ) ( 11970 147630 ).

The log also holds 2,002 warnings that a macro pin has no pin on the routing
grid (DRT-0418, DRT-0419 for the register file), for all 22 macros. The M4
tracks lie at y = 0.012 + 0.048k um, and the macros' pins are 24 nm tall. A
macro placed on an arbitrary 0.27 um row puts its pins 30 to 36 nm off the
tracks. Rows meet the M4 grid every 8 rows, so with the core starting 1.08 um
up the die only rows 4, 12, 20 and so on from the core's bottom put the pins
on tracks. The fix belongs to the macro script, which must place every macro
on such a row (and then find a use for the strip under the south row). It
changes the placement that CI builds, and the session ended before it could
be made and run again, so no DRC count, routed timing or GDS exists yet.

Other next steps: balance the tree toward the east banks (the trunk on M6 and
M7 to the centre of the sinks, not from the corner), take the gated port
registers to the mean as well, register the ingest data ahead of the register
file, and register the append queue's head so that the last-publish address
comes from a flop.
