# Shift-mode hold between the two clock domains, after the tree's repair
#
# In shift mode one tester clock drives both clock ports in phase, so the
# paths between the domains are timed for hold; in the functional mode they
# are asynchronous and the functional SDC keeps them false for hold. The
# core_clk tree is about 170 ps later than the ring_clk tree, and in run
# route-first the ring-to-core paths missed hold in shift mode by up to 127 ps
# at 35 receivers. Here ring_clk takes core_clk's period and phase, as in
# shift mode, the two hold exceptions are lifted, and every receiver whose
# hold slack between the domains is under the margin gets one HB4xp67 delay
# cell before it per round, until none is left. repair_timing -hold did not
# serve: on this view it stayed at -123 ps at the request synchronizer's
# first stage while it added 1,600 buffers elsewhere.
#
# Shift mode also times the two reset ports into the first stages of their
# synchronizers for hold (-45 ps in run second-pass), which the functional
# SDC excepts, so that exception is lifted here too and those paths are
# repaired the same way.
#
# The functional SDC is read again at the end.

proc shift_hold_misses {margin} {
    set resets {core_rst_n ring_rst_n}
    set misses {}
    foreach path [find_timing_paths -path_delay min -group_path_count 2000 -slack_max $margin] {
        set launch [get_property $path startpoint_clock]
        set capture [get_property $path endpoint_clock]
        if {$launch eq "" || $capture eq ""} continue
        set start [get_property $path startpoint]
        set from_reset [expr {[get_full_name $start] in $resets}]
        if {!$from_reset && [get_name $launch] eq [get_name $capture]} continue
        lappend misses [list [get_property $path endpoint] [get_property $path slack]]
    }
    return $misses
}

proc shift_hold_repair {margin max_rounds core_reference} {
    set period [get_property [get_clocks core_clk] period]
    unset_path_exceptions -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
    unset_path_exceptions -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
    unset_path_exceptions -hold -from [get_ports {core_rst_n ring_rst_n}]
    create_clock -name ring_clk -period $period [get_ports ring_clk]
    set_propagated_clock [get_clocks ring_clk]
    set_clock_uncertainty -setup 35 [get_clocks ring_clk]
    set_clock_uncertainty -hold 8 [get_clocks ring_clk]
    # As in shift mode, ring_rst_n arrives on core_clk's mean register
    # arrival. Its ring_clk input delay can't be replaced once it has a
    # reference pin, so the core_clk one is added and the ring_clk one is
    # kept out of the hold view.
    set_input_delay {*}$core_reference 0 [get_ports ring_rst_n] -add_delay
    set_false_path -hold -from [get_clocks ring_clk] -through [get_ports ring_rst_n]

    set cells 0
    set receivers {}
    for {set round 1} {$round <= $max_rounds} {incr round} {
        set misses [shift_hold_misses $margin]
        if {[llength $misses] == 0} break
        set worst [tcl::mathfunc::min {*}[lmap miss $misses {lindex $miss 1}]]
        puts [format "shift_hold: round %d, %d receivers under %.0f ps, worst %.1f ps" \
            $round [llength $misses] $margin $worst]
        foreach miss $misses {
            set pin [lindex $miss 0]
            set name [get_full_name $pin]
            if {$name ni $receivers} { lappend receivers $name }
            insert_buffer -buffer_cell HB4xp67_ASAP7_75t_L -load_pins [list $pin] \
                -buffer_name shift_hold_$cells -net_name shift_hold_net_$cells
            incr cells
        }
        estimate_parasitics -placement
    }
    set misses [shift_hold_misses $margin]
    puts "shift_hold: $cells delay cells at [llength $receivers] receivers; [llength $misses] still under $margin ps"
    foreach miss $misses {
        puts [format "shift_hold: left %s %.1f ps" [get_full_name [lindex $miss 0]] [lindex $miss 1]]
    }
}
