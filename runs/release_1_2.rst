=====================================================================
release 1.2 (not yet released): power recovered at the memories' clocks
=====================================================================

Release 1.2 gates each SRAM clock pin with the macro's own access enable.
This record gives the power by class before the change (release 1.1), the
change and its reasons, the trials that placed the gates in the clock tree,
and the first release-candidate build, ``release-1.2-rc1``, which signed off
at 65.4 mW but moved the outline by one site and 394 of the 462 pins, and
whose early timing model missed its read-back bound at one input. The
outline and the pins are now fixed at release 1.1's (``68c0fe5``); the
release build of that commit has not run yet. The testbench is the locked
one: ``tb/`` is unchanged since release 1.1, and ``signoff lock`` passes.

Power by class in release 1.1
=============================

``make power-classes POWER_RUN=...`` (``scripts/power_classes.py``) on the
sign-off folder of run ``release-1.1``. The script reads the per-instance
table that sign-off's power step wrote (``power/instances.tsv``), the macro
views that the step read, the workload activity of the final netlist
(``activity/activity.tcl``) and the power settings; the classes must add up
to the run's ``power_mw`` or the script stops. A macro clock pin's power is
its view's energy per edge (1.345 pJ on each edge of every macro clock pin)
times its toggle rate; the rest of a macro's internal and switching power is
its data pins' and outputs'. The register class includes the registers'
clock-pin energy, since the table is per instance; the clock tree's
switching power charges the wires and clock pins that it drives. Seen to
stop on a table with one tree buffer taken out (the classes then add up to
107.575 mW against 107.589) and on an activity file with an unparsed line.

::

    power by class: build/signoff/full (power_mw 107.589, instance table 68.589 mW + allowances 39.000 mW)
    class                                                  count  internal   switch    leak*  total mW  share
    macro clock pins, fakeram7_256x34                          4     9.149    0.000    0.000     9.149   8.5%
    macro clock pins, fakeram_256x64                          17    38.885    0.000    0.000    38.885  36.1%
    macro clock pins, fakeregfile_64x64                        2     4.575    0.000    0.000     4.575   4.3%
    macro data pins and outputs                                0     0.134    0.093    0.000     0.227   0.2%
    macro leakage                                              0     0.000    0.000    2.836     2.836   2.6%
    macro allowances, fakeram7_256x34                          4     0.000    0.000    4.000     4.000   3.7%
    macro allowances, fakeram_256x64                          17     0.000    0.000   34.000    34.000  31.6%
    macro allowances, fakeregfile_64x64                        1     0.000    0.000    1.000     1.000   0.9%
    clock tree buffers and inverters                        1517     4.468    4.060    0.025     8.553   7.9%
    clock gates before registers                            1791     0.648    0.160    0.006     0.815   0.8%
    registers                                              12871     1.245    0.116    0.038     1.399   1.3%
    hold-repair cells                                       2514     0.030    0.037    0.000     0.067   0.1%
    logic and data buffers                                 43151     0.663    1.369    0.050     2.082   1.9%
    total                                                                                      107.589

    macros                                                       n  enable  high/1k  edges/1k  clock mW gated est.
    g_wheel[*].u_wheel.u_links.u_macro (fakeram7_256x34)         4   ce_in     64.4    1000.0     9.149      0.589
    u_conflation.u_last_publish.u_macro (fakeram_256x64)         1   ce_in    374.6    1000.0     2.287      0.857
    u_depth_store.g_bank[*].u_bank.u_macro (fakeram_256x64)     16   ce_in    194.7    1000.0    36.598      7.125
    u_ingest_buffer.u_buffer.u_macro (fakeregfile_64x64)         1  ren_in    453.4    1000.0     2.287      1.037
    u_ingest_buffer.u_buffer.u_macro (fakeregfile_64x64)         1  wen_in    453.4    1000.0     2.287      1.037

