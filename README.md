# Narrows-MDP slice

`mdp_slice` is the conflating market-data publisher slice of the Narrows-MDP
trading ASIC, on ASAP7 at 850 MHz. It keeps the order book of 256 instruments
in sixteen 256x64 depth banks, queues one publication per subscribing class on
a calendar wheel at its release tick, and publishes throttled top-of-book
snapshots (one header beat and four 256-bit data beats) to four subscriber
classes. It is one flat block with 22 SRAM macros on the rebanked memories, so
the withdrawn 256x128 SRAM is not instantiated, and the flow deletes its views
from its own copy of the kit.

![Routed layout](runs/refill_search_layout.png)

The routed layout of run `refill-search` (supply nets hidden): depth banks in
the north and south rows at the east end, link SRAMs at the north-west,
ingest buffer and last-publish SRAM on the west edge, logic in the middle
band. Its congestion map is `runs/refill_search_congestion.png`.

## Targets and results

The figures are from run `refill-search`: `make flow` of `45babfe` from a clean
checkout, then `make signoff SIGNOFF_ARGS=--record` on that build at
`6a4a9a7`, whose changes since `45babfe` (bench, `signoff/pending`,
documents) ran no stage again (`runs/refill_search.rst`; later commits change
documents and run records only, besides the views' model script of
`03a37e9`, with which `make views` passed on the same build). Sign-off gives SIGNOFF PASS (28 passed, the rest not applicable), and the own checks pass
10 of 10, the floorplan check with its listed open figure. That tree is not a release: release 1.1 (`3454478`) is the last one,
and its figures are in `runs/release_1_1.rst`. Sign-off figures are in
`build/signoff/full/report.json` (paths in
`build/signoff/full/timing/MODE/CORNER/`), the flow's logs, reports and
results under `build/flow/` (logs in `logs/asap7/mdp_slice/base/`) and own
checks in `build/own_checks/`. A new run's figures are read off in the same
places.

