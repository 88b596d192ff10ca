# Narrows-MDP slice

The conflating market-data publisher slice of the Narrows-MDP trading ASIC, on
ASAP7 at 850 MHz. The slice keeps the order book of 256 instruments in sixteen
256x64 depth banks, queues one publication per subscribing class on a
calendar wheel at its release tick, and publishes throttled top-of-book
snapshots (one header beat and four 256-bit data beats) to four subscriber
classes. It is one flat block, `mdp_slice`, with 22 SRAM macros, on the
rebanked memories: the withdrawn 256x128 SRAM is used nowhere.

![Placed layout](runs/place_layout.png)

The picture is the detailed placement of run `place-ring-fix` (depth banks in
the north and south rows at the east end, link SRAMs at the north-west,
ingest buffer and last-publish SRAM on the west edge, logic in the middle
band).

## Targets and results

Figures come from commit `53686ce` and the runs named in the last column
(records in `runs/`). Nothing is signed off: CI builds the layout through detailed placement, and
the clock tree and global route of `make cts` and `make grt` are first
versions. Detailed routing stops because the macros sit on rows that put their
pins off the M4 tracks (`runs/cts_designed.rst`), so there is no GDS and no
sign-off run yet.

| target | specification | measured | run |
|---|---|---|---|
| sustained updates per 1,000 cycles | at least 800 | 800 | bench `workload` |
| sustained snapshots per 1,000 cycles | at least 200 | 200 | bench `workload` |
| bursty last-publish load, updates per 1,000 cycles | at least 800 | 800 | bench `bursty` |
| due pop to first egress beat, uncontended | at most 8 cycles | 6 from the release tick at `time_base`, 3 from the pick | `scripts/rtl_ports.sh latency` |
| depth read into the capture register | one cycle | one cycle, all 16 banks | `scripts/rtl_ports.sh latency` |
| placed standard cells | about 52,000 | 55,112 (plus 2,493 taps) | `place-ring-fix` |
| WHEEL_SLOTS | 32 to 128, planned 64 | 64 | `wheel-slots` |
| placed setup WNS at SS, ideal clocks, 5% OCV, 35 ps uncertainty | within about 59 ps of 1.176 ns | +4.4 ps | `place-ring-fix` |
| SLVT share of cells | at most 25% | 6.1% | `place-ring-fix` |
| outline | 1.3:1, 53% at the floorplan | core 229.662 x 176.580 um, die 231.822 x 178.740 um, 53.03% | `place-ring-fix` |
| scan | 16 chains within 5% | 16 chains of 803 to 804 flops, shifted through in simulation | `scripts/scan_shift.sh` on `place-ring-fix` |
| clock insertion, skew, port-register offset | 350 ps, 80 ps, 30 ps | 340.5 to 470.4 ps, 129.9 ps, 42.8 ps (first designed tree) | `cts-designed` |
| global route overflow | none | 0, setup and hold met at SS and FF after repair | `cts-designed` |
| static IR drop per rail | within 2.5% | not yet analysed | |
| setup and hold at SS and FF after routing | met | not yet routed | |
| coverage, mutants | 90%; 85% and 70% | 98.8% lines and branches; 29 of 30 and 18 of 20 | `bench-mutants` |

Figures that rest on the SRAM timing views are estimates: the kit gives the
fakeram and fakeregfile macros a typical corner only.

## What is closed and what is open

Closed: the specification (`doc/plan.rst`, `doc/interface.rst`), the design
review table (`doc/design_review.rst`, R1 to R20), the full-size RTL, the
reference model and the testbench with twelve runs, coverage and mutants at
their bars, constraints for the func and shift modes, and the flow through
detailed placement with scan flops, 16 stitched chains and the designed
floorplan. The project's own sign-off scripts (scan shift, four-state control
outputs, latency, Vt share, withdrawn views, clock figures) are written and
each has been seen to fail on a planted fault.

Open, each with its figure in `signoff/pending`: a clock tree within its
insertion and skew limits, detailed routing, GDS and every sign-off check that needs them; gate-level
simulation; the crossing entries; power and IR drop; RTL freeze, which
waits for the first routed run. Three mutants survive with no legal stimulus
at the ports (`runs/bench_mutants.rst`). The locked planned size (`cells =
104000`) is twice the hand-off sheet's estimate of about 52,000 cells; this is
listed in `signoff/pending` as `locked_cells`.

## Layout of the repository

| folder | content |
|---|---|
| `rtl/` | the RTL, one module per file, with the SRAM, clock-gate and synchronizer wrappers |
| `sim/models/` | own simulation models of `fakeram_256x64`, `fakeram7_256x34` and `fakeregfile_64x64` (a write replaces the word) |
| `model/` | the behavioural reference model, used by the testbench as its scoreboard |
| `tb/` | the self-checking testbench |
| `constraints/` | SDC for the func and shift modes |
| `flow/` | the flow's settings and Tcl (setup, synthesis, floorplan, macros, pins, grid, scan, placement, reports) |
| `scripts/` | project checks: floorplan and scan, and the landing checks |
| `signoff/` | sign-off configuration, the locked limits and the pending list |
| `doc/` | specification, interface and design review |
| `runs/` | table of runs and a record of each run that decided something |

## Tools and commands

The project needs the installed `signoff` command (the project's sign-off:
only `SIGNOFF PASS` is signed off), OpenROAD-flow-scripts with OpenROAD and
Yosys, Verilator, Icarus Verilog and KLayout, all as installed on the build
machine, and the ASAP7 platform of OpenROAD-flow-scripts. The flow copies the
platform under `build/` and deletes the withdrawn `fakeram_256x128` views from
the copy.

| command | what it does |
|---|---|
| `make ci` | the test command: lock, design, bench, coverage and mutants; the flow through detailed placement; the early sign-off on the placed database; the floorplan and scan check and its planted faults |
| `make place` | synthesis, floorplan and placement into `build/flow` |
| `make cts`, `make grt`, `make route`, `make final` | the later stages, each from the database of the one before |
| `make signoff` | the flow to GDS, then the whole sign-off run and the project's own checks (`make own-checks`) |
| `signoff run signoff/mdp_slice.toml --only design,bench` | the testbench on the RTL |
