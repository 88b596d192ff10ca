=====================================================
views: the hand-off views of the block, read back
=====================================================

``make views`` builds what the top-level owner takes from the final results
(``$(RESULTS)``, so ``WORK_HOME=...`` on make's command line picks another
build) into ``VIEWS_DIR`` (``build/views`` by default), and ``make signoff``
now builds them after the sign-off and the own checks, so that a failing view
fails the target without hiding the checks before it. The scripts are in
``scripts/views/``. Every view is read back once in the tool that the top
would use, and ``make views-faults`` shows each read-back failing on a bad
view. No view is committed.

What ran
========

``make views`` ran once, with the scripts as committed here, on the build of
``second-pass``'s ECO run: the clean run's build of ``0d41ac5`` up to detailed
routing, with the final stage rebuilt at ``8b14119`` with the Vt-swap ECO.
That database is the one whose sign-off found 121 signal nets open and 8,700
routing rule violations (``second_pass.rst``), so these views are of a
damaged layout and serve to test the views, not to hand over. The clean
run's build was not run through ``make views``. The sessions ran on one
thread each, three at a time, and the whole target took 14 minutes 5 seconds. The layout script was
changed in form only after that run; run alone again, it wrote the same LEF,
netlist and counts.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - View
     - How it is made
   * - ``mdp_slice.gds``
     - the flow's ``6_final.gds``, copied once a check in KLayout has found
       one top cell ``mdp_slice`` the size of the die and a layout for every
       standard cell that the database places. The kit gives the three SRAM
       masters no layout, so their cells are empty, as in the flow's merge.
   * - ``mdp_slice.lef``
     - ``write_abstract_lef -bloat_occupied_layers``, then rewritten by script.
       The signal pins are kept as written. The supply pins get every M8 and
       M9 shape of ``VDD`` and ``VSS`` (the full straps and the rail stacks'
       M8 pads), where the database's pins hold only the M9 straps and the
       ends of the M8 straps. The obstructions are M1 to M7 over the die, in
       place of every layer, the implant layers and M8 and M9 included.
   * - ``mdp_slice.v``, ``mdp_slice_physical.v``
     - ``write_verilog`` of the final database, without and with the taps,
       fill and decap cells. The first equals the flow's ``6_final.v``.
   * - ``mdp_slice_slow.spef``, ``mdp_slice_fast.spef``
     - one extraction of the final database with the kit's rules and the
       platform's via resistances. The rules hold a single corner, which
       sign-off reads at SS, TT and FF alike, so the two files are the same
       extraction. It equals the flow's ``6_final.spef`` and sign-off's
       parasitics apart from the date line.
   * - ``mdp_slice_func_SS.sdc`` and the other five
     - for each mode of ``signoff/mdp_slice.toml`` (func and shift) and each
       corner, the mode's SDC with every port delay that it counts from the
       register nearest the mean clock arrival rewritten as a plain delay from
       the clock edge at the clock port, and the clocks propagated. The top
       needs neither the sign-off's helper nor an internal pin to read them.
   * - ``mdp_slice_SS.lib``, ``_TT``, ``_FF``
     - ``write_timing_model`` in a session of its own for each corner, with the
       func SDC less the clock ports' driving cells.

The boundary SDC files add the arrival at the reference register to each budget,
the late arrival to a ``-max`` delay and the early one to a ``-min`` delay,
as OpenSTA does with ``-reference_pin``. The arrivals written into the files:

.. list-table::
   :header-rows: 1
   :widths: 12 10 39 39

   * - Mode
     - Corner
     - ``core_clk``, late and early (ps)
     - ``ring_clk``, late and early (ps)
   * - func
     - SS
     - 269.01, 228.48
     - 84.59, 71.05
   * - func
     - TT
     - 210.65, 179.25
     - 64.85, 55.04
   * - func
     - FF
     - 180.29, 154.17
     - 54.69, 46.65
   * - shift
     - SS
     - 264.71, 228.17
     - 83.73, 70.35
   * - shift
     - TT
     - 209.77, 181.44
     - 63.95, 54.32
   * - shift
     - FF
     - 182.20, 158.09
     - 53.67, 45.87