(All figures are estimates: the macros have typical power views only.)
The 23 macro clock pins took 52.6 mW, 49% of the block, at 2.29 mW a pin,
and the fixed allowances another 39 mW. The rest of the block, 16.0 mW,
is mostly the clock tree (8.6 mW). Each macro clock pin took an edge in
every cycle, while the enables were high in 6% (link SRAMs) to 45%
(register file) of the cycles: the depth banks in 19.5%, the workload's
snapshots reading all sixteen and its updates writing one. Had each pin
taken edges only while its enable was high, the macro clock pins would
have drawn about 10.6 mW instead of 52.6 mW (column ``gated est.``, from
the enables' share of time high).

The kit's SRAM views charge the clock pin's energy on every edge whether
``ce_in`` is set or not; a compiled memory would not charge an idle cycle
to the same degree, so the saving below is the views', and a smaller one
is to be expected with compiled memories.

The change
==========

Every macro kind pays: the least-used kind (link SRAMs, 64 cycles in 1,000)
saves the most per pin, and the busiest (register file, 453 in 1,000) still
about half. So every macro clock pin gets a gate.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Change
     - Reason and what keeps the function
   * - ``rtl/sram_256x64.v``, ``rtl/sram_256x34.v``: a ``clock_gate``
       before ``clk``, enabled by the wrapper's ``enable`` (which also
       drives ``ce_in``)
     - the 21 single-port macros' clock pins, 48.0 mW in release 1.1. The
       macro ignores a cycle without ``ce_in`` (own models,
       ``sim/models/single_port_ram.v``), so a cycle that the gate removes
       did nothing; ``ce_in`` stays connected, so the macro does not rely on
       the gate.
   * - ``rtl/regfile_64x64.v``: a ``clock_gate`` before ``wclk`` enabled
       by ``write_enable``, and one before ``rclk`` enabled by
       ``read_enable``
     - the register file's two pins, 4.6 mW. The model ignores ``wclk``
       without ``wen_in`` and ``rclk`` without ``ren_in``.
   * - the gates' test enables held low
     - no macro is on a scan chain, so shift mode has no use for a macro
       clock; a gate then obeys its enable in every mode, and the flow
       times it in both modes (a gate whose test enable is held high by
       case analysis passes no edge in OpenSTA).
   * - ``flow/cts_prepare.tcl``, ``flow/cts.tcl``: each macro's gate is
       taken off the clock net before the tree and hung after it; the gate
       is an ICGx8DC (SLVT); the gates' clock pins get the SRAM class's
       +14 ps of hold margin
     - as the SRAM buffers were up to release 1.1 (the tree builder would
       put the macros on a tree of their own, clocked well before the
       registers). The trials below give the size and the hook-up.
   * - ``flow/cts_prepare.tcl``: a clock-gate copy that would share its
       point with another moves by a site; ``flow/cts.tcl`` stops on a gate
       left without a clock after the tree
     - the new netlist placed two copies of wheel-slot gates on one point,
       and the tree builder left one of them without a clock (trial
       ``memclk-1``)

The function is kept by the locked bench on the RTL, the synthesized and the
final netlists, by sign-off's equivalence of the RTL and the final netlist,
and by the own latency checks; the figures are in the release build below.
The mutant run on the new RTL (``--only coverage,mutants``) left the same
two survivors as release 1.1.

Trials
======

Each ran the flow from synthesis on the new RTL in the working build, to
the tree stage or to global route. The power can't be read there: sign-off's
power needs the final layout and the workload simulation of its netlist, so
the estimate above stands until the release build.

.. list-table::
   :header-rows: 1
   :widths: 14 40 46

   * - Run
     - Setting
     - Result
   * - ``memclk-1``
     - ICGx5 (LVT) at the macro pin, on the nearest free leaf net; moves
       estimated within 40 um of the pin (``make cts-trial``)
     - the gates took 56 to 66 ps into their pins; the link SRAMs and the
       north depth banks landed 30 to 43 ps after the mean, the rest within
       22 ps. The trial stopped at the chains: a clock-gate copy had lost
       its clock (two copies on one point).
   * - ``memclk-2``
     - ICGx8DC (SLVT), the rest as ``memclk-1`` (tree stage of the flow)
     - south row and west macros: gate 31 to 33 ps, within 11 ps of the
       mean. North row and link SRAMs: gate 56 to 58 ps, 23 to 32 ps after
       the mean. Their pins lie at the die's edge, 44 um from the row below
       the macro where the gate is legalized, and no tree net lies within
       40 um of the pins.
   * - ``memclk-3``
     - reach counted from the gate, estimated moves
     - north gates moved one level up the tree; banks 13 and 15 landed 39
       and 35 ps after the mean where the estimate promised the mean
       (stopped at the tree stage)
   * - ``memclk-4``
     - the four best nets within 40 um each tried and timed
     - every macro within 13 ps of the mean but bank 15 (+36.2 ps). Global
       route: 0 overflow, setup +15.6 ps and hold +10.0 ps after the
       repair
   * - ``memclk-5`` (commit ``6c5363c``)
     - four more within 80 um for a macro still more than 12 ps off
     - bank 15 +21.0 ps, every other macro within 13 ps. After the tree:
       ``core_clk`` 253.2 to 304.6 ps, skew 51.5 ps, port registers within
       22.6 ps of the mean (``4_clocks.log``, placement parasitics). Global
       route: 0 overflow; setup +19.6 ps and hold +10.0 ps after the
       repair; hold-repair cells 141 delay cells, 1,814 and 122 at the tree
       stage, 147 and 2 at global route (2,226, against 2,514 in release
       1.1 at the same stages)

``memclk-5`` was the release candidate: ``6c5363c`` was built as
``release-1.2-rc1``.

