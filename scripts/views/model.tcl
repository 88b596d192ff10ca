# Timing models of one mode and corner in OpenSTA: one for late (max) and
# one for early (min) analysis, built from the flat block's figures (scripts/views/timing.tcl, task
# measure)

set views $::env(VIEWS_DIR)
set work $views/work
set design mdp_slice
set corner $::env(VIEW_CORNER)
set mode $::env(VIEW_MODE)

source scripts/views/common.tcl
suppress_msg 1212
set channel [open $work/libraries_$corner.txt]
set libraries [split [string trim [read $channel]] \n]
close $channel
foreach lib $libraries { read_liberty $lib }

# Figures of the flat block
set inputs {}
set outputs {}
set load ""
set derates {}
set channel [open $work/measure_${mode}_$corner.tsv]
foreach line [split [string trim [read $channel]] \n] {
  set fields [split $line \t]
  switch -- [lindex $fields 0] {
    input {
      lassign $fields - name rf side clock transition slack
      dict set inputs $name $clock $side $rf $transition $slack
    }
    output {
      lassign $fields - name rf side clock edge delay slew
      dict set outputs $name [list $clock $edge] $side $rf [list $delay $slew]
    }
    load { set load [lindex $fields 1] }
    derate { dict set derates [dict get {early min late max} [lindex $fields 1]] [lindex $fields 2] }
    default { error "measure_${mode}_$corner.tsv: line not understood: $line" }
  }
}
close $channel
if {![dict size $inputs] || ![dict size $outputs]} { error "no input or no output figures for $mode at $corner" }
if {$load eq "" || [dict size $derates] != 2} { error "measure_${mode}_$corner.tsv: no port load or no cell derates" }

