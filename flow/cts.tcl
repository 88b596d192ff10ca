# After the tree: SRAM clocks, port budgets, port registers and timing repair

global macro_clock_pins macro_gates
source flow/clock_arrival.tcl

set block [ord::get_db_block]
set db [ord::get_db]

proc iterm_center {iterm} {
    set box [$iterm getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {iterm x y} {
    lassign [iterm_center $iterm] pin_x pin_y
    expr {abs($pin_x - $x) + abs($pin_y - $y)}
}

# Every clock gate but the macros' (hung below) has its clock after the tree
# builder: it once dropped a gate that shared its point with another.
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]] && $inst ni $macro_gates
        && [[$inst findITerm CLK] getNet] eq "NULL"} {
        error "cts: clock gate [$inst getName] has no clock after the tree"
    }
}

proc leaf_arrival {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            return [arrival $iterm]
        }
    }
}

# Leaf nets of the core_clk tree: nets that reach clock gates or registers
# directly, found by walking down the tree's buffers from the port
set leaf_nets {}
set tree_nets {}
set pending [list [[$block findBTerm core_clk] getNet]]
while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    # The tree builder's dummy loads drive nothing.
    if {$net eq "NULL"} continue
    lappend tree_nets $net
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|INV|CKINV)} $master]} {
            lappend pending [[$inst findITerm Y] getNet]
        } elseif {[string match ICG* $master] || [is_register $inst]} {
            if {$net ni $leaf_nets} {
                lappend leaf_nets $net
            }
        }
    }
}
puts "cts: [llength $leaf_nets] leaf nets on the core_clk tree"

# SRAM clock gates
# Each macro clock pin's gate (flow/cts_prepare.tcl) hangs on the nearest leaf
# net that serves no other macro, as a register's gate does, so that the
# macro's clock lands near the registers' behind their gates. The register
# file's two gates (write and read port) take a leaf each. Up to release 1.1
# the macros' clocks ran free and each macro hung on an SLVT BUFx12f here.
set macro_hooks {}
set used {}
foreach entry $macro_clock_pins {
    lassign $entry iterm net_name
    set macro_gate ""
    foreach other [[$iterm getNet] getITerms] {
        if {[$other isOutputSignal]} {
            set macro_gate [$other getInst]
        }
    }
    lassign [iterm_center $iterm] x y
    set best ""
    set best_distance 1e12
    foreach net $leaf_nets {
        if {$net in $used} continue
        foreach load [$net getITerms] {
            if {![$load isInputSignal]} continue
            set length [distance $load $x $y]
            if {$length < $best_distance} {
                set best_distance $length
                set best $net
            }
        }
    }
    lappend used $best
    [$macro_gate findITerm CLK] connect $best
    lappend macro_hooks [list $macro_gate [list $iterm]]
}

# Port budgets against the built tree
set ::clock_tree_built 1
source $::env(FUNC_SDC)
# As in synthesis, the scan enable stays free so that shift paths are repaired.
unset_case_analysis [get_ports scan_en]
# The placement's fanout limit (flow/resize_prepare.tcl), which the placed
# database's SDC does not carry; from here it goes into the stage's SDC for
# the repairs after global routing.
set_max_fanout 24 [current_design]
estimate_parasitics -placement

set mean [register_mean core_clk]
puts [format "cts: mean register clock arrival %.1f ps" $mean]

