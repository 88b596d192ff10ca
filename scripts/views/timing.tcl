# One corner and mode of the flat block: the boundary SDC and the flat port
# slack (task boundary), or the figures that the timing models are built
# from (task measure)

set views $::env(VIEWS_DIR)
set work $views/work
set design $::env(DESIGN_NAME)
set corner $::env(VIEW_CORNER)
set mode $::env(VIEW_MODE)
set sdc_file $::env(VIEW_SDC)
set task $::env(VIEW_TASK)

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

# SDC as OpenSTA times it, with scan_en left free in shift mode. The
# boundary SDC keeps the mode's case analysis as written.
source scripts/views/common.tcl
set timed_lines [timed_sdc_lines $source_lines $mode $sdc_file]

proc write_lines {file lines {skip ""}} {
  set channel [open $file w]
  foreach line $lines {
    if {$skip ne "" && [regexp $skip $line]} continue
    puts $channel $line
  }
  close $channel
}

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
proc write_boundary {file lines source_name} {
  sta::worst_slack_cmd max
  sta::worst_slack_cmd min
  set clock_of {}
  set boundary [open $file w]
  puts $boundary "# $::design, $::mode mode at $::corner, constraints at the block's boundary (ps, fF)"
  puts $boundary "# Written by scripts/views/timing.tcl from $source_name on the extracted final layout."
  puts $boundary ""
  set in_condition 0
  foreach line $lines {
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
      puts $boundary "# budget of the source SDC plus the clock arrival at $::corner at the"
      puts $boundary "# register nearest the mean arrival (late for -max, early for -min):"
      foreach clock $::clock_ports {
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
}

if {$task eq "boundary"} {
  set timed_sdc $work/timed_${mode}_$corner.sdc
  write_lines $timed_sdc $timed_lines
  source $timed_sdc
  write_boundary $views/${design}_${mode}_$corner.sdc $source_lines $sdc_file
  puts "views: [file tail $views/${design}_${mode}_$corner.sdc] written"

  # Flat slack and worst path at every port, as sign-off times the block
  source scripts/views/port_slack.tcl
  write_port_paths $work/pins.tsv $work/paths_${mode}_$corner.tsv
  puts "views: flat port slack of $mode at $corner written"
  exit
}
if {$task ne "measure"} { error "unknown task $task" }

# Figures of the timing models
# The models' arcs are the flat block's own timing, with the SDC's derates
# and uncertainties, and without its port drivers: the top times its own
# drivers into the models' pin capacitance. OpenSTA can't take a driving
# cell off again, so this is a session of its own.
set measure_sdc $work/measure_${mode}_$corner.sdc
write_lines $measure_sdc $timed_lines {^\s*set_driving_cell\s}
source $measure_sdc
sta::worst_slack_cmd max
sta::worst_slack_cmd min

# The arcs' pins, clocks and check edges, and the pin capacitances, are
# taken from write_timing_model, whose own values are not used.
set structure $work/structure_${mode}_$corner.lib
write_timing_model -library_name ${design}_structure -cell_name $design $structure
write_boundary $work/measure_${mode}_${corner}_boundary.sdc [lmap line $source_lines {
  expr {[regexp {^\s*set_driving_cell\s} $line] ? [continue] : $line}
}] $measure_sdc
set channel [open $work/libraries_$corner.txt w]
puts $channel [join $libs \n]
close $channel

# Capture clocks of each input's checks in the structure
set channel [open $structure]
set text [read $channel]
close $channel
set captured {}
set through {}
set combinational {}
foreach {name body} [pin_sections $text] {
  foreach {- clock type} [regexp -all -inline {related_pin : "(\w+)";\s+timing_type : (setup|hold)_} $body] {
    dict set captured $name $type $clock 1
  }
  foreach {- input} [regexp -all -inline {related_pin : "(\w+)";(?:\s+timing_sense : \w+;)?\s+timing_type : combinational;} $body] {
    dict set through $input 1
    dict set combinational $name 1
  }
}

proc ps {seconds} { format %.3f [sta::time_sta_ui $seconds] }

set measure [open $work/measure_${mode}_$corner.tsv w]
set data_ports [data_ports $work/pins.tsv]

# Inputs: the worst slack of each check at the pin, for each data
# transition and side, at each transition of the models' constraint tables.
# A pin checked against one clock only takes the pin's own worst slack. A pin
# checked against two clocks, or with a combinational path to an output,
# takes each clock's worst path that ends at a check. A check that write_
# timing_model gives but the flat block does not time (scan_en in shift mode,
# which has no input delay) gets no arc; the read-back holds every port's
# timed checks to the flat block's.
set transitions {5 20 40 80 160 320}
set data_inputs [lmap {name direction} $data_ports { expr {$direction eq "input" ? [get_ports $name] : [continue]} }]
set input_count 0
foreach transition $transitions {
  set_input_transition $transition $data_inputs
  sta::worst_slack_cmd max
  sta::worst_slack_cmd min
  dict for {name direction} $data_ports {
    if {$direction ne "input"} continue
    foreach side {max min} type {setup hold} {
      set clocks [expr {[dict exists $captured $name $type] ? [dict keys [dict get $captured $name $type]] : {}}]
      foreach rf {rise fall} {
        if {[llength $clocks] == 0} {
          foreach end [find_timing_paths -${rf}_from [get_ports $name] -path_delay $side -group_path_count 20] {
            if {![$end is_output_delay]} { error "$name: $type is timed, but the structure has no $type arc" }
          }
        } elseif {[llength $clocks] == 1 && ![dict exists $through $name]} {
          set slack [get_property [get_ports $name] slack_${side}_$rf]
          if {![string is double -strict $slack]} { error "$name: slack_${side}_$rf is $slack" }
          if {abs($slack) > 1e6} continue
          puts $measure [join [list input $name $rf $side [lindex $clocks 0] $transition [format %.3f $slack]] \t]
          incr input_count
        } else {
          foreach clock $clocks {
            set worst ""
            foreach end [find_timing_paths -${rf}_from [get_ports $name] -to [get_clocks $clock] -path_delay $side \
                           -group_path_count 20 -endpoint_path_count 1] {
              if {[$end is_output_delay]} continue
              if {$worst eq "" || [$end slack] < $worst} { set worst [$end slack] }
            }
            if {$worst eq ""} continue
            puts $measure [join [list input $name $rf $side $clock $transition [ps $worst]] \t]
            incr input_count
          }
        }
      }
    }
  }
}
set_input_transition 0 $data_inputs

# Outputs: the latest and earliest arrival at the pin from each clock edge
# at the clock port, and the pin's slew, at the SDC's load. The models take
# the dependence on a larger load from write_timing_model's gate model of
# the output's driver: after a set_load on the ports, the extracted port
# nets gave delays that were not monotonic in the load.
set output_count 0
dict for {name direction} $data_ports {
  if {$direction ne "output"} continue
  set vertex [lindex [[sta::get_port_pin [get_ports $name]] vertices] 0]
  foreach side {max min} {
    foreach rf {rise fall} {
      set found {}
      set paths [$vertex path_iterator $rf $side]
      while {[$paths has_next]} {
        set path [$paths next]
        # With propagated clocks, a path without a common clock pin starts
        # at an input port: the combinational arcs, which the models take
        # from the structure
        if {[string match {* unclocked *} [$path tag]]} continue
        if {[string match {* crpr_pin null*} [$path tag]]} {
          if {![dict exists $combinational $name]} { error "$name: a path from an input, but no combinational arc in the structure" }
          continue
        }
        if {![regexp {^\S+ \S+ \S+ (\S+) ([v^])} [$path tag] -> clock mark]} {
          error "$name: path tag not understood: [$path tag]"
        }
        set edge [expr {$mark eq "^" ? "rise" : "fall"}]
        set delay [expr {[$path arrival] - [[sta::find_clock $clock] time $edge]}]
        set key [list $clock $edge]
        if {![dict exists $found $key] || [tcl::mathfunc::$side $delay [dict get $found $key]] != [dict get $found $key]} {
          dict set found $key $delay
        }
      }
      $paths finish
      set slew [sta::Vertex_slew $vertex $rf $side]
      dict for {key delay} $found {
        puts $measure [join [list output $name $rf $side {*}$key [ps $delay] [ps $slew]] \t]
        incr output_count
      }
    }
  }
}

# The SDC's port load and cell derates, for the models' tables
foreach line $timed_lines {
  if {[regexp {^\s*set_load\s+([\d.]+)\s+\[all_outputs\]\s*$} $line -> load]} {
    puts $measure "load\t$load"
  }
  if {[regexp {^\s*set_timing_derate\s+-(early|late)\s+([\d.]+)\s+-cell_delay\s*$} $line -> side value]} {
    puts $measure "derate\t$side\t$value"
  }
}
close $measure
puts "views: $input_count input and $output_count output figures of $mode at $corner measured"