So the ingest inputs, with a budget of 470 ps, get ``-max 739.01`` at SS in
func mode.

Read-back
=========

The LEF and the netlists were read in OpenROAD, with the kit's technology,
cell and macro LEFs, and held to the final database's pins (name, direction,
layer and shape) and cell counts::

    views: lef: 464 pins read, 464 pins in the database
    views: lef: VDD M8 pins hold 33 full straps
    views: lef: VDD M9 pins hold 35 full straps
    views: lef: VSS M8 pins hold 32 full straps
    views: lef: VSS M9 pins hold 36 full straps
    views: lef: mdp_slice_wrapper links the macro, 462 pins connected
    views: netlist: 462 pins read, 462 signal pins in the database
    views: netlist: 66037 instances and 0 physical-only cells, the database 66037 and 87591
    views: physical: 462 pins read, 462 signal pins in the database
    views: physical: 66037 instances and 87591 physical-only cells, the database 66037 and 87591

Every signal pin of the LEF lies on the die edge with the layer and shape of
the database. The 66,037 instances are the 66,015 standard cells and the 22
macros, and the 87,591 physical-only cells are 2,440 taps and 85,151 fill and
decap cells.

Each timing model was read in OpenSTA as the one cell of a top
(``mdp_slice_wrapper``), whose 462 pins matched the database's. The top was
timed with the func boundary SDC of the same corner, and the worst setup and
hold slack at every port was compared with the flat block's at that corner,
timed with the sign-off SDC on the extracted parasitics. A difference of slack
at one port and the same constraints is the difference of the model's setup
or hold constraint (inputs) or clock-to-output delay (outputs) from the flat
block's. ``write_timing_model`` writes nominal delays, without the SDC's
derates, so the model is judged against the flat block timed without them;
its difference from the flat block with the 5% derates is given beside. The
two clock ports and the two scan controls held by case analysis have no
timed path in either, and the two reset ports no hold check.

Slack of the model less that of the flat block, largest difference and its
port (ps):

.. list-table::
   :header-rows: 1
   :widths: 8 14 26 26 26

   * - Corner
     - Ports
     - Without derates: mean, largest
     - With derates: mean, largest
     - Largest at
   * - SS
     - input setup
     - -19.5, -67.4
     - +16.7, +49.4
     - ``time_base[12]``; ``ring_rst_n``
   * - SS
     - input hold
     - +0.7, +32.1
     - +30.3, +61.8
     - ``time_base[12]``
   * - SS
     - output setup
     - +3.4, +7.6
     - +11.2, +26.2
     - ``egress_valid``
   * - SS
     - output hold
     - +39.7, +247.3
     - +46.8, +255.2
     - ``egress_valid``
   * - TT
     - input setup
     - -12.9, -44.5
     - +13.9, +43.3
     - ``time_base[12]``; ``ring_rst_n``
   * - TT
     - input hold
     - -1.8, +20.3
     - +20.6, +43.7
     - ``time_base[12]``
   * - TT
     - output setup
     - +2.4, +4.4
     - +7.7, +17.8
     - ``egress_data[34]``; ``egress_valid``
   * - TT
     - output hold
     - +29.9, +196.8
     - +34.9, +202.2
     - ``egress_valid``
   * - FF
     - input setup
     - -9.5, +34.7
     - +12.3, +38.8
     - ``ring_rst_n``
   * - FF
     - input hold
     - -3.0, +13.6
     - +15.5, +33.7
     - ``time_base[12]``
   * - FF
     - output setup
     - +2.3, +3.5
     - +6.2, +15.0
     - ``scan_out[10]``; ``egress_valid``
   * - FF
     - output hold
     - +24.3, +169.0
     - +28.1, +173.1
     - ``egress_valid``

