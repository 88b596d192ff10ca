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
override NUM_CORES = 8

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	FLOW_HOME=$(FLOW_HOME) DESIGN_CONFIG=$(DESIGN_CONFIG) WORK_HOME=$(WORK_HOME) \
	PLATFORM_DIR=$(PLATFORM_DIR) NUM_CORES=$(NUM_CORES) DONT_USE_CELLS="$(FLOW_DONT_USE)"

# Own scripts run in the flow's environment, one session each
RUN = $(ORFS) run FLOW_REPORTS=$(REPORTS)

.DELETE_ON_ERROR:
.PHONY: all flow setup synth floorplan place clean-flow FORCE

all: flow
flow: place

setup: $(PLATFORM_DIR)/config.mk
synth: $(RESULTS)/1_synth.odb
floorplan: $(RESULTS)/2_floorplan.odb
place: $(RESULTS)/3_place.odb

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
FLOORPLAN_INPUTS = flow/floorplan.tcl flow/macros.tcl flow/pins.tcl flow/pdn.tcl \
	flow/scan_swap.tcl flow/check.tcl $(SDC_FILE) $(DESIGN_CONFIG) flow/config.mk
$(eval $(call stamp,floorplan,$(RESULTS)/1_synth.odb,$(FLOORPLAN_INPUTS),$(FLOW_DONT_USE) $(NUM_CORES)))

$(RESULTS)/2_floorplan.odb: $(STAMPS)/floorplan
	$(ORFS) clean_floorplan
	$(ORFS) do-floorplan
	$(RUN) STAGE=2_floorplan RUN_SCRIPT=flow/check.tcl RUN_LOG_NAME_STEM=2_check

# Placement: global (timing-driven), scan stitch, pins, resizing, detailed
PLACE_INPUTS = flow/scan_stitch.tcl flow/resize.tcl flow/place.tcl flow/check.tcl flow/report.tcl flow/image.tcl \
	$(SDC_FILE) $(DESIGN_CONFIG) flow/config.mk
$(eval $(call stamp,place,$(RESULTS)/2_floorplan.odb,$(PLACE_INPUTS),$(FLOW_DONT_USE) $(NUM_CORES)))

$(RESULTS)/3_place.odb: $(STAMPS)/place
	$(ORFS) clean_place
	$(ORFS) do-place
	$(RUN) STAGE=3_place RUN_SCRIPT=flow/check.tcl RUN_LOG_NAME_STEM=3_check
	$(RUN) STAGE=3_place RUN_SCRIPT=flow/report.tcl RUN_LOG_NAME_STEM=3_report
	QT_QPA_PLATFORM=offscreen $(RUN) RUN_SCRIPT=flow/image.tcl RUN_LOG_NAME_STEM=3_image

clean-flow:
	rm -rf $(WORK_HOME)

# Checks of every landing (the test command)
.PHONY: ci
ci:
	sh scripts/ci.sh
