# Hold-repair cells of one stage's database, by the class of the endpoint
# each one serves, with that endpoint's hold slack at FF
#
# Run in the flow's environment (make hold-cells), one session a database:
#   HOLD_DB       the database (4_cts.odb, 5_1_grt.odb, 6_final.odb ...)
#   HOLD_SPEF     extracted parasitics to read; empty for the stage's own
#                 estimate (placement before global routing, global routes
#                 after it)
#   HOLD_OUT      output folder; cells.tsv and endpoints.tsv are written there
#
# A hold-repair cell is one that a hold repair of the flow put in, known by
# the name that each repair gives: the resizer's hold buffers (holdN), the
# shift-mode pass of the tree stage (shift_hold_N), the delay cells of the
# global-route stage (route_hold_N) and of the routed-database ECO
# (eco_hold_N). The endpoint that a cell serves is found by walking down from
# its output through further hold-repair cells to the first pin that is not
# one; the class follows from that endpoint and from the start of its worst
# hold path at FF in the flow's view:
#
#   input port <group>   the worst path starts at an input port
#   output port          the endpoint is an output port
#   macro pin            the endpoint is an SRAM pin, or the path starts at one
#   crossing             launch and capture clocks differ, or the endpoint is
#                        a register input that this view does not time for
#                        hold (the only hold exceptions are those between
#                        the clocks and from the reset ports): synchronizer
#                        first stages and the ring bridge's held request
#   scan same leaf       a scan input whose launching register hangs on the
#                        same leaf buffer of the tree (through its clock gate)
#   scan across leaves   a scan input whose launching register does not
#   register same leaf   any other register pin, launched on the same leaf
#   register across leaves                      ... or not
#   logic                the cell drives a gate that is no endpoint
#   unmatched            no timed hold path reaches the endpoint
#
# Each row of endpoints.tsv is an endpoint that at least one hold-repair cell
# serves. A failure to read anything stops the script with an error.

foreach name {HOLD_DB HOLD_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "hold_cells: $name is not set"
    }
}
if {![file exists $::env(HOLD_DB)]} {
    error "hold_cells: HOLD_DB $::env(HOLD_DB) does not exist"
}
set spef [expr {[info exists ::env(HOLD_SPEF)] ? $::env(HOLD_SPEF) : ""}]
if {$spef ne "" && ![file exists $spef]} {
    error "hold_cells: HOLD_SPEF $spef does not exist"
}

# One corner, FF, as the sign-off's fast corner is timed alone
set ::env(CORNERS) fast
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(HOLD_DB)
# The functional SDC with scan_en free, as the flow repairs hold. The stage's
# own SDC is not used, since from release 1.1 it carries the flow's larger
# hold uncertainties of some classes.
set ::clock_tree_built 1
source $::env(FUNC_SDC)
unset_case_analysis [get_ports scan_en]
source $::env(PLATFORM_DIR)/setRC.tcl
if {$spef ne ""} {
    read_spef $spef
    set parasitics "extracted ([file tail $spef])"
} elseif {[grt::have_routes]} {
    estimate_parasitics -global_routing
    set parasitics "global routes"
} else {
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
    set parasitics "placement"
}
puts "hold_cells: [file tail $::env(HOLD_DB)], parasitics from $parasitics, corner FF"

set block [ord::get_db_block]
set hold_pattern {^(hold[0-9]+|tree_hold_[0-9]+|shift_hold_[0-9]+|route_hold_[0-9]+|eco_hold_[0-9]+)$}

proc is_hold_cell {inst} {
    regexp $::hold_pattern [$inst getName]
}

proc is_register {inst} {
    regexp {^(SDF|DFF|DLL)} [[$inst getMaster] getName]
}

# Buffers and inverters that other repairs put in, walked through as well
proc is_repeater {inst} {
    regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]
}

proc family {name} {
    regsub {_?[0-9]+$} $name "" base
    return $base
}

