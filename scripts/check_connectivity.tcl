# Logic connectivity of a later database against the placed one
# Run from the project root: openroad -no_init -exit scripts/check_connectivity.tcl
#
# Every input of a logic cell that both databases hold must be driven by the
# same cell output or port once buffers and delay cells are looked through.
# Inputs of one cell may trade sources (the repairs swap equivalent pins), so
# each cell's sources are compared as a set, and a gate's clone stands for
# the gate. Scan inputs and enables, clock
# pins and the lockup latches are left out, since the tree stage restitches
# the chains and builds the clocks.

proc setting {name default} {
  expr {[info exists ::env($name)] ? $::env($name) : $default}
}

set results [setting RESULTS_DIR build/flow/results/asap7/mdp_slice/base]
set before_file [setting CONNECTIVITY_BEFORE $results/3_place.odb]
set after_file [setting CONNECTIVITY_AFTER $results/6_final.odb]
set fault [setting CONNECTIVITY_FAULT ""]

foreach file [list $before_file $after_file] {
  if {![file exists $file]} {
    puts "check_connectivity: FAIL $file is missing"
    exit 1
  }
}

# Source of a net through buffers and delay cells
proc source_of {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} {
      foreach bterm [$net getBTerms] { return "port [$bterm getName]" }
      return "undriven [$net getName]"
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      return "[$inst getName]/[[$driver getMTerm] getName]"
    }
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} { return "open buffer [$inst getName]" }
  }
  return "buffer chain too long"
}

proc sources {block} {
  set table [dict create]
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|HB|TAP|FILL|DECAP)} $master] || [string match scan_lockup_* [$inst getName]]} continue
    set found {}
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] in {SI SE CLK}} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
      lappend found [source_of $net]
    }
    dict set table [$inst getName] [lsort $found]
  }
  return $table
}

set before_block [[[odb::read_db [odb::dbDatabase_create] $before_file] getChip] getBlock]
set after_block [[[odb::read_db [odb::dbDatabase_create] $after_file] getChip] getBlock]

# Planted fault: one input of a logic cell moved to another register's output
if {$fault eq "rewire"} {
  foreach inst [$after_block getInsts] {
    if {[[$inst getMaster] getName] eq "NAND2x1_ASAP7_75t_R"} { set victim $inst; break }
  }
  foreach inst [$after_block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} { set register $inst; break }
  }
  set pin [$victim findITerm A]
  $pin disconnect
  $pin connect [[$register findITerm QN] getNet]
} elseif {$fault ne ""} {
  puts "check_connectivity: FAIL no planted fault named $fault"
  exit 1
}

# A copy that the setup repair cloned from a gate counts as that gate when
# it has the same function and the same sources in the later database
proc signature {block source} {
  if {![regexp {^(.*)/([^/]+)$} $source -> name pin]} { return "" }
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { return "" }
  set found {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    if {[[$iterm getNet] getSigType] in {POWER GROUND}} continue
    lappend found [source_of [$iterm getNet]]
  }
  # The cell's function: the repairs resize clones and swap their Vt
  regsub {x[0-9p]+.*$} [[$inst getMaster] getName] "" function
  list $function $pin [lsort $found]
}

proc same_sources {block old new} {
  foreach source $old {
    set index [lsearch -exact $new $source]
    if {$index >= 0} {
      set new [lreplace $new $index $index]
      continue
    }
    set wanted [signature $block $source]
    set index -1
    for {set k 0} {$k < [llength $new]} {incr k} {
      set candidate [lindex $new $k]
      if {[string match clone* $candidate] && $wanted ne "" && [signature $block $candidate] eq $wanted} {
        set index $k
        break
      }
    }
    if {$index < 0} { return 0 }
    set new [lreplace $new $index $index]
  }
  expr {[llength $new] == 0}
}

set before [sources $before_block]
set after [sources $after_block]
set compared 0
set differing 0
dict for {name list} $before {
  if {![dict exists $after $name]} continue
  incr compared
  if {![same_sources $after_block $list [dict get $after $name]]} {
    incr differing
    if {$differing <= 20} {
      puts "check_connectivity: FAIL $name: sources [join $list {, }] became [join [dict get $after $name] {, }]"
    }
  }
}
if {$compared == 0} {
  puts "check_connectivity: FAIL no cell of $before_file is in $after_file"
  exit 1
}
if {$differing} {
  puts "check_connectivity: $differing of $compared cells changed sources"
  exit 1
}
puts "check_connectivity: passed ($compared cells of [file tail $before_file] keep their sources in [file tail $after_file])"
