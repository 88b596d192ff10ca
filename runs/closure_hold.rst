====================================================================
closure-hold: the reset ports in the shift view, and an 18 ps margin
====================================================================

Class: hold in shift mode (every corner) and in func at FF in sign-off
(check ``slack``).

Before
======

``second-pass`` (clean run of commit ``0d41ac5``):

* shift: -43.1 ps (SS), -42.5 ps (TT), -45.3 ps (FF), ``ring_rst_n`` to
  ``u_ring_reset_to_core.stage1`` and ``core_rst_n`` to
  ``u_core_reset_sync.stage1``.
* func at FF: -3.1 ps at three ``time_base`` inputs (``time_base[10]`` to
  ``now[10]`` the worst) and -0.9 ps on one path between two capture slices.

Cause
=====

Shift mode: the tester drives both resets on its clock, so sign-off's shift
mode times the reset ports into the first stages of their synchronizers for
hold. The flow repaired hold in the functional view only, where the reset
ports carry a hold false path, and in its shift view (``flow/shift_hold.tcl``)
it kept that exception. A scratch session on the tree-stage database of
``second-pass`` with the exception lifted and ``ring_rst_n`` given
``core_clk``'s reference input delay, as in shift mode, showed both first
stages at -65.7 ps; without that input delay ``ring_rst_n`` read -272.8 ps,
timed against ``ring_clk``.

Func at FF: the repairs held a 10 ps hold margin, which routing took
(+10.0 ps after global route, -3.1 ps after extraction).

Fix
===

Commits ``fac38e7``, ``a1fd230`` and ``066001b``:

* ``flow/shift_hold.tcl`` lifts the hold exception of both reset ports,
  gives ``ring_rst_n`` the ``core_clk`` reference input delay that shift
  mode gives it (added beside the ``ring_clk`` one, which is kept out of
  the hold view by a hold false path from ``ring_clk`` through the port),
  and counts paths from either reset port among its misses. Each miss gets
  a delay cell per round, as the crossing receivers do.
* ``HOLD_SLACK_MARGIN = 18`` (``flow/layout.mk``): the 10 ps margin lost
  13 ps between global route and extraction in ``second-pass``.
* The tree stage's hold repair may use buffers up to 40% of the instances
  (``a1fd230``), on the reading that the default 20% had stopped a first
  start of this run at 10,930 buffers with the ingest buffer's 64 data pins
  at -49 ps on the placement estimate. That reading was wrong: with 40%
  allowed, the repair of this run stopped at the same 10,930 buffers and the
  same -49.1 ps (``4_1_cts.log``). The resizer reaches -49.1 ps at these
  pins in its first 70 iterations and then makes no further progress there
  for over 10,000 iterations, while it adds buffers at other endpoints. The
  comment in ``flow/cts.tcl`` that gives the budget as the cause is
  therefore wrong; the setting is harmless and was left for this run.
* The register file's data pins are fed straight from the ``ingest_data``
  ports. Their input delay refers to the mean register arrival (214.6 ps at
  FF on the tree-stage database), the register file's clock pin is reached
  at 268.7 ps, and its inputs need 50 ps of hold, so each path needs over
  110 ps from the port, which the resizer builds from BUFx2 cells of about
  10 ps. In a first start of the global-route stage, which was stopped, its
  repair stood at -7.4 ps on ``wdata_in[46]`` for over 2,000 iterations,
  and commit ``066001b`` was written on that reading: a pass at the end of
  the global-route stage (``flow/route_hold.tcl``) that puts one HB4xp67
  delay cell (30 to 40 ps of hold at FF, about 85 ps of setup at SS) before
  each hold endpoint still under the 18 ps margin, a round at a time, where
  setup has 120 ps of room, with legalization and an incremental global
  route after each round. Tried on the tree-stage database with placement
  parasitics (a scratch session), it left no endpoint under +1.0 ps in
  three rounds. In the stage that ran, the resizer's repair went on past
  that point: after 2,120 iterations it moved again at the register file's
  pins and ended at +18.0 ps with 2,769 hold buffers (1,869 s,
  ``5_1_grt.log``), as in ``second-pass``, where the global-route repair
  also met these pins only late. The new pass then found 7 endpoints at
  17.2 ps and put a delay cell before each. So the stall was a slow stretch
  of the resizer, not its end, and the pass is a guard that did little in
  this run.
* The Vt-swap ECO of the final stage undoes any swap that takes a hold
  path through the cell under 5 ps.

After
=====

``closure-pass``: the tree stage's shift-mode pass put 133 delay cells at
35 receivers, the two reset synchronizers' first stages among them::

    shift_hold: round 1, 35 receivers under 20 ps, worst -161.8 ps
    ...
    shift_hold: round 6, 1 receivers under 20 ps, worst 17.8 ps
    shift_hold: 133 delay cells at 35 receivers; 0 still under 20 ps

After global route the resizer's repair reached +18.0 ps with 2,769
buffers and the delay-cell pass added 7. The flow's extraction of the
routed database read +8.0 ps, and the ECO's swaps left it there. Sign-off
lines::

    hold/func/FF: 0.004944 ns (at least 0), time_base[11] to now[11]$_DFF_P_/D
    hold/shift/FF: 0.004015 ns (at least 0), ring_rst_n to u_ring_bridge.request_seen$_SDFF_PN1_/D

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - ``second-pass``
     - ``closure-pass``
   * - func SS, TT, FF
     - +21.7 ps, +8.6 ps, -3.1 ps (4 endpoints)
     - +24.4 ps, +17.0 ps, +4.9 ps
   * - shift SS, TT, FF
     - -43.1 ps, -42.5 ps, -45.3 ps
     - +24.4 ps, +17.0 ps, +4.0 ps
   * - output hold func FF
     - not recorded
     - +38.9 ps

Routing took 10 of the 18 ps margin between global route and the flow's
extraction, and sign-off's FF corner a few more. The worst func path at FF
is again a ``time_base`` input, now at +4.9 ps. In shift mode the worst is a
reset port, ``ring_rst_n`` into the ring bridge's ``request_seen`` at
+4.0 ps, and the two synchronizer first stages that failed in
``second-pass`` are no longer the worst. Little margin is left at FF in
both modes.

The margin has a cost in cells: the tree stage put 10,930 hold buffers and
global route 2,769 (6,102 and 656 in ``second-pass``), which is most of the
7,133 standard cells that the routed block has more than there (73,148
against 66,015).