The read-back passes when every port that the flat block times has a timed
arc in the model and setup at every port and hold at every input lie within
75 ps of the flat block without derates. That bound catches a wrong or
broken view (the fault test below reads 169 ps and 122 ps), and it is wide
because the model itself is that far off. The outputs' hold is reported and
not judged: the model has one clock-to-output arc an output, taken from the
latest path, so an output whose earliest path is much shorter
(``egress_valid``, 148.9 ps of hold slack flat at SS, 396.2 ps in the model)
reads far too well.

For the top this means that the models do not carry the block's on-chip
variation and hide hold at the block's outputs. Against the flat block with
the 5% derates, as sign-off times it, the model reads hold up to 61.8 ps too
well at an input and 255 ps at an output at SS, and setup up to 49 ps too
well. Until the models carry both, hold across the boundary must be judged
on flat timing (the netlist and SPEF of this folder), not on the models.

Fault test
==========

``make views-faults`` plants one fault a read-back, each in a copy of the
views, and expects a ``views: FAIL`` line and a failing exit::

    views-faults: caught lef_pin: views: FAIL lef: pin egress_last of the database is missing
    views-faults: caught lef_obstruction: views: FAIL lef: no obstruction over the die on M3
    views-faults: caught netlist_direction: views: FAIL netlist: pin egress_last is INOUT, OUTPUT in the database
    views-faults: caught physical_cells: views: FAIL physical: 0 physical-only cells, 87591 expected
    views-faults: caught model_corner: views: FAIL model SS: egress_data[0] setup: flat 382.04 ps, model 550.92 ps, difference +168.88 ps
    views-faults: caught sdc_corner: views: FAIL model SS: core_rst_n setup: flat 863.27 ps, model 985.28 ps, difference +122.01 ps
    views-faults: 6 caught, 0 missed

It ran in 42 seconds on the views of the run above.

Not checked
===========

* The GDS check was not seen to fail on a bad GDS; no fault of it is planted.
  (A fault of it was added later: see The reset ports traced.)
* No model was written for shift mode, so the top has no timing view of the
  scan paths; the shift boundary SDC are written.
* The views of the clean run's build (the layout that the flow builds now)
  were not built.
* The LEF was read and linked in a top, not placed and routed there, and no
  top-level LVS read the physical netlist.
* Whether ``write_timing_model`` reads the port delays of the SDC was not
  tried; the model session reads the sign-off SDC's own, counted from the
  reference register.
