# Cell count, Vt mix, area and setup timing of one stage's database

source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(STAGE)

# Timed with the project SDC as written, which holds the scan enable low
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$stage.odb
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl

set block [ord::get_db_block]
set cells 0
set cell_area 0.0
set macro_area 0.0
set taps 0
array set vt_count {L 0 R 0 SL 0}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    if {[$master getType] in {CORE_WELLTAP ENDCAP CORE_SPACER}} {
        incr taps
        continue
    }
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> vt]} {
        incr vt_count($vt)
    }
}

set core [$block getCoreArea]
set placed [expr {[$core dx] > 0}]

set report [open $::env(FLOW_REPORTS)/$::env(DESIGN_NAME)_$stage.txt w]
proc line {args} {
    upvar report report
    puts $report [format {*}$args]
    puts [format {*}$args]
}

line "%-28s %s" stage $stage
line "%-28s %d" "standard cells" $cells
line "%-28s %d" "taps" $taps
line "%-28s %.1f" "standard cell area (um2)" $cell_area
line "%-28s %.1f" "macro area (um2)" $macro_area
foreach vt {L R SL} {
    line "%-28s %d (%.1f%%)" "${vt}VT cells" $vt_count($vt) [expr {100.0 * $vt_count($vt) / max($cells, 1)}]
}
if {$placed} {
    set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
    line "%-28s %.2f x %.2f" "core (um)" [ord::dbu_to_microns [$core dx]] [ord::dbu_to_microns [$core dy]]
    line "%-28s %.1f" "utilization (%)" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
    estimate_parasitics -placement
}

# Setup timing at the slow corner
line "%-28s %.1f" "setup WNS (ps)" [sta::time_sta_ui [sta::worst_slack_cmd max]]
line "%-28s %.1f" "setup TNS (ps)" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
close $report

report_checks -path_delay max -group_path_count 5 -format end \
    > $::env(FLOW_REPORTS)/$::env(DESIGN_NAME)_$stage.paths.txt
report_checks -path_delay max -fields {slew cap fanout} -digits 1 \
    >> $::env(FLOW_REPORTS)/$::env(DESIGN_NAME)_$stage.paths.txt
