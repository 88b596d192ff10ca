# Narrows-MDP slice

`mdp_slice` is the conflating market-data publisher slice of the Narrows-MDP
trading ASIC, on ASAP7 at 850 MHz. It keeps the order book of 256 instruments
in sixteen 256x64 depth banks, queues one publication per subscribing class on
a calendar wheel at its release tick, and publishes throttled top-of-book
snapshots (one header beat and four 256-bit data beats) to four subscriber
classes. It is one flat block with 22 SRAM macros on the rebanked memories, so
the withdrawn 256x128 SRAM is not instantiated, and the flow deletes its views
from its own copy of the kit.

![Routed layout](runs/release_1_1_layout.png)

The routed layout of run `release-1.1` (supply nets hidden): depth banks in
the north and south rows at the east end, link SRAMs at the north-west,
ingest buffer and last-publish SRAM on the west edge, logic in the middle
band. Its congestion map is `runs/release_1_1_congestion.png`.

## Targets and results

Release 1.1 is signed off and meets every target of the specification. The
figures are from run `release-1.1`, built at `3454478`
(`runs/release_1_1.rst`). The RTL and flow at the head differ from that tree
(see below). Sign-off figures are
in `build/signoff/full/report.json` (paths in
`build/signoff/full/timing/MODE/CORNER/`), the flow's logs, reports and
results under `build/flow/` (logs in `logs/asap7/mdp_slice/base/`) and own
checks in `build/own_checks/`. A new run's figures are read off in the same
places.

