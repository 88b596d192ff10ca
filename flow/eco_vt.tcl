# Setup ECO on the routed and filled database: Vt swaps only
#
# NOT SOURCED BY THE FLOW. In run second-pass the final stage sourced it from
# flow/final.tcl: its 39 swaps took func setup at SS from -17.6 ps to a pass,
# but sign-off then found the routed database damaged: 121 signal nets open,
# the nets of the swapped cells (each swap marks its nets dirty for the
# incremental global router started below, which dropped their detailed
# wiring), and 8,700 routing rule violations that the run without it does
# not have. A working round needs global_route -end_incremental, a detailed
# route of the touched nets and a check of the whole database; until then
# the final stage runs without this script.
#
# Each cell and its twins of the other Vt flavours share footprint and pins in
# this library. The design is extracted with the
# platform's rules (those of 6_final.spef), read into both corners, and
# repair_timing swaps Vt along the failing setup paths of the functional SDC
# until each has the margin or no swap is left. On the routed database of run
# route-first, whose func setup at SS the flow's extraction put at -42.2 ps
# like sign-off, this took 109 swaps and 84 s to reach +10.5 ps, with hold
# unchanged (+3.8 ps).
#
# global_route -start_incremental sets up the router's callbacks, which a
# swap calls (without them swapMaster crashes in GlobalRouter::addDirtyNet).

set ::clock_tree_built 1
source $::env(FUNC_SDC)

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set eco_spef $::env(RESULTS_DIR)/6_eco.spef
write_spef $eco_spef
foreach corner {slow fast} {
    read_spef -corner $corner $eco_spef
}
puts "eco_vt: before"
report_worst_slack -max
report_worst_slack -min
report_tns

global_route -start_incremental
repair_timing -setup -sequence vt_swap -setup_margin 10 -verbose

puts "eco_vt: after"
report_worst_slack -max
report_worst_slack -min
report_tns