* The causes of the model's setup and hold differences at ``time_base[12]``
  (67 ps at SS) and ``ring_rst_n`` (a reset with a ``set_max_delay``
  exception) were not traced. (Later traced for the reset ports, and the
  driving cells taken out of the model's SDC: see The reset ports traced.)

On closure-pass
===============

``make signoff`` built the views again on the final build of run
``closure-pass`` (flow of commit ``c824803``), 1,132 s on one thread a
session. The GDS, the LEF (81 M8 straps of each net now) and both netlists
read back clean (73,170 instances, 86,625 physical-only cells, as in the
database). The timing models fail their read-back at the two reset ports, so
``make views`` ends with ``views: FAIL``::

    views: FAIL model SS: core_rst_n setup: flat 723.62 ps, model 896.29 ps, difference +172.67 ps
    views: FAIL model SS: ring_rst_n setup: flat 898.45 ps, model 1078.65 ps, difference +180.20 ps
    views: FAIL model TT: core_rst_n setup: flat 842.20 ps, model 967.33 ps, difference +125.13 ps
    views: FAIL model TT: ring_rst_n setup: flat 979.33 ps, model 1110.56 ps, difference +131.23 ps
    views: FAIL model FF: core_rst_n setup: flat 902.84 ps, model 1003.11 ps, difference +100.27 ps
    views: FAIL model FF: ring_rst_n setup: flat 1020.86 ps, model 1126.52 ps, difference +105.66 ps

Every other input is within the 75 ps bound for setup and hold at every
corner (the nominal flat figures), and output setup within 8 ps; output hold
is again too good in the model (up to 260 ps), as before. The models give
the reset ports 100 to 180 ps more setup slack than the flat block. In this
run the tree stage's shift-mode pass put HB4xp67 delay cells on the paths
from both reset ports into their synchronizers, which ``second-pass`` did
not have, and the difference is close to two such cells at SS (about 85 ps
each). That the model leaves out the delay cells on these paths is the
likely cause, but it was not traced in the model, and the read-back stays
failed. Until it is mended, the models must not be used for setup at
``core_rst_n`` and ``ring_rst_n``; the flat block's figures for those
ports are in the sign-off's timing reports.

The reset ports traced
======================

The cause given above was wrong. Traced after the run in scratch sessions
on the final build of ``closure-pass`` (the flat block at SS without
derates in OpenROAD, the SS model in OpenSTA), the model leaves out no
cell: its setup arc from ``core_rst_n`` to ``core_clk`` is -62.77 ps
(rise) and -41.34 ps (fall). The flat path is the pin, the input buffer,
the two HB4xp67 delay cells and the D pin of
``u_core_reset_sync.stage1`` (181.9 ps from the pin at the fall) with a
setup time of 3.0 ps, so the arc is the path less some 226 ps, the
``core_clk`` insertion delay at that flop. ``write_timing_model`` takes the
capture clock's insertion delay off every setup arc, which is right for a
port timed against its clock, while the SDC bounds both reset ports by
``set_max_delay 1176 -ignore_clock_latency``, which does not count it. The
model therefore gave each reset port the insertion delay of its worst
synchronizer. In ``second-pass`` the reset paths had no delay cells, the
model's worst arc was the one into a ``ring_clk`` synchronizer (about 80 ps
of insertion delay), and the models gave ``ring_rst_n`` up to 34.7 ps too
much (FF, nominal), inside the bound; the delay cells of ``closure-pass``
made a ``core_clk`` synchronizer the flat block's worst end, and the error
grew to that clock's insertion delay less the ``ring_clk`` arc's margin.

Commit ``adda464`` writes, in the model session, a second model with the
clocks ideal, and takes from it the pin groups of every input that the SDC
bounds only by a path delay with ``-ignore_clock_latency`` (found in the
SDC's own lines): their arcs are then the data path and the setup time
alone, as the path delay counts them, and each such group carries a
comment saying so. The same commit drops every ``set_driving_cell`` from
the model's SDC, as ``signoff help closing`` advises, since a port's
driving cell is counted into its arcs and the read-back (like the top)
counts the drive again from the model's pin capacitance.

Both steps were tried on the final build of ``closure-pass`` by running the
model sessions of ``scripts/views/timing.tcl`` (as committed in
``adda464``) and ``scripts/views/read_model.tcl`` on that build, with its
boundary SDC and flat port slack tables. Model slack less flat slack
(nominal, ps) at the reset ports:

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Corner
     - as built in ``closure-pass``
     - reset arcs from the ideal-clock model
     - and no driving cells
   * - SS
     - +172.67, +180.20
     - -30.13, -21.78
     - -13.09, -4.23
   * - TT
     - +125.13, +131.23
     - -22.00, -15.42
     - -10.23, -3.32
   * - FF
     - +100.27, +105.66
     - -16.99, -11.30
     - -8.67, -2.76

(first figure ``core_rst_n``, second ``ring_rst_n``). With both steps, the
read-back passed at every corner, with the largest differences (ps):

.. list-table::
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - Corner
     - input setup
     - input hold
     - output setup
     - output hold (not judged)
   * - SS
     - -13.09 (``core_rst_n``)
     - -18.53 (``time_base[15]``)
     - +8.78 (``egress_valid``)
     - +257.38 (``egress_valid``)
   * - TT
     - -10.23 (``core_rst_n``)
     - -14.91 (``time_base[15]``)
     - +5.04 (``egress_valid``)
     - +210.05 (``egress_valid``)
   * - FF
     - -9.79 (``scan_in[8]``)
     - -12.25 (``time_base[11]``)
     - +3.98 (``egress_valid``)
     - +180.95 (``egress_valid``)

Without the second step, the data ports' drivers had left the model's input
setup 19.7 ps under the flat block's on average at SS (47.5 ps at
``egress_ready``). The remaining input differences are on the safe side
(the model gives less slack). ``make views-faults`` on those views caught 6
of 6 planted faults; its two model faults now fail first at ``core_rst_n``
(+76.11 and +76.21 ps) and at 463 and 472 further ports.