# A macro that lands more than 12 ps off the mean moves its gate to another
# free net of the tree, leaf or not, among those with a load within 40 um of
# the gate. The four nets whose arrival plus the gate's delay to the macro pin
# come nearest the mean are each tried and timed, and the gate stays on the
# one that lands the macro nearest the mean (or where it was). The reach is
# counted from the gate, not from the macro pin: the north row's clock pins
# lie at the die's edge, some 44 um from the nearest row, where the gates
# stand, and from there their delay to the pin was 57 ps against 31 ps in
# the south row (release 1.2's first trial, no net of the tree within reach
# of the pins). Estimated alone, a move left two north macros 35 and 39 ps
# after the mean (second trial), hence the timed tries. A macro still more
# than 12 ps off tries four more nets within 80 um: the north-east bank kept
# 36 ps at 40 um (third trial), its near nets all taken by other macros.
set reach [ord::microns_to_dbu 40.0]
foreach entry $macro_hooks {
    lassign $entry macro_gate iterms
    set clock_pin [lindex $iterms 0]
    set best_offset [expr {abs([arrival $clock_pin] - $mean)}]
    if {$best_offset <= 12.0} continue
    set input [$macro_gate findITerm CLK]
    set source [$input getNet]
    set delay [expr {[arrival $clock_pin] - [leaf_arrival $source]}]
    lassign [iterm_center $input] x y
    set best $source
    foreach distance_limit [list $reach [expr {2 * $reach}]] {
        if {$best_offset <= 12.0} break
        set candidates {}
        foreach net $tree_nets {
            if {$net in $used} continue
            foreach load [$net getITerms] {
                if {[distance $load $x $y] < $distance_limit} {
                    lappend candidates [list [expr {abs([leaf_arrival $net] + $delay - $mean)}] $net]
                    break
                }
            }
        }
        foreach candidate [lrange [lsort -real -index 0 $candidates] 0 3] {
            set net [lindex $candidate 1]
            $input disconnect
            $input connect $net
            estimate_parasitics -placement
            set offset [expr {abs([arrival $clock_pin] - $mean)}]
            if {$offset < $best_offset} {
                set best_offset $offset
                set best $net
            }
        }
    }
    if {[$input getNet] ne $best} {
        $input disconnect
        $input connect $best
        estimate_parasitics -placement
    }
    if {$best ne $source} {
        lappend used $best
    }
}
foreach entry $macro_hooks {
    lassign $entry macro_gate iterms
    puts [format "cts: %s on %s, %.1f ps from the mean (gate clock pin %.1f ps, gate %.1f ps)" \
        [$macro_gate getName] [[[$macro_gate findITerm CLK] getNet] getName] \
        [expr {[arrival [lindex $iterms 0]] - $mean}] [arrival [$macro_gate findITerm CLK]] \
        [expr {[arrival [lindex $iterms 0]] - [arrival [$macro_gate findITerm CLK]]}]]
}

# Gated registers far from the mean (flow/cts_balance.tcl)
source flow/cts_balance.tcl

# Ungated registers
# Registers without a clock gate hang on the tree's leaves and sit about a
# gate's delay before the mean, port registers among them. Those of one leaf
# net that are more than 15 ps early get a buffer of their own, which stands in
# for the gate's delay.
set early {}
foreach net $leaf_nets {
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] || ![is_register [$iterm getInst]]} continue
        if {[arrival $iterm] < $mean - 15.0} {
            dict lappend early $net $iterm
        }
    }
}
set port_buffers {}
dict for {net iterms} $early {
    set group [llength $port_buffers]
    set buffer [odb::dbInst_create $block [$db findMaster BUFx4f_ASAP7_75t_L] register_clock_${group}_buffer]
    set branch [odb::dbNet_create $block register_clock_$group]
    $branch setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $branch
    set x 0
    set y 0
    foreach iterm $iterms {
        $iterm connect $branch
        lassign [iterm_center $iterm] pin_x pin_y
        incr x $pin_x
        incr y $pin_y
    }
    $buffer setLocation [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]
    $buffer setPlacementStatus PLACED
    lappend port_buffers [list $buffer $iterms $net]
}
if {[llength $port_buffers]} {
    estimate_parasitics -placement
}
foreach entry $port_buffers {
    lassign $entry buffer iterms net
    set offsets [lmap iterm $iterms {expr {[arrival $iterm] - $mean}}]
    puts [format "cts: %d ungated registers of %s behind %s, %.1f to %.1f ps from the mean" \
        [llength $iterms] [$net getName] [$buffer getName] \
        [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]]
}

