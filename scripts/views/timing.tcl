# One corner and mode: the boundary SDC, with the flat block's slack at
# every port in the model's mode, or the timing model

set views $::env(VIEWS_DIR)
set work $views/work
set design $::env(DESIGN_NAME)
set corner $::env(VIEW_CORNER)
set mode $::env(VIEW_MODE)
set sdc_file $::env(VIEW_SDC)

source $::env(PLATFORM_TCL)
set corner_libs [dict get {SS WC_NLDM_LIB_FILES TT TC_NLDM_LIB_FILES FF BC_NLDM_LIB_FILES} $corner]
set libs [concat $::env($corner_libs) $::env(ADDITIONAL_LIBS)]
foreach lib $libs { read_liberty $lib }
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $views/${design}_[dict get {SS slow TT slow FF fast} $corner].spef

set channel [open $sdc_file]
set source_lines [split [read $channel] \n]
close $channel
set clock_ports {}
foreach line $source_lines {
  if {[regexp {^\s*create_clock\s.*\[get_ports\s+\{?([^\]\}]+)\}?\]} $line -> ports]} {
    lappend clock_ports {*}$ports
  }
}
set ::clock_tree_built 1

# Character range of a pin's group in a Liberty text, braces included
proc pin_group {text name} {
  set start [string first "pin(\"$name\")" $text]
  if {$start < 0} { error "model: no pin group of $name" }
  set open [string first "\{" $text $start]
  set depth 0
  for {set index $open} {$index < [string length $text]} {incr index} {
    switch -- [string index $text $index] {
      "\{" { incr depth }
      "\}" { if {[incr depth -1] == 0} { return [list $start $index] } }
    }
  }
  error "model: pin group of $name is not closed"
}

# Timing model
# write_timing_model counts a port's driving cell into the port's arcs (into
# every arc for a clock port), and OpenSTA can't take a driving cell off
# again, so the model has a session of its own with the sign-off SDC less
# every set_driving_cell. The top times the model's pins with its own
# drivers and the pin capacitance of the model. On closure-pass's layout,
# with the data ports' drivers kept, the model's input setup came out 20 ps
# under the flat block's on average at SS (48 ps at egress_ready), each
# input's drive counted twice; without them, 7 ps (13 ps at most).
if {$::env(VIEW_TASK) eq "model"} {
  set model_sdc $work/${mode}_$corner.model.sdc
  set channel [open $model_sdc w]
  foreach line $source_lines {
    if {[regexp {^\s*set_driving_cell\s} $line]} continue
    puts $channel $line
  }
  close $channel
  source $model_sdc

  set channel [open $work/libraries_$corner.txt w]
  puts $channel [join $libs \n]
  close $channel
  set model $views/${design}_$corner.lib
  write_timing_model -library_name ${design}_$corner -cell_name $design $model

  # write_timing_model takes the capture clock's insertion delay off every
  # setup arc. An input that the SDC bounds only by a path delay with
  # -ignore_clock_latency (the asynchronous resets) is timed without that
  # delay, so in the model it would gain the latency of its synchronizers
  # (about 230 ps for core_clk at SS). Those ports take their arcs from a
  # second model of ideal clocks, whose arcs are the data path and the setup
  # time alone, as the path delay counts them.
  set latency_free {}
  foreach line $source_lines {
    if {![regexp {^\s*set_max_delay\s.*-ignore_clock_latency\s.*-from\s+(\$\w+|\[[^\]]+\])} $line -> from]} continue
    foreach object [uplevel #0 [list subst $from]] {
      if {[catch {get_full_name $object} name] || ![llength [get_ports -quiet $name]]} continue
      if {$name ni $clock_ports && $name ni $latency_free} { lappend latency_free $name }
    }
  }
  if {[llength $latency_free]} {
    set ideal $work/${design}_${corner}_ideal.lib
    unset_propagated_clock [all_clocks]
    write_timing_model -library_name ${design}_$corner -cell_name $design $ideal
    set channel [open $model]
    set text [read $channel]
    close $channel
    set channel [open $ideal]
    set ideal_text [read $channel]
    close $channel
    foreach name $latency_free {
      lassign [pin_group $text $name] first last
      lassign [pin_group $ideal_text $name] ideal_first ideal_last
      set group [string range $ideal_text $ideal_first $ideal_last]
      set note "/* Setup arcs without the clock insertion delay: the port is bounded by a path delay that ignores it. */"
      regsub {\{\n} $group "\{\n      $note\n" group
      set text [string replace $text $first $last $group]
    }
    set channel [open $model w]
    puts -nonewline $channel $text
    close $channel
    puts "views: arcs of [join $latency_free {, }] taken from the model of ideal clocks"
  }
  puts "views: [file tail $model] written"
  exit
}

