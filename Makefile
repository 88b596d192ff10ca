# mdp_slice: physical design on ASAP7 through OpenROAD-flow-scripts

FLOW_HOME ?= /opt/orfs/flow
DESIGN_CONFIG ?= flow/config.mk
include $(DESIGN_CONFIG)

WORK_HOME    = build/flow
PLATFORM_DIR = $(WORK_HOME)/platform/asap7
RESULTS      = $(WORK_HOME)/results/asap7/$(DESIGN_NAME)/base
REPORTS      = $(WORK_HOME)/reports
STAMPS       = $(WORK_HOME)/stamps

# Placement and repair results depend on the thread count, so it is fixed.
override NUM_CORES = 12

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	FLOW_HOME=$(FLOW_HOME) DESIGN_CONFIG=$(DESIGN_CONFIG) WORK_HOME=$(WORK_HOME) \
	PLATFORM_DIR=$(PLATFORM_DIR) NUM_CORES=$(NUM_CORES) DONT_USE_CELLS="$(FLOW_DONT_USE)"

# Own scripts run in the flow's environment, one session each
RUN = $(ORFS) run FLOW_REPORTS=$(REPORTS)

.DELETE_ON_ERROR:
.PHONY: all flow setup synth floorplan place cts grt route final signoff clean-flow FORCE

all: flow
flow: final

setup: $(PLATFORM_DIR)/config.mk
synth: $(RESULTS)/1_synth.odb
floorplan: $(RESULTS)/2_floorplan.odb
place: $(RESULTS)/3_place.odb
cts: $(RESULTS)/4_cts.odb
grt: $(RESULTS)/5_1_grt.odb
route: $(RESULTS)/5_route.odb
final: $(RESULTS)/6_final.gds

# Content stamps: a stage runs again only when the content of its inputs or
# settings changes, not when a file is merely touched.
define stamp
$(STAMPS)/$(1): $(2) FORCE
	@mkdir -p $(STAMPS)
	@{ sha256sum $(2) $(3); echo '$(4)'; } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "$(1): inputs changed"; fi
endef

# Setup
$(eval $(call stamp,setup,,flow/setup.tcl,$(FLOW_HOME)))

$(PLATFORM_DIR)/config.mk: $(STAMPS)/setup
	FLOW_HOME=$(FLOW_HOME) tclsh flow/setup.tcl $(PLATFORM_DIR)
	touch $@

# Synthesis
SYNTH_INPUTS = $(VERILOG_FILES) $(SDC_FILE) flow/synth.tcl flow/report.tcl $(DESIGN_CONFIG) flow/config.mk
$(eval $(call stamp,synth,$(PLATFORM_DIR)/config.mk,$(SYNTH_INPUTS),$(FLOW_DONT_USE) $(NUM_CORES)))

$(RESULTS)/1_synth.odb: $(STAMPS)/synth
	$(ORFS) clean_synth
	$(ORFS) do-yosys-canonicalize do-yosys do-1_synth
	cp $(RESULTS)/1_2_yosys.v $(RESULTS)/1_synth.v
	$(RUN) STAGE=1_synth RUN_SCRIPT=flow/report.tcl RUN_LOG_NAME_STEM=1_report

# Floorplan: outline, macros, pins, taps, power grid and scan swap
FLOORPLAN_INPUTS = flow/floorplan.tcl flow/macros.tcl flow/pins.tcl flow/pin_positions.tcl flow/pdn.tcl \
	flow/scan_swap.tcl flow/check.tcl $(SDC_FILE) $(DESIGN_CONFIG) flow/config.mk
$(eval $(call stamp,floorplan,$(RESULTS)/1_synth.odb,$(FLOORPLAN_INPUTS),$(FLOW_DONT_USE) $(NUM_CORES)))

$(RESULTS)/2_floorplan.odb: $(STAMPS)/floorplan
	$(ORFS) clean_floorplan
	$(ORFS) do-floorplan
	$(RUN) STAGE=2_floorplan RUN_SCRIPT=flow/check.tcl RUN_LOG_NAME_STEM=2_check

# Placement: global (timing-driven), scan stitch, pins, resizing, detailed
PLACE_INPUTS = flow/scan_stitch.tcl flow/resize_prepare.tcl flow/resize.tcl flow/place.tcl flow/check.tcl flow/report.tcl flow/image.tcl \
	$(SDC_FILE) $(DESIGN_CONFIG) flow/config.mk
$(eval $(call stamp,place,$(RESULTS)/2_floorplan.odb,$(PLACE_INPUTS),$(FLOW_DONT_USE) $(NUM_CORES)))

$(RESULTS)/3_place.odb: $(STAMPS)/place
	$(ORFS) clean_place
	$(ORFS) do-place
	$(RUN) STAGE=3_place RUN_SCRIPT=flow/check.tcl RUN_LOG_NAME_STEM=3_check
	$(RUN) STAGE=3_place RUN_SCRIPT=flow/report.tcl RUN_LOG_NAME_STEM=3_report
	QT_QPA_PLATFORM=offscreen $(RUN) RUN_SCRIPT=flow/image.tcl RUN_LOG_NAME_STEM=3_image

