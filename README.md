# Narrows-MDP slice

The conflating market-data publisher slice of the Narrows-MDP trading ASIC, on
ASAP7 at 850 MHz. The slice keeps the order book of 256 instruments in sixteen
256x64 depth banks, queues one publication per subscribing class on a
calendar wheel at its release tick, and publishes throttled top-of-book
snapshots (one header beat and four 256-bit data beats) to four subscriber
classes. It is one flat block, `mdp_slice`, with 22 SRAM macros, on the
rebanked memories: the withdrawn 256x128 SRAM is used nowhere.

![Routed layout](runs/second_pass_layout.png)

The picture is the routed layout of run `second-pass` (supply nets hidden):
depth banks in the north and south rows at the east end, link SRAMs at the
north-west, ingest buffer and last-publish SRAM on the west edge, logic in the
middle band. Its congestion map is in `runs/second_pass.rst`.

## Status

**Not signed off.** Run `second-pass` (`runs/second_pass.rst`) is two builds:

- The clean run: `make signoff SIGNOFF_ARGS=--record` on a clean checkout of
  commit `0d41ac5` in an empty build folder, synthesis to GDS, then the whole
  sign-off in both modes at SS, TT and FF. Verdict: `SIGNOFF FAIL mdp_slice
  (not signed off): 24 passed; failed: drc, electrical; open: ir, slack`.
  drc and electrical count as failed because their rows had been taken out of
  `signoff/pending` ahead of the run, in the expectation that the fixes would
  clear them; their misses are rows now. The make process was stopped during
  the project's own checks that follow the sign-off; `make own-checks` then
  ran them on the same build: 6 of 6 pass.
- The ECO run: commit `8b14119` added a setup ECO by Vt swaps to the final
  stage (`flow/eco_vt.tcl`). A clean checkout of it took a copy of the clean
  run's build once detailed routing had ended, `make final` rebuilt the final
  stage alone (the content stamps of every earlier stage matched), and `make
  signoff` ran on it at commit `4b4fd03`, whose pending list names the clean
  run's misses. Its 39 swaps met setup in every mode and corner, but the
  sign-off found the database damaged: 121 signal nets open (the nets of
  the swapped cells, whose detailed wiring the incremental global router
  dropped when the swaps marked them dirty) and 8,700 routing rule
  violations, so parasitics, lvs and routing failed. Verdict: `SIGNOFF FAIL mdp_slice (not signed off): 21 passed; failed:
  routing, lvs, parasitics; open: ir, drc, slack, electrical`. The final stage therefore
  runs without the ECO again: the flow at this commit is the clean run's,
  and the figures below are the clean run's.

Open, each with its figure in `signoff/pending`: setup in func mode at SS
(-17.6 ps over 35 endpoints, worst at a wheel slot's gate enable; was
-42.2 ps); hold at one input port in
func mode (-3.1 ps at FF) and at the two reset synchronizers in shift mode
(-45 ps); slew at SS at 91 pins, 82 of them the enable and test-enable pins of
clock-gate copies (worst 393 ps); static IR drop 2.94% on VDD at the ingest buffer (was
28.3%); 1,719 V8 spacing markers where two grid definitions put V8 arrays on
the same spot; and the locked planned size, twice the hand-off sheet's.
Routing, LVS, clocks and power pass, and the supply shorts of `route-first`
are gone.

## Targets and results

Figures come from the clean run of `second-pass` (commit `0d41ac5`, record in
`runs/second_pass.rst`), unless the last column names another run; the RTL is
that of commit `53686ce`, unchanged since.

