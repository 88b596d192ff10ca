# Narrows-MDP slice

The conflating market-data publisher slice of the Narrows-MDP trading ASIC, on
ASAP7 at 850 MHz. The slice keeps the order book of 256 instruments in sixteen
256x64 depth banks, queues one publication per subscribing class on a
calendar wheel at its release tick, and publishes throttled top-of-book
snapshots (one header beat and four 256-bit data beats) to four subscriber
classes. It is one flat block, `mdp_slice`, with 22 SRAM macros, on the
rebanked memories: the withdrawn 256x128 SRAM is used nowhere.

![Routed layout](runs/route_layout.png)

The picture is the routed layout of run `route-first` (supply nets hidden):
depth banks in the north and south rows at the east end, link SRAMs at the
north-west, ingest buffer and last-publish SRAM on the west edge, logic in the
middle band. Its congestion map is in `runs/route_first.rst`.

## Status

**Not signed off.** The first full pass (run `route-first`, commit `f9773ff`)
reached GDS with 0 routing violations. `make signoff` ran the whole sign-off
in both modes at SS, TT and FF and gave `SIGNOFF FAIL`; every check that it
lists as failed failed only because the pending list still named it from
before the layout existed. With the list cut to the real misses, the same
`signoff run` gave **`SIGNOFF OPEN`**: 22 checks pass, and routing, ir, drc, lvs, slack, clocks and electrical are open. The project's own checks pass, 6 of 6.
The misses, each with its figure in `signoff/pending`, are setup in func mode
(-42.2 ps at clock-gate enables), hold in shift mode (-127 ps at the bridge's
crossing receivers), slew at 30 to 104 data pins and 3 clock pins, static IR
drop (28.3% on VDD at a macro, 1.0% on average), DRC in the supply grid's via
arrays, and two VDD-to-VSS shorts in the supply grid. The next work is an ECO
round on the routed database and the grid's vias and macro connections
(`runs/route_first.rst`).

The stages were built one after the other by `make` in one build folder from
the committed files (`make final`, then `make signoff`), not in one run from an
empty folder; the placement is byte-identical to the one that CI builds from a
clean checkout.

## Targets and results

Figures come from commit `f9773ff` and the runs named in the last column
(records in `runs/`); the RTL is that of commit `53686ce`, unchanged since.

| target | specification | measured | run |
|---|---|---|---|
| sustained updates per 1,000 cycles | at least 800 | 800 | bench `workload` (sign-off run of `route-first`) |
| sustained snapshots per 1,000 cycles | at least 200 | 200 | bench `workload` |
| bursty last-publish load, updates per 1,000 cycles | at least 800 | 800 | bench `bursty` |
| due pop to first egress beat, uncontended | at most 8 cycles | 6 from the release tick at `time_base`, 3 from the pick | `scripts/rtl_ports.sh latency` |
| depth read into the capture register | one cycle | one cycle, all 16 banks | `scripts/rtl_ports.sh latency` |
| standard cells | about 52,000 | 57,569 synthesized; 55,048 placed (plus 2,440 taps); 63,141 routed with the tree and repair buffers | `route-first` |
| WHEEL_SLOTS | 32 to 128, planned 64 | 64 | `wheel-slots` |
| setup and hold at SS, TT and FF, both modes, 850 MHz | met | func setup -42.2 ps at SS (226 endpoints); func hold met (+0.2 ps at FF); shift hold -127 ps (35 endpoints) | `route-first` sign-off |
| SLVT share of cells | at most 25% | 7.4% routed | `route-first` |
| outline | 1.3:1, 53% at the floorplan, fixed at RTL freeze | die 231.822 x 178.740 um (41,435.9 um2), core 229.662 x 176.580 um, 53.03% | `route-first`, `runs/rtl_freeze.rst` |
| scan | 16 chains within 5% | 16 chains of 803 to 804 flops, shifted through in simulation | `scripts/scan_shift.sh` |
| clock insertion and skew over every register and macro clock pin | at most 350 ps, 80 ps | 228.1 to 283.7 ps, skew 55.6 ps (extracted) | `route-first` |
| port registers from the mean arrival | within 30 ps | at most 23.0 ps over 407 port registers | `route-first` |
| clock slew | at most 60 ps | 60.8 ps at TT at 3 pins | `route-first` sign-off |
| data slew | at most 320 ps | 30 (SS) to 104 (FF) pins over, worst 353 ps | `route-first` sign-off |
| routing | no overflow, no violations | 0 overflow at global route; 0 violations after detailed route | `route-first` |
| static IR drop per rail | within 2.5% | VDD 28.3% worst (at a macro), 1.0% average; VSS 11.5% worst (estimates: typical-only macro power) | `route-first` sign-off |
| power at the workload | (no limit) | 107 mW (estimate) | `route-first` sign-off |
| gate-level bench on both netlists | all runs pass | 12 of 12 from three random starts and all ones | `route-first` sign-off, `gatesim-synth` |
| coverage, mutants | 90% lines and branches; 26 of 30 and 14 of 20 | 98.8% and 98.8%; 29 of 30 and 18 of 20 | `route-first` sign-off |

