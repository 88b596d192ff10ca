# Pin sides: ingest west, egress east middle, time base and ring south-west,
# clocks and resets at the south-west corner, scan north

# The flow sources this file inside a procedure.
global block

set block [ord::get_db_block]
set die [$block getDieArea]
set die_x1 [ord::dbu_to_microns [$die xMax]]

proc macro_box {pattern} {
    global block
    set x0 1e9
    set y0 1e9
    set x1 -1e9
    set y1 -1e9
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock] || ![regexp $pattern [string map {\\ ""} [$inst getName]]]} continue
        set box [$inst getBBox]
        set x0 [expr {min($x0, [ord::dbu_to_microns [$box xMin]])}]
        set y0 [expr {min($y0, [ord::dbu_to_microns [$box yMin]])}]
        set x1 [expr {max($x1, [ord::dbu_to_microns [$box xMax]])}]
        set y1 [expr {max($y1, [ord::dbu_to_microns [$box yMax]])}]
    }
    if {$x0 > $x1} {
        error "pins: no macro matches $pattern"
    }
    list $x0 $y0 $x1 $y1
}

set bid_row [macro_box {^u_depth_store\..*\[[0-7]\]}]
set ask_row [macro_box {^u_depth_store\..*\[([89]|1[0-5])\]}]
set ingest_buffer [macro_box {^u_ingest_buffer\.}]

# Clock entry at the south-west corner, ring clock and resets beside it
place_pin -pin_name core_clk -layer M5 -location {2.0 0.0} -pin_size {0.024 0.288} -force_to_die_boundary
set_io_pin_constraint -region bottom:3-10 -pin_names {ring_clk core_rst_n ring_rst_n}

# Time base and ring under the south-west corner, west of the bid row
set south_end [expr {[lindex $bid_row 0] - 2.0}]
set_io_pin_constraint -region bottom:10-$south_end -pin_names {time_base* ring_in_* ring_out_*}

# Ingest on the west edge below the ingest buffer, which sits flush there
set west_end [expr {[lindex $ingest_buffer 1] - 2.0}]
set_io_pin_constraint -region left:4-$west_end -pin_names {ingest_*}

# Egress on the east edge between the depth rows
set east_start [expr {[lindex $bid_row 3] + 2.0}]
set east_end [expr {[lindex $ask_row 1] - 2.0}]
set_io_pin_constraint -region right:$east_start-$east_end -pin_names {egress_*}

# Scan on the north edge
set_io_pin_constraint -region top:4-[expr {$die_x1 - 4.0}] -pin_names {scan_*}
