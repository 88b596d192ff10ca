# Abstract LEF, netlists and parasitics of the final database

set views $::env(VIEWS_DIR)
set work $views/work
set design $::env(DESIGN_NAME)
file mkdir $work

source $::env(PLATFORM_TCL)
foreach lib $::env(LIB_FILES) { read_liberty $lib }
read_db $::env(RESULTS_DIR)/6_final.odb
set block [ord::get_db_block]
set die [$block getDieArea]
proc um {value} { format %.3f [ord::dbu_to_microns $value] }

# Pins and facts of the database, for the read-back
set table [open $work/pins.tsv w]
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      puts $table [join [list [$bterm getName] [$bterm getIoType] [$bterm getSigType] [[$box getTechLayer] getName] \
        [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]] \t]
    }
  }
}
close $table

source scripts/views/cells.tcl
lassign [count_cells $block] logic_count physical_count physical_masters
set masters {}
foreach inst [$block getInsts] {
  dict set masters [[$inst getMaster] getName] [[$inst getMaster] getType]
}
set channel [open $work/masters.tsv w]
dict for {name type} $masters { puts $channel "$name\t$type" }
close $channel

set facts [open $work/facts.tsv w]
puts $facts "die\t[um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]]"
puts $facts "instances\t$logic_count"
puts $facts "physical_only\t$physical_count"
foreach name {VDD VSS} {
  foreach layer {M8 M9} {
    set straps 0
    foreach swire [[$block findNet $name] getSWires] {
      foreach shape [$swire getWires] {
        if {[$shape isVia] || [[$shape getTechLayer] getName] ne $layer} continue
        if {[$shape getDX] == [$die dx] || [$shape getDY] == [$die dy]} { incr straps }
      }
    }
    puts $facts "straps\t$name $layer $straps"
  }
}
close $facts

# A top that holds one instance of the block, for the read-back
set widths {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL"} continue
  set name [$bterm getName]
  set direction [string tolower [$bterm getIoType]]
  if {[regexp {^(.+)\[(\d+)\]$} $name -> bus bit]} {
    set high [expr {[dict exists $widths $bus] ? max([lindex [dict get $widths $bus] 1], $bit) : $bit}]
    dict set widths $bus [list $direction $high]
  } else {
    dict set widths $name [list $direction ""]
  }
}
set wrapper [open $work/wrapper.v w]
puts $wrapper "module ${design}_wrapper ([join [dict keys $widths] {, }]);"
dict for {name port} $widths {
  lassign $port direction high
  puts $wrapper "  $direction [expr {$high eq "" ? "" : "\[$high:0\] "}]$name;"
}
puts $wrapper "  $design block ([join [lmap name [dict keys $widths] { string cat .$name ($name) }] {, }]);"
puts $wrapper "endmodule"
close $wrapper

# Netlists
write_verilog $views/${design}_physical.v
write_verilog -remove_cells $physical_masters $views/$design.v

# Abstract
# write_abstract_lef gives the supplies only the pin shapes of the database
# (the M9 straps and the ends of the M8 straps at the die edge) and blocks
# every layer, the implant layers and M8 and M9 included. The top joins the
# supplies on M8 and M9, so the supply pins are rewritten with all the M8 and
# M9 metal of each net, and the obstructions with M1 to M7 over the die.
write_abstract_lef -bloat_occupied_layers $work/abstract.lef

set channel [open $work/abstract.lef]
set lines [split [read $channel] \n]
close $channel

set die_rect "[um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]]"
set lef [open $views/$design.lef w]
set skip 0
foreach line $lines {
  if {[regexp {^  PIN (VDD|VSS)$} $line -> name]} {
    set skip 1
    set net [$block findNet $name]
    puts $lef "  PIN $name"
    puts $lef "    DIRECTION INOUT ;"
    puts $lef "    USE [expr {$name eq "VDD" ? "POWER" : "GROUND"}] ;"
    puts $lef "    PORT"
    foreach layer {M8 M9} {
      puts $lef "      LAYER $layer ;"
      foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
          if {[$shape isVia] || [[$shape getTechLayer] getName] ne $layer} continue
          puts $lef "        RECT  [um [$shape xMin]] [um [$shape yMin]] [um [$shape xMax]] [um [$shape yMax]] ;"
        }
      }
    }
    puts $lef "    END"
    puts $lef "  END $name"
    continue
  }
  if {$skip == 1 && [regexp {^  END (VDD|VSS)$} $line]} {
    set skip 0
    continue
  }
  if {$line eq "  OBS"} {
    set skip 2
    puts $lef $line
    foreach layer {M1 M2 M3 M4 M5 M6 M7} {
      puts $lef "    LAYER $layer ;"
      puts $lef "     RECT  $die_rect ;"
    }
    continue
  }
  if {$skip == 2 && $line eq "  END"} { set skip 0 }
  if {$skip} continue
  puts $lef $line
}
close $lef

# Parasitics
# The kit's extraction rules hold one corner, which sign-off reads at SS, TT
# and FF alike, so the slow and fast SPEF are the same extraction.
source $::env(PLATFORM_DIR)/setRC.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $views/${design}_slow.spef
file copy -force $views/${design}_slow.spef $views/${design}_fast.spef

puts "views: layout written"