Candidate build ``release-1.2-rc1``
===================================

A clean checkout of ``6c5363c`` in an empty build folder, ``make signoff
SIGNOFF_ARGS=--record`` at twelve threads, started at 20:13 UTC; the flow
reproduced ``memclk-5`` to global route. It ran sign-off, the own checks and
``make views``; the release bars did not run, since the views failed.

::

    figures: ... cell_area_um2=9563.5 wire_length_um=6.2239e+05 power_mw=65.439 ... setup_slack_ns=0.013516 hold_slack_ns=0.003222 ...
    SIGNOFF PASS mdp_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure (sign-off unless named)
     - ``release-1.1``
     - ``release-1.2-rc1``
   * - ``power_mw`` at the workload (estimate)
     - 107.589
     - 65.439
   * - setup at SS
     - +12.207 ps
     - +13.516 ps (``g_wheel[2].u_wheel.cursor[0]`` to the enable of a
       wheel-slot gate copy)
   * - hold at FF, func and shift
     - +8.976 ps, +8.958 ps
     - +3.222 ps in both (``scan_in[0]`` into the chain head
       ``u_conflation.skid_first[20]``)
   * - hold inside the block at FF, both modes (``make views``)
     - 8.98 ps
     - 7.17 ps (``core_clk``), 14.68 ps (``ring_clk``)
   * - hold-repair cells (``make hold-cells``)
     - 2,514
     - 2,226
   * - ``cell_area_um2``
     - 9,554.1
     - 9,563.5 (+0.10%)
   * - routed standard cells
     - 61,844
     - 61,810
   * - wire length
     - 626,454 um
     - 622,388 um
   * - ``core_clk`` insertion and skew, flow's extraction (``6_clocks.log``)
     - 240.2 to 300.4 ps, 60.2 ps
     - 231.9 to 285.7 ps, 53.8 ps
   * - port registers from the mean
     - 29.8 ps (flow), 27.2 ps (SS, sign-off)
     - 21.2 ps (flow), 18.5 ps (func at SS, sign-off)
   * - clock slew at TT
     - 52.3 ps
     - 47.8 ps
   * - VDD and VSS drop (estimate)
     - 1.678%, 1.175%
     - 0.956%, 0.865%
   * - SLVT share (own check)
     - 8.1%
     - 8.6% (5,309)
   * - DRC, routing, LVS
     - clean (57,492 stock markers, 87 of 432 windows)
     - clean (56,618 stock markers, 87 of 432 windows)

Own checks 9 of 9 passed (chains shifted through, latency 3 cycles on the RTL
and the final netlist, no withdrawn view). Sign-off's bench, gate simulation
(24 of 24) and equivalence (6 of 6) passed on the new RTL and netlists.

Power by class after the change, the same script on this run's sign-off
folder::

    power by class: build/signoff/full (power_mw 65.439, instance table 26.439 mW + allowances 39.000 mW)
    class                                                  count  internal   switch    leak*  total mW  share
    macro clock pins, fakeram7_256x34                          4     0.590    0.000    0.000     0.590   0.9%
    macro clock pins, fakeram_256x64                          17     7.982    0.000    0.000     7.982  12.2%
    macro clock pins, fakeregfile_64x64                        2     2.074    0.000    0.000     2.074   3.2%
    macro data pins and outputs                                0     0.134    0.090    0.000     0.224   0.3%
    macro leakage                                              0     0.000    0.000    2.836     2.836   4.3%
    macro allowances, fakeram7_256x34                          4     0.000    0.000    4.000     4.000   6.1%
    macro allowances, fakeram_256x64                          17     0.000    0.000   34.000    34.000  52.0%
    macro allowances, fakeregfile_64x64                        1     0.000    0.000    1.000     1.000   1.5%
    clock tree buffers and inverters                        1612     4.187    4.049    0.026     8.261  12.6%
    clock gates before macro clock pins                       23     0.056    0.054    0.002     0.112   0.2%
    clock gates before registers                            1836     0.649    0.160    0.007     0.815   1.2%
    registers                                              12869     1.249    0.122    0.038     1.409   2.2%
    hold-repair cells                                       2226     0.024    0.033    0.000     0.057   0.1%
    logic and data buffers                                 43244     0.670    1.359    0.050     2.079   3.2%
    total                                                                                       65.439

    macros                                                       n  enable  high/1k  edges/1k  clock mW gated est.
    g_wheel[*].u_wheel.u_links.u_macro (fakeram7_256x34)         4   ce_in     64.4      64.4     0.590      0.589
    u_conflation.u_last_publish.u_macro (fakeram_256x64)         1   ce_in    374.6     374.6     0.857      0.857
    u_depth_store.g_bank[*].u_bank.u_macro (fakeram_256x64)     16   ce_in    194.7     194.7     7.125      7.125
    u_ingest_buffer.u_buffer.u_macro (fakeregfile_64x64)         1  ren_in    453.4     453.4     1.037      1.037
    u_ingest_buffer.u_buffer.u_macro (fakeregfile_64x64)         1  wen_in    453.4     453.4     1.037      1.037