source $sdc_file

# Clock arrival at each budget's reference register. OpenSTA adds the late
# arrival there to -max delays and the early one to -min delays.
proc reference_arrival {clock side} {
  set names [array names ::clock_arrival::chosen $clock,*]
  if {![llength $names]} { error "no reference register for $clock" }
  set pin $::clock_arrival::chosen([lindex $names 0])
  set times {}
  dict for {key time} [::clock_arrival::edges [lindex [$pin vertices] 0] rise $side] {
    if {[lindex $key 0] eq $clock} { lappend times $time }
  }
  if {![llength $times]} { error "no $side arrival of $clock at [sta::get_full_name $pin]" }
  return [sta::time_sta_ui [tcl::mathfunc::$side {*}$times]]
}

# Boundary SDC
# Every port delay that the source SDC counts from a reference register is
# written as a plain delay from the clock edge at the clock port, with the
# arrival at that register added at this corner.
sta::worst_slack_cmd max
sta::worst_slack_cmd min
set clock_of {}
set boundary [open $views/${design}_${mode}_$corner.sdc w]
puts $boundary "# $design, $mode mode at $corner, constraints at the block's boundary (ps, fF)"
puts $boundary "# Written by scripts/views/timing.tcl from $sdc_file on the extracted final layout."
puts $boundary ""
set in_condition 0
foreach line $source_lines {
  if {$in_condition} {
    if {[string trim $line] eq "\}"} { set in_condition 0 }
    continue
  }
  if {[regexp {^\s*if\s+\{\[info exists ::clock_tree_built\]} $line]} {
    puts $boundary "set_propagated_clock \[all_clocks\]"
    set in_condition [expr {![regexp {\}\s*$} $line]}]
    continue
  }
  if {[regexp {^\s*source\s+\S*sdc\.tcl\s*$} $line]} {
    puts $boundary "# Delays count from the clock edge at the clock port. Each is the"
    puts $boundary "# budget of the source SDC plus the clock arrival at $corner at the"
    puts $boundary "# register nearest the mean arrival (late for -max, early for -min):"
    foreach clock $clock_ports {
      if {![llength [array names ::clock_arrival::chosen $clock,*]]} continue
      set label [lindex [split [lindex [array names ::clock_arrival::chosen $clock,*] 0] ,] 1]
      puts $boundary [format {#   %s at %s: late %.2f ps, early %.2f ps} $clock $label \
        [reference_arrival $clock max] [reference_arrival $clock min]]
    }
    continue
  }
  if {[regexp {^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$} $line -> variable clock]} {
    dict set clock_of $variable $clock
    continue
  }
  if {[regexp {^\s*(set_input_delay|set_output_delay)\s+\{\*\}\$(\w+)\s+(?:-(max|min)\s+)?(\S+)\s+(.+)$} $line \
        -> command variable side value ports]} {
    set clock [dict get $clock_of $variable]
    set value [uplevel #0 [list expr $value]]
    foreach side [expr {$side eq "" ? {max min} : $side}] {
      set reference [reference_arrival $clock $side]
      set delay [expr {$command eq "set_input_delay" ? $value + $reference : $value - $reference}]
      puts $boundary [format {%s -clock %s -%s %.2f %s} $command $clock $side $delay $ports]
    }
    continue
  }
  if {[regexp {at_mean_arrival|\{\*\}\$} $line]} { error "boundary SDC: line not understood: $line" }
  puts $boundary $line
}
close $boundary
puts "views: [file tail $views/${design}_${mode}_$corner.sdc] written"

if {$mode ne $::env(VIEW_MODEL_MODE)} exit

# Flat slack at every port, with the derates of the SDC and without them
source scripts/views/port_slack.tcl
write_port_slack $work/pins.tsv $work/flat_$corner.tsv
unset_timing_derate
write_port_slack $work/pins.tsv $work/flat_nominal_$corner.tsv
puts "views: flat port slack at $corner written"
