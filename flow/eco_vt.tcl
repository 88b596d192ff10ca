# Setup ECO on the routed and filled database: Vt swaps only
#
# The Vt flavours of a cell differ only in their implant layers, so a swap
# keeps every pin shape and every wire. The swap is a plain master change
# (replace_cell), with no global router behind it: in run second-pass the
# resizer's swaps went through the incremental global router, which dropped
# the detailed wiring of the swapped cells' nets (121 nets open).
#
# Timing is read on the platform's extraction of this database (that of
# 6_final.spef, which matched sign-off in run second-pass) at both corners.
# Each round takes the setup paths under the margin, and moves every cell on
# them one step faster (R to L, L to SL). A swap that leaves a hold path
# through the cell under the hold margin is undone.

# The constraints are the stage's own, as the final report loads them: the
# functional SDC as the tree stage left it, with propagated clocks and scan_en
# free. Sourcing the functional SDC again over them stops OpenROAD (ORD-2018,
# at an input delay's reference pin).
set_propagated_clock [all_clocks]

# Extraction reorders the wires of the database it runs on. Written after
# it, the filled database of run closure-pass kept 469 of its 120,191 RECT
# patches in the DEF, and 12 pin-access patches of scan flops were missing
# from the GDS. The extraction therefore runs in a session of its own, and
# this one keeps its wires as routed.
set eco_spef $::env(RESULTS_DIR)/6_eco.spef
exec $::env(OPENROAD_EXE) -no_init -exit flow/eco_extract.tcl >@ stdout 2>@ stderr
foreach corner {slow fast} {
    read_spef -corner $corner $eco_spef
}

# Registers, clock gates, delay cells and the tree's buffers keep their
# flavour. A register swapped in place crashed the timer at its next update.
proc faster_master {inst} {
    set name [get_property [get_lib_cells -of_objects $inst] name]
    if {[regexp {^(ICG|HB|DLL|DHL|SDF|DFF|ASYNC)} $name]} { return "" }
    if {[regexp {^(clkbuf|clkload|register_clock|clock_)} [get_full_name $inst]]} { return "" }
    foreach {from to} {_ASAP7_75t_R _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_SL} {
        if {[string match *$from $name]} {
            set base [string range $name 0 end-[string length $from]]
            set cells [get_lib_cells -quiet */$base$to]
            if {[llength $cells]} { return [lindex $cells 0] }
        }
    }
    return ""
}

proc worst_hold_through {inst} {
    set worst 1e9
    foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
        set slack [get_property $pin slack_min]
        if {$slack ne "" && $slack < $worst} { set worst $slack }
    }
    return $worst
}

# The ECO stops once the worst path reaches the margin, so it lands a little
# above it: release 1.0.1 took +10.174 ps from a 10 ps margin. Release 1.1
# must not fall below that figure, hence 12 ps.
set setup_margin 12
set hold_margin 5
puts "eco_vt: before"
report_worst_slack -max
report_worst_slack -min
report_tns

set swaps 0
set undone 0
for {set round 1} {$round <= 12} {incr round} {
    set paths [find_timing_paths -path_delay max -group_path_count 500 -endpoint_path_count 1 -slack_max $setup_margin]
    if {[llength $paths] == 0} break
    # Path objects do not survive a netlist change, so read them first.
    set worst [get_property [lindex $paths 0] slack]
    set count [llength $paths]
    set candidates {}
    foreach path $paths {
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            if {[get_property $pin is_hierarchical]} continue
            set inst [get_cells -of_objects $pin]
            set name [get_full_name $inst]
            if {![dict exists $candidates $name]} { dict set candidates $name $inst }
        }
    }
    set round_swaps 0
    dict for {name inst} $candidates {
        set master [faster_master $inst]
        if {$master eq ""} continue
        set before [get_lib_cells -of_objects $inst]
        replace_cell $inst $master
        if {[worst_hold_through $inst] < $hold_margin} {
            replace_cell $inst $before
            incr undone
            continue
        }
        incr round_swaps
    }
    incr swaps $round_swaps
    puts [format "eco_vt: round %d, %d paths under %d ps, worst %.1f ps, %d swaps" $round \
        $count $setup_margin $worst $round_swaps]
    if {$round_swaps == 0} break
}

puts "eco_vt: $swaps swaps, $undone undone for hold"
puts "eco_vt: after"
report_worst_slack -max
report_worst_slack -min
report_tns
