# Narrows-MDP slice

`mdp_slice` is the conflating market-data publisher slice of the Narrows-MDP
trading ASIC, on ASAP7 at 850 MHz. It keeps the order book of 256 instruments
in sixteen 256x64 depth banks, queues one publication per subscribing class on
a calendar wheel at its release tick, and publishes throttled top-of-book
snapshots (one header beat and four 256-bit data beats) to four subscriber
classes. It is one flat block with 22 SRAM macros on the rebanked memories, so
the withdrawn 256x128 SRAM is not instantiated, and the flow deletes its views
from its own copy of the kit.

![Routed layout](runs/second_pass_layout.png)

The routed layout of run `second-pass` (supply nets hidden): depth banks in
the north and south rows at the east end, link SRAMs at the north-west, ingest
buffer and last-publish SRAM on the west edge, logic in the middle band. Its
congestion map is in `runs/second_pass.rst`.

## Status

**Not signed off.** The last full run is `second-pass`: `make signoff
SIGNOFF_ARGS=--record` on a clean checkout of commit `0d41ac5`, synthesis to
GDS and the whole sign-off in both modes at SS, TT and FF. Its verdict was
`SIGNOFF FAIL mdp_slice (not signed off): 24 passed; failed: drc, electrical;
open: ir, slack`. drc and electrical count as failed only because their
pending rows had been taken out ahead of the run, and each is a pending row
now. The record is `runs/second_pass.rst` (committed at `3fc9df7`), its
figures are in `runs/signoff.csv`, and how the layout got here is in
`runs/history.rst`. The RTL is that of commit `53686ce`, frozen. The flow
stages at the head of `main` are those of the run, since the Vt-swap ECO tried
after it (`flow/eco_vt.tcl`) is not in the final stage.

## Targets and results

Every figure is from the clean run of `second-pass` unless the source names
another run. The source names where the figure is printed: a sign-off check
(its items in `build/signoff/full/report.json`, paths in
`build/signoff/full/timing/MODE/CORNER/`), a flow log
(`build/flow/logs/asap7/mdp_slice/base/`), or one of the project's own checks
(`build/own_checks/`). A new run's figures are read off in the same places.

