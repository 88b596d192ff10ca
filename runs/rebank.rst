===================================================================
rebank: no withdrawn view, pop-to-beat latency and the depth read
===================================================================

The new memory release withdrew ``fakeram_256x128``, and the depth state moved
onto sixteen ``fakeram_256x64`` banks, one level of one side per bank. The
specification asks for two results on the rebanked design. No withdrawn view
may appear in the netlist or the floorplan, and without contention the first
egress beat must follow a due pop within 8 cycles, with the snapshot still read
in one cycle. Both are now own checks, run by ``make own-checks`` (and so by
``make signoff``) on the final build, with the checks and their planted faults
added in commit ``73d4cd5``. The RTL is unchanged since ``53686ce``.

What ran
========

The checks ran from commit ``73d4cd5`` on two final builds of ``second-pass``,
each named as ``OWN_BUILD``:

* the ECO run's build. It is the clean run's build of ``0d41ac5`` up to
  detailed routing, with the final stage rebuilt at ``8b14119`` with the
  Vt-swap ECO (4,790 SLVT cells). The whole ``make own-checks`` ran here
  (9 of 9 pass in 4 minutes 34 seconds), and so did ``make
  own-checks-faults`` (19 of 19 in 7 minutes 24 seconds);
* the clean run's build of ``0d41ac5``, whose final stage is the one the
  flow builds now. ``make withdrawn latency-netlist`` ran here (both pass in
  59 seconds).

Withdrawn view
--------------

``scripts/check_withdrawn.sh`` reads the layout netlist (``6_final.v``), the
floorplan and final databases (``2_floorplan.odb``, ``6_final.odb``) and the
final GDS. It fails on any mention of ``fakeram_256x128``, in any letter case,
as a netlist line (module, cell or instance), a library, master or instance
of a database, or a cell name or text label of the GDS. It also counts the
banks that replaced it, so that an empty or wrong file cannot pass: 16 depth
bank instances of ``fakeram_256x64`` in the netlist and in each database, and
17 placements of that cell in the GDS (the 16 banks and the last-publish
store). A missing input fails the check. Lines from the ECO run's build::

    check_withdrawn: netlist .../6_final.v: 0 lines naming fakeram_256x128, 16 depth banks of fakeram_256x64
    check_withdrawn: floorplan database .../2_floorplan.odb: 0 views and 0 instances naming fakeram_256x128, 16 depth banks of fakeram_256x64
    check_withdrawn: final database .../6_final.odb: 0 views and 0 instances naming fakeram_256x128, 16 depth banks of fakeram_256x64
    check_withdrawn_gds: .../6_final.gds: 0 cells and 0 labels naming fakeram_256x128, fakeram_256x64 placed 17 times in mdp_slice

The clean run's build gives the same lines. The check takes 15 seconds.

Latency and depth read
----------------------

``tb/latency_tb.v`` is a directed testbench with ``scan_mode`` and ``scan_en``
held low. For each class it writes all 16 words of one instrument while
nothing subscribes to it, then subscribes the instrument and sends one more
update, so that one entry is due at once. It then sets the class's interval
to 8 and sends another update, whose entry waits on the wheel until the time
base, stepping one tick every four cycles, reaches its release. That gives
eight snapshots, each with no other entry queued and ``egress_ready`` high.

The testbench observes the sweeper's pop (the ``pick`` net, which the netlist
keeps by name) and the ``ce_in``, ``we_in`` and ``addr_in`` pins of the 16
depth macros, and samples everything in the middle of each ``core_clk``
cycle. For each snapshot it asserts exactly one pop, the header at the port
at most 8 cycles after it, exactly one cycle in which banks are read, all 16
of them at the instrument's row, a header of that instrument, class and
release tick, and data beats equal to the 16 words written. The last
assertion shows that the single read delivered the whole depth.

``make latency`` runs it on the RTL. ``make latency-netlist`` runs it on
``OWN_NETLIST`` with the kit's standard-cell Verilog models (the RVT models,
copied at run time under the log folder once per Vt flavour with the cell
suffix changed, since the flavours share their function) and the project's
own SRAM models, in Icarus Verilog without delays.

.. list-table::
   :header-rows: 1

   * - Class
     - Case
     - Pop (cycle)
     - Bank read
     - Header at the port
     - Pop to first beat
     - Banks in the read
   * - 0
     - due at once
     - 496
     - 497
     - 499
     - 3
     - 16
   * - 0
     - due on the wheel
     - 649
     - 650
     - 652
     - 3
     - 16
   * - 1
     - due at once
     - 888
     - 889
     - 891
     - 3
     - 16
   * - 1
     - due on the wheel
     - 1,049
     - 1,050
     - 1,052
     - 3
     - 16
   * - 2
     - due at once
     - 1,287
     - 1,288
     - 1,290
     - 3
     - 16
   * - 2
     - due on the wheel
     - 1,440
     - 1,441
     - 1,443
     - 3
     - 16
   * - 3
     - due at once
     - 1,678
     - 1,679
     - 1,681
     - 3
     - 16
   * - 3
     - due on the wheel
     - 1,831
     - 1,832
     - 1,834
     - 3
     - 16

