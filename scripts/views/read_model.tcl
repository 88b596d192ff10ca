# Read-back of the timing models of one mode and corner in OpenSTA: the
# block as one Liberty cell in a top, loaded and derated as the integration
# notes tell the top, timed with the boundary SDC, and held to the flat
# block's port slack as sign-off times it

set views $::env(VIEWS_DIR)
set work $views/work
set design mdp_slice
set corner $::env(VIEW_CORNER)
set mode $::env(VIEW_MODE)

# Bounds on a model's slack against the flat block's at any port (ps): it
# may be optimistic by 10 ps at most, and pessimistic by no more than the
# second bound
set optimism_bound 10.0
set pessimism_bound 40.0
set failures 0
set excess 0.0
set excess_at ""

proc fail {message} {
  incr ::failures
  puts "views: FAIL model $::mode $::corner: $message"
}

suppress_msg 1212
set channel [open $work/libraries_$corner.txt]
foreach lib [split [string trim [read $channel]] \n] { read_liberty $lib }
close $channel
read_liberty -max $views/${design}_${mode}_${corner}_max.lib
read_liberty -min $views/${design}_${mode}_${corner}_min.lib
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
puts "views: model $mode $corner: [dict size $read] signal pins, [dict size $expected] in the database"

# Constraints and derates as the top applies them: the models carry the
# block's own derates, so the block's cell takes none of the top's
source $views/${design}_${mode}_$corner.sdc
foreach side {early late} {
  set_timing_derate -$side -cell_delay 1.0 [get_lib_cells */$design]
  set_timing_derate -$side -cell_check 1.0 [get_lib_cells */$design]
}
source scripts/views/port_slack.tcl
write_port_slack $work/pins.tsv $work/model_${mode}_$corner.tsv

# Slack of the model less that of the flat block, by group of ports (ps)
set flat {}
set channel [open $work/paths_${mode}_$corner.tsv]
foreach line [split [string trim [read $channel]] \n] {
  set fields [split $line \t]
  if {[llength $fields] != 8} { error "paths_${mode}_$corner.tsv: line not understood: $line" }
  dict set flat [lindex $fields 0] [list [lindex $fields 1] [lindex $fields 2] [lindex $fields 5]]
}
close $channel
set model {}
set channel [open $work/model_${mode}_$corner.tsv]
foreach line [split [string trim [read $channel]] \n] {
  lassign [split $line \t] name direction setup hold
  dict set model $name [list $direction $setup $hold]
}
close $channel
if {[lsort [dict keys $flat]] ne [lsort [dict keys $model]]} { fail "the ports of the flat and the model tables differ" }

set groups {}
dict for {name entry} $flat {
  lassign $entry direction flat_setup flat_hold
  lassign [dict get $model $name] - model_setup model_hold
  foreach check {setup hold} flat_slack [list $flat_setup $flat_hold] model_slack [list $model_setup $model_hold] {
    set group "$direction $check"
    if {$flat_slack eq "" && $model_slack eq ""} {
      dict lappend groups $group untimed
      continue
    }
    if {$flat_slack eq "" || $model_slack eq ""} {
      set flat_slack [expr {$flat_slack eq "" ? "untimed" : $flat_slack}]
      set model_slack [expr {$model_slack eq "" ? "untimed" : $model_slack}]
      fail "$name $check: flat $flat_slack, model $model_slack"
      continue
    }
    set difference [expr {$model_slack - $flat_slack}]
    dict lappend groups $group [list $difference $name $flat_slack $model_slack]
    set over [expr {max($difference - $optimism_bound, -$difference - $pessimism_bound)}]
    if {$over > 0} {
      fail [format {%s %s: flat %.2f ps, model %.2f ps, difference %+.2f ps} $name $check $flat_slack $model_slack $difference]
      if {$over > $excess} {
        set excess $over
        set excess_at "$name $check"
      }
    }
  }
}

puts [format {views: model %s %s against the flat block (model less flat slack, ps):} $mode $corner]
puts [format {views:   %-13s %6s %8s %9s  %-36s %-36s} group ports untimed mean "most optimistic (flat, model)" "most pessimistic (flat, model)"]
set summary {}
dict for {group entries} $groups {
  set timed [lmap entry $entries { expr {$entry eq "untimed" ? [continue] : $entry} }]
  set untimed [expr {[llength $entries] - [llength $timed]}]
  if {![llength $timed]} {
    puts [format {views:   %-13s %6d %8d} $group 0 $untimed]
    continue
  }
  set mean [expr {[tcl::mathop::+ {*}[lmap entry $timed { lindex $entry 0 }]] / [llength $timed]}]
  set sorted [lsort -real -index 0 $timed]
  set line [format {views:   %-13s %6d %8d %+9.2f} $group [llength $timed] $untimed $mean]
  foreach entry [list [lindex $sorted end] [lindex $sorted 0]] {
    lassign $entry difference name flat_slack model_slack
    append line [format {  %-36s} [format {%+.2f %s (%.2f, %.2f)} $difference $name $flat_slack $model_slack]]
  }
  puts $line
  lappend summary [list $group [lindex $sorted end] [lindex $sorted 0]]
}
set channel [open $work/model_summary_${mode}_$corner.tsv w]
foreach entry $summary {
  lassign $entry group optimistic pessimistic
  puts $channel [join [list $mode $corner $group {*}[lrange $optimistic 0 1] {*}[lrange $pessimistic 0 1]] \t]
}
close $channel

if {$failures} {
  puts [format {views: FAIL model %s %s read-back, %d faults, the worst %.2f ps beyond its bound (%s)} \
    $mode $corner $failures $excess $excess_at]
  exit 1
}
puts "views: model $mode $corner read-back passed (at every port the model is at most $optimism_bound ps optimistic and $pessimism_bound ps pessimistic against the flat block)"
