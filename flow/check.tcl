# Stage checks: constraints, macros, supplies and placement legality

source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(STAGE)
set failures 0

proc fail {message} {
    incr ::failures
    puts "check: FAIL $message"
}

# The project SDC is read as written, not the flow's rewritten copy, so that a
# name which matches nothing is still seen.
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$stage.odb
tee -quiet -variable sdc_log [list read_sdc $::env(SDC_FILE)]
foreach line [split $sdc_log \n] {
    if {[regexp {not found|no valid objects|ERROR} $line]} {
        fail "constraint: $line"
    }
}
source $::env(PLATFORM_DIR)/setRC.tcl

# Constraints: every port and endpoint timed, no loop or stray clock. The
# scan inputs of the swapped flops stay open until the chains are stitched
# after global placement, so endpoints are counted from then on.
set setup_checks {-no_input_delay -no_output_delay -multiple_clock -no_clock -loops -generated_clocks}
if {$stage ne "2_floorplan"} {
    lappend setup_checks -unconstrained_endpoints
}
tee -quiet -variable setup_log [list check_setup -verbose {*}$setup_checks]
if {[string trim $setup_log] ne ""} {
    fail "check_setup:\n$setup_log"
}

set block [ord::get_db_block]
set core [$block getCoreArea]
set site_width [ord::microns_to_dbu 0.054]
set row_height [ord::microns_to_dbu 0.270]

# Macros: fixed, upright or mirrored about the y axis, inside the core, on the
# placement grid and clear of each other
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {![$inst isFixed]} {
        fail "macro $name is [$inst getPlacementStatus], not fixed"
    }
    if {[$inst getOrient] ni {R0 MY}} {
        fail "macro $name is oriented [$inst getOrient]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail "macro $name lies outside the core"
    }
    if {([$box xMin] - [$core xMin]) % $site_width || ([$box yMin] - [$core yMin]) % $row_height} {
        fail "macro $name is off the placement grid"
    }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
    set box [[lindex $macros $i] getBBox]
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
        set other [[lindex $macros $j] getBBox]
        if {[$box xMin] < [$other xMax] && [$other xMin] < [$box xMax] &&
            [$box yMin] < [$other yMax] && [$other yMin] < [$box yMax]} {
            fail "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
        }
    }
}

# Supplies: every supply pin on a net of its kind, and each net one grid
set floating 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            if {[incr floating] <= 10} {
                fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
            }
        }
    }
}
if {$floating > 10} {
    fail "[expr {$floating - 10}] more supply pins are not on a supply net"
}

# M8 and M9 have no resistance in the platform, which stops the grid analysis.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 0
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 0
foreach net {VDD VSS} {
    set args [expr {$stage eq "2_floorplan" ? "-floorplanning" : ""}]
    if {[catch {check_power_grid -net $net {*}$args} message]} {
        fail "power grid $net: $message"
    }
}

# Placement: every cell placed and legal, SLVT within its share
if {$stage ne "2_floorplan"} {
    set cells 0
    set slvt 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP}} continue
        incr cells
        if {[string match *_ASAP7_75t_SL [$master getName]]} {
            incr slvt
        }
    }
    set share [expr {100.0 * $slvt / $cells}]
    if {$share > $::env(SLVT_LIMIT_PCT)} {
        fail [format "SLVT on %.1f%% of the cells, above %s%%" $share $::env(SLVT_LIMIT_PCT)]
    }

    foreach inst [$block getInsts] {
        if {![$inst isPlaced]} {
            fail "[$inst getName] is not placed"
        }
    }
    if {[catch {check_placement -verbose} message]} {
        fail "placement: $message"
    }
}

if {$failures} {
    puts "check: $stage failed $failures checks"
    exit 1
}
puts "check: $stage passed"