The RTL and the final netlists of both builds give these figures to the
cycle, which matches the plan's snapshot timing (pop in cycle 0, depth read
in cycle 1, header at the port in cycle 3)::

    LATENCY 8 snapshots: pop to first egress beat at most 3 cycles (limit 8), depth read over at most 1 cycle, at least 16 of 16 banks in it
    latency: netlist passed

.. list-table::
   :header-rows: 1

   * - Run
     - Time
     - Peak memory
   * - RTL
     - 7 s
     - not measured
   * - final netlist, ECO run's build (compile and run)
     - 44 s
     - 1.2 GB
   * - final netlist and the withdrawn check, clean run's build, through
       ``make``
     - 59 s together
     - not measured

Planted faults
==============

Each fault below is a row of ``tests/cases/own_check_faults.txt``, run by
``make own-checks-faults`` on the ECO run's build. All ten fail their check
with the expected message.

.. list-table::
   :header-rows: 1

   * - Case
     - Bad input
     - Result
   * - ``withdrawn_netlist``
     - copy of ``6_final.v`` with depth bank 3 on ``fakeram_256x128``
     - ``line 292581 names fakeram_256x128``, and 15 depth banks, not 16
   * - ``withdrawn_floorplan``
     - the view ``fakeram_256x128`` added to the floorplan database's macro
       library, in memory
     - ``2_floorplan.odb holds the view fakeram_256x128``
   * - ``withdrawn_final``
     - the view and one instance of it added to the final database, in memory
     - ``6_final.odb has the instance planted_fakeram_256x128``
   * - ``withdrawn_gds``
     - a cell ``fakeram_256x128`` placed in the top cell of the GDS, in memory
     - ``6_final.gds holds the cell fakeram_256x128``
   * - ``withdrawn_missing``
     - a GDS path that does not exist
     - ``missing.gds is missing``
   * - ``pop_stage_rtl``, ``pop_stage_netlist``
     - six registers between the egress port and the monitor, as an added
       output stage of the slice would be
     - 9 cycles from the pop, ``first egress beat more than 8 cycles after
       the pop``
   * - ``pop_read_rtl``, ``pop_read_netlist``
     - ``ce_in`` of depth bank 15 forced low at each pop
     - 15 banks in the read, ``snapshot not read from all 16 banks in one
       cycle``, and the bank's word unknown in data beat 3
   * - ``pop_missing``
     - a netlist path that does not exist
     - ``missing.v is missing``

The nine earlier fault cases of the file passed in the same run.

On closure-pass
===============

The same checks ran again in ``make own-checks`` after the sign-off of run
``closure-pass`` (flow of commit ``c824803``, ``closure_pass.rst``), on its
final build. Both pass with the same figures::

    check_withdrawn: netlist build/flow/results/asap7/mdp_slice/base/6_final.v: 0 lines naming fakeram_256x128, 16 depth banks of fakeram_256x64
    check_withdrawn_gds: build/flow/results/asap7/mdp_slice/base/6_final.gds: 0 cells and 0 labels naming fakeram_256x128, fakeram_256x64 placed 17 times in mdp_slice
    LATENCY 8 snapshots: pop to first egress beat at most 3 cycles (limit 8), depth read over at most 1 cycle, at least 16 of 16 banks in it
    latency: netlist passed

The fault cases were not run again on that build.

Not checked
===========

* The netlist runs are zero-delay and functional. They show the cycle counts
  of the netlist, and timing stays with sign-off. They start every flop and
  memory at unknown in one four-state run, not from the random starts of
  sign-off's gate-level runs.
* Only uncontended snapshots are measured, as the specification bounds. With
  several classes due at once, or under back-pressure, the header waits for
  the previous snapshot's beats by design, and no figure is taken.
* The withdrawn check goes by name. A macro of the withdrawn shape under
  another name would not be found. The platform copy under the build folder
  is checked by ``check_floorplan.tcl``, not here.
* The netlist run finds the pop by the net name ``u_sweeper.pick``. If a
  later flow renamed it, the run would fail to compile, which fails the
  check.
* The older RTL-only check ``scripts/rtl_ports.sh latency`` (6 cycles from
  the release tick at ``time_base`` to the header) still runs beside these.
* The full ``make own-checks`` was not run on the clean run's build. Only the
  two new checks were.