Figures that rest on the SRAM timing or power views are estimates: the kit
gives the fakeram and fakeregfile macros a typical corner only.

## RTL freeze and outline

The RTL is frozen at the `rtl/` tree of commit `53686ce`
(`runs/rtl_freeze.rst`). Its synthesis has 57,569 cells; the outline taken
from it at 1.3:1 and 53% is fixed: die 231.822 x 178.740 um (41,435.9 um2),
core 229.662 x 176.580 um. Later RTL changes need a reason from a report, a
review finding or a failing test.

## What is closed and what is open

Closed: the specification (`doc/plan.rst`, `doc/interface.rst`), the design
review table (`doc/design_review.rst`, R1 to R20, each with the test or run
that covers it), the full-size RTL (frozen), the reference model and the
testbench with twelve runs, constraints for the func and shift modes, the
flow from synthesis to GDS with scan (16 chains, lockup latches), a floorplan
whose macro pins sit on the routing grid, a clock tree within its insertion,
skew and port-register targets, a detailed route with no violations, and the
project's own checks (scan shift, four-state control outputs, latency, Vt
share, withdrawn views, clock figures, floorplan and scan), each seen to fail
on a planted fault. In the sign-off run of `route-first` these checks pass:
lock, design, bench, coverage, mutants, gate-level simulation on both
netlists, size, equiv, rtl, structure, crossings, placement, macros, grid,
parasitics, corners, sdc, constrained, exceptions, power, goals and record
(antenna is not applicable: the kit has no antenna rules).

Open, each with its figure in `signoff/pending`:

- setup in func mode at SS, -42.2 ps at the enables of cloned clock gates
  (226 endpoints);
- hold in shift mode, -127 ps at the bridge's crossing receivers (35
  endpoints), paths that only the functional crossings use;
- data slew on two high-fanout placement-buffer nets, and clock slew of
  60.8 ps at 3 pins;
- static IR drop: 28.3% worst on VDD at the ingest buffer's register file,
  1.0% on average, which points at the macros' supply connection;
- two VDD-to-VSS shorts in the supply grid: one on M8 near the south-west
  corner, where a via stack of the core grid meets an M8 strap of the other
  net (routing check), and a V8 cut in the GDS over depth bank 15 that the
  database does not have (LVS check);
- DRC: 4,474 V6 and 3,278 V8 spacing markers in 87 of 432 windows, all in
  the supply grid's via arrays, which need a wider `-cut_pitch`;
- the locked planned size (`cells = 104000`) is twice the hand-off sheet's
  estimate of about 52,000 cells; this is listed in `signoff/pending` as
  `locked_cells`.

Three mutants survive with no legal stimulus at the ports
(`runs/bench_mutants.rst`). Detailed routing takes 2 hours at eight threads
and CI about 21 minutes.

## Layout of the repository

| folder | content |
|---|---|
| `rtl/` | the RTL, one module per file, with the SRAM, clock-gate and synchronizer wrappers |
| `sim/models/` | own simulation models of `fakeram_256x64`, `fakeram7_256x34` and `fakeregfile_64x64` (a write replaces the word) |
| `model/` | the behavioural reference model, used by the testbench as its scoreboard |
| `tb/` | the self-checking testbench |
| `constraints/` | SDC for the func and shift modes |
| `flow/` | the flow's settings and Tcl, synthesis to GDS (macros, pins, grid, scan, clock tree, pictures) |
| `scripts/` | project checks (floorplan and scan, scan shift, four-state outputs, latency, final cells, clock figures), the bump generator and the landing checks |
| `signoff/` | sign-off configuration, the locked limits, the generated power settings and the pending list |
| `doc/` | specification, interface and design review |
| `runs/` | table of runs and a record of each run that decided something |

## Tools and commands

The project needs the installed `signoff` command (the project's sign-off:
only `SIGNOFF PASS` is signed off), OpenROAD-flow-scripts with OpenROAD and
Yosys, Verilator, Icarus Verilog, KLayout and ImageMagick (`convert`, for the
run pictures), all as installed on the build machine, and the ASAP7 platform
of OpenROAD-flow-scripts. The flow copies the platform under `build/` and
deletes the withdrawn `fakeram_256x128` views from the copy.

| command | what it does |
|---|---|
| `make ci` | the test command: lock, design, bench, coverage and mutants; the flow through detailed placement; the early sign-off on the placed database; the floorplan and scan check and its planted faults |
| `make place` | synthesis, floorplan and placement into `build/flow` |
| `make cts`, `make grt`, `make route`, `make final` | the later stages, each from the database of the one before; a stage runs again only when the content of its inputs changes |
| `make signoff` | the flow to GDS, then the whole sign-off run (`build/signoff/full`) and the project's own checks (`make own-checks`) |
| `make cts-trial TRIAL=name` | the clock tree alone on the placed database, no repair, and its clock figures |
| `make power-sources` | writes `signoff/mdp_slice.power.toml` (bump feed points) from the floorplan's M9 straps |
| `make run-pictures` | small copies of the routed layout and congestion pictures for `runs/` |
| `signoff run signoff/mdp_slice.toml --only design,bench` | the testbench on the RTL |
