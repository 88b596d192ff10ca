# Hold ECO on the routed database, timed on its own extraction
#
# The earlier repairs work on estimates: the tree stage's placement estimate
# and the global routes. Between global route and extraction release 1.0.1
# lost 0.8 ps at the median on scan links within one leaf but up to 9.6 ps,
# and up to 20.3 ps on links across leaves (runs/hold_cells.rst), so an early
# margin that covers the tail buys a buffer for nearly every link. This step
# times the routed block as routed, at both corners on one extraction, and
# puts one delay cell before each endpoint still under HOLD_ECO_MARGIN:
#
#   HOLD_ECO_MARGIN  the 5 ps that a top needs inside the block, plus the
#                    3.5 ps by which the flow's extraction read above
#                    sign-off in release 1.0.1
#
# A shortfall up to 8 ps takes a BUFx2 (about 10 ps at FF); a larger one an
# HB4xp67 (30 to 40 ps at FF, about 85 ps of setup at SS). An endpoint whose
# setup slack at SS leaves no room for its cell is listed and left.
#
# The view is the functional SDC with scan_en free, as every repair of the
# flow and make hold-cells read it, without the stage's larger uncertainties
# of some classes: those stand for the loss still to come, and here none is.
#
# The cells go in by insert_buffer, every other cell held in place, and only
# the nets whose pins changed lose their wires. The incremental global route
# and the detailed router then route those nets alone; the filler cells are
# taken out first and put back after.

foreach name {HOLD_ECO_MARGIN FUNC_SDC RESULTS_DIR} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "hold_eco: $name is not set"
    }
}
set margin $::env(HOLD_ECO_MARGIN)
set in_db $::env(RESULTS_DIR)/5_route.odb
set out_db $::env(RESULTS_DIR)/5_4_hold.odb
set spef $::env(RESULTS_DIR)/5_4_hold_before.spef

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $in_db
set ::clock_tree_built 1
source $::env(FUNC_SDC)
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl

# Extraction in a session of its own, as for the Vt ECO (flow/eco_vt.tcl)
set ::env(ECO_EXTRACT_DB) $in_db
set ::env(ECO_EXTRACT_SPEF) $spef
exec $::env(OPENROAD_EXE) -no_init -exit flow/eco_extract.tcl >@ stdout 2>@ stderr
foreach corner {slow fast} {
    read_spef -corner $corner $spef
}

puts "hold_eco: before, extracted"
report_worst_slack -min
report_worst_slack -max

set block [ord::get_db_block]
set small BUFx2_ASAP7_75t_R
set large HB4xp67_ASAP7_75t_L
set todo {}
set left 0
# Path objects do not outlive a setup search, so the pins come first.
set misses [lmap path [find_timing_paths -path_delay min -group_path_count 100000 \
                           -endpoint_path_count 1 -slack_max $margin] {
    list [get_property $path endpoint] [get_property $path slack]
}]
foreach miss $misses {
    lassign $miss pin slack
    set name [get_full_name $pin]
    if {[get_property $pin is_port]} {
        puts [format "hold_eco: left %s %.1f ps (output port)" $name $slack]
        incr left
        continue
    }
    set setup [get_property $pin slack_max]
    set short [expr {$margin - $slack}]
    set cell [expr {$short <= 8 ? $small : $large}]
    set room [expr {$cell eq $small ? 40 : 150}]
    if {$setup eq "" || $setup < $room} {
        puts [format "hold_eco: left %s %.1f ps (setup %s ps, %s needs %d)" $name $slack $setup $cell $room]
        incr left
        continue
    }
    lappend todo [list $pin $cell $slack]
}
puts "hold_eco: [expr {[llength $todo] + $left}] endpoints under $margin ps, [llength $todo] to take a cell, $left left"

if {[llength $todo] > 0} {
    remove_fillers
    set held {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
    }
    # insert_buffer legalizes each new cell on the detailed placer's grid,
    # which a first detailed_placement builds (with every cell held, it moves
    # none); without it the placer stops with a floating-point fault.
    detailed_placement
    source $::env(FASTROUTE_TCL)
    global_route -start_incremental
    set touched {}
    set count 0
    foreach entry $todo {
        lassign $entry pin cell slack
        set iterm [sta::sta_to_db_pin $pin]
        lappend touched [$iterm getNet]
        insert_buffer -buffer_cell $cell -load_pins [list $pin] \
            -buffer_name eco_hold_$count -net_name eco_hold_net_$count
        lappend touched [$iterm getNet]
        puts [format "hold_eco: eco_hold_%d %s before %s (%.1f ps)" $count $cell [get_full_name $pin] $slack]
        incr count
    }
    detailed_placement
    foreach inst $held { $inst setPlacementStatus PLACED }
    set destroyed 0
    foreach net [lsort -unique $touched] {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr destroyed
        }
    }
    puts "hold_eco: $count cells, wires of $destroyed nets taken up"
    global_route -end_incremental
    set args [list -output_drc $::env(REPORTS_DIR)/5_4_hold_drc.rpt -verbose 1]
    if {[info exists ::env(dbProcessNode)] && $::env(dbProcessNode) ne ""} {
        lappend args -db_process_node $::env(dbProcessNode)
    }
    detailed_route {*}$args
    filler_placement $::env(FILL_CELLS)
    global_connect
    check_placement
}
write_db $out_db
puts "hold_eco: wrote [file tail $out_db]"
