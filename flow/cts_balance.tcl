# Gated registers far from the mean, after the tree (sourced by flow/cts.tcl)
#
# The tree builder balances the clock gates' pins, not the registers behind
# them, and a gate adds from about 18 ps (one register) to over 50 ps (eight
# registers spread over 30 um). In run wheel-cursor-2 the routed registers
# spread over 82 ps: the latest were behind gates of eight registers on late
# leaves, the earliest behind gate copies of one or two registers on early
# leaves, and the offsets from the mean moved by 5.5 ps (one deviation)
# between this stage's estimate and extraction.
#
# A gate on the core_clk tree whose latest register lands more than
# balance_late after the mean is sized up a step. One whose earliest register
# lands more than balance_early before the mean gets a buffer ahead of its
# clock pin, worth about 18 ps, where that keeps its latest register inside
# the window.
set ::balance_late 20.0
set ::balance_early 28.0
set balance_buffer_delay 18.0

proc gate_offsets {gate mean} {
    set times {}
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
        if {![$iterm isInputSignal]} continue
        set time [arrival $iterm]
        if {$time ne ""} {
            lappend times [expr {$time - $mean}]
        }
    }
    if {[llength $times] == 0} {
        return {}
    }
    list [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]
}

set balance_gates {}
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]] || $inst in $macro_gates} continue
    if {[[$inst findITerm CLK] getNet] ni $leaf_nets} continue
    set offsets [gate_offsets $inst $mean]
    if {[llength $offsets] == 0} continue
    lassign $offsets low high
    if {$high > $::balance_late || $low < -$::balance_early} {
        lappend balance_gates [list $inst $low $high]
    }
}

set next_size {ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L ICGx4_ASAP7_75t_L ICGx5_ASAP7_75t_L}
set balance_sized 0
set balance_buffers 0
foreach entry $balance_gates {
    lassign $entry gate low high
    set master [[$gate getMaster] getName]
    if {$high > $::balance_late} {
        if {[dict exists $next_size $master]} {
            $gate swapMaster [$db findMaster [dict get $next_size $master]]
            incr balance_sized
        }
    } elseif {$high + $balance_buffer_delay <= $::balance_late} {
        set input [$gate findITerm CLK]
        set buffer [odb::dbInst_create $block [$db findMaster BUFx4f_ASAP7_75t_L] gate_clock_${balance_buffers}_buffer]
        set branch [odb::dbNet_create $block gate_clock_$balance_buffers]
        $branch setSigType CLOCK
        [$buffer findITerm A] connect [$input getNet]
        [$buffer findITerm Y] connect $branch
        $input disconnect
        $input connect $branch
        $buffer setLocation {*}[$gate getLocation]
        $buffer setPlacementStatus PLACED
        incr balance_buffers
    }
}
estimate_parasitics -placement

set balance_left 0
foreach entry $balance_gates {
    lassign [gate_offsets [lindex $entry 0] $mean] low high
    if {$high > $::balance_late || $low < -$::balance_early} {
        incr balance_left
    }
}
puts "cts: [llength $balance_gates] clock gates with registers outside -$::balance_early to +$::balance_late ps of the mean,\
    $balance_sized sized up, $balance_buffers behind a buffer, $balance_left still outside"
