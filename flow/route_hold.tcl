# Hold after global routing: delay cells where the resizer's repair stalls
#
# Sourced at the end of the global-route stage, after the resizer's repairs
# (POST_GLOBAL_ROUTE_TCL, named in flow/route_prepare.tcl).
#
# The ingest buffer's register file takes its data inputs straight from the
# ingest ports. Its clock pin is reached about 54 ps after the mean register
# arrival that the port budgets refer to, and its inputs need 50 ps of hold,
# so each of these paths needs over 110 ps of delay at FF from the port. The
# resizer builds hold delay from BUFx2 cells of about 10 ps and stalls on
# them: in run closure-pass its hold repair stayed at -49.1 ps at the
# register file's data pins for 10,000 iterations in the tree stage, and at
# -7.4 ps after global routing, while it went on adding buffers elsewhere.
# One HB4xp67 gives 30 to 40 ps of hold at FF and costs about 85 ps of setup
# at SS (measured on the tree-stage database of that run, ingest_data[46]).
#
# Each round takes every hold endpoint under the margin and puts one HB4xp67
# before it, if its setup slack leaves room for the cell; then legalizes and
# routes the changed nets globally. An endpoint without that room is listed
# and left.

proc route_hold_misses {margin} {
    set misses {}
    foreach path [find_timing_paths -path_delay min -group_path_count 5000 \
                      -endpoint_path_count 1 -slack_max $margin] {
        set pin [get_property $path endpoint]
        if {[get_property $pin is_port]} continue
        lappend misses [list $pin [get_property $path slack]]
    }
    return $misses
}

proc route_hold_repair {margin setup_room max_rounds} {
    set cells 0
    set skipped {}
    for {set round 1} {$round <= $max_rounds} {incr round} {
        set misses [route_hold_misses $margin]
        set todo {}
        foreach miss $misses {
            lassign $miss pin slack
            set name [get_full_name $pin]
            if {$name in $skipped} continue
            set setup [get_property $pin slack_max]
            if {$setup eq "" || $setup < $setup_room} {
                lappend skipped $name
                puts [format "route_hold: no setup room at %s (hold %.1f ps, setup %s ps)" \
                    $name $slack $setup]
                continue
            }
            lappend todo $pin
        }
        if {[llength $todo] == 0} break
        set worst [tcl::mathfunc::min {*}[lmap miss $misses {lindex $miss 1}]]
        puts [format "route_hold: round %d, %d endpoints under %.0f ps, worst %.1f ps, %d delay cells" \
            $round [llength $misses] $margin $worst [llength $todo]]
        global_route -start_incremental
        foreach pin $todo {
            insert_buffer -buffer_cell HB4xp67_ASAP7_75t_L -load_pins [list $pin] \
                -buffer_name route_hold_$cells -net_name route_hold_net_$cells
            incr cells
        }
        detailed_placement
        global_route -end_incremental
        estimate_parasitics -global_routing
    }
    set misses [route_hold_misses $margin]
    puts "route_hold: $cells delay cells; [llength $misses] endpoints still under $margin ps"
    foreach miss [lrange $misses 0 19] {
        puts [format "route_hold: left %s %.1f ps" [get_full_name [lindex $miss 0]] [lindex $miss 1]]
    }
}

estimate_parasitics -global_routing
puts "route_hold: before"
report_worst_slack -min
report_worst_slack -max
route_hold_repair $::env(HOLD_SLACK_MARGIN) [expr {$::env(SETUP_SLACK_MARGIN) + 100}] 4
puts "route_hold: after"
report_worst_slack -min
report_worst_slack -max
check_placement -verbose
# The guides were written before this hook; write them again for the router.
write_guides $::env(RESULTS_DIR)/route.guide
