# Outline: 1.3:1 landscape core at 53% utilization of the synthesized
# netlist, as sized at RTL freeze. From release 1.2 the core's size is fixed
# (CORE_WIDTH_UM and CORE_HEIGHT_UM, flow/config.mk) at the one that the
# synthesized netlist of releases 1.0 to 1.1 gave, so that a change to the
# netlist's area no longer moves the outline, the macros or the pins; the
# size that the current netlist would give is still reported.

set block [ord::get_db_block]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite $::env(PLACE_SITE)]
    if {$site ne "NULL"} break
}
set site_width [ord::dbu_to_microns [$site getWidth]]
set row_height [ord::dbu_to_microns [$site getHeight]]

# Core size
set utilization [expr {$::env(CORE_UTILIZATION_TARGET) / 100.0}]
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set width [expr {round(sqrt($core_area * $::env(CORE_ASPECT)) / $site_width) * $site_width}]
set height [expr {round($core_area / $width / $row_height) * $row_height}]

set sized "$width x $height"
if {[info exists ::env(CORE_WIDTH_UM)] && $::env(CORE_WIDTH_UM) ne ""} {
    set width $::env(CORE_WIDTH_UM)
    set height $::env(CORE_HEIGHT_UM)
    puts [format "outline: core fixed at %.3f x %.3f um (the netlist's area would give %s um)" $width $height $sized]
}

# Die with a margin for the pins, on both grids
set margin $::env(CORE_MARGIN_UM)
set die_width [expr {$width + 2 * $margin}]
set die_height [expr {$height + 2 * $margin}]

set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin [expr {$margin + $width}] [expr {$margin + $height}]]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]

set summary [format "outline: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um (%.3f:1, %.2f%%), die %.3f x %.3f um" \
    $cell_area $macro_area $width $height [expr {$width / $height}] \
    [expr {100.0 * ($cell_area + $macro_area) / ($width * $height)}] $die_width $die_height]
puts $summary
file mkdir $::env(REPORTS_DIR)
set report [open $::env(REPORTS_DIR)/2_outline.txt w]
puts $report $summary
close $report
