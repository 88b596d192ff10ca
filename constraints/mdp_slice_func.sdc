# mdp_slice functional mode (ps, fF)

# core_clk
create_clock -name core_clk -period 1176 [get_ports core_clk]

# ring_clk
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
# The tester drives scan_mode and scan_en high only in shift mode, so both
# are held low here. This removes the reset bypass and the scan path.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# Port budgets from the mean register clock arrival
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set ring [at_mean_arrival ring_clk]

# Ingest
set ingest_inputs [get_ports {ingest_valid ingest_data[*]}]
set_input_delay {*}$core -max 470 $ingest_inputs
set_input_delay {*}$core -min 0 $ingest_inputs
set_output_delay {*}$core -max 470 [get_ports ingest_ready]
set_output_delay {*}$core -min 0 [get_ports ingest_ready]

# Egress
set egress_outputs [get_ports {egress_valid egress_first egress_last egress_data[*]}]
set_output_delay {*}$core -max 590 $egress_outputs
set_output_delay {*}$core -min 0 $egress_outputs
set_input_delay {*}$core -max 590 [get_ports egress_ready]
set_input_delay {*}$core -min 0 [get_ports egress_ready]

# Time base
set_input_delay {*}$core -max 650 [get_ports {time_base[*]}]
set_input_delay {*}$core -min 0 [get_ports {time_base[*]}]

# Control ring
set ring_inputs [get_ports {ring_in_valid ring_in_data[*]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data[*]}]
set_input_delay {*}$ring -max 4500 $ring_inputs
set_input_delay {*}$ring -min 0 $ring_inputs
set_output_delay {*}$ring -max 4500 $ring_outputs
set_output_delay {*}$ring -min 0 $ring_outputs

# Scan
# The chains begin and end on core_clk registers, so the scan ports take
# that clock here. They carry no function in this mode.
set scan_budget [expr {0.20 * 1176}]
set_input_delay {*}$core -max $scan_budget [get_ports {scan_in[*]}]
set_input_delay {*}$core -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$core -max $scan_budget [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]

# Asynchronous resets
# core_rst_n and ring_rst_n are asserted without a clock and reach only the
# first stages of the reset synchronizers, one in each domain. Each gets a
# zero input delay on its own clock only to give the timer an arrival. The
# wires are bounded to one core_clk period, so that both synchronizers of a
# reset see it within a cycle of each other, and hold is not checked.
set resets [get_ports {core_rst_n ring_rst_n}]
set_input_delay {*}$core 0 [get_ports core_rst_n]
set_input_delay {*}$ring 0 [get_ports ring_rst_n]
set_max_delay 1176 -ignore_clock_latency -from $resets
set_false_path -hold -from $resets

# Clock domain crossings
# core_clk and ring_clk are asynchronous. Every path between them ends on a
# synchronizer's first stage (request, acknowledge, clear_busy), carries
# data held stable while a synchronized level qualifies it (access and
# response), or is a scan link through a lockup latch, which is idle here.
# Each is bounded to one core_clk period, well inside the two cycles before
# the synchronized level lets held data be used, and hold is not checked.
set_max_delay 1176 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_max_delay 1176 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
