# Read-back of the timing model of one corner in OpenSTA: the block as one
# Liberty cell in a top, timed with the boundary SDC of the model's mode and
# held to the flat block's port slack at the same corner

set views $::env(VIEWS_DIR)
set work $views/work
set design mdp_slice
set corner $::env(VIEW_CORNER)
set mode $::env(VIEW_MODEL_MODE)
# Largest slack difference at a port, model against flat (ps). On
# closure-pass's layout the model was within 13 ps of the flat block on
# setup and 19 ps on input hold at every corner, so this bound finds a wrong
# or broken view, not the model's own error.
set tolerance 75.0
set failures 0

proc fail {message} {
  incr ::failures
  puts "views: FAIL model $::corner: $message"
}

suppress_msg 1212
set channel [open $work/libraries_$corner.txt]
foreach lib [split [string trim [read $channel]] \n] { read_liberty $lib }
close $channel
read_liberty $views/${design}_$corner.lib
read_verilog $work/wrapper.v
link_design ${design}_wrapper

# Pins of the model against the database's signal pins
set expected {}
set supplies {}
set channel [open $work/pins.tsv]
foreach line [split [string trim [read $channel]] \n] {
  lassign [split $line \t] name direction use
  if {$use eq "SIGNAL"} { dict set expected $name [string tolower $direction] } else { lappend supplies $name }
}
close $channel
set read {}
foreach pin [get_pins block/*] {
  set name [string range [get_full_name $pin] [string length block/] end]
  if {$name ni $supplies} { dict set read $name [get_property $pin direction] }
}
foreach name [dict keys $expected] {
  if {![dict exists $read $name]} {
    fail "pin $name of the database is missing"
  } elseif {[dict get $read $name] ne [dict get $expected $name]} {
    fail "pin $name is [dict get $read $name], [dict get $expected $name] in the database"
  }
}
foreach name [dict keys $read] {
  if {![dict exists $expected $name]} { fail "pin $name is not a pin of the database" }
}
puts "views: model $corner: [dict size $read] signal pins, [dict size $expected] in the database"

# write_timing_model writes nominal delays, without the SDC's derates, so the
# model is timed without them and held to the flat block timed so too. Its
# difference from the flat block with the derates is reported beside.
source $views/${design}_${mode}_$corner.sdc
unset_timing_derate
source scripts/views/port_slack.tcl
write_port_slack $work/pins.tsv $work/model_$corner.tsv

proc read_table {file} {
  set table {}
  set channel [open $file]
  foreach line [split [string trim [read $channel]] \n] {
    lassign [split $line \t] name direction setup hold
    dict set table $name [list $direction $setup $hold]
  }
  close $channel
  return $table
}

# Slack of the model less that of the flat block, by group of ports (ps).
# The model has one clock-to-output arc an output, from the latest path, so
# the hold side of the outputs is reported and not judged.
proc compare {flat_file judged} {
  set flat [read_table $flat_file]
  set model [read_table $::work/model_$::corner.tsv]
  set groups {}
  dict for {name entry} $flat {
    lassign $entry direction flat_setup flat_hold
    lassign [dict get $model $name] - model_setup model_hold
    foreach check {setup hold} flat_slack [list $flat_setup $flat_hold] model_slack [list $model_setup $model_hold] {
      set group "$direction $check"
      set judge [expr {$judged && $group ne "output hold"}]
      if {$flat_slack eq "" && $model_slack eq ""} {
        dict lappend groups $group untimed
        continue
      }
      if {$flat_slack eq "" || $model_slack eq ""} {
        set flat_slack [expr {$flat_slack eq "" ? "untimed" : $flat_slack}]
        set model_slack [expr {$model_slack eq "" ? "untimed" : $model_slack}]
        if {$judge} { fail "$name $check: flat $flat_slack, model $model_slack" }
        continue
      }
      set difference [expr {$model_slack - $flat_slack}]
      dict lappend groups $group [list $difference $name $flat_slack $model_slack]
      if {$judge && abs($difference) > $::tolerance} {
        fail [format {%s %s: flat %.2f ps, model %.2f ps, difference %+.2f ps} $name $check $flat_slack $model_slack $difference]
      }
    }
  }

  puts [format {views: model %s against %s:} $::corner [file tail $flat_file]]
  puts [format {views:   %-13s %6s %8s %9s %9s  %s} group ports untimed "mean (ps)" "max (ps)" "largest at (flat, model)"]
  dict for {group entries} $groups {
    set timed [lmap entry $entries { expr {$entry eq "untimed" ? [continue] : $entry} }]
    set untimed [expr {[llength $entries] - [llength $timed]}]
    if {![llength $timed]} {
      puts [format {views:   %-13s %6d %8d} $group 0 $untimed]
      continue
    }
    set mean [expr {[tcl::mathop::+ {*}[lmap entry $timed { lindex $entry 0 }]] / [llength $timed]}]
    set worst [lindex [lsort -decreasing -command {apply {{a b} {
      expr {abs([lindex $a 0]) < abs([lindex $b 0]) ? -1 : abs([lindex $a 0]) > abs([lindex $b 0])}
    }}} $timed] 0]
    puts [format {views:   %-13s %6d %8d %+9.2f %+9.2f  %s (%.2f, %.2f)} $group [llength $timed] $untimed \
      $mean {*}$worst]
  }
}

compare $work/flat_nominal_$corner.tsv 1
compare $work/flat_$corner.tsv 0

if {$failures} {
  puts "views: FAIL model $corner read-back, $failures faults"
  exit 1
}
puts "views: model $corner read-back passed (setup at every port and hold at every input within $tolerance ps of the flat block without derates)"
