# Clock figures of one stage's database: insertion and skew over every register
# and macro clock pin, and each port register's offset from the mean

source $::env(SCRIPTS_DIR)/load.tcl
source flow/clock_arrival.tcl
set stage $::env(STAGE)

source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$stage.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set spef $::env(RESULTS_DIR)/[string map {6_final 6_final.spef} $stage]
if {[file exists $spef] && $spef ne "$::env(RESULTS_DIR)/$stage"} {
    read_spef $spef
} else {
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
}

set report [open $::env(FLOW_REPORTS)/$::env(DESIGN_NAME)_$stage.clocks.txt w]
proc line {args} {
    upvar report report
    puts $report [format {*}$args]
    puts [format {*}$args]
}

# Late arrivals at the slow corner, with the SDC's derates
line "%-10s %8s %8s %8s %8s %8s %8s" clock sinks min mean max skew macros
foreach clock {core_clk ring_clk} {
    set times {}
    set macro_times {}
    set named {}
    foreach iterm [clock_sinks $clock] {
        set time [arrival $iterm $clock]
        lappend times $time
        lappend named [list $time "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        if {[[[$iterm getInst] getMaster] isBlock]} {
            lappend macro_times $time
        }
    }
    set mean($clock) [register_mean $clock]
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    line "%-10s %8d %8.1f %8.1f %8.1f %8.1f %8d" $clock [llength $times] $low $mean($clock) $high \
        [expr {$high - $low}] [llength $macro_times]
    set ranked($clock) [lsort -real -index 0 $named]
}

foreach clock {core_clk ring_clk} {
    line ""
    line "%s, earliest and latest sinks (ps):" $clock
    foreach entry [concat [lrange $ranked($clock) 0 4] [lrange $ranked($clock) end-4 end]] {
        line "  %-60s %7.1f" [lindex $entry 1] [lindex $entry 0]
    }
}

line ""
line "port registers more than 30 ps from their clock's mean (ps):"
set count 0
set worst 0.0
foreach iterm [port_sinks] {
    foreach clock {core_clk ring_clk} {
        set time [arrival $iterm $clock]
        if {$time eq ""} continue
        set offset [expr {$time - $mean($clock)}]
        incr count
        set worst [expr {max($worst, abs($offset))}]
        if {abs($offset) > 30.0} {
            line "  %-60s %-8s %7.1f" "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" $clock $offset
        }
    }
}
line "port registers: %d, largest offset %.1f ps" $count $worst
close $report