# Scan chains again, each flop after one of its own leaf where it can
# (flow/scan_restitch.tcl)
source flow/scan_restitch.tcl

# Repair at both corners, then legalize
# The clock-gate copies made before the tree (flow/cts_prepare.tcl) stretch
# the enable and scan-enable nets that placement had buffered, so the design
# repair runs again ahead of the timing repair.
global_connect
estimate_parasitics -placement
repair_design_helper
estimate_parasitics -placement

# Hold margins by class
# HOLD_SLACK_MARGIN covers what routing took in release 1.0.1 from endpoints
# within one leaf, between this stage's placement estimate and extraction at
# FF (scan links within one leaf lost 0.6 ps at the 90th percentile and
# 5.3 ps at most). Classes that lost more get a larger hold uncertainty at
# their capture clock pins, in the flow's view only, so that every repair
# from here on holds them to a larger margin. runs/hold_cells.rst gives the
# table.
#   +8 ps  links across leaves, scan and functional: the leaves' latencies
#          move apart when the tree is routed. Release 1.0.1's worst scan
#          link across leaves went from 18.0 ps at global route to 7.0 ps
#          extracted (11.0 ps lost), and functional links across leaves lost
#          10.9 ps at the 99th percentile. At +4 ps (run hold-trial) sign-off
#          read +2.3 ps, under the 5 ps that a top needs inside the block.
#   +6 ps  the chains' first links from scan_in (up to 11.7 ps)
#   +14 ps the SRAM clock pins (12.9 ps at the 90th percentile), and from
#          release 1.2 their gates' clock pins, where the enables are held
#          against the same branch of the tree
#   +16 ps the registers behind time_base (up to 17.6 ps)
# A pin takes the largest extra of its classes.
# A clock uncertainty set on a pin replaces the clock's own at that pin for
# both checks, so the pin gets the SDC's setup uncertainty as well. Run
# hold-trial set the hold value alone: its flow timed setup at these pins
# with no uncertainty and read +10.9 ps where sign-off read -7.5 ps.
# A hold ECO on the routed database is not part of the flow yet.
set hold_uncertainty 8
set setup_uncertainty 35
set sdc_text [read [set sdc_file [open $::env(FUNC_SDC)]]]
close $sdc_file
if {![regexp {set_clock_uncertainty -setup (\S+) \[all_clocks\]} $sdc_text -> sdc_setup]
    || ![regexp {set_clock_uncertainty -hold (\S+) \[all_clocks\]} $sdc_text -> sdc_hold]
    || $sdc_setup != $setup_uncertainty || $sdc_hold != $hold_uncertainty} {
    error "cts: the functional SDC's clock uncertainty is not setup $setup_uncertainty, hold $hold_uncertainty"
}
proc clock_pins_of {insts} {
    set pins {}
    foreach inst $insts {
        foreach name {CLK clk wclk rclk} {
            set iterm [$inst findITerm $name]
            if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
                lappend pins [sta::find_pin "[$inst getName]/$name"]
            }
        }
    }
    return $pins
}
set time_base_registers {}
foreach path [find_timing_paths -from [get_ports {time_base[*]}] -path_delay min \
                  -group_path_count 1000 -endpoint_path_count 1] {
    lappend time_base_registers [sta::sta_to_db_inst [get_cells -of_objects [get_property $path endpoint]]]
}
# Functional links across leaves: register to register hold paths under the
# larger margin whose two registers hang on different leaves (the leaf as
# flow/scan_restitch.tcl finds it: the first cell above the clock gate)
set across_extra 8
set register_across {}
foreach path [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
                  -slack_max [expr {$::env(HOLD_SLACK_MARGIN) + $across_extra}]] {
    set end [get_property $path endpoint]
    set start [get_property $path startpoint]
    if {[get_property $end is_port] || [get_property $start is_port]} continue
    set end_inst [sta::sta_to_db_inst [get_cells -of_objects $end]]
    set start_inst [sta::sta_to_db_inst [get_cells -of_objects $start]]
    if {![regexp {^(SDF|DFF|DLL)} [[$end_inst getMaster] getName]]
        || ![regexp {^(SDF|DFF|DLL)} [[$start_inst getMaster] getName]]} continue
    if {[lindex [split [get_full_name $end] /] end] eq "SI"} continue
    if {[lindex [restitch_clock $end_inst] 1] ne [lindex [restitch_clock $start_inst] 1]} {
        lappend register_across $end_inst
    }
}
set macro_insts [lsort -unique [lmap entry $::macro_clock_pins {[lindex $entry 0] getInst}]]
array set pin_extra {}
foreach {extra class insts} [list $across_extra "scan links across leaves" $::scan_across_leaves \
                                 $across_extra "register links across leaves" $register_across \
                                 6 "chain heads" $::scan_heads 14 "SRAM clock pins and their gates" [concat $macro_insts $::macro_gates] \
                                 16 "time_base registers" [lsort -unique $time_base_registers]] {
    set pins [clock_pins_of [lsort -unique $insts]]
    foreach pin $pins {
        set name [get_full_name $pin]
        if {![info exists pin_extra($name)] || $pin_extra($name) < $extra} { set pin_extra($name) $extra }
    }
    puts "cts: hold margin +$extra ps for $class, [llength $pins] clock pins"
}
foreach extra [lsort -integer -unique [lmap {name extra} [array get pin_extra] {set extra}]] {
    set pins [lmap {name value} [array get pin_extra] {
        if {$value != $extra} continue
        sta::find_pin $name
    }]
    set_clock_uncertainty -setup $setup_uncertainty $pins
    set_clock_uncertainty -hold [expr {$hold_uncertainty + $extra}] $pins
    puts "cts: hold uncertainty [expr {$hold_uncertainty + $extra}] ps, setup $setup_uncertainty ps at [llength $pins] clock pins"
}

