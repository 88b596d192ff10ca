===============================================================
cts-gates: clock-tree trials, gates cloned to their registers
===============================================================

Tree-only trials (``make cts-trial``: ``flow/cts_trial.tcl``, the tree step
without timing repair, then ``flow/clocks.tcl``) on the placement of the macro
rows aligned to the M4 tracks (commit ``e419cbc``). Figures are late arrivals
at SS with the SDC's 5% derate, from placement parasitics with clock wires
estimated on M5, over every register and macro clock pin of ``core_clk``.
They are estimates until the routed run repeats them.

What the first designed tree (``cts-designed``) showed
======================================================

The path to a gated register of ``cts-designed`` ran port, wire buffer,
``clkbuf_0`` near the core centre (90 ps), four H-tree levels to a leaf
(238 to 260 ps), the clock gate (ICGx1, about 28 ps), then a tree of two more
BUFx12f levels that the tree builder grew below each gate (340 ps). Registers
without a gate sat on a tree of their own (``core_clk_regs``), which the
builder padded with chains of up to nine delay buffers to match. 733 gates
drove 8 to 279 registers each; the gated nets of more than 24 registers (the
egress output and skid registers, the flag groups, the capture slices) were
latest, and a gate that the placer left 20 um from its registers added 70 ps
by itself.

Trials
======

.. list-table::
   :header-rows: 1
   :widths: 8 52 10 10 10 10

   * - Trial
     - Settings
     - min (ps)
     - mean (ps)
     - max (ps)
     - skew (ps)
   * - e1
     - the ``cts-designed`` settings: LVT BUFx12f/6f/4f, sink clustering,
       ``-balance_levels``, a tree below every gate
     - 334.0
     - 386.9
     - 463.9
     - 129.9
   * - e2
     - e1 with SLVT tree buffers
     - 292.4
     - 344.0
     - 425.8
     - 133.4
   * - e3, e4
     - e1 and e2 without ``-balance_levels`` (the tool reports the option
       obsolete; figures identical to e1 and e2)
     - 
     - 
     - 
     - 
   * - e5
     - e2, gates sized ICGx2 (up to 12 registers) or ICGx3, trees only below
       the 61 gates of more than 24 registers (``-clk_nets``)
     - 253.5
     - 302.2
     - 376.7
     - 123.2
   * - e6
     - e5 with ICGx3 and ICGx5
     - 252.0
     - 294.8
     - 377.1
     - 125.1
   * - e7
     - e2 with sink clusters of 30 and 60 um
     - 299.4
     - 338.9
     - 426.2
     - 126.8
   * - e8
     - e5, and every gate of more than 24 registers cloned so that each copy
       drives at most 24 (163 copies); no tree below any gate
     - 263.0
     - 299.2
     - 371.1
     - 108.1
   * - e9 (kept)
     - e8, and a gate is also split while its registers spread over more than
       30 um (half perimeter); every gate moves to its registers' centre
       (1,063 copies, 1,796 gates: 1,548 ICGx2, 248 ICGx3); a macro more than
       20 ps off the mean may move to any net of the tree within 40 um
     - 255.4
     - 288.5
     - 322.6
     - 67.2

e5 and e6 sized the gates with a trial script that is not kept; the other
trials are ``make cts-trial`` with the ``TRIAL_CTS_ARGS`` named. e9 is the
committed setting (``flow/cts_prepare.tcl``, ``flow/cts.tcl``,
``CTS_ARGS`` in ``flow/layout.mk``) and was repeated by ``make cts-trial
TRIAL=gates-span`` with the same figures.

In e9 the earliest sinks are registers of the register file's response
(255.4 ps, on the ungated register tree) and the latest are SRAM clock pins
(318.9 to 322.6 ps). The largest port-register offset from the mean is
25.1 ps (limit 30), over 407 port registers. ``ring_clk``: 93.0 to 107.0 ps,
skew 14.0 ps.

Diagnosis
=========

The levels below the gates, not the trunk, made both the insertion and the
skew. SLVT buffers take about 43 ps off every path but leave the skew; sizing
the gates and removing the trees below small gates takes 42 ps more, but the
large gates then stand out with their own trees. Cloning by count (e8) fixes
those, and cloning by spread (e9) fixes the gates that the placer had left far
from their registers, which were the last 70 ps of skew. This is the plan's
rule that no gate drives flops spread across the die, applied by the flow to
the placed registers. Each copy has the same clock, enable and test enable as
its original, so the logic is unchanged.

The architecture's hand-placed LVT trunk on M6 and M7 was not built: the tree
builder buffers the 100 um from the corner pin to the tree's root itself
(88 ps to the root buffer's input in e9), within the plan's allowance of
102 ps for root and trunk.

In the flow
===========

``make cts`` with the e9 settings, then timing repair at SS and FF and
legalization (``flow/clocks.tcl`` on ``4_cts.odb``, placement parasitics):

.. list-table::
   :header-rows: 1
   :widths: 52 12 12 12 12

   * - Step
     - min (ps)
     - mean (ps)
     - max (ps)
     - skew (ps)
   * - e9 settings
     - 255.9
     - 287.9
     - 335.5
     - 79.7
   * - and a BUFx4f for each leaf net's ungated registers more than 15 ps
       before the mean; a macro moves when more than 12 ps off
     - 260.2
     - 288.3
     - 337.9
     - 77.7
   * - and an SLVT BUFx12f in place of the LVT BUFx4f in front of each SRAM
       clock pin (kept)
     - 260.2
     - 288.0
     - 311.8
     - 51.6

The first two steps left the SRAM clock pins the latest sinks, 28 to 38 ps
after the mean: their LVT BUFx4f took about 42 ps into the 25 fF pin, and no
earlier net of the tree lay within 40 um of the pin to move them to. The
earliest sinks of the kept step are registers of the append queue and wheel
slot heads; the latest are wheel 0's slot 13 head registers. Port registers:
407, largest offset 23.7 ps from the mean (limit 30). ``ring_clk``: 93.1 to
106.9 ps, skew 13.8 ps.

The repair after the tree inserted 5,810 hold buffers (10,036 on the tree of
``cts-designed``) and left setup at +0.27 ps and hold at -7.09 ps on the
placement estimate, which the repair after global routing takes up.
