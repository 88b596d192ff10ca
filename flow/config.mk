# mdp_slice on ASAP7: OpenROAD-flow-scripts settings by stage

export DESIGN_NAME = mdp_slice
export PLATFORM    = asap7

# Sources
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
export VERILOG_FILES = $(filter-out rtl/clock_gate.v,$(RTL_FILES)) flow/clock_gate_icg.v
export SDC_FILE = constraints/mdp_slice_func.sdc

# Macros, read from the run-time copy of the kit
MACRO_MASTERS = fakeram_256x64 fakeram7_256x34 fakeregfile_64x64
export ADDITIONAL_LEFS = $(foreach master,$(MACRO_MASTERS),$(PLATFORM_DIR)/lef/$(master).lef)
export ADDITIONAL_LIBS = $(foreach master,$(MACRO_MASTERS),$(PLATFORM_DIR)/lib/NLDM/$(master).lib)
export GDS_ALLOW_EMPTY = fake.*

# Synthesis
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export SYNTH_HIERARCHICAL = 0
export POST_SYNTH_TCL = flow/synth.tcl

# DFFHQx4 has no scan twin. The platform overwrites DONT_USE_CELLS, so the
# Makefile passes this list on the command line.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# Floorplan
export CORE_UTILIZATION_TARGET = 53
export CORE_ASPECT = 1.3
export CORE_MARGIN_UM = 1.08
# The core's size as fixed at RTL freeze (releases 1.0 to 1.1): the die stays
# 231.822 x 178.740 um whatever the netlist's area (flow/floorplan.tcl)
export CORE_WIDTH_UM = 229.662
export CORE_HEIGHT_UM = 176.580
export PRE_FLOORPLAN_TCL = flow/floorplan.tcl
export POST_FLOORPLAN_TCL = flow/scan_swap.tcl
export MACRO_PLACEMENT_TCL = flow/macros.tcl
export POST_MACRO_PLACE_TCL = flow/pins.tcl
export PDN_TCL = flow/pdn.tcl
# Rows end 5.4 um from a macro's side, more than half a pin channel, so the
# channels between facing macros hold no rows and no rails without straps.
export MACRO_ROWS_HALO_X = 5.4
export MACRO_ROWS_HALO_Y = 2

# Routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Placement
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_SKIP_IO_TCL = flow/scan_stitch.tcl
export PRE_RESIZE_TCL = flow/resize_prepare.tcl
export POST_RESIZE_TCL = flow/resize.tcl
export POST_DETAIL_PLACE_TCL = flow/place.tcl
export SKIP_REPORT_METRICS = 1

# Checks
export SLVT_LIMIT_PCT = 20
