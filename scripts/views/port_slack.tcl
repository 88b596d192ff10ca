# Worst setup and hold slack through each data port (ps), in openroad or sta

source scripts/views/common.tcl

proc port_slack {port side} {
  set option [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
  set slack ""
  foreach end [find_timing_paths $option $port -path_delay $side -group_path_count 1] {
    set value [sta::time_sta_ui [$end slack]]
    if {$slack eq "" || $value < $slack} { set slack $value }
  }
  return $slack
}

# One line a signal port of the database's pin table: name, direction, setup
# and hold slack, or an empty field where no path is timed
proc write_port_slack {pins_file slack_file} {
  set names [data_ports $pins_file]

  set channel [open $slack_file w]
  dict for {name direction} $names {
    set port [get_ports $name]
    set setup [port_slack $port max]
    set hold [port_slack $port min]
    puts $channel [join [list $name $direction \
      [expr {$setup eq "" ? "" : [format %.2f $setup]}] [expr {$hold eq "" ? "" : [format %.2f $hold]}]] \t]
  }
  close $channel
}

# Worst path through a data port: slack (ps), start pin and end pin, or an
# empty list where no path is timed
proc port_path {port side} {
  set option [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
  set worst {}
  foreach end [find_timing_paths $option $port -path_delay $side -group_path_count 1] {
    set slack [sta::time_sta_ui [$end slack]]
    if {[llength $worst] && $slack >= [lindex $worst 0]} continue
    set start [[$end path] start_path]
    set worst [list $slack [get_full_name [$start pin]] [get_full_name [[$end vertex] pin]]]
  }
  return $worst
}

# One line a signal port, in the order of write_port_slack: name, direction,
# then setup slack, start and end pin, and the same for hold. The fields of
# a side are empty where no path is timed.
proc write_port_paths {pins_file path_file} {
  set names [data_ports $pins_file]

  set channel [open $path_file w]
  dict for {name direction} $names {
    set fields [list $name $direction]
    foreach side {max min} {
      set path [port_path [get_ports $name] $side]
      if {[llength $path]} {
        lassign $path slack start end
        lappend fields [format %.2f $slack] $start $end
      } else {
        lappend fields "" "" ""
      }
    }
    puts $channel [join $fields \t]
  }
  close $channel
}
