# mdp_slice on ASAP7: settings from the clock tree to GDS, on top of the
# settings through placement

include flow/config.mk

# Corners
# Placement repairs at the slow corner alone. From the clock tree on, setup and
# hold are repaired at SS and FF, with the macros' typical views in both.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# The project SDC, read again once the tree is built (the flow drops SDC_FILE
# after synthesis)
export FUNC_SDC = constraints/mdp_slice_func.sdc

# Clock tree
CLOCK_BUFFERS = BUFx12f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx4f_ASAP7_75t_L
export CTS_ARGS = -sink_clustering_enable -balance_levels -repair_clock_nets \
	-root_buf BUFx12f_ASAP7_75t_L -buf_list {$(CLOCK_BUFFERS)}
export PRE_CTS_TCL = flow/cts_prepare.tcl
export POST_CTS_TCL = flow/cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1

# Timing repair
export SETUP_SLACK_MARGIN = 0
export HOLD_SLACK_MARGIN = 10

# Global route
export PRE_GLOBAL_ROUTE_TCL = flow/route_prepare.tcl

# Final report
export PRE_FINAL_REPORT_TCL = flow/final.tcl
