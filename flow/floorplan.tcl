# Outline from the synthesized netlist: 1.3:1 landscape core at 53% utilization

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
