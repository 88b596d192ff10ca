# Own checks beside signoff, on the final results unless told otherwise. An
# earlier stage can stand in for a check, e.g. the clock figures after the
# tree, with placement parasitics:
#   make own-checks OWN_CLOCK_DB=build/flow/results/asap7/mdp_slice/base/4_cts.odb OWN_SPEF=

OWN_RESULTS  ?= build/flow/results/asap7/mdp_slice/base
OWN_DB       ?= $(OWN_RESULTS)/6_final.odb
OWN_NETLIST  ?= $(OWN_RESULTS)/6_final.v
OWN_DEF      ?= $(OWN_RESULTS)/6_final.def
OWN_SYNTH_DB ?= $(OWN_RESULTS)/1_synth.odb
OWN_CLOCK_DB ?= $(OWN_DB)
OWN_SPEF     ?= $(OWN_RESULTS)/6_final.spef
OWN_PLATFORM ?= build/flow/platform/asap7

OWN_SETTINGS = PLATFORM_DIR=$(OWN_PLATFORM) \
	SCAN_DB=$(OWN_DB) \
	FINAL_DB=$(OWN_DB) FINAL_DEF=$(OWN_DEF) \
	CHECK_DB=$(OWN_DB) CHECK_NETLIST=$(OWN_NETLIST) CHECK_SYNTH_DB=$(OWN_SYNTH_DB) CHECK_PLATFORM=$(OWN_PLATFORM) \
	CLOCK_DB=$(OWN_CLOCK_DB) CLOCK_SPEF=$(OWN_SPEF)

.PHONY: own-checks own-checks-faults

own-checks:
	$(OWN_SETTINGS) sh scripts/own_checks.sh

own-checks-faults:
	$(OWN_SETTINGS) sh scripts/own_checks_faults.sh