The saving is 42.150 mW (39.2%), all estimates. The macro clock pins fell
from 52.609 to 10.646 mW (-41.963 mW), each now taking an edge exactly in the
cycles whose enable is set (edges per 1,000 cycles equal the enables'
share). Without the macro clock pins' share the rest of the block fell by
0.187 mW: the clock tree by 0.292 mW (the 22 SRAM buffers gone), offset by
the 23 memory gates (+0.112 mW). The saving is the kit's views': they charge
a macro clock pin's energy on every edge whatever ``ce_in`` says, which a
compiled memory would not do to the same degree.

What this build missed
----------------------

* Outline and pins. The flow derived the core's size from the synthesized
  area, which the 23 gates raised, so the core came out one site narrower
  (229.608 um; die 231.768 um against 231.822), and the pin placer, which
  had only side constraints, put 394 of the 462 signal pins elsewhere
  (``scripts/compare_lef_pins.py`` against release 1.1's LEF: every
  ``egress_*``, ``ring_*``, ``scan_*`` and ``time_base`` pin and both
  supply pins differ; ``ingest_*``, the clocks and resets stand where they
  stood).
* Views. ``make views`` failed one read-back: the early model of func and
  shift mode at SS is 53.4 ps pessimistic on ``egress_ready`` hold (flat
  91.09 ps, model 37.69 ps), against the bound of 40 ps. The early model's
  inputs carry no capacitance; ``egress_ready`` had moved 16.7 um and its
  input buffer stood 89 um from the pin (58 um in release 1.1), so the
  flat block's driver delay that the model leaves out grew. Every other
  read-back passed; the worst model offsets elsewhere are within the
  release 1.1 bounds.

``68c0fe5`` fixes the core's size at release 1.1's 229.662 x 176.580 um
(``CORE_WIDTH_UM``, ``CORE_HEIGHT_UM``) and places every signal pin from a
table generated from release 1.1's LEF (``flow/pin_positions.tcl``, by
``scripts/pin_positions.py``). Its placed database has release 1.1's die,
all 462 pins at the table's centres and the 22 macros at release 1.1's
locations and orientations. ``egress_ready`` then stands where it stood in
release 1.1, but the placer decides where its input buffer goes, so the
model's read-back has to be seen again in that build.

Full run of ``68c0fe5`` (``pins-fixed``)
========================================

``make signoff`` in the working build, on the database placed at
``68c0fe5`` (the floorplan and placement of the pin check above), without
``--record``. It reached the final stage and was in sign-off when this record
was written; it did not finish, so the sign-off verdict, the power, the own
checks and the views of this commit are not known yet. Figures read so far:

* Tree stage: every macro within 11.3 ps of the register mean (bank 5 at
  -10.6 ps, the link SRAMs and banks 10 and 11 at +10.3 to +11.3 ps); 142
  delay cells, 1,851 hold buffers and 118 shift-mode delay cells;
  ``core_clk`` 256.8 to 311.4 ps, skew 54.6 ps, port registers within
  16.9 ps of the mean (placement parasitics).
* Global route: 0 overflow; setup +19.5 ps and hold +10.0 ps after the
  repair, with 148 hold buffers and one delay cell (2,260 hold-repair cells
  in all at that stage).
* Detailed route: 0 violations, 624,418 um of wire. Final stage: the Vt ECO
  took setup from +4.6 to +12.0 ps with 44 swaps in five rounds, none undone
  for hold; ``core_clk`` 229.8 to 287.7 ps, skew 57.9 ps, port registers
  within 20.4 ps of the mean (``6_clocks.log``).
* Sign-off, the checks that had finished: lock (``tb/`` equal to the locked
  copy), design, placement, size, bench, structure, grid, crossings,
  parasitics, electrical, coverage, slack, corners, macros, LVS,
  equivalence, exceptions, constrained, clocks, SDC, power, routing, IR and
  gate simulation (24 of 24) passed; mutants, RTL, DRC and the goals had not
  finished. Its timing reports read setup +12.0 ps at SS and hold +6.3 ps
  at FF in both modes, +26.2 ps at SS. Its power step's instance table adds
  up to 26.391 mW, 65.391 mW with the 39 mW of allowances (estimate; read
  off the table, since the run's report was not yet written).

Still to do for the release: this commit's build from an empty folder with
``--record``, ``make views`` (the ``egress_ready`` read-back in particular),
``make lef-compare`` against release 1.1's LEF, ``make power-classes``,
``make hold-cells`` and the release bars.