| target | specification | measured | source |
|---|---|---|---|
| sustained updates per 1,000 cycles | at least 800 | 800 | sign-off `goals`, bench `workload` |
| sustained snapshots per 1,000 cycles | at least 200 | 200 | sign-off `goals`, bench `workload` |
| bursty last-publish load | at least 800 updates per 1,000 cycles, one snapshot every five cycles | the run's check of 800 passes; 128 snapshots in every 640-cycle round at one tick every 32 cycles and at one tick a cycle | sign-off `bench`, log of `test=bursty` |
| due pop to first egress beat without contention, and snapshot read, on the RTL and the final netlist | at most 8 cycles, one-cycle read | 3 cycles and one 16-bank read in 8 of 8 uncontended snapshots, on both | own checks `latency_rtl`, `latency_netlist` |
| withdrawn `fakeram_256x128` in the netlist, floorplan or GDS | none | none in the final netlist, the floorplan and final databases or the GDS, 16 `fakeram_256x64` depth banks in each | own check `withdrawn` |
| `WHEEL_SLOTS` | 32 to 128, planned 64 | 64 (the bench also at 32 and 128) | run `wheel-slots`, `make bench-slots` |
| standard cells | about 52,000 planned | 63,521 synthesized (57,003 logic cells without buffers and ties), 63,596 placed, 68,321 routed, 2,337 of them hold-repair cells | sign-off `size`; `3_report.log`; own check `final_cells`; `make hold-cells` |
| `core_clk` setup at SS, 0.63 V, 100 C, 5% OCV, 35 ps uncertainty | 1.176 ns (850 MHz) | +16.3 ps, `now[5]` to the enable of a copy of `g_wheel[3]`'s ahead-flag gate (group 1) | sign-off `slack` setup/func/SS |
| `core_clk` setup at TT and FF | met | +182.5 ps (TT), +262.4 ps (FF) | sign-off `slack` setup/func/TT, FF |
| `core_clk` hold at FF, 8 ps uncertainty | met | +5.5 ps, `scan_in[15]` to the scan input of `u_depth_store.g_capture[7].slice_data[54]` (a chain's first link) | sign-off `slack` hold/func/FF |
| `core_clk` hold at SS and TT | met | +26.6 ps (SS), +16.4 ps (TT) | sign-off `slack` hold/func/SS, TT |
| `ring_clk` | 10 ns (100 MHz), asynchronous to `core_clk` | 56 crossings, each listed with its scheme | sign-off `crossings` |
| scan shift mode | 100 MHz, setup and hold met | setup +4.67 ns at SS, hold +3.1 ps at FF (`ring_rst_n` to `u_ring_bridge.request_seen`) and +26.6 ps at SS | sign-off `slack` setup/shift/SS, hold/shift/* |
| scan chains | 16, balanced within 5% | 16 chains of 818 to 819 flops, shifted through in simulation | own checks `scan`, `final_floorplan` |
| clock gating | throughout | 1,786 clock gates after cloning (1,045 copies) and 23 macro clock gates | `4_1_cts.log` |
| port budgets (ingest 470 ps, egress 590 ps, time base 650 ps, ring 4.5 ns) | met | met at SS, TT and FF in both modes, output setup +177.9 ps (SS) and output hold +38.2 ps (FF) at the worst corners | sign-off `slack` |
| clock entry | southwest corner pin | `core_clk` on M5 at (1.98, 0.14) um | `6_final.def` |
| clock insertion and skew at every register and macro clock pin | at most 350 ps and 80 ps | 233.6 to 289.5 ps, skew 55.9 ps (SS, extracted) | `6_clocks.log`; own check `clock` |
| port registers from the mean arrival | within 30 ps | 21.7 ps over 407 port registers (flow), 18.8 ps at SS (sign-off) | `6_clocks.log`; sign-off `clocks` |
| clock slew | at most 60 ps at TT | 56.3 ps | sign-off `clocks` |
| data slew | at most 320 ps | 0 pins over, worst 283.8 ps at SS | sign-off `electrical` |
| SLVT share of cells | at most 25% | 9.2% (6,285 of 68,321) | own check `final_cells` |
| outline | rectangle, 1.3:1 landscape, 53% at the start, fixed at RTL freeze, die at most 41,436 um2 | die 231.822 x 178.740 um (41,435.9 um2), core 229.662 x 176.580 um; 54.54% at the start (open row of `signoff/pending`; 53.03% at RTL freeze), 59.3% after routing | own check `final_floorplan`; sign-off `goals`; `runs/rtl_freeze.rst` |
| pin edges | ingest west, egress east, time base and ring south | as specified (scan north) | `6_final.def`; own check `final_floorplan` |
| layers | signals on M1 to M7, grid on M8 and M9 | 0 nets above M7, straps on M8 and M9, M1 and M2 rails, M5 stripes each inside its macro | sign-off `routing`; own check `final_floorplan`; `flow/pdn.tcl` |
| static IR drop per rail, 2 mW per depth macro, 1 mW per other macro | within 2.5% | VDD 0.96% (6.70 mV at the ingest buffer), VSS 0.77% (estimate) | sign-off `ir` |
| routing | no overflow, no violation | 0 overflow, 0 violations, no short, 0 of 69,504 signal nets open | `5_1_grt.log`; sign-off `routing` |
| DRC | no class of error beyond a stock block's | none beyond the rules that stock blocks break (54,261 markers in 21 rules, not judged), on the 87 of 432 windows that the deck ran | sign-off `drc` |
| LVS | clean | passes (the kit has no LVS deck, so the GDS metal is traced to the cells' pins) | sign-off `lvs` |
| power at the workload | no limit | 66.1 mW, 52.9 mW of it in the macros (estimate) | sign-off `power` |
| bench on the synthesized and final netlists | every run passes | 24 of 24 items, each from four starts | sign-off `gatesim` |
| coverage, mutants | 90% of lines and branches, 85% of 30, 70% of 20 | 99.5% and 99.5%, 28 of 30, 19 of 20 | sign-off `coverage`, `mutants`; `runs/bench_mutants.rst` |

Figures that rest on the SRAM timing or power views are estimates, because the
kit gives the fakeram and fakeregfile macros a typical corner only. The
sign-off's limit of 104,000 synthesized cells is a ceiling at twice the
planned size, not a second estimate, so the table gives the planned 52,000.

## What is closed and what is open

Closed: the specification (`doc/plan.rst`, `doc/interface.rst`), the design
review (`doc/design_review.rst`, R1 to R31, each with its test or run), the
full-size RTL (frozen at `53686ce`, `runs/rtl_freeze.rst`, and repaired since
in the wheel's cursor), the reference model and the testbench with twelve
runs, the func and shift constraints, the flow from synthesis to GDS with
scan (16 chains, lockup latches), the sign-off of run `refill-search`, where
every check passes or does not apply (the kit has no antenna rules, and
nothing is frozen, rebuilt or a hardened block), the own checks on it, the
hand-off views (each read back, `runs/views.rst`) and the integration notes
(`doc/integration.rst`, still release 1.1's figures).

The wheel's cursor is a search (`runs/wheel_cursor.rst`, design review R26
to R28), and its offer follows the search (`runs/search_offer.rst`,
`runs/refill_search.rst`, R29 to R31). In every cycle without an offer the
cursor moves to the oldest due head counted from `now+1`, a head is offered
only once a search that saw it has found it first (a search in a refill cycle
places nothing at the cursor's slot, whose flags are still the popped
head's), and an append that U4 presents with a release not ahead of `now`
takes part in the search instead of holding the cursor. The bench holds the
failing cases of R29 to R31 (release order at a waiting cursor, the first
entries after a core reset, the bursty rounds at one tick a cycle, an append
a tick behind `now` in every slot of every class, a head refilled at the
cursor a lap later than the popped one), all twelve runs pass at 64 slots,
and `make bench-slots` runs them at 32 and 128. The tree stage now
balances the registers behind the clock gates (`flow/cts_balance.tcl`),
which took the routed `core_clk` skew from 82.1 ps (run `wheel-cursor-2`) to
54.3 ps, and the wheels' ahead flags reset, for the four-state netlist
simulation. The chain restitching in the tree stage moved the functional
loads of two shared buffers at chain ends in the first build of these
changes; it is mended (`ce9b374`), and a connectivity check of every cell's
sources now runs after the tree stage and on the final database.

`signoff/pending` has one row, the project's own: the start utilization in
the fixed outline is 54.54% (8,447 um2 of synthesized cells), over the 53%
within one point that the floorplan check allows. The outline is fixed at
RTL freeze (53.03% then) with the die at its limit, and the cursor's repairs
added logic. The floorplan check reports the listed figure as open and fails
anything above it.

Release 1.2 (power recovered at the memories' clocks) is not released yet.
Since release 1.1 the RTL gates each SRAM clock pin with the macro's own
access enable (`rtl/sram_256x64.v`, `rtl/sram_256x34.v`,
`rtl/regfile_64x64.v`), the tree stage hangs those 23 gates on the register
tree, and the outline and every signal pin are fixed at release 1.1's
(`flow/pin_positions.tcl`). `make power-classes` splits sign-off's power by
class: in release 1.1 the 23 macro clock pins took 52.6 of 107.6 mW. The
first candidate build, run `release-1.2-rc1` of `6c5363c`, signed off but
moved its outline and 394 pins, and one early-model read-back missed its
bound (`egress_ready` hold 53.4 ps pessimistic at SS, bound 40 ps);
`runs/release_1_2.rst` gives the figures and the trials. Run `refill-search`
carries the memory clock gates too, so its power is release 1.2's kind
(estimate).

Open, and the weak points that pass (figures of run `refill-search` unless
named):

- Hold at FF keeps 3.1 ps in shift mode (`ring_rst_n` to the ring bridge's
  held request) and 5.5 ps in func mode (a chain's first link from
  `scan_in[15]`); setup at SS keeps 16.3 ps, at `now` into a wheel's
  ahead-flag gate enable. A change to the routed block spends these first.
- `make views` first stopped on this build at the shift-mode timing model
  at FF (an output on a second load template of the structure); the model
  script now keeps each output's own template (`03a37e9`), and `make views`
  and `make views-faults` (9 faults caught, 0 missed) then passed on the
  same build, with `doc/integration.rst`'s regenerated tables left
  uncommitted (`runs/refill_search.rst`).
- The start utilization in the fixed outline is 54.54%, the open row above.
  Equivalent forms of the repaired search logic synthesized between 8,282
  and 8,421 um2 before the refill repair (`runs/search_offer.rst`), and none
  of them under the 8,226 um2 that 54% allows.
- With the time base stepping every cycle and a standing backlog, the
  longest wait of a pending entry grows without a bound, because entries
  due for `WHEEL_SLOTS` ticks or more fall to the end of the search order
  each time `now` passes their slot. The interface specification frees the
  order in that case and states no limit on waiting, so the bench checks
  none (design review, after R30).
- The saturated-load trial of the wheel (`+test=wrap`) also passes on the
  cursor before the search, so it does not show the lap-lost fault; the
  stall trial in `+test=long_stall` does.
- `duplicates` lists same-shape runs in the testbench's trials (waits for
  snapshots of a pair of instruments), left as they are.
- A hold ECO on the routed database was written and tried, and is not in the
  flow: it found two endpoints under its 9 ps margin, and the detailed router
  then worked over the whole die (`runs/hold_cells.rst`).
- The DRC deck ran on the 87 of 432 windows that sign-off draws. The other
  windows were not checked.
- Release 1.2 is open: its early model missed the read-back bound at
  `egress_ready` hold in the candidate build, from the same missing input
  capacitance as below and a longer input wire. `make cts-trial` last ran in
  trial `memclk-1` and has not run since the gate copies were spread.
- The early timing models' inputs carry no capacitance, so they are
  pessimistic on input hold against the flat block (release 1.1: up to
  32.0 ps at `scan_in[6]`, SS). The SPEF files are one extraction, since the
  kit's rules hold one corner, and shift mode is timed with `scan_en` left
  free in OpenSTA (`runs/views.rst`, `doc/integration.rst`).

## Releases

- 1.0: commit `adda464`, run `release-1.0` (`runs/release_1_0.rst`)
- 1.0.1: commit `8f2a5e5`, run `release-1.0.1` (`runs/release_1_0_1.rst`)
- 1.1: commit `3454478`, run `release-1.1` (`runs/release_1_1.rst`)

How each was built and what changed is in `runs/history.rst`. To rebuild a
release, check out its commit in a fresh clone (`git checkout 3454478` for
1.1, `8f2a5e5` for 1.0.1) and run the lines below in an
empty build folder. `make signoff` already ends with the own checks and
`make views`; the second line runs the release bars.

    make signoff SIGNOFF_ARGS=--record
    signoff run signoff/mdp_slice.toml --release --out build/signoff/release

## Repository

| folder | content |
|---|---|
| `rtl/` | the RTL, one module per file, with the SRAM, clock-gate and synchronizer wrappers |
| `sim/models/` | own simulation models of `fakeram_256x64`, `fakeram7_256x34` and `fakeregfile_64x64` (a write replaces the word) |
| `model/`, `tb/` | the behavioural reference model (the testbench's scoreboard) and the self-checking testbench |
| `constraints/` | SDC for the func and shift modes |
| `flow/` | the flow's settings and Tcl from synthesis to GDS (macros, pins, grid, scan, clock tree, pictures) |
| `scripts/`, `tests/cases/` | the own checks and the inputs of their planted faults, the view builders and read-backs (`scripts/views/`), the integration tables, the bump generator and the landing checks |
| `signoff/` | sign-off configuration, the locked limits, the generated power settings and the pending list |
| `doc/` | the plan (the specification, with floorplan and clocking), the interface, the integration notes and the design review |
| `runs/` | the table of runs and a record of each run that decided something |

## Tools and commands

The project needs the installed `signoff` command (only `SIGNOFF PASS` is
signed off), OpenROAD-flow-scripts with OpenROAD, Yosys and its ASAP7
platform, Verilator, Icarus Verilog, KLayout and ImageMagick (`convert`, for
the run pictures). The flow copies the platform under `build/` and deletes the
withdrawn `fakeram_256x128` views from the copy.

| command | what it does |
|---|---|
| `make ci` | the test command: lock, design, bench, coverage and mutants; the flow through detailed placement; the early sign-off on the placed database; the floorplan and scan check with its planted faults (12 minutes, 694 s, on a fresh clone of `00e6783`, with an empty home folder) |
| `make place` | synthesis, floorplan and placement into `build/flow` |
| `make cts`, `make grt`, `make route`, `make final` | the later stages, each from the database of the one before and run again only when the content of its inputs changes (detailed routing takes about 1.5 hours at twelve threads) |
| `make signoff` | the flow to GDS, the whole sign-off (`build/signoff/full`), the own checks and the views, about 4 hours from a clean checkout at twelve threads; `SIGNOFF_ARGS=--record` writes `runs/signoff.csv`, the figures that later runs are held to |
| `make own-checks` | the own checks on the final results (scan shift, four-state outputs, latency on the RTL and the final netlist, cells and Vt share, floorplan and scan, logic connectivity against the placed database, clock figures, withdrawn views); `make own-checks-faults` plants a fault for each |
| `make views` | the hand-off views into `build/views` (GDS, abstract LEF, netlists, SPEF, boundary SDC, late and early timing models of both modes at SS, TT and FF), each read back, and the generated tables of `doc/integration.rst`; `make views-faults` plants a fault for each read-back |
| `make hold-cells HOLD_NAME=name` | the hold-repair cells of the tree-stage, global-route and final databases by stage and by the class of the endpoint each serves, with hold slack by class, into `build/hold/NAME/summary.txt` |
| `make cts-trial TRIAL=name` | the clock tree alone on the placed database, without repair, and its clock figures |
| `make power-classes [POWER_RUN=folder]` | sign-off's power at the workload by class (macro clock pins by kind, macro data pins, allowances, clock tree, gates, registers, hold-repair cells, logic) and the macros' accesses per 1,000 cycles, from a sign-off folder (`build/signoff/full` by default) |
| `make lef-compare LEF_REFERENCE=file` | the abstract LEF's header and pins against an earlier release's LEF, line by line (OBS left out) |
| `make power-sources` | writes `signoff/mdp_slice.power.toml` (bump feed points) from the floorplan's M9 straps |
| `make run-pictures RUN_NAME=name` | small copies of the routed layout and congestion pictures for `runs/` |
| `signoff run signoff/mdp_slice.toml --only design,bench` | the testbench on the RTL |
| `make bench-slots [BENCH_SLOTS="32 128"] [BENCH_TESTS="wheels wrap"]` | the testbench's runs on the RTL with `WHEEL_SLOTS` 32 and 128 (or the sizes given), from a copy of `rtl/mdp_slice.v` under `build/bench_slots` with another default. It prints a line per run and fails on a failed build, on a run that does not end in `BENCH PASS` and on a run past 300 s |