That run of the fault test also showed a fault of the test itself: each
fault's copy of the views linked the views' files one by one, the model
read-back's port slack tables included, so a fault's read-back wrote
through the link over the views' own ``work/model_SS.tsv``, and after the
test the views held the last fault's figures (``core_rst_n`` 799.83 ps in
place of 710.53). Commit ``e0c0714`` leaves those tables out of the copies;
run again, the test caught 6 of 6 and left the views' tables unchanged
(same checksums before and after).

Commit ``6c7aad7`` adds a seventh planted fault, for the GDS
check, which had none: a copy of the GDS in which the first standard-cell
master that the database places (``ICGx3_ASAP7_75t_L``) is emptied. On
closure-pass's views the test then gave::

    views-faults: caught gds_cell: views: FAIL GDS ICGx3_ASAP7_75t_L (CORE) is empty in the GDS
    views-faults: 7 caught, 0 missed

On release-1.0
==============

``make signoff`` built the views on the release build, run ``release-1.0``
(commit ``adda464``), in 985 s, one thread a session. Every read-back passed and the target ended
with ``views: passed``:

* GDS: one top cell ``mdp_slice`` of 231.822 x 178.740 um, 231 cells, a
  layout for every placed standard-cell master; the three SRAM masters
  empty, as the kit gives them.
* LEF: 464 pins read against 464 in the database; 81 full M8 straps of each
  net, 35 full M9 straps of ``VDD`` and 36 of ``VSS``; the wrapper links
  the macro with its 462 signal pins.
* Netlists: 73,303 instances in each, and 0 and 86,603 physical-only
  cells, as in the database.
* Timing models, model slack less flat slack without derates (ps), largest
  at any port:

.. list-table::
   :header-rows: 1
   :widths: 12 22 22 22 22

   * - Corner
     - Input setup
     - Input hold
     - Output setup
     - Output hold (not judged)
   * - SS
     - -17.49 (``time_base[13]``)
     - -20.37 (``time_base[9]``)
     - +8.85 (``egress_valid``)
     - +247.78 (``egress_valid``)
   * - TT
     - -15.98 (``time_base[13]``)
     - -15.92 (``scan_in[6]``)
     - +5.11 (``egress_valid``)
     - +197.80 (``egress_valid``)
   * - FF
     - -12.27 (``time_base[13]``)
     - -12.92 (``scan_in[6]``)
     - +3.97 (``egress_valid``)
     - +169.82 (``egress_valid``)

At the reset ports the models give 12.94 (SS), 10.18 (TT) and 8.63 ps (FF)
less setup slack than the flat block at ``core_rst_n``, and 4.39, 3.40 and
2.81 ps less at ``ring_rst_n``. Against the flat block with its 5% derates
the models give up to 39.8 ps more input setup slack (``ingest_data[43]``
at SS), since the models carry no derates.

