# Vt mix and utilization of the final database, and memory views in its DEF
# Run from the project root: openroad -no_init -exit scripts/check_final_cells.tcl

proc setting {name default} {
  expr {[info exists ::env($name)] ? $::env($name) : $default}
}

set results [setting RESULTS_DIR build/flow/results/asap7/mdp_slice/base]
set db_file [setting FINAL_DB $results/6_final.odb]
set def_file [setting FINAL_DEF $results/6_final.def]
set fault [setting FINAL_FAULT ""]
set slvt_limit 25.0

foreach file [list $db_file $def_file] {
  if {![file exists $file]} {
    puts "check_final_cells: FAIL $file is missing"
    exit 1
  }
}

# Withdrawn memory view
set withdrawn fakeram_256x128
set channel [open $def_file]
set text [read $channel]
close $channel
if {[string first $withdrawn $text] >= 0} {
  puts "check_final_cells: FAIL $def_file names $withdrawn"
  exit 1
}
unset text

read_db $db_file
set block [ord::get_db_block]

# Planted fault: every second cell that has an SLVT twin becomes SLVT
if {$fault eq "slvt"} {
  set count 0
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regsub {_ASAP7_75t_[LR]$} $name {_ASAP7_75t_SL} slvt_name]} continue
    set slvt_master [[ord::get_db] findMaster $slvt_name]
    if {$slvt_master ne "NULL" && [incr count] % 2} { $inst swapMaster $slvt_master }
  }
} elseif {$fault ne ""} {
  puts "check_final_cells: FAIL no planted fault named $fault"
  exit 1
}

# Cells and areas
# Fill, decap and tap cells do no logic, so the Vt share counts without them.
proc area {master} { expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]} }

set cells 0
set slvt 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [area $master]}]
    continue
  }
  set type [$master getType]
  if {$type ne "CORE_SPACER"} { set cell_area [expr {$cell_area + [area $master]}] }
  if {$type in {CORE_SPACER CORE_WELLTAP} || [string match ENDCAP* $type]} continue
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt }
}
if {$cells == 0} {
  puts "check_final_cells: FAIL $def_file holds no standard cells"
  exit 1
}

set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set share [expr {100.0 * $slvt / $cells}]

puts [format "check_final_cells: %d standard cells, %d SLVT (%.1f%%, limit %.0f%%)" $cells $slvt $share $slvt_limit]
puts [format "check_final_cells: utilization %.1f%% (cells and taps %.0f um2, macros %.0f um2, core %.0f um2)" \
  $utilization $cell_area $macro_area $core_area]
if {$share > $slvt_limit} {
  puts [format "check_final_cells: FAIL SLVT on %.1f%% of the cells, above %.0f%%" $share $slvt_limit]
  exit 1
}
puts "check_final_cells: passed"
