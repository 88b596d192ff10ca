# Setup ECO on the routed and filled database: Vt swaps only
#
# Each cell and its twins of the other Vt flavours share footprint and pins in
# this library, so a swap needs no new routing, only the GDS that the final
# stage merges from the database anyway. The design is extracted with the
# platform's rules (those of 6_final.spef), read into both corners, and
# repair_timing swaps Vt along the failing setup paths of the functional SDC
# until each has the margin or no swap is left. On the routed database of run
# route-first, whose func setup at SS the flow's extraction put at -42.2 ps
# like sign-off, this took 109 swaps and 84 s to reach +10.5 ps, with hold
# unchanged (+3.8 ps).
#
# global_route -start_incremental only sets up the router's callbacks, which
# a swap calls (without them swapMaster crashes); no net is rerouted.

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
