# Own checks beside signoff, on the final results unless told otherwise. An
# earlier stage can stand in for a check, e.g. the clock figures after the
# tree, with placement parasitics:
#   make own-checks OWN_CLOCK_DB=build/flow/results/asap7/mdp_slice/base/4_cts.odb OWN_SPEF=
# Another build folder is named whole:
#   make own-checks OWN_BUILD=/path/to/build OWN_LOG_DIR=/tmp/own_checks

OWN_BUILD    ?= build
OWN_RESULTS  ?= $(OWN_BUILD)/flow/results/asap7/mdp_slice/base
OWN_DB       ?= $(OWN_RESULTS)/6_final.odb
OWN_NETLIST  ?= $(OWN_RESULTS)/6_final.v
OWN_DEF      ?= $(OWN_RESULTS)/6_final.def
OWN_GDS      ?= $(OWN_RESULTS)/6_final.gds
OWN_FLOORPLAN_DB ?= $(OWN_RESULTS)/2_floorplan.odb
OWN_SYNTH_DB ?= $(OWN_RESULTS)/1_synth.odb
OWN_CLOCK_DB ?= $(OWN_DB)
OWN_SPEF     ?= $(OWN_RESULTS)/6_final.spef
OWN_PLATFORM ?= $(OWN_BUILD)/flow/platform/asap7

OWN_SETTINGS = PLATFORM_DIR=$(OWN_PLATFORM) \
	SCAN_DB=$(OWN_DB) \
	FINAL_DB=$(OWN_DB) FINAL_DEF=$(OWN_DEF) \
	CHECK_DB=$(OWN_DB) CHECK_NETLIST=$(OWN_NETLIST) CHECK_SYNTH_DB=$(OWN_SYNTH_DB) CHECK_PLATFORM=$(OWN_PLATFORM) \
	CLOCK_DB=$(OWN_CLOCK_DB) CLOCK_SPEF=$(OWN_SPEF) \
	CONNECTIVITY_BEFORE=$(OWN_RESULTS)/3_place.odb CONNECTIVITY_AFTER=$(OWN_DB) \
	WITHDRAWN_NETLIST=$(OWN_NETLIST) WITHDRAWN_FLOORPLAN_DB=$(OWN_FLOORPLAN_DB) WITHDRAWN_FINAL_DB=$(OWN_DB) WITHDRAWN_GDS=$(OWN_GDS) \
	LATENCY_NETLIST=$(OWN_NETLIST)

.PHONY: own-checks own-checks-faults latency latency-netlist withdrawn

own-checks:
	$(OWN_SETTINGS) sh scripts/own_checks.sh

own-checks-faults:
	$(OWN_SETTINGS) sh scripts/own_checks_faults.sh

# Rebank results: pop-to-header latency and snapshot read on the RTL and on
# the layout netlist, and no withdrawn memory view in the layout
latency:
	sh scripts/latency.sh rtl

latency-netlist:
	$(OWN_SETTINGS) sh scripts/latency.sh netlist

withdrawn:
	$(OWN_SETTINGS) sh scripts/check_withdrawn.sh
