# Clock wires are estimated on M5, where the tree's long wires run, instead of
# the platform's average clock layer (51 ohm/um against 19).
set_wire_rc -clock -layer M5

# The tree builder would put the 22 SRAMs on a tree of their own, clocked well
# before the registers. Each macro clock pin sits behind a clock gate of its
# own, in the memory wrappers, which runs the macro's clock only in cycles
# that access it. The gate is taken off the clock net here, moved next to its
# macro clock pin, and hung on the register tree once it is built
# (flow/cts.tcl). A macro clock pin that no such gate drives is an error.
set macro_gate_master ICGx8DC_ASAP7_75t_SL
set ::macro_clock_pins {}
set ::macro_gates {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$iterm isInputSignal]} continue
        if {[[$iterm getMTerm] getName] ni {clk wclk rclk}} continue
        set gate ""
        set loads 0
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set gate [$other getInst]
            } elseif {[$other isInputSignal]} {
                incr loads
            }
        }
        if {$gate eq "" || ![string match ICG* [[$gate getMaster] getName]] || $loads != 1} {
            error "cts_prepare: [$inst getName]/[[$iterm getMTerm] getName] is not the only load of a clock gate"
        }
        set clock_pin [$gate findITerm CLK]
        lappend ::macro_clock_pins [list $iterm [[$clock_pin getNet] getName]]
        lappend ::macro_gates $gate
        $clock_pin disconnect
        # The gate stands at the pin; where that is off the rows, the tree
        # stage's legalization moves it to the nearest row (for the north
        # row, below the macro, about 44 um from its pin).
        set box [$iterm getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        $gate setLocation $x $y
        $gate setPlacementStatus PLACED
        $gate swapMaster [[ord::get_db] findMaster $macro_gate_master]
    }
}
puts "cts_prepare: [llength $::macro_gates] macro clock gates ($macro_gate_master) taken off the clock net"

# Clock gates: clone by place, then size by load
#
# A gate drives its registers straight, with no tree below it, so that every
# gated register sits one gate after a leaf of the tree. A gate whose
# registers number more than gate_group, or spread over more than gate_span
# (half the perimeter of their box), is split: its registers are halved along
# the longer side of their box until each group fits, and each group gets a
# copy of the gate (same clock, enable and test enable). Every gate then moves
# to the centre of its registers and is sized by their number.
set gate_group 24
set gate_span [ord::microns_to_dbu 30.0]
set block [ord::get_db_block]
set db [ord::get_db]

proc sink_center {iterm} {
    set box [$iterm getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Halve a list of {iterm x y} along the longer side until each part fits
proc split_sinks {sinks limit span} {
    set xs [lmap sink $sinks {lindex $sink 1}]
    set ys [lmap sink $sinks {lindex $sink 2}]
    set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $sinks] < 2 || ([llength $sinks] <= $limit && $dx + $dy <= $span)} {
        return [list $sinks]
    }
    set sorted [lsort -integer -index [expr {$dx >= $dy ? 1 : 2}] $sinks]
    set half [expr {[llength $sorted] / 2}]
    concat [split_sinks [lrange $sorted 0 [expr {$half - 1}]] $limit $span] \
        [split_sinks [lrange $sorted $half end] $limit $span]
}

set gates {}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]] && $inst ni $::macro_gates} {
        lappend gates $inst
    }
}
set clones 0
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set gate_points {}
foreach gate $::macro_gates {
    dict set gate_points [$gate getLocation] 1
}
foreach gate $gates {
    set output [$gate findITerm GCLK]
    set net [$output getNet]
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend sinks [list $iterm {*}[sink_center $iterm]]
        }
    }
    if {[llength $sinks] == 0} continue
    set groups [split_sinks $sinks $gate_group $gate_span]
    set index 0
    foreach group $groups {
        if {$index == 0} {
            set copy $gate
            set copy_net $net
        } else {
            set name "[$gate getName]_clone_$index"
            set copy [odb::dbInst_create $block [$gate getMaster] $name]
            foreach pin {CLK ENA SE} {
                [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
            }
            set copy_net [odb::dbNet_create $block "[$net getName]_clone_$index"]
            $copy_net setSigType CLOCK
            [$copy findITerm GCLK] connect $copy_net
            incr clones
        }
        set x 0
        set y 0
        foreach sink $group {
            lassign $sink iterm pin_x pin_y
            if {$index > 0} {
                $iterm disconnect
                $iterm connect $copy_net
            }
            incr x $pin_x
            incr y $pin_y
        }
        # The tree builder drops one of two sinks at the same point (a copy
        # lost its clock so at the tree stage of release 1.2's first trial),
        # so a gate that would land on another's point moves by a site.
        set x [expr {$x / [llength $group]}]
        set y [expr {$y / [llength $group]}]
        while {[dict exists $gate_points "$x $y"]} {
            incr x $site_width
        }
        dict set gate_points "$x $y" 1
        $copy setLocation $x $y
        $copy setPlacementStatus PLACED
        incr index
    }
}
puts "cts_prepare: $clones clock gate copies for gates of more than $gate_group registers or 30 um"

set sizes {}
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]] || $inst in $::macro_gates} continue
    set loads 0
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            incr loads
        }
    }
    # An ICGx2 over 12 registers reached 60.8 ps of clock slew at TT (limit 60)
    # on the routed layout (run route-first), so it drives 8 at most.
    if {$loads > 16} {
        set master ICGx4_ASAP7_75t_L
    } elseif {$loads > 8} {
        set master ICGx3_ASAP7_75t_L
    } else {
        set master ICGx2_ASAP7_75t_L
    }
    $inst swapMaster [$db findMaster $master]
    dict incr sizes $master
}
puts "cts_prepare: clock gates by size: $sizes"