# Clock tree to GDS, with the settings of flow/layout.mk
LAYOUT = $(subst DESIGN_CONFIG=$(DESIGN_CONFIG),DESIGN_CONFIG=flow/layout.mk,$(ORFS))

CTS_INPUTS = flow/layout.mk flow/cts_prepare.tcl flow/cts.tcl flow/cts_balance.tcl scripts/check_connectivity.tcl flow/scan_restitch.tcl flow/shift_hold.tcl flow/clock_arrival.tcl flow/check.tcl \
	$(SDC_FILE) $(DESIGN_CONFIG) flow/config.mk
$(eval $(call stamp,cts,$(RESULTS)/3_place.odb,$(CTS_INPUTS),$(FLOW_DONT_USE) $(NUM_CORES)))

$(RESULTS)/4_cts.odb: $(STAMPS)/cts
	$(LAYOUT) clean_cts
	$(LAYOUT) do-cts
	$(RUN) STAGE=4_cts RUN_SCRIPT=flow/check.tcl RUN_LOG_NAME_STEM=4_check
	$(RUN) STAGE=4_cts RUN_SCRIPT=flow/clocks.tcl RUN_LOG_NAME_STEM=4_clocks
	CONNECTIVITY_AFTER=$(RESULTS)/4_cts.odb openroad -no_init -exit scripts/check_connectivity.tcl \
		> $(WORK_HOME)/logs/asap7/$(DESIGN_NAME)/base/4_connectivity.log 2>&1 \
		|| { grep check_connectivity $(WORK_HOME)/logs/asap7/$(DESIGN_NAME)/base/4_connectivity.log; exit 1; }

# Clock tree trial: the tree alone, no repair, on the placed database, then
# the clock figures. make cts-trial TRIAL=name [TRIAL_CTS_ARGS="..."]
TRIAL ?= trial
TRIAL_DIR = $(WORK_HOME)/trial/$(TRIAL)
.PHONY: cts-trial
cts-trial: $(RESULTS)/3_place.odb
	mkdir -p $(TRIAL_DIR)
	TRIAL_OUT=$(TRIAL_DIR) TRIAL_CTS_ARGS='$(TRIAL_CTS_ARGS)' $(LAYOUT) run \
		RUN_SCRIPT=flow/cts_trial.tcl FLOW_REPORTS=$(TRIAL_DIR) RUN_LOG_NAME_STEM=cts_trial_$(TRIAL)
	$(LAYOUT) run RESULTS_DIR=$(TRIAL_DIR) STAGE=4_cts RUN_SCRIPT=flow/clocks.tcl \
		FLOW_REPORTS=$(TRIAL_DIR) RUN_LOG_NAME_STEM=cts_trial_clocks_$(TRIAL)

GRT_INPUTS = flow/layout.mk flow/route_prepare.tcl flow/route_hold.tcl $(DESIGN_CONFIG) flow/config.mk
$(eval $(call stamp,grt,$(RESULTS)/4_cts.odb,$(GRT_INPUTS),$(FLOW_DONT_USE) $(NUM_CORES)))

$(RESULTS)/5_1_grt.odb: $(STAMPS)/grt
	$(LAYOUT) do-5_1_grt
	QT_QPA_PLATFORM=offscreen $(LAYOUT) run RUN_SCRIPT=flow/image_congestion.tcl \
		FLOW_REPORTS=$(REPORTS) RUN_LOG_NAME_STEM=5_image

# Detailed route and fill cells
ROUTE_INPUTS = flow/layout.mk $(DESIGN_CONFIG) flow/config.mk
$(eval $(call stamp,route,$(RESULTS)/5_1_grt.odb,$(ROUTE_INPUTS),$(FLOW_DONT_USE) $(NUM_CORES)))

$(RESULTS)/5_route.odb: $(STAMPS)/route
	$(LAYOUT) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# Final database, report and GDS
FINAL_INPUTS = flow/layout.mk flow/final.tcl flow/eco_vt.tcl flow/eco_extract.tcl $(DESIGN_CONFIG) flow/config.mk
$(eval $(call stamp,final,$(RESULTS)/5_route.odb,$(FINAL_INPUTS),$(FLOW_DONT_USE) $(NUM_CORES)))

$(RESULTS)/6_final.gds: $(STAMPS)/final
	$(LAYOUT) do-finish
	$(LAYOUT) do-gds
	$(RUN) STAGE=6_final RUN_SCRIPT=flow/check.tcl RUN_LOG_NAME_STEM=6_check
	$(RUN) STAGE=6_final RUN_SCRIPT=flow/clocks.tcl RUN_LOG_NAME_STEM=6_clocks
	QT_QPA_PLATFORM=offscreen $(RUN) RUN_SCRIPT=flow/image_final.tcl RUN_LOG_NAME_STEM=6_image