# The timer's name of a pin, as paths give it
proc pin_name {iterm} {
    set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    if {$pin eq "NULL" || $pin eq ""} {
        error "hold_cells: no timer pin for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    return [get_full_name $pin]
}

# Leaf buffer of a register's clock: the first driver above its clock pin
# that is no clock gate
proc clock_leaf {inst} {
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { return "" }
    set net [$iterm getNet]
    for {set depth 0} {$depth < 8} {incr depth} {
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} { set driver [$candidate getInst]; break }
        }
        if {$driver eq ""} {
            foreach bterm [$net getBTerms] { return "port:[$bterm getName]" }
            return ""
        }
        if {![string match ICG* [[$driver getMaster] getName]]} {
            return [$driver getName]
        }
        set net [[$driver findITerm CLK] getNet]
        if {$net eq "NULL"} { return "" }
    }
    return ""
}

# Endpoints below a hold-repair cell: {kind object}, kind iterm or bterm
proc served {inst} {
    set found {}
    foreach output [$inst getITerms] {
        if {![$output isOutputSignal]} continue
        set net [$output getNet]
        if {$net eq "NULL"} continue
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set load [$iterm getInst]
            if {[is_hold_cell $load] || [is_repeater $load]} {
                lappend found {*}[served $load]
            } else {
                lappend found [list iterm $iterm]
            }
        }
        foreach bterm [$net getBTerms] {
            lappend found [list bterm $bterm]
        }
    }
    return $found
}

# HOLD_STRIP=1 takes every hold-repair cell out first, and so measures what
# each endpoint needed before repair (the report's view only: nothing is
# written back)
if {[info exists ::env(HOLD_STRIP)] && $::env(HOLD_STRIP)} {
    set names {}
    foreach inst [$block getInsts] {
        if {[is_hold_cell $inst]} { lappend names [$inst getName] }
    }
    if {[llength $names] == 0} {
        error "hold_cells: HOLD_STRIP is set but the database has no hold-repair cell"
    }
    # remove_buffers with no names strips every buffer, so the list is checked
    remove_buffers {*}$names
    set left 0
    foreach inst [$block getInsts] {
        if {[is_hold_cell $inst]} { incr left }
    }
    if {$left} {
        error "hold_cells: $left hold-repair cells are still in after remove_buffers"
    }
    if {$spef ne ""} {
        error "hold_cells: HOLD_STRIP with extracted parasitics would leave nets unannotated"
    } elseif {[grt::have_routes]} {
        estimate_parasitics -global_routing
    } else {
        estimate_parasitics -placement
    }
    puts "hold_cells: [llength $names] hold-repair cells taken out"
}

# Worst hold path of every endpoint in this view, by endpoint name
set worst {}
set paths [find_timing_paths -path_delay min -group_path_count 200000 \
               -endpoint_path_count 1 -slack_max 1e9]
if {[llength $paths] == 0} {
    error "hold_cells: no hold path was found"
}
foreach path $paths {
    set end [get_full_name [get_property $path endpoint]]
    set start [get_property $path startpoint]
    set launch [get_property $path startpoint_clock]
    set capture [get_property $path endpoint_clock]
    set is_port [get_property $start is_port]
    set start_inst [expr {$is_port ? "" : [[sta::sta_to_db_inst [get_cells -of_objects $start]] getName]}]
    dict set worst $end [list [get_full_name $start] \
        [expr {$is_port ? "port" : "pin"}] \
        [expr {$launch eq "" ? "" : [get_name $launch]}] \
        [expr {$capture eq "" ? "" : [get_name $capture]}] \
        [get_property $path slack] $start_inst]
}
puts "hold_cells: [dict size $worst] timed hold endpoints"

proc port_group {port} {
    switch -glob -- $port {
        ingest_*     { return "input port ingest" }
        time_base*   { return "input port time base" }
        ring_in_*    { return "input port ring" }
        *_rst_n      { return "input port reset" }
        scan_in*     { return "input port scan" }
        default      { return "input port other" }
    }
}