| target | specification | measured | run |
|---|---|---|---|
| sustained updates per 1,000 cycles | at least 800 | 800 | bench `workload` (sign-off of `second-pass`) |
| sustained snapshots per 1,000 cycles | at least 200 | 200 | bench `workload` |
| bursty last-publish load, updates per 1,000 cycles | at least 800 | 800 | bench `bursty` |
| due pop to first egress beat, uncontended | at most 8 cycles | 6 from the release tick at `time_base`, 3 from the pick | `scripts/rtl_ports.sh latency` |
| depth read into the capture register | one cycle | one cycle, all 16 banks | `scripts/rtl_ports.sh latency` |
| standard cells | about 52,000 | 57,569 synthesized; 57,135 placed (plus 2,440 taps); 66,015 routed with the tree, repair and hold buffers | `second-pass` |
| WHEEL_SLOTS | 32 to 128, planned 64 | 64 | `wheel-slots` |
| setup and hold at SS, TT and FF, both modes, 850 MHz | met | func setup -17.6 ps at SS (35 endpoints, worst at a wheel slot's gate enable), met at TT and FF; func hold -3.1 ps at FF (4 endpoints, three at the `time_base` port); shift hold -45 ps at FF (the two reset ports to their synchronizers, 2 to 6 endpoints) | `second-pass` sign-off |
| SLVT share of cells | at most 25% | 7.2% routed | `second-pass` |
| outline | 1.3:1, 53% at the floorplan, fixed at RTL freeze | die 231.822 x 178.740 um (41,435.9 um2), core 229.662 x 176.580 um, 53.03% | `route-first`, `runs/rtl_freeze.rst` |
| scan | 16 chains within 5% | 16 chains of 803 to 804 flops, shifted through in simulation | `scripts/scan_shift.sh` |
| clock insertion and skew over every register and macro clock pin | at most 350 ps, 80 ps | 240.5 to 297.9 ps, skew 57.4 ps (extracted) | `second-pass` |
| port registers from the mean arrival | within 30 ps | at most 28.7 ps over 407 port registers | `second-pass` |
| clock slew | at most 60 ps | 51.2 ps at TT | `second-pass` sign-off |
| data slew | at most 320 ps | 91 pins over at SS (worst 393 ps); TT and FF within | `second-pass` sign-off |
| routing | no overflow, no violations | 0 overflow at global route; 0 violations after detailed route; no short | `second-pass` |
| static IR drop per rail | within 2.5% | VDD 2.94% worst (at the ingest buffer), 0.41% average; VSS 2.20% (estimates: typical-only macro power) | `second-pass` sign-off |
| power at the workload | (no limit) | 107.5 mW, 94.7 mW of it in the macros (estimate) | `second-pass` sign-off |
| gate-level bench on both netlists | all runs pass | 24 of 24 items | `second-pass` sign-off, `gatesim-synth` |
| coverage, mutants | 90% lines and branches; 26 of 30 and 14 of 20 | 98.8% and 98.8%; 29 of 30 and 18 of 20 | `second-pass` sign-off |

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
whose macro pins sit on the routing grid, a supply grid with no short, a
clock tree within its insertion, skew, slew and port-register targets, a
detailed route with no violations, and the
project's own checks (scan shift, four-state control outputs, latency, Vt
share, withdrawn views, clock figures, floorplan and scan), each seen to fail
on a planted fault. In the clean run's sign-off these checks pass: lock,
design, bench, coverage, mutants, gate-level simulation on both netlists,
size, equiv, rtl, structure, crossings, placement, macros, grid, routing,
lvs, parasitics, corners, power, clocks, sdc, constrained, exceptions and
goals (antenna is not applicable: the kit has no antenna rules).

Open, each with its figure in `signoff/pending`:

- setup in func mode at SS: -17.6 ps over 35 endpoints, worst at the
  enable of a wheel slot's clock gate (-42.2 ps in `route-first`); the
  Vt-swap ECO that met it damaged the routed database (Status above);
- hold: -3.1 ps at FF in func mode at 4 endpoints (three from the
  `time_base` port), and -45 ps in shift mode from the `ring_rst_n` and
  `core_rst_n` ports into the first stages of their reset synchronizers,
  which the flow's SDC excepts from hold as the functional mode does (2 to 6
  endpoints);
- data slew at SS: 91 pins over 320 ps (worst 393 ps), 82 of them the
  enable and test-enable pins of clock-gate copies, whose nets the tree
  stage extends after the placement's repair;
- static IR drop: 2.94% on VDD at the ingest buffer's register file on the
  west edge (the rest of the die under 2%), an estimate;
- DRC: 1,719 V8 spacing markers in 87 of 432 windows, where a rail stack's
  V8 cuts and an M8 strap's own V8 array, drawn by two grid definitions, fall
  on the same spot out of step;
- the size limit (`cells = 104000`) is a ceiling at twice the planned
  52,000 cells, not a miss; the measured counts are given against 52,000.

The next work is a round of the same kind: the setup ECO with a detailed
route of the swapped cells' nets, the rail stacks'
V8 in step with the straps' arrays, hold buffers on the two port paths (the
shift-mode one needs the flow to time the reset ports for hold in its own
view), a slew repair of the gate copies' nets after the tree, and the supply
at the west edge. Three mutants survive with no legal stimulus at the ports
(`runs/bench_mutants.rst`). Detailed routing takes 2 hours at eight threads,
a whole clean `make signoff` about 4 hours, and CI about 21 minutes.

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
| `make run-pictures RUN_NAME=name` | small copies of the routed layout and congestion pictures for `runs/` |
| `signoff run signoff/mdp_slice.toml --only design,bench` | the testbench on the RTL |
