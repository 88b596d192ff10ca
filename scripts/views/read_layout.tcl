# Read-back of the abstract LEF or a netlist, as the top reads them, against
# the pins and counts of the final database

set views $::env(VIEWS_DIR)
set work $views/work
set design $::env(DESIGN_NAME)
set view $::env(VIEW_READ)
set failures 0

proc fail {message} {
  incr ::failures
  puts "views: FAIL $::view: $message"
}

# Database pins: signal pins have one shape each, supply pins many
set pins {}
set pin_shapes {}
set channel [open $work/pins.tsv]
foreach line [split [string trim [read $channel]] \n] {
  lassign [split $line \t] name direction use layer x0 y0 x1 y1
  dict set pins $name direction $direction
  dict set pins $name use $use
  dict lappend pin_shapes $name [list $layer $x0 $y0 $x1 $y1]
}
close $channel
set facts {}
set channel [open $work/facts.tsv]
foreach line [split [string trim [read $channel]] \n] {
  lassign [split $line \t] key value
  dict lappend facts $key $value
}
close $channel
lassign [lindex [dict get $facts die] 0] die_x0 die_y0 die_x1 die_y1

proc um {value} { format %.3f [ord::dbu_to_microns $value] }

# Name, direction and count of the pins read against the database's
proc compare_pins {read what} {
  set signal_pins [dict filter $::pins script {name pin} { expr {[dict get $pin use] eq "SIGNAL"} }]
  set expected [expr {$what eq "signal" ? $signal_pins : $::pins}]
  foreach name [dict keys $expected] {
    if {![dict exists $read $name]} {
      fail "pin $name of the database is missing"
    } elseif {[dict get $read $name] ne [dict get $expected $name direction]} {
      fail "pin $name is [dict get $read $name], [dict get $expected $name direction] in the database"
    }
  }
  foreach name [dict keys $read] {
    if {![dict exists $expected $name]} { fail "pin $name is not a $what pin of the database" }
  }
  puts "views: $::view: [dict size $read] pins read, [dict size $expected] [expr {$what eq "all" ? "" : "$what "}]pins in the database"
}

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) { read_lef $lef }

if {$view eq "lef"} {
  read_lef $views/$design.lef
  set master [[ord::get_db] findMaster $design]
  if {$master eq "NULL"} {
    fail "no macro $design"
    exit 1
  }

  # Outline
  if {[$master getType] ne "BLOCK"} { fail "class [$master getType], not BLOCK" }
  set size "[um [$master getWidth]] [um [$master getHeight]]"
  if {$size ne "[format %.3f [expr {$die_x1 - $die_x0}]] [format %.3f [expr {$die_y1 - $die_y0}]]"} {
    fail "size $size differs from the die"
  }

  # Pins: signal pins on the edge, on the layer and shape of the database;
  # supply pins with the full straps of M8 and M9
  set read {}
  set straps {}
  foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    dict set read $name [$mterm getIoType]
    if {![dict exists $pins $name]} continue
    set shapes {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes [list [[$box getTechLayer] getName] [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
      }
    }
    if {[$mterm getSigType] eq "SIGNAL"} {
      if {$shapes ne [dict get $pin_shapes $name]} {
        fail "pin $name has [join $shapes {, }], the database [join [dict get $pin_shapes $name] {, }]"
      }
      lassign [lindex $shapes 0] layer x0 y0 x1 y1
      if {$x0 != $die_x0 && $y0 != $die_y0 && $x1 != $die_x1 && $y1 != $die_y1} { fail "pin $name is off the die edge" }
      continue
    }
    foreach shape $shapes {
      lassign $shape layer x0 y0 x1 y1
      if {$layer ni {M8 M9}} { fail "supply pin $name has a shape on $layer" }
      if {($x1 - $x0) == ($die_x1 - $die_x0) || ($y1 - $y0) == ($die_y1 - $die_y0)} {
        dict incr straps "$name $layer"
      }
    }
  }
  compare_pins $read all
  foreach entry [dict get $facts straps] {
    lassign $entry name layer count
    set found [expr {[dict exists $straps "$name $layer"] ? [dict get $straps "$name $layer"] : 0}]
    if {$found != $count} { fail "$name has $found full straps on $layer as pins, the database $count" }
    puts "views: $view: $name $layer pins hold $found full straps"
  }

  # Obstructions: M1 to M7 over the whole die, nothing above
  set covered {}
  foreach box [$master getObstructions] {
    set layer [[$box getTechLayer] getName]
    if {$layer ni {M1 M2 M3 M4 M5 M6 M7}} { fail "obstruction on $layer" }
    if {"[um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]" eq
        [format {%.3f %.3f %.3f %.3f} $die_x0 $die_y0 $die_x1 $die_y1]} {
      lappend covered $layer
    }
  }
  foreach layer {M1 M2 M3 M4 M5 M6 M7} {
    if {$layer ni $covered} { fail "no obstruction over the die on $layer" }
  }

  # The macro placed in a top and linked
  read_verilog $work/wrapper.v
  link_design ${design}_wrapper
  set inst [[ord::get_db_block] findInst block]
  set connected [llength [lmap iterm [$inst getITerms] { expr {[$iterm getNet] eq "NULL" ? [continue] : 1} }]]
  puts "views: $view: ${design}_wrapper links the macro, $connected pins connected"
  if {$connected != [llength [dict keys [dict filter $pins script {name pin} { expr {[dict get $pin use] eq "SIGNAL"} }]]]} {
    fail "$connected pins of the placed macro connected"
  }
} else {
  set file [dict get {netlist {} physical _physical} $view]
  read_verilog $views/$design$file.v
  link_design $design
  set block [ord::get_db_block]

  set read {}
  foreach bterm [$block getBTerms] { dict set read [$bterm getName] [$bterm getIoType] }
  compare_pins $read signal

  source scripts/views/cells.tcl
  lassign [count_cells $block] logic physical
  set expected_physical [expr {$view eq "physical" ? [dict get $facts physical_only] : 0}]
  puts "views: $view: $logic instances and $physical physical-only cells, the database [dict get $facts instances] and [dict get $facts physical_only]"
  if {$logic != [dict get $facts instances]} { fail "$logic instances" }
  if {$physical != $expected_physical} { fail "$physical physical-only cells, $expected_physical expected" }
}

if {$failures} {
  puts "views: FAIL $view read-back, $failures faults"
  exit 1
}
puts "views: $view read-back passed"