# Structure from write_timing_model: pins, capacitances, buses, clock pins
# and their insertion delay arcs, and the edge of each check
set channel [open $work/structure_${mode}_$corner.lib]
set structure [read $channel]
close $channel
if {![regexp {lu_table_template\(template_1\)\s*\{\s*variable_1 : total_output_net_capacitance;\s*index_1\("([^"]+)"\);} \
        $structure -> index]} {
  error "structure: no load template"
}

# End of the group whose opening brace is at index open
proc group_end {text open} {
  set depth 0
  set index $open
  while {1} {
    set next_open [string first "\{" $text [expr {$index + 1}]]
    set next_close [string first "\}" $text [expr {$index + 1}]]
    if {$next_close < 0} { error "structure: group at $open is not closed" }
    if {$next_open >= 0 && $next_open < $next_close} {
      incr depth
      set index $next_open
    } elseif {$depth == 0} {
      return $next_close
    } else {
      incr depth -1
      set index $next_close
    }
  }
}

# A check arc: values is {rf {transition constraint}}, the constraint at
# each transition of the data pin
proc check_group {clock type edge values} {
  set text "      timing() {\n        related_pin : \"$clock\";\n        timing_type : ${type}_$edge;\n"
  foreach rf {rise fall} {
    if {![dict exists $values $rf]} continue
    set table [dict get $values $rf]
    if {[dict keys $table] ne $::transitions} { error "constraint not found at every transition: $table" }
    set row [lmap value [dict values $table] { format %.3f $value }]
    append text "        ${rf}_constraint(constraint_template) {\n          index_1(\"[join $::transitions {, }]\");\n          values(\"[join $row {, }]\");\n        }\n"
  }
  append text "      }\n"
}

# Clock-to-output tables: the flat block's arrival and slew at the SDC's
# load, plus the change that write_timing_model's gate model gives from that
# load (with the output pin's own capacitance) to each load of the table;
# the change in delay takes the SDC's cell derate of the side.
proc interpolate {loads values capacitance} {
  set count [llength $loads]
  for {set index 1} {$index < $count - 1} {incr index} {
    if {$capacitance <= [lindex $loads $index]} break
  }
  set x0 [lindex $loads [expr {$index - 1}]]
  set x1 [lindex $loads $index]
  set y0 [lindex $values [expr {$index - 1}]]
  set y1 [lindex $values $index]
  expr {$y0 + ($y1 - $y0) * ($capacitance - $x0) / ($x1 - $x0)}
}

proc edge_group {name clock edge figures side} {
  set type [dict get {rise rising fall falling} $edge]_edge
  if {![dict exists $::gate_models $name $clock $type]} { error "$name: no $type arc from $clock in the structure" }
  set gate [dict get $::gate_models $name $clock $type]
  lassign [dict get $::gate_templates $name $clock $type] template index
  set loads [lmap entry [split $index ,] { format %.2f [string trim $entry] }]
  set reference [expr {[dict get $::pin_capacitance $name] + $::load}]
  set text "      timing() {\n        related_pin : \"$clock\";\n        timing_type : $type;\n"
  foreach rf {rise fall} {
    if {![dict exists $figures $rf]} continue
    lassign [dict get $figures $rf] delay slew
    foreach kind {cell transition} group [list cell_$rf ${rf}_transition] figure [list $delay $slew] {
      if {![dict exists $gate $group]} { error "$name: no $group table from $clock in the structure" }
      set table [dict get $gate $group]
      set at_reference [interpolate $loads $table $reference]
      set scale [expr {$kind eq "cell" ? [dict get $::derates $side] : 1.0}]
      set values [lmap value $table { format %.3f [expr {max(0.0, $figure + $scale * ($value - $at_reference))}] }]
      append text "        $group\($template) {\n          index_1(\"$index\");\n          values(\"[join $values {, }]\");\n        }\n"
    }
  }
  append text "      }\n"
}

# Delay tables of an arc scaled, transitions kept
proc scale_delays {arc scale} {
  set result ""
  set cursor 0
  set pattern {(cell_rise|cell_fall)\(\w+\)\s*\{[^\}]*?values\("([^"]+)"\)}
  while {[regexp -indices -start $cursor $pattern $arc match - values]} {
    lassign $values first last
    append result [string range $arc $cursor [expr {$first - 1}]]
    set scaled [lmap value [split [string range $arc $first $last] ,] { format %.3f [expr {$scale * [string trim $value]}] }]
    append result [join $scaled {, }]
    set cursor [expr {$last + 1}]
  }
  append result [string range $arc $cursor end]
}

# A model: the structure with every data pin's arcs replaced. An input of
# the late model keeps the capacitance of its whole net, wire and pins, as
# write_timing_model gives it, and an input of the early model has none.
# The top's driver sees the late model's capacitance lumped, which delays
# its edge more than the block's resistive wire does, so that setup errs
# toward less slack; without any capacitance the early edge is the fastest
# the driver gives, so that hold errs the same way. constraints is
# {pin {clock {setup|hold {rf value}}}}; side picks the output figures.
proc write_model {file library constraints side} {
  set text $::structure
  regsub {library \([^)]*\)} $text "library ($library)" text
  set template "  lu_table_template(constraint_template) {\n    variable_1 : constrained_pin_transition;\n    index_1(\"[join $::transitions {, }]\");\n  }\n"
  if {![regsub {\n(\s*lu_table_template\(template_1\))} $text "\n$template\\1" text]} { error "structure: no load template" }
  regsub {comment\s*: "[^"]*";} $text "comment : \"Generated by scripts/views/model.tcl from the final layout; $::mode mode at $::corner, [dict get {max {latest paths, for -max} min {earliest paths, for -min}} $side]\";" text
  set result ""
  set position 0
  while {[set start [string first {pin("} $text $position]] >= 0} {
    set open [string first "\{" $text $start]
    set close [group_end $text $open]
    regexp {^pin\("([^"]+)"\)} [string range $text $start $open] -> name
    set body [string range $text [expr {$open + 1}] [expr {$close - 1}]]
    append result [string range $text $position $open]
    if {[regexp {\n\s*clock : true;} $body]} {
      append result $body
    } else {
      # The structure's own arcs are dropped, except the combinational ones
      # (input to output through logic only), whose delays take the SDC's
      # cell derate of the side
      set kept ""
      set combinational ""
      set cursor 0
      while {[set timing [string first "timing()" $body $cursor]] >= 0} {
        set line_start [expr {[string last \n $body $timing] + 1}]
        append kept [string range $body $cursor [expr {$line_start - 1}]]
        set cursor [expr {[group_end $body [string first "\{" $body $timing]] + 2}]
        set arc [string range $body $line_start [expr {$cursor - 1}]]
        if {[regexp {timing_type : combinational;} $arc]} {
          append combinational [scale_delays $arc [dict get $::derates $side]]
        }
      }
      append kept [string range $body $cursor end]
      set kept [string trimright $kept]
      if {$side eq "min" && [regexp {direction : input;} $kept]} {
        if {![regsub {capacitance : [\d.]+;} $kept "capacitance : 0.0;" kept]} {
          error "$name: no capacitance in the structure"
        }
      }
      append result $kept \n $combinational
      if {[dict exists $constraints $name]} {
        dict for {clock types} [dict get $constraints $name] {
          dict for {type values} $types {
            if {![dict exists $::edges $name $type $clock]} { error "$name: no $type check against $clock in the structure" }
            append result [check_group $clock $type [dict get $::edges $name $type $clock] $values]
          }
        }
      }
      if {[dict exists $::outputs $name]} {
        dict for {key sides} [dict get $::outputs $name] {
          if {![dict exists $sides $side]} { error "$name: no $side figures from [join $key { }]" }
          append result [edge_group $name {*}$key [dict get $sides $side] $side]
        }
      }
      append result "    "
    }
    set position $close
  }
  append result [string range $text $position end]
  set channel [open $file w]
  puts -nonewline $channel $result
  close $channel
}

# Check edges, output pins' capacitance and gate model tables of the
# structure
set edges {}
set pin_capacitance {}
set gate_models {}
set gate_templates {}
foreach {name body} [pin_sections $structure] {
  foreach {- clock type edge} [regexp -all -inline {related_pin : "(\w+)";\s+timing_type : (setup|hold)_(rising|falling);} $body] {
    dict set edges $name $type $clock $edge
  }
  if {[regexp {direction : output;} $body]} {
    if {![regexp {capacitance : ([\d.]+);} $body -> capacitance]} { error "structure: $name has no capacitance" }
    dict set pin_capacitance $name $capacitance
    set cursor 0
    while {[set timing [string first "timing()" $body $cursor]] >= 0} {
      set close [group_end $body [string first "\{" $body $timing]]
      set arc [string range $body $timing $close]
      set cursor $close
      if {![regexp {related_pin : "(\w+)";\s+timing_type : ((?:rising|falling)_edge);} $arc -> clock type]} continue
      # Each output's tables use the load template of its own driver
      foreach {- group template index values} [regexp -all -inline {(cell_rise|cell_fall|rise_transition|fall_transition)\((template_\d+)\)\s*\{\s*index_1\("([^"]+)"\);\s*values\("([^"]+)"\);} $arc] {
        if {[dict exists $gate_templates $name $clock $type] && [dict get $gate_templates $name $clock $type] ne [list $template $index]} {
          error "structure: $name has tables on two load templates"
        }
        dict set gate_templates $name $clock $type [list $template $index]
        dict set gate_models $name $clock $type $group [lmap value [split $values ,] { string trim $value }]
      }
    }
  }
}

# Zero model: every check 0
set transitions {}
set zero {}
dict for {name clocks} $inputs {
  dict for {clock sides} $clocks {
    dict for {side rfs} $sides {
      dict for {rf slacks} $rfs {
        if {![llength $transitions]} { set transitions [dict keys $slacks] }
        dict for {transition slack} $slacks {
          dict set zero $name $clock [dict get {max setup min hold} $side] $rf $transition 0.0
        }
      }
    }
  }
}
write_model $work/zero_${mode}_$corner.lib ${design}_zero $zero max

# The zero model timed as a top times it, with the boundary constraints that
# the flat figures were measured under
read_liberty $work/zero_${mode}_$corner.lib
read_verilog $work/wrapper.v
link_design ${design}_wrapper
source $work/measure_${mode}_${corner}_boundary.sdc
foreach side {early late} {
  set_timing_derate -$side -cell_delay 1.0 [get_lib_cells */$design]
  set_timing_derate -$side -cell_check 1.0 [get_lib_cells */$design]
}

# Each check is the zero model's slack less the flat block's, so that the
# model gives the flat block's slack under the same constraints
set constraints {}
set count 0
dict for {name clocks} $inputs {
  dict for {clock sides} $clocks {
    dict for {side rfs} $sides {
      dict for {rf slacks} $rfs {
        set zero_slack ""
        foreach end [find_timing_paths -${rf}_from [get_ports $name] -to [get_clocks $clock] -path_delay $side \
                       -group_path_count 20 -endpoint_path_count 1] {
          if {[$end is_output_delay]} continue
          if {$zero_slack ne ""} { error "$name: zero model has two $side checks against $clock ($rf)" }
          set zero_slack [sta::time_sta_ui [$end slack]]
        }
        if {$zero_slack eq ""} { error "$name: zero model has no $side check against $clock ($rf)" }
        dict for {transition slack} $slacks {
          dict set constraints $name $clock [dict get {max setup min hold} $side] $rf $transition [expr {$zero_slack - $slack}]
        }
        incr count
      }
    }
  }
}

write_model $views/${design}_${mode}_${corner}_max.lib ${design}_${mode}_${corner}_max $constraints max
write_model $views/${design}_${mode}_${corner}_min.lib ${design}_${mode}_${corner}_min $constraints min
puts "views: ${design}_${mode}_${corner}_max.lib and _min.lib written, $count checks and [dict size $outputs] outputs"
