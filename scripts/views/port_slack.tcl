# Worst setup and hold slack through each data port (ps), in openroad or sta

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
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
  }
  set names {}
  set channel [open $pins_file]
  foreach line [split [read $channel] \n] {
    lassign [split $line \t] name direction use
    if {$use ne "SIGNAL" || $name in $clock_ports || [dict exists $names $name]} continue
    dict set names $name [string tolower $direction]
  }
  close $channel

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
