# Clock arrival at register and macro clock pins, shared by the clock tree step
# and the clock report

proc pin_of {iterm} {
    sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Latest arrival of a rising clock edge at a pin, in ps, of one clock or of
# any. A pin's own arrival property also counts data through a clock gate's
# enable, so the clock's paths are picked out by their tags.
proc arrival {iterm {clock ""}} {
    sta::worst_slack_cmd max
    set vertex [lindex [[pin_of $iterm] vertices] 0]
    set latest ""
    set paths [$vertex path_iterator rise max]
    while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ \S+ \S+ (\S+) [v^] \(clock prop\)} [$path tag] -> name]} continue
        if {$clock ne "" && $name ne $clock} continue
        # Unreached paths carry an infinite or undefined arrival.
        set time [$path arrival]
        if {[catch {expr {abs($time) < 1e-6}} reached] || !$reached} continue
        set time [expr {$time * 1e12}]
        if {$latest eq "" || $time > $latest} {
            set latest $time
        }
    }
    $paths finish
    return $latest
}

proc is_register {inst} {
    regexp {^(SDF|DFF|DLL)} [[$inst getMaster] getName]
}

# Clock pins of the registers and macros on one clock
proc clock_sinks {clock} {
    set sinks {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[is_register $inst]} {
            set pins [list [$inst findITerm CLK]]
        } elseif {[[$inst getMaster] isBlock]} {
            set pins [lmap name {clk wclk rclk} {$inst findITerm $name}]
        } else {
            continue
        }
        foreach iterm $pins {
            if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
            if {[arrival $iterm $clock] ne ""} {
                lappend sinks $iterm
            }
        }
    }
    return $sinks
}

# Mean arrival over a clock's registers, without the macros
proc register_mean {clock} {
    set times {}
    foreach iterm [clock_sinks $clock] {
        if {![is_register [$iterm getInst]]} continue
        set time [arrival $iterm $clock]
        if {$time ne ""} {
            lappend times $time
        }
    }
    expr {[tcl::mathop::+ {*}$times] / [llength $times]}
}

# Clock pins of the registers and macros that a path from or to a port
# starts or ends at
proc port_sinks {} {
    set pins {}
    foreach path [find_timing_paths -from [all_inputs -no_clocks] -group_path_count 100000 \
        -endpoint_path_count 1 -unique_paths_to_endpoint] {
        lappend pins [get_full_name [get_property $path endpoint]]
    }
    foreach path [find_timing_paths -to [all_outputs] -group_path_count 100000 \
        -endpoint_path_count 1 -unique_paths_to_endpoint] {
        lappend pins [get_full_name [get_property $path startpoint]]
    }
    set sinks {}
    foreach name [lsort -unique $pins] {
        set iterm [sta::sta_to_db_pin [sta::find_pin $name]]
        if {$iterm eq "NULL"} continue
        set inst [$iterm getInst]
        if {[is_register $inst]} {
            lappend sinks [$inst findITerm CLK]
        } elseif {[[$inst getMaster] isBlock]} {
            foreach pin {clk wclk rclk} {
                set clock [$inst findITerm $pin]
                if {$clock ne "NULL"} {
                    lappend sinks $clock
                }
            }
        }
    }
    lsort -unique $sinks
}