| target | specification | measured | source |
|---|---|---|---|
| sustained updates per 1,000 cycles | at least 800 | 800 | sign-off `goals`, bench `workload` |
| sustained snapshots per 1,000 cycles | at least 200 | 200 | sign-off `goals`, bench `workload` |
| bursty last-publish load, updates per 1,000 cycles | at least 800 | 800.0 | sign-off `bench`, log of `test=bursty` |
| due pop to first egress beat without contention, and snapshot read, on the RTL and the final netlist | at most 8 cycles, one-cycle read | 3 cycles and one 16-bank read in 8 of 8 uncontended snapshots, on both | own checks `latency_rtl`, `latency_netlist`; `runs/rebank.rst` |
| withdrawn `fakeram_256x128` in the netlist, floorplan or GDS | none | none in the final netlist, the floorplan and final databases or the GDS, 16 `fakeram_256x64` depth banks in each | own check `withdrawn`; `runs/rebank.rst` |
| `WHEEL_SLOTS` | 32 to 128, planned 64 | 64 | run `wheel-slots` |
| standard cells | about 52,000 planned | 57,569 synthesized (51,515 logic cells without buffers and ties), 57,135 placed (plus 2,440 taps), 61,844 routed, of which 2,514 are hold-repair cells | sign-off `size`; own check `final_cells`; `make hold-cells` |
| `core_clk` setup at SS, 0.63 V, 100 C, 5% OCV, 35 ps uncertainty | 1.176 ns (850 MHz) | +12.2 ps, `u_conflation.append_release[48]` to the enable of the first clock gate's copy 1 in conflation | sign-off `slack` setup/func/SS |
| `core_clk` setup at TT and FF | met | +190.3 ps (TT), +265.6 ps (FF) | sign-off `slack` setup/func/TT, FF |
| `core_clk` hold at FF, 8 ps uncertainty | met | +9.0 ps, a scan link within one leaf (`g_wheel[1].u_wheel.g_slot[43].head_inst[1]` to the scan input of `g_slot[60].head_lap[8]`) | sign-off `slack` hold/func/FF |
| `core_clk` hold at SS and TT | met | +25.4 ps (SS), +16.1 ps (TT) | sign-off `slack` hold/func/SS, TT |
| `ring_clk` | 10 ns (100 MHz), asynchronous to `core_clk` | 56 crossings, each listed with its scheme | sign-off `crossings` |
| scan shift mode | 100 MHz, setup and hold met | setup +4.66 ns at SS, hold +9.0 ps at FF (`ring_rst_n` into the ring bridge) and +25.4 ps at SS | sign-off `slack` setup/shift/SS, hold/shift/* |
| scan chains | 16, balanced within 5% | 16 chains of 803 to 804 flops, shifted through in simulation | own checks `scan`, `final_floorplan` |
| clock gating | throughout | 1,791 clock gates after cloning (1,058 copies), 309 `core_clk` registers without a gate | `4_1_cts.log` |
| port budgets (ingest 470 ps, egress 590 ps, time base 650 ps, ring 4.5 ns) | met | met at SS, TT and FF in both modes, output setup +168.7 ps and output hold +38.1 ps at the worst corners | sign-off `slack`; `doc/integration.rst` |
| clock entry | southwest corner pin | `core_clk` on M5 at (1.98, 0.14) um | `6_final.def` |
| clock insertion and skew at every register and macro clock pin | at most 350 ps and 80 ps | 240.2 to 300.4 ps, skew 60.2 ps (SS, extracted) | `6_clocks.log`; own check `clock` |
| port registers from the mean arrival | within 30 ps | 29.8 ps over 406 port registers (flow), 27.2 ps at SS (sign-off) | `6_clocks.log`; sign-off `clocks` |
| clock slew | at most 60 ps at TT | 52.3 ps | sign-off `clocks` |
| data slew | at most 320 ps | 0 pins over, worst 292.5 ps at SS | sign-off `electrical` |
| SLVT share of cells | at most 25% | 8.1% (5,012 of 61,844) | own check `final_cells` |
| outline | rectangle, 1.3:1 landscape, 53% at the start, fixed at RTL freeze, die at most 41,436 um2 | die 231.822 x 178.740 um (41,435.9 um2), core 229.662 x 176.580 um, 53.03% at the start, 57.4% after routing | `2_outline.txt`; sign-off `goals`; `runs/rtl_freeze.rst` |
| pin edges | ingest west, egress east, time base and ring south | as specified (scan north) | `6_final.def`; own check `final_floorplan` |
| layers | signals on M1 to M7, grid on M8 and M9 | 0 nets above M7, straps on M8 (every 2.16 um a net) and M9, M1 and M2 rails, M5 stripes each inside its macro | sign-off `routing`; own check `final_floorplan`; `flow/pdn.tcl` |
| static IR drop per rail, 2 mW per depth macro, 1 mW per other macro | within 2.5% | VDD 1.68% (11.7 mV at the ingest buffer), VSS 1.18% (estimate) | sign-off `ir` |
| routing | no overflow, no violation | 0 overflow, 0 violations, no short, 0 of 63,044 signal nets open | `5_1_grt.log`; sign-off `routing` |
| DRC | no class of error beyond a stock block's | none beyond the rules that stock blocks break (57,492 markers in 19 rules, not judged), on the 87 of 432 windows that the deck ran | sign-off `drc` |
| LVS | clean | passes (the kit has no LVS deck, so the GDS metal is traced to the cells' pins) | sign-off `lvs` |
| power at the workload | no limit | 107.6 mW, 94.7 mW of it in the macros (estimate) | sign-off `power` |
| bench on the synthesized and final netlists | every run passes | 24 of 24 items, each from four starts | sign-off `gatesim` |
| coverage, mutants | 90% of lines and branches, 85% of 30, 70% of 20 | 99.4% and 99.4%, 29 of 30, 19 of 20 | sign-off `coverage`, `mutants`; `runs/bench_mutants.rst` |

Figures that rest on the SRAM timing or power views are estimates, because the
kit gives the fakeram and fakeregfile macros a typical corner only. The
sign-off's limit of 104,000 synthesized cells is a ceiling at twice the
planned size, not a second estimate, so the table gives the planned 52,000.

## What is closed and what is open

Closed: the specification (`doc/plan.rst`, `doc/interface.rst`), the design
review (`doc/design_review.rst`, R1 to R28, each with its test or run), the
full-size RTL (frozen at `53686ce`, `runs/rtl_freeze.rst`), the reference
model and the testbench with twelve runs, the func and shift constraints, the
flow from synthesis to GDS with scan (16 chains, lockup latches), the sign-off
of the release build, where every check passes or does not apply (the kit has
no antenna rules, and nothing is frozen, rebuilt or a hardened block), the own
checks on it (9 of 9), the hand-off views (each read back, `runs/views.rst`)
and the integration notes (`doc/integration.rst`). Release 1.1 recovered the
hold-repair cells: 2,514 against release 1.0.1's 13,970, counted by
`make hold-cells` on both final databases (`runs/hold_cells.rst`), with cell
area 9,554 um2 against 10,382 and power 107.589 mW against 107.634 (estimates).
`signoff/pending` has no row.

The wheel's cursor is now a search (`runs/wheel_cursor.rst`, design review
R26 to R28). It followed `now` one tick a cycle, so it left due entries
behind after a stall of 2^16 ticks, lost latency and release order with a
time base stepping every cycle, and left the sweeper idle behind empty slots.
Each slot now keeps an ahead flag, and the cursor jumps in one cycle to the
first slot with a due head counted from `now+1`. The bench holds the three
failing cases and four trials aimed at the new logic, all twelve runs pass
at 64 slots, and `make bench-slots` runs them at 32 and 128. Run
`wheel-cursor-2` (`make signoff SIGNOFF_ARGS=--record` of `d499e8a` from a
clean checkout) signed off: SIGNOFF PASS, setup +13.7 ps at SS, hold +7.6 ps
at FF and 7.63 ps inside the block, 60,962 synthesized cells, start
utilization 53.93% in the fixed outline, 65.9 mW (estimate); its figures are
in `runs/signoff.csv`. Two own checks failed on it: `core_clk` skew 82.1 ps
on the flow's extraction against 80 ps, and the four-state simulation of the
final netlist, which reads the pop as unknown because the wheels' ahead flags
have no reset. The table above stays release 1.1's, the released tree.

Release 1.2 (power recovered at the memories' clocks) is not released yet.
Since release 1.1 the RTL gates each SRAM clock pin with the macro's own
access enable (`rtl/sram_256x64.v`, `rtl/sram_256x34.v`,
`rtl/regfile_64x64.v`), the tree stage hangs those 23 gates on the register
tree, and the outline and every signal pin are fixed at release 1.1's
(`flow/pin_positions.tcl`). `make power-classes` splits sign-off's power by
class: in release 1.1 the 23 macro clock pins took 52.6 of 107.6 mW. The
first candidate build, run `release-1.2-rc1` of `6c5363c`, signed off
(SIGNOFF PASS, own checks 9 of 9) at 65.439 mW (estimate; 10.6 mW in the
macro clock pins), setup +13.5 ps at SS, hold +3.2 ps at FF at a scan input
and 7.2 ps inside the block, 2,226 hold-repair cells, but its outline was one
site narrower, 394 pins had moved, and one early-model read-back missed its
bound (`egress_ready` hold 53.4 ps pessimistic at SS, bound 40 ps). The
build of `68c0fe5`, which fixes outline and pins, reached sign-off in the
working build (setup +12.0 ps at SS and hold +6.3 ps at FF in its timing
reports, its slack check passed) but did not finish it;
`runs/release_1_2.rst` gives the figures, the power table before and after,
and the trials. The tables above stay release 1.1's until release 1.2 is
built and signed off.

Open, with no check failing, and the weak points that pass (figures of run
`release-1.1`):

- Hold at FF keeps 9.0 ps in both modes, at a scan link within one leaf
  (func) and at `ring_rst_n` into the ring bridge (shift), and inside the
  block 9.0 ps; setup at SS keeps 12.2 ps. A change to the routed block
  spends these first.
- The port registers reach 29.8 ps from their clock's mean arrival on the
  flow's extraction, against the 30 ps limit (27.2 ps at SS in sign-off).
- Power fell by 0.045 mW only, while the chains stitched by leaf took
  44,572 um more wire (7.7%); the wire was not split by net class.
- A hold ECO on the routed database was written and tried, and is not in the
  flow: it found two endpoints under its 9 ps margin, and the detailed router
  then worked over the whole die (`runs/hold_cells.rst`).
- The DRC deck ran on the 87 of 432 windows that sign-off draws. The other
  windows were not checked.
- Three mutants survive (`runs/bench_mutants.rst`): the reset value of the
  bridge's `request_seen`, which the 40 ns reset rule makes unreachable from
  the ports, the hold of the first skid entry in conflation, which no input
  reaches, and a wheel's ahead flag kept through a head load, which no load
  meets with the flag set.
- Run `wheel-cursor-2` misses two own checks: `core_clk` skew 82.1 ps
  (limit 80 ps; sign-off's clock check passed) and the four-state netlist
  latency simulation (unreset ahead flags read as unknown in the gates). The
  flags' reset and a tree-stage trial are the next steps.
- The saturated-load trial of the wheel (`+test=wrap`) also passes on the
  cursor before the search, so it does not show the lap-lost fault; the
  stall trial in `+test=long_stall` does.
- The wheel search raised the synthesized cell area by about 5%, and the
  fixed outline now starts at 53.93% utilization (53.03% at RTL freeze).
- Release 1.2 is open: the candidate build's outline and pins moved (fixed
  since, not yet rebuilt), and its early model missed the read-back bound at
  `egress_ready` hold (53.4 ps pessimistic at SS, bound 40 ps), from the
  same missing input capacitance as below and a longer input wire.
- `make cts-trial` last ran in trial `memclk-1`, where it stopped in the
  chain restitching for the same reason as the flow then (a clock-gate copy
  left without a clock); it has not run since the copies were spread.
- The early timing models' inputs carry no capacitance, so they are
  pessimistic on input hold by up to 32.0 ps (`scan_in[6]`, SS) against the
  flat block; at FF every input keeps a positive hold in them, the least
  +1.2 ps at `scan_in[0]` (flat +9.3 ps), and `time_base[13]` has +24.4 ps
  (flat +34.8 ps; release 1.0.1's model gave it -1.35 ps). The SPEF files are
  one extraction, since the kit's rules hold one corner, and shift mode is
  timed with `scan_en` left free in OpenSTA (`runs/views.rst`,
  `doc/integration.rst`).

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
| `make ci` | the test command: lock, design, bench, coverage and mutants; the flow through detailed placement; the early sign-off on the placed database; the floorplan and scan check with its planted faults (9 minutes, 532 s, on a fresh clone of `2d5dbac`, with an empty home folder) |
| `make place` | synthesis, floorplan and placement into `build/flow` |
| `make cts`, `make grt`, `make route`, `make final` | the later stages, each from the database of the one before and run again only when the content of its inputs changes (detailed routing takes about 1.5 hours at twelve threads) |
| `make signoff` | the flow to GDS, the whole sign-off (`build/signoff/full`), the own checks and the views, about 4 hours from a clean checkout at twelve threads; `SIGNOFF_ARGS=--record` writes `runs/signoff.csv`, the figures that later runs are held to |
| `make own-checks` | the own checks on the final results (scan shift, four-state outputs, latency on the RTL and the final netlist, cells and Vt share, floorplan and scan, clock figures, withdrawn views); `make own-checks-faults` plants a fault for each |
| `make views` | the hand-off views into `build/views` (GDS, abstract LEF, netlists, SPEF, boundary SDC, late and early timing models of both modes at SS, TT and FF), each read back, and the generated tables of `doc/integration.rst`; `make views-faults` plants a fault for each read-back |
| `make hold-cells HOLD_NAME=name` | the hold-repair cells of the tree-stage, global-route and final databases by stage and by the class of the endpoint each serves, with hold slack by class, into `build/hold/NAME/summary.txt` |
| `make cts-trial TRIAL=name` | the clock tree alone on the placed database, without repair, and its clock figures |
| `make power-classes [POWER_RUN=folder]` | sign-off's power at the workload by class (macro clock pins by kind, macro data pins, allowances, clock tree, gates, registers, hold-repair cells, logic) and the macros' accesses per 1,000 cycles, from a sign-off folder (`build/signoff/full` by default) |
| `make lef-compare LEF_REFERENCE=file` | the abstract LEF's header and pins against an earlier release's LEF, line by line (OBS left out) |
| `make power-sources` | writes `signoff/mdp_slice.power.toml` (bump feed points) from the floorplan's M9 straps |
| `make run-pictures RUN_NAME=name` | small copies of the routed layout and congestion pictures for `runs/` |
| `signoff run signoff/mdp_slice.toml --only design,bench` | the testbench on the RTL |
| `make bench-slots [BENCH_SLOTS="32 128"] [BENCH_TESTS="wheels wrap"]` | the testbench's runs on the RTL with `WHEEL_SLOTS` 32 and 128 (or the sizes given), from a copy of `rtl/mdp_slice.v` under `build/bench_slots` with another default. It prints a line per run and fails on a failed build, on a run that does not end in `BENCH PASS` and on a run past 300 s |
