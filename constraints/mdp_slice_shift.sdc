# mdp_slice scan shift mode (ps, fF)

# Tester clock
# Both clock ports carry the same 100 MHz tester clock in phase. The two
# clocks keep their port names and are timed together, so the chain links
# through the lockup latches between the domains are checked.
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

# Uncertainty and propagation
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM and register file views exist at the typical corner only, so
# their delays get twice the derate of the characterized cells.
set typical_only [get_lib_cells {*/fakeram_256x64 */fakeram7_256x34 */fakeregfile_64x64}]
set_timing_derate -early 0.90 -cell_delay $typical_only
set_timing_derate -late 1.10 -cell_delay $typical_only

# Port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports {core_clk ring_clk}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs -no_clocks]
set_load 4 [all_outputs]

# Test controls
# Shift mode is defined by the tester holding both controls high: the reset
# synchronizers are bypassed and every scan flop takes its scan input.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

# Port budgets from the mean register clock arrival
# The tester drives and strobes every port on its clock, with 20% of the
# period outside the block.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set ring [at_mean_arrival ring_clk]
set tester_budget [expr {0.20 * 10000}]

# Scan
set_input_delay {*}$core -max $tester_budget [get_ports {scan_in[*]}]
set_input_delay {*}$core -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$core -max $tester_budget [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]

# Resets
# With the synchronizers bypassed the tester drives both resets on its clock.
set resets [get_ports {core_rst_n ring_rst_n}]
set_input_delay {*}$core -max $tester_budget $resets
set_input_delay {*}$core -min 0 $resets

# Ingest, egress and time base
set core_inputs [get_ports {ingest_valid ingest_data[*] egress_ready time_base[*]}]
set core_outputs [get_ports {ingest_ready egress_valid egress_first egress_last egress_data[*]}]
set_input_delay {*}$core -max $tester_budget $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max $tester_budget $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# Control ring
set ring_inputs [get_ports {ring_in_valid ring_in_data[*]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data[*]}]
set_input_delay {*}$ring -max $tester_budget $ring_inputs
set_input_delay {*}$ring -min 0 $ring_inputs
set_output_delay {*}$ring -max $tester_budget $ring_outputs
set_output_delay {*}$ring -min 0 $ring_outputs