| target | specification | measured | source |
|---|---|---|---|
| sustained updates per 1,000 cycles | at least 800 | 800 | sign-off `goals`, bench `workload` |
| sustained snapshots per 1,000 cycles | at least 200 | 200 | sign-off `goals`, bench `workload` |
| bursty last-publish load, updates per 1,000 cycles | at least 800 | 800.0 | sign-off `bench`, log of `test=bursty` |
| due pop to first egress beat without contention, snapshot read in one cycle, on the RTL and on the final netlist | at most 8 cycles, one cycle | to be measured | none yet (the RTL-only own check `latency` prints 3 cycles from the pick to the header) |
| withdrawn view (`fakeram_256x128`) in the netlist, floorplan or GDS | none | to be measured | none yet (the own check `final_floorplan` reads the netlist, the DEF and the kit copy, not the GDS) |
| `WHEEL_SLOTS` | 32 to 128, planned 64 | 64 | run `wheel-slots` |
| standard cells | about 52,000 planned | 57,569 synthesized; 57,135 placed (plus 2,440 taps); 66,015 routed | sign-off `size`; `runs/second_pass.rst` (placement, final) |
| `core_clk` setup at SS, 0.63 V, 100 C, 5% OCV, 35 ps uncertainty | 1.176 ns (850 MHz) | -17.6 ps, 35 of 28,993 endpoints, worst at a wheel slot's gate enable | sign-off `slack` setup/func/SS |
| `core_clk` setup at TT and FF | met | +168.4 ps (TT), +256.5 ps (FF) | sign-off `slack` setup/func/TT, FF |
| `core_clk` hold at FF, 8 ps uncertainty | met | -3.1 ps, 4 endpoints, three from `time_base` | sign-off `slack` hold/func/FF |
| `core_clk` hold at SS and TT | met | +21.7 ps (SS), +8.6 ps (TT) | sign-off `slack` hold/func/SS, TT |
| `ring_clk` | 10 ns (100 MHz), asynchronous to `core_clk` | 56 crossings, every one listed with its scheme | sign-off `crossings` |
| scan shift mode | 100 MHz, setup and hold met | setup +4.52 ns at SS; hold -45.3 ps at FF (-43.1 ps at SS), from the two reset ports into their synchronizers | sign-off `slack` setup/shift/SS, hold/shift/* |
| scan chains | 16, balanced within 5% | 16 chains of 803 to 804 flops, shifted through in simulation | own checks `scan`, `final_floorplan` |
| clock gating | throughout | 1,791 clock gates after cloning (733 in the netlist); 309 `core_clk` registers have no gate | `4_1_cts.log` |
| ingest port budget | 470 ps in and out | inputs +166.1 ps, `ingest_ready` +287.1 ps at SS; hold +12.1 ps at FF | sign-off timing reports, func SS and FF |
| egress port budget | 590 ps in and out | outputs +160.0 ps, `egress_ready` +7.6 ps at SS; hold +30.5 ps at FF | sign-off timing reports, func SS and FF |
| time-base input budget | 650 ps | +253.1 ps at SS; hold -3.1 ps at FF (the miss above) | sign-off timing reports, func SS and FF |
| ring port budget | 4.5 ns on `ring_clk` | inputs +4.78 ns, outputs +5.27 ns at SS; hold +11.3 ps at FF | sign-off timing reports, func SS and FF |
| clock entry | southwest corner pin | `core_clk` on M5 at (1.98, 0.14) um | `6_final.def` |
| clock insertion and skew, every register and macro clock pin | at most 350 ps and 80 ps | 240.5 to 297.9 ps, skew 57.4 ps (SS, extracted) | `6_clocks.log`; own check `clock` |
| port registers from the mean arrival | within 30 ps | 28.7 ps over 407 port registers | `6_clocks.log` |
| clock slew | at most 60 ps at TT | 51.2 ps | sign-off `clocks` |
| data slew | at most 320 ps | 91 pins over at SS (worst 393 ps); TT and FF within | sign-off `electrical` |
| SLVT share of cells | at most 25% | 7.2% (4,751 of 66,015) | own check `final_cells` |
| outline | rectangle, 1.3:1 landscape, 53% at the start, fixed at RTL freeze; die at most 41,436 um2 | die 231.822 x 178.740 um (41,435.9 um2), core 229.662 x 176.580 um, 53.03% | `2_outline.txt`; `runs/rtl_freeze.rst` |
| pin edges | ingest west, egress east, time base and ring south | as specified (scan north) | `6_final.def`; own check `final_floorplan` |
| layers | signals on M1 to M7, grid on M8 and M9 | 0 nets above M7; straps on M8 and M9, with the M1 and M2 rails and M5 stripes on the macros | sign-off `routing`; `flow/pdn.tcl` |
| static IR drop per rail, 2 mW per depth macro, 1 mW per other macro | within 2.5% | VDD 2.94% (20.6 mV at the ingest buffer), VSS 2.20% (estimate) | sign-off `ir` |
| routing | no overflow, no violation | 0 overflow, 0 violations, no short | `5_1_grt.log`; sign-off `routing` |
| DRC | no class of error beyond a stock block's | 1,719 V8 spacing markers | sign-off `drc` |
| LVS | clean | passes | sign-off `lvs` |
| power at the workload | no limit | 107.5 mW, 94.7 mW of it in the macros (estimate) | sign-off `power` |
| bench on the synthesized and final netlists | every run passes | 24 of 24 items, each from four starts | sign-off `gatesim` |
| coverage, mutants | 90% of lines and branches; 85% of 30, 70% of 20 | 98.8% and 98.8%; 29 of 30, 18 of 20 | sign-off `coverage`, `mutants` |

The sign-off limits allow 104,000 synthesized cells. That figure is a ceiling
at twice the planned size and not a second estimate, so the counts above are
given against the planned 52,000. The die-area goal joined the limits after
`second-pass`, so that run did not judge it. Figures that rest on the SRAM
timing or power views are estimates, because the kit gives the fakeram and
fakeregfile macros a typical corner only.

## What is closed and what is open

Closed: the specification (`doc/plan.rst`, `doc/interface.rst`), the design
review table (`doc/design_review.rst`), the full-size RTL (frozen at `53686ce`,
see `runs/rtl_freeze.rst`), the reference model and the testbench with twelve
runs, constraints for the func and shift modes, the flow from synthesis to GDS
with scan (16 chains, lockup latches), and the project's own checks (scan
shift, four-state control outputs, latency on the RTL, Vt share, withdrawn
views, clock figures, floorplan and scan), each seen to fail on a planted
fault. In `second-pass` these sign-off checks pass: lock, design, bench,
coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, placement,
macros, grid, routing, lvs, parasitics, corners, power, clocks, sdc,
constrained, exceptions and goals. The kit has no antenna rules, so antenna
does not apply. The own checks pass 6 of 6 on the same build.

Open, each a row of `signoff/pending` with its figure:

- slack: func setup at SS misses by 17.6 ps at 35 endpoints, the worst at the
  enable of a wheel slot's clock gate. Func hold at FF misses by 3.1 ps at 4
  endpoints, three from `time_base`. Shift hold misses by 45 ps at FF from
  `ring_rst_n` and `core_rst_n` into the first stages of their reset
  synchronizers (2 to 6 endpoints).
- electrical: data slew at SS over 320 ps at 91 pins (worst 393 ps), 82 of
  them the enable and test-enable pins of clock-gate copies.
- ir: 2.94% static drop on VDD at the ingest buffer's register file on the
  west edge (an estimate).
- drc: 1,719 V8 spacing markers where the rail stacks' V8 cuts and the M8
  straps' own V8 arrays, from two grid definitions, meet out of step.

Not measured yet: the two rows marked "to be measured" above. Not built yet:
the abstract LEF and the timing model for the hand-off (the final stage
writes the GDS, netlist, SPEF and SDC). The next work is a setup ECO whose
swapped cells are routed again, the V8 cuts of the rail stacks in step with
the straps, hold buffers on the two port paths, a slew repair of the gate
copies' nets after the tree, and more supply at the west edge.

## Repository

| folder | content |
|---|---|
| `rtl/` | the RTL, one module per file, with the SRAM, clock-gate and synchronizer wrappers |
| `sim/models/` | own simulation models of `fakeram_256x64`, `fakeram7_256x34` and `fakeregfile_64x64` (a write replaces the word) |
| `model/` | the behavioural reference model, the testbench's scoreboard |
| `tb/` | the self-checking testbench |
| `constraints/` | SDC for the func and shift modes |
| `flow/` | the flow's settings and Tcl, synthesis to GDS (macros, pins, grid, scan, clock tree, pictures) |
| `scripts/` | own checks (floorplan and scan, scan shift, four-state outputs, latency, final cells, clock figures), the bump generator and the landing checks |
| `tests/cases/` | inputs of the own checks' planted faults |
| `signoff/` | sign-off configuration, the locked limits, the generated power settings and the pending list |
| `doc/` | the plan (the specification, with floorplan and clocking), the interface, the integration notes and the design review |
| `runs/` | table of runs and a record of each run that decided something |

## Tools and commands

The project needs the installed `signoff` command, which is the project's
sign-off (only `SIGNOFF PASS` is signed off), OpenROAD-flow-scripts with
OpenROAD and Yosys, Verilator, Icarus Verilog, KLayout and ImageMagick
(`convert`, for the run pictures), and the ASAP7 platform of
OpenROAD-flow-scripts. The flow copies the platform under `build/` and deletes
the withdrawn `fakeram_256x128` views from the copy.

| command | what it does |
|---|---|
| `make ci` | the test command: lock, design, bench, coverage and mutants; the flow through detailed placement; the early sign-off on the placed database; the floorplan and scan check with its planted faults (about 21 minutes) |
| `make place` | synthesis, floorplan and placement into `build/flow` |
| `make cts`, `make grt`, `make route`, `make final` | the later stages, each from the database of the one before; a stage runs again only when the content of its inputs changes (detailed routing takes about 2 hours at eight threads) |
| `make signoff` | the flow to GDS, then the whole sign-off run (`build/signoff/full`) and the own checks (about 4 hours from a clean checkout); `SIGNOFF_ARGS=--record` writes `runs/signoff.csv` |
| `make own-checks` | the own checks on the final results |
| `make cts-trial TRIAL=name` | the clock tree alone on the placed database, no repair, and its clock figures |
| `make power-sources` | writes `signoff/mdp_slice.power.toml` (bump feed points) from the floorplan's M9 straps |
| `make run-pictures RUN_NAME=name` | small copies of the routed layout and congestion pictures for `runs/` |
| `signoff run signoff/mdp_slice.toml --only design,bench` | the testbench on the RTL |