``make views-faults`` (the test of ``6c7aad7``) on these views, run from a
checkout of ``811f2dd`` on the same build, caught 7 of 7 planted faults and
left the views' model tables unchanged (same checksums before and after)::

    views-faults: caught lef_pin: views: FAIL lef: pin egress_last of the database is missing
    views-faults: caught lef_obstruction: views: FAIL lef: no obstruction over the die on M3
    views-faults: caught netlist_direction: views: FAIL netlist: pin egress_last is INOUT, OUTPUT in the database
    views-faults: caught physical_cells: views: FAIL physical: 0 physical-only cells, 86603 expected
    views-faults: caught model_corner: views: FAIL model SS: core_rst_n setup: flat 723.02 ps, model 799.28 ps, difference +76.26 ps
    views-faults: caught sdc_corner: views: FAIL model SS: core_rst_n setup: flat 723.02 ps, model 799.47 ps, difference +76.45 ps
    views-faults: caught gds_cell: views: FAIL GDS ICGx3_ASAP7_75t_L (CORE) is empty in the GDS
    views-faults: 7 caught, 0 missed

Still not checked: no model of shift mode; output hold in the models (too
good by up to 248 ps, one clock-to-output arc from the latest path, no
derates); one extraction for the slow and fast SPEF; the LEF was linked in a
top but not placed and routed there, and no top-level LVS read the physical
netlist.

Models of both modes
====================

The models of ``make views`` up to ``adda464`` had one clock-to-output arc an
output, from the latest path, and no derate, and there was no model of shift
mode. They were held to the flat block timed without derates, within 75 ps
either way. Against the flat block as sign-off times it they were optimistic
by up to 39.8 ps on input setup (``ingest_data[43]`` at SS) and 255.7 ps on
output hold (``egress_valid``), and the read-back did not judge output hold.

The views scripts now build a late (max) and an early (min) model for each
mode and corner, each in a session of its own:

* ``scripts/views/timing.tcl`` (task ``measure``) times the flat block with
  the mode's SDC less its port drivers, with the derates and uncertainties,
  and writes each input's worst slack for each check, data transition and
  side at six transitions (5 to 320 ps), each output's latest and earliest
  arrival and slew from each clock edge at the SDC's 4 fF.
  ``write_timing_model`` gives the pins,
  buses, clock pins, check edges, the combinational arcs of shift mode and
  the gate model of each output's driver; its own values are not used.
* ``scripts/views/model.tcl`` (OpenSTA) writes a model with every check at
  0, times it as a top would with the same constraints written at the
  boundary, and sets each check to that slack less the flat block's. The
  clock-to-output tables hold the flat block's arrival and slew at 4 fF and
  change with the load as the gate model does, the change derated. The
  combinational arcs take the cell derate of the side. Inputs of the late
  model keep the capacitance of their whole net, and those of the early
  model have none.