proc classify {kind object} {
    if {$kind eq "bterm"} {
        set name [$object getName]
        set timing [expr {[dict exists $::worst $name] ? [dict get $::worst $name] : ""}]
        return [list "output port" $name $timing]
    }
    set name [pin_name $object]
    set inst [$object getInst]
    set pin [[$object getMTerm] getName]
    set timing [expr {[dict exists $::worst $name] ? [dict get $::worst $name] : ""}]
    set endpoint_register [is_register $inst]
    set endpoint_macro [[$inst getMaster] isBlock]
    if {!$endpoint_register && !$endpoint_macro} {
        return [list "logic" $name $timing]
    }
    if {$timing eq ""} {
        # The functional view's only hold exceptions are those between the
        # two clocks and from the reset ports, so an untimed register input
        # is a crossing (a synchronizer's first stage or the ring bridge's
        # held request) or a reset synchronizer's first stage.
        if {$endpoint_register} {
            return [list "crossing" $name $timing]
        }
        return [list "unmatched" $name $timing]
    }
    lassign $timing start start_kind launch capture slack start_db
    if {$start_kind eq "port"} {
        return [list [port_group $start] $name $timing]
    }
    if {$endpoint_macro} {
        return [list "macro pin" $name $timing]
    }
    set start_inst [$::block findInst $start_db]
    if {$start_inst ne "NULL" && [[$start_inst getMaster] isBlock]} {
        return [list "macro pin" $name $timing]
    }
    if {$launch ne "" && $capture ne "" && $launch ne $capture} {
        return [list "crossing" $name $timing]
    }
    set same 0
    if {$start_inst ne "NULL" && [is_register $start_inst]} {
        set same [expr {[clock_leaf $start_inst] ne "" && [clock_leaf $start_inst] eq [clock_leaf $inst]}]
    }
    set where [expr {$same ? "same leaf" : "across leaves"}]
    if {$pin eq "SI"} {
        return [list "scan $where" $name $timing]
    }
    return [list "register $where" $name $timing]
}

file mkdir $::env(HOLD_OUT)
set cells_out [open $::env(HOLD_OUT)/cells.tsv w]
set ends_out [open $::env(HOLD_OUT)/endpoints.tsv w]
puts $cells_out "cell\tfamily\tmaster\tclass\tendpoint"
puts $ends_out "endpoint\tclass\tstart\tlaunch\tcapture\tslack_ps\tcells"
set endpoint_cells {}
set endpoint_class {}
set endpoint_timing {}
set count 0
foreach inst [$block getInsts] {
    if {![is_hold_cell $inst]} continue
    incr count
    set ends [served $inst]
    if {[llength $ends] == 0} {
        puts $cells_out "[$inst getName]\t[family [$inst getName]]\t[[$inst getMaster] getName]\tunconnected\t-"
        continue
    }
    # A cell that serves several endpoints is counted once, at the first
    set first 1
    foreach end $ends {
        lassign [classify {*}$end] class name timing
        if {$first} {
            puts $cells_out "[$inst getName]\t[family [$inst getName]]\t[[$inst getMaster] getName]\t$class\t$name"
            set first 0
        }
        dict incr endpoint_cells $name
        dict set endpoint_class $name $class
        dict set endpoint_timing $name $timing
    }
}
dict for {name cells} $endpoint_cells {
    set timing [dict get $endpoint_timing $name]
    if {$timing eq ""} {
        set timing [list - - - - "" ""]
    }
    lassign $timing start kind launch capture slack start_db
    set slack_ps [expr {$slack eq "" ? "-" : [format %.2f $slack]}]
    puts $ends_out "$name\t[dict get $endpoint_class $name]\t$start\t$launch\t$capture\t$slack_ps\t$cells"
}
close $cells_out
close $ends_out

# Every timed endpoint with its class and slack, served or not
set all_out [open $::env(HOLD_OUT)/all_endpoints.tsv w]
puts $all_out "endpoint\tclass\tslack_ps\tcells"
foreach path $paths {
    set end [get_property $path endpoint]
    set name [get_full_name $end]
    if {[get_property $end is_port]} {
        set object [list bterm [$block findBTerm [get_name $end]]]
    } else {
        set object [list iterm [sta::sta_to_db_pin $end]]
    }
    lassign [classify {*}$object] class
    set cells [expr {[dict exists $endpoint_cells $name] ? [dict get $endpoint_cells $name] : 0}]
    puts $all_out "$name\t$class\t[format %.2f [get_property $path slack]]\t$cells"
}
close $all_out
puts "hold_cells: $count hold-repair cells serving [dict size $endpoint_cells] endpoints"