# Delay cells ahead of the resizer
# The ingest register file's write data comes straight from the ports and
# misses hold by about 73 ps here. The resizer builds that from BUFx2 cells
# of about 10 ps (ten a pin in release 1.0.1), where one HB4xp67 gives 30 to
# 40 ps at FF for about 85 ps of setup at SS. Each round puts one before every
# endpoint still more than 30 ps short whose setup slack exceeds 150 ps.
set tree_cells 0
for {set round 1} {$round <= 3} {incr round} {
    # Path objects do not outlive the setup search, so the pins come first.
    set pins [lmap path [find_timing_paths -path_delay min -group_path_count 2000 \
                             -endpoint_path_count 1 -slack_max -30] {get_property $path endpoint}]
    set todo {}
    foreach pin $pins {
        if {[get_property $pin is_port]} continue
        set setup [get_property $pin slack_max]
        if {$setup eq "" || $setup < 150} continue
        lappend todo $pin
    }
    if {[llength $todo] == 0} break
    foreach pin $todo {
        insert_buffer -buffer_cell HB4xp67_ASAP7_75t_L -load_pins [list $pin] \
            -buffer_name tree_hold_$tree_cells -net_name tree_hold_net_$tree_cells
        incr tree_cells
    }
    estimate_parasitics -placement
    puts "cts: round $round, [llength $todo] delay cells"
}
puts "cts: $tree_cells delay cells ahead of the hold repair"

repair_timing_helper

# Hold between the two domains as shift mode times it (flow/shift_hold.tcl),
# then the functional SDC again
source flow/shift_hold.tcl
shift_hold_repair 20 16 $core
source $::env(FUNC_SDC)
unset_case_analysis [get_ports scan_en]
set_max_fanout 24 [current_design]
estimate_parasitics -placement
detailed_placement
global_connect
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
