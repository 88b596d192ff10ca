# Pins: ingest west, egress east middle, time base and ring south-west,
# clocks and resets at the south-west corner, scan north

# The flow sources this file inside a procedure.
global block

set block [ord::get_db_block]
set die [$block getDieArea]
set die_x1 [ord::dbu_to_microns [$die xMax]]

# From release 1.2 every signal pin stands where release 1.1 put it
# (flow/pin_positions.tcl, generated from that release's abstract LEF by
# scripts/pin_positions.py): up to release 1.1 the sides below were only
# constraints, and the pin placer put each pin by the placement, so that a
# change to the netlist moved the pins. The sides were:
#   core_clk at (2.0, 0) on M5, ring_clk and the resets on the south edge
#   from 3 to 10 um; time base and ring on the south edge west of the bid
#   row; ingest on the west edge below the ingest buffer; egress on the east
#   edge between the depth rows; scan on the north edge.
source flow/pin_positions.tcl
lassign $pin_positions_die table_width table_height
set die_y1 [ord::dbu_to_microns [$die yMax]]
if {abs($die_x1 - $table_width) > 1e-6 || abs($die_y1 - $table_height) > 1e-6} {
    error "pins: die $die_x1 x $die_y1 um, the pin table's $table_width x $table_height"
}
set placed 0
foreach {name layer x y width height} $pin_positions {
    if {[$block findBTerm $name] eq "NULL"} {
        error "pins: no port $name for the pin table's entry"
    }
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $height] \
        -force_to_die_boundary
    incr placed
}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[lsearch -exact $pin_positions [$bterm getName]] < 0} {
        error "pins: port [$bterm getName] is not in the pin table"
    }
}
puts "pins: $placed pins placed from flow/pin_positions.tcl"
