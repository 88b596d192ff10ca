# Before the placement's design repair: a fanout limit, for the flow only.
# In run route-first a BUFx24 and a BUFx10 from this repair drove 112 and 108
# gates; on the routed layout their far pins reached 328 to 353 ps of slew
# against the 320 ps limit, and the wire of the first led the worst setup path
# (-42.2 ps at SS). flow/cts.tcl sets the limit again for the repairs after
# the tree and after global routing.
set_max_fanout 24 [current_design]

# scan_mode is held constant in both modes, so the design repair leaves its
# net alone, and one port drives the reset bypasses across the die. In run
# wheel-cursor its far pins reached 327 ps of slew at SS against the 320 ps
# limit. A repeater halfway between the pin and its loads splits the wire.
set block [ord::get_db_block]
set scan_mode_net [$block findNet scan_mode]
set pin_location [[$block findBTerm scan_mode] getFirstPinLocation]
set load_x 0
set load_y 0
set loads 0
foreach iterm [$scan_mode_net getITerms] {
  set box [[$iterm getInst] getBBox]
  set load_x [expr {$load_x + ([$box xMin] + [$box xMax]) / 2}]
  set load_y [expr {$load_y + ([$box yMin] + [$box yMax]) / 2}]
  incr loads
}
if {$loads == 0} {
  error "resize_prepare: scan_mode drives no cell"
}
set repeater_x [ord::dbu_to_microns [expr {([lindex $pin_location 1] + $load_x / $loads) / 2}]]
set repeater_y [ord::dbu_to_microns [expr {([lindex $pin_location 2] + $load_y / $loads) / 2}]]
insert_buffer -buffer_cell BUFx4f_ASAP7_75t_R -net scan_mode -location [list $repeater_x $repeater_y] \
  -buffer_name scan_mode_repeater
puts "resize_prepare: scan_mode repeater at ($repeater_x, $repeater_y) um for $loads loads"
