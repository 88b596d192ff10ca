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
# The tree is built on the two clock ports' nets alone: every clock gate
# drives its registers straight (flow/cts_prepare.tcl clones and sizes them),
# so no tree grows below a gate. SLVT buffers take about 40 ps off the
# insertion delay against LVT ones (runs/cts_gates.rst).
CLOCK_BUFFERS = BUFx12f_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets \
	-root_buf BUFx12f_ASAP7_75t_SL -buf_list {$(CLOCK_BUFFERS)} -clk_nets {core_clk ring_clk}
export PRE_CTS_TCL = flow/cts_prepare.tcl
export POST_CTS_TCL = flow/cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1

# Timing repair
# Run second-pass lost 18.1 ps of setup between the repair after global
# routing (+0.5 ps) and sign-off (-17.6 ps), which the setup margin covers.
# The hold margin is the one for most endpoints: in release 1.0.1, scan links
# within one leaf of the tree lost 0.6 ps of hold at FF between the tree
# stage's estimate and extraction at the 90th percentile and 5.3 ps at most.
# Classes that lost more get larger margins in flow/cts.tcl, and the
# hold ECO on the routed database was tried apart and is not in the flow.
export SETUP_SLACK_MARGIN = 20
export HOLD_SLACK_MARGIN = 10

# Slew and capacitance repair
# The same run's repair after global routing saw the clock-gate copies'
# enable nets under the 320 ps limit, and sign-off read up to 393 ps on them
# (a BUFx2 driving 46 fF over 150 um). Repair aims 25% under the limits.
export SLEW_MARGIN = 25
export CAP_MARGIN = 20

# Global route
export PRE_GLOBAL_ROUTE_TCL = flow/route_prepare.tcl

# Final report
export PRE_FINAL_REPORT_TCL = flow/final.tcl