* ``scripts/views/read_model.tcl`` reads each pair with ``read_liberty -max``
  and ``-min``, sets the block cell's derates to 1.0, times it with the
  boundary SDC and the sign-off's port drivers, and compares every port,
  setup and hold, with the flat block timed as sign-off times it (extracted,
  5% OCV, the mode's uncertainties). A model fails if it promises more than
  10 ps more slack than the flat block at any port, or more than 40 ps less.

Shift mode is timed with ``scan_en`` left free, for the models, the flat
reference and the port tables, because OpenSTA passes no clock edge through
an ICG whose test enable is held at 1 (``scripts/views/common.tcl``).

Three attempts did not serve and are not in the scripts. Clock-to-output
tables measured with ``set_load`` on the extracted port nets were not
monotonic in the load (at ``egress_data[25]`` 421.0 ps from 1.44 to
11.52 fF, then 405.1 ps at 23.04 fF), so the load dependence comes from the
gate model. Scalar checks measured with no transition at the pins were up
to 14.9 ps optimistic on input setup at SS (``time_base[9]``), since the
sign-off's BUFx2 driver gives the pins about 65 ps. With the whole net's
capacitance on the inputs of the early model as well, the checks over the
transition were up to 14.8 ps optimistic on input hold at SS
(``time_base[13]``): the top's driver sees the wire lumped and is slower
than into the resistive net.

Run ``views-both-modes``: ``make views`` of the commit that brought these
scripts, on the final database of run ``release-1.0``, 1,158 s at four
sessions. Every read-back passed. Model slack less flat slack, the most
optimistic and the most pessimistic port of each mode and corner (ps):

.. list-table::
   :header-rows: 1
   :widths: 10 10 40 40

   * - Mode
     - Corner
     - Most optimistic
     - Most pessimistic
   * - func
     - SS
     - +3.3 (``ring_out_data[30]``, output setup)
     - -30.5 (``egress_ready``, input hold)
   * - func
     - TT
     - +0.6 (``ring_out_data[6]``, output setup)
     - -19.9 (``time_base[13]``, input hold)
   * - func
     - FF
     - +0.8 (``ring_out_data[31]``, output hold)
     - -14.6 (``time_base[13]``, input hold)
   * - shift
     - SS
     - +3.3 (``ring_out_data[0]``, output setup)
     - -30.5 (``egress_ready``, input hold)
   * - shift
     - TT
     - +0.6 (``ring_out_data[6]``, output setup)
     - -19.9 (``time_base[13]``, input hold)
   * - shift
     - FF
     - +0.8 (``ring_out_data[31]``, output hold)
     - -14.6 (``time_base[13]``, input hold)

Output hold, which the old models missed by up to 255.7 ps, is now within
2.2 ps at every corner. The pessimism is at the inputs with long nets, where
the early model's inputs, which have no capacitance, make the top's driver
faster than in the flat block. (The scripts first meant to give the early
model the capacitance of the pins alone, but OpenSTA's pin capacitance of the
extracted port nets read 0 at every input, so the models of this run have
none; the scripts now say so.) At FF the early model gives ``time_base[13]`` -1.35 ps of hold
slack where the flat block has +13.26 ps, so a top timing the model sees a
hold miss there that the block does not have.

``make views-faults`` on these views caught 9 of 9 planted faults, each
model fault at hundreds of ports or more than 20 ps beyond its bound::

    views-faults: caught model_corner: views: FAIL model func SS read-back, 432 faults, the worst 297.27 ps beyond its bound (ring_in_data[11] setup)
    views-faults: caught sdc_corner: views: FAIL model func SS read-back, 832 faults, the worst 78.57 ps beyond its bound (core_rst_n setup)
    views-faults: caught early_is_late: views: FAIL model func FF read-back, 317 faults, the worst 181.48 ps beyond its bound (egress_valid hold)
    views-faults: caught nominal_delays: views: FAIL model shift SS read-back, 317 faults, the worst 21.74 ps beyond its bound (egress_data[96] setup)

The LEF, netlist and GDS faults were caught as before. ``early_is_late`` is
an early model whose clock-to-output arcs are the late ones, as a model with
one arc from the latest path gives them; ``nominal_delays`` is a late model
of shift mode whose clock-to-output delays lack the 5% late derate.

The same run wrote the integration notes' port table of both modes with the
worst paths, the models' read-back table and the table of hold inside the
block (``scripts/views/port_table.py``, from the TSVs of the sessions), and
measured that hold with ``scripts/views/internal_hold.tcl``: 6.96 ps on
``core_clk`` and 17.36 ps on ``ring_clk`` at FF in both modes, ports left
out, the same to 0.001 ps with the clock pins driven from a
BUFx12f_ASAP7_75t_SL leaf or at 5 to 60 ps of transition.

Still not checked: the models at other clock-pin transitions or loads than
the sign-off's; the related pin's transition, which the checks do not
index; one extraction for the slow and fast SPEF; the LEF was linked in a
top but not placed and routed there.

On release-1.0.1
================

``make views`` at ``8f2a5e5`` on the final database of run
``release-1.0.1`` (the layout of ``release-1.0`` built again, the same
figures) passed in 1,024 s, with the model figures of ``views-both-modes``
to the hundredth of a picosecond (``release_1_0_1.rst`` gives them per mode
and corner). ``make views-faults`` caught 9 of 9 planted faults with the
lines given above.