# Sign-off: the whole run on the final layout, then the project's own checks.
# Both run, so that one full run lists every miss. SIGNOFF_ARGS=--record
# writes runs/signoff.csv, the figures that later runs are held to.
SIGNOFF_ARGS ?=
signoff: $(RESULTS)/6_final.gds
	status=0; \
	signoff run signoff/mdp_slice.toml -j $(NUM_CORES) --out build/signoff/full $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	$(MAKE) --no-print-directory views || status=1; \
	exit $$status

# Hand-off views of the final results (GDS, abstract LEF, netlists, SPEF, SDC
# and timing models), each read back once; a failing read-back fails the
# target. make views [WORK_HOME=... VIEWS_DIR=...]
VIEWS_DIR ?= build/views
VIEWS_SETTINGS = VIEWS_DIR=$(VIEWS_DIR) VIEWS_RESULTS=$(RESULTS) \
	VIEWS_RUN='$(RUN) NUM_CORES=1 LOG_DIR=$(abspath $(VIEWS_DIR))/logs'
.PHONY: views views-faults
views:
	$(VIEWS_SETTINGS) sh scripts/views/build.sh

# Each read-back of the views seen to fail on a bad view
views-faults:
	$(VIEWS_SETTINGS) sh scripts/views/faults.sh

# Hold-repair cells by the class of the endpoint each serves, with hold slack
# at FF by class at the tree stage, global route and after extraction, and
# the cells by stage: make hold-cells [HOLD_NAME=name]
HOLD_NAME ?= current
HOLD_DIR = build/hold/$(HOLD_NAME)
.PHONY: hold-cells
hold-cells:
	mkdir -p $(HOLD_DIR)
	for stage in 4_cts 5_1_grt 6_final; do \
		spef=; [ $$stage = 6_final ] && spef=$(RESULTS)/6_final.spef; \
		HOLD_DB=$(RESULTS)/$$stage.odb HOLD_SPEF=$$spef HOLD_OUT=$(HOLD_DIR)/$$stage \
			$(LAYOUT) run RUN_SCRIPT=scripts/hold_cells.tcl LOG_DIR=$(abspath $(HOLD_DIR)) \
			RUN_LOG_NAME_STEM=$$stage || exit 1; \
	done
	python3 scripts/hold_cells_table.py $(HOLD_DIR)

# Sign-off's power at the workload by class (macro clock pins by kind, macro
# data pins, allowances, clock tree, gates, registers, hold-repair cells,
# logic) and the macros' accesses per 1,000 cycles, from a sign-off run's
# folder: make power-classes [POWER_RUN=build/signoff/full]
POWER_RUN ?= build/signoff/full
.PHONY: power-classes
power-classes:
	python3 scripts/power_classes.py $(POWER_RUN) signoff/mdp_slice.power.toml

# Pins of the abstract LEF against an earlier release's LEF, line by line
# (header and every PIN block; OBS is not compared):
# make lef-compare LEF_REFERENCE=path/to/earlier/mdp_slice.lef
.PHONY: lef-compare
lef-compare:
	@test -n "$(LEF_REFERENCE)" || { echo "lef-compare: set LEF_REFERENCE"; exit 1; }
	python3 scripts/compare_lef_pins.py $(LEF_REFERENCE) $(VIEWS_DIR)/mdp_slice.lef

# Bump feed points of the IR-drop check, read off the floorplan's M9 straps.
# The generated file is committed; run this after a change to the grid.
.PHONY: power-sources
power-sources: $(RESULTS)/2_floorplan.odb
	openroad -no_init -exit scripts/power_sources.tcl

# Small copies of the flow's pictures for the run records (runs/*.png are
# made by this target): make run-pictures RUN_NAME=second_pass
RUN_NAME ?= run
.PHONY: run-pictures
run-pictures:
	convert $(REPORTS)/$(DESIGN_NAME)_6_final.png -resize 800x -colors 64 runs/$(RUN_NAME)_layout.png
	convert $(REPORTS)/$(DESIGN_NAME)_5_1_grt_congestion.png -resize 800x -colors 64 runs/$(RUN_NAME)_congestion.png

# The project's own checks (own-checks, own-checks-faults)
include flow/own_checks.mk

clean-flow:
	rm -rf $(WORK_HOME)

# Checks of every landing (the test command)
.PHONY: ci
ci:
	sh scripts/ci.sh

# The testbench on the RTL with other wheel sizes, built against a copy of
# rtl/mdp_slice.v under build/ with another WHEEL_SLOTS default. Sign-off
# builds only the default. make bench-slots [BENCH_SLOTS="32 128"]
# [BENCH_TESTS="long_stall wheels"]
BENCH_SLOTS ?= 32 128
BENCH_TESTS ?=
.PHONY: bench-slots
bench-slots:
	BENCH_SLOTS='$(BENCH_SLOTS)' BENCH_TESTS='$(BENCH_TESTS)' sh scripts/bench_slots.sh
