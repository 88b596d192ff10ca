# Procedures shared by the views scripts

# The lines of a mode's SDC as OpenSTA times the flat block. OpenSTA passes
# no clock edge through an ICG whose test enable is held at 1, which leaves
# every register behind a clock gate untimed in shift mode. Shift mode is
# therefore timed with scan_en left free, so that the gated registers are
# clocked; the scan enable pins of the flops are then not held either, and
# the functional D paths are timed as well.
proc timed_sdc_lines {lines mode sdc_file} {
  set timed {}
  set freed 0
  foreach line $lines {
    if {$mode eq "shift" && [regexp {^\s*set_case_analysis\s+1\s+\[get_ports\s+scan_en\]\s*$} $line]} {
      incr freed
      continue
    }
    lappend timed $line
  }
  if {$mode eq "shift" && $freed != 1} { error "no case analysis of scan_en at 1 in $sdc_file" }
  return $timed
}

# {name text} of each pin group of a Liberty text, each text running to the
# next pin group
proc pin_sections {text} {
  set sections {}
  set start [string first {pin("} $text]
  while {$start >= 0} {
    set next [string first {pin("} $text [expr {$start + 1}]]
    set body [string range $text $start [expr {$next < 0 ? "end" : $next - 1}]]
    if {![regexp {^pin\("([^"]+)"\)} $body -> name]} { error "pin group not understood at $start" }
    lappend sections $name $body
    set start $next
  }
  return $sections
}

# Signal ports of the database's pin table other than the clock ports, with
# their direction
proc data_ports {pins_file} {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
  }
  set ports {}
  set channel [open $pins_file]
  foreach line [split [read $channel] \n] {
    lassign [split $line \t] name direction use
    if {$use ne "SIGNAL" || $name in $clock_ports || [dict exists $ports $name]} continue
    dict set ports $name [string tolower $direction]
  }
  close $channel
  return $ports
}
