# Clock insertion, skew and port register offsets after the clock tree
# Run from the project root: openroad -no_init -exit scripts/clock_figures.tcl

proc setting {name default} {
  expr {[info exists ::env($name)] ? $::env($name) : $default}
}

set db_file [setting CLOCK_DB build/flow/results/asap7/mdp_slice/base/6_final.odb]
set spef_file [setting CLOCK_SPEF ""]
set sdc_file [setting CLOCK_SDC constraints/mdp_slice_func.sdc]
set platform_dir [setting PLATFORM_DIR build/flow/platform/asap7]
set fault [setting CLOCK_FAULT ""]

set insertion_limit 350.0
set skew_limit 80.0
set offset_limit 30.0

foreach file [concat $db_file $sdc_file $platform_dir/setRC.tcl $spef_file] {
  if {![file exists $file]} {
    puts "clock_figures: FAIL $file is missing"
    exit 1
  }
}

# Slow corner views of every Vt and of the macros
set libs $platform_dir/lib/NLDM
foreach family {AO INVBUF OA SEQ SIMPLE} {
  foreach vt {LVT RVT SLVT} {
    set found [glob -nocomplain $libs/asap7sc7p5t_${family}_${vt}_SS_nldm_2*.lib*]
    if {[llength $found] == 0} {
      puts "clock_figures: FAIL no SS Liberty of $family $vt in $libs"
      exit 1
    }
    read_liberty [lindex [lsort $found] 0]
  }
}
read_db $db_file
set block [ord::get_db_block]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
foreach master [lsort -unique [lmap inst $macros {[$inst getMaster] getName}]] {
  if {![file exists $libs/$master.lib]} {
    puts "clock_figures: FAIL no Liberty for the macro $master"
    exit 1
  }
  read_liberty $libs/$master.lib
}

# A tree must be built: without one the port drives every sink directly
foreach clock {core_clk ring_clk} {
  set loads [llength [[[$block findBTerm $clock] getNet] getITerms]]
  if {$loads > 64} {
    puts "clock_figures: FAIL $clock drives $loads pins directly, so $db_file has no clock tree"
    exit 1
  }
}

# Chain ends, traced through buffers and inverters
proc scan_loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      lappend found {*}[scan_loads [[$inst findITerm Y] getNet]]
    } elseif {[[$iterm getMTerm] getName] eq "SI"} {
      lappend found $inst
    }
  }
  return $found
}

proc scan_driver {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} { return [scan_driver [[$inst findITerm A] getNet]] }
    return $inst
  }
  return NULL
}

set chain_ends {}
for {set k 0} {$k < 16} {incr k} {
  foreach port [list "scan_in\[$k\]" "scan_out\[$k\]"] {
    set bterm [$block findBTerm $port]
    set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
    if {$net eq "NULL"} {
      puts "clock_figures: FAIL $port is unconnected"
      exit 1
    }
    set ends [expr {[string match scan_in* $port] ? [scan_loads $net] : [scan_driver $net]}]
    if {[llength $ends] != 1 || ![string match SDF* [[[lindex $ends 0] getMaster] getName]]} {
      puts "clock_figures: FAIL $port does not reach one scan flop"
      exit 1
    }
    lappend chain_ends [string map {\\ ""} [[lindex $ends 0] getName]]/CLK
  }
}

# Planted fault: eight buffers ahead of the clock pin of time-base bit 0
if {$fault eq "late_register"} {
  foreach inst [$block getInsts] {
    if {[string match {now\[0\]*} [string map {\\ ""} [$inst getName]]]} { set flop $inst; break }
  }
  set pin [$flop findITerm CLK]
  set net [$pin getNet]
  $pin disconnect
  for {set i 0} {$i < 8} {incr i} {
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] planted_clock_buffer_$i]
    $buffer setLocation {*}[$flop getLocation]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block planted_clock_net_$i]
    [$buffer findITerm Y] connect $net
  }
  $pin connect $net
} elseif {$fault ne ""} {
  puts "clock_figures: FAIL no planted fault named $fault"
  exit 1
}

# Timing after the tree, with the specification's constraints
set ::clock_tree_built 1
read_sdc $sdc_file
if {$spef_file ne ""} {
  read_spef $spef_file
} else {
  source $platform_dir/setRC.tcl
  estimate_parasitics -placement
}

# Arrivals at every register and macro clock pin
# The late arrival of the rising edge, with the SDC's derate, is the
# insertion delay of a sink. Skew is the spread of those arrivals.
set failures 0
proc fail {message} {
  incr ::failures
  puts "clock_figures: FAIL $message"
}

proc arrival {pin} {
  set value [get_property $pin arrival_max_rise]
  if {![string is double -strict $value]} { return "" }
  return $value
}

foreach clock {core_clk ring_clk} {
  set sinks {}
  foreach pin [all_registers -clock_pins -clock $clock] { lappend sinks [get_full_name $pin] }
  set register_count [llength $sinks]
  foreach inst $macros {
    foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
      if {[get_property $pin direction] eq "input" && $clock in [lmap c [get_property $pin clocks] {get_name $c}]} {
        lappend sinks [get_full_name $pin]
      }
    }
  }
  set macro_count [expr {[llength $sinks] - $register_count}]
  if {$register_count == 0} {
    fail "$clock reaches no register"
    continue
  }

  set arrivals {}
  set early {}
  foreach name $sinks {
    set value [arrival [get_pins $name]]
    if {$value eq ""} {
      fail "$name has no arrival of $clock"
      continue
    }
    dict set arrivals $name $value
    dict set early $name [get_property [get_pins $name] arrival_min_rise]
  }
  set sorted [lsort -real -stride 2 -index 1 $arrivals]
  set values [dict values $arrivals]
  set first [lindex $sorted 1]
  set last [lindex $sorted end]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  set skew [expr {$last - $first}]
  set pessimistic [expr {$last - [tcl::mathfunc::min {*}[dict values $early]]}]
  set arrival_of($clock) $arrivals
  set mean_of($clock) $mean

  puts [format "clock_figures: %s at %d register and %d macro clock pins, insertion %.0f to %.0f ps (mean %.0f), skew %.0f ps (%.0f ps late against early)" \
    $clock $register_count $macro_count $first $last $mean $skew $pessimistic]
  puts "clock_figures: latest [join [lmap {name value} [lrange $sorted end-9 end] {format {%s %.0f} $name $value}] {, }]"
  puts "clock_figures: earliest [join [lmap {name value} [lrange $sorted 0 9] {format {%s %.0f} $name $value}] {, }]"
  if {$last > $insertion_limit} { fail [format "%s insertion delay reaches %.0f ps at %s, above %.0f ps" $clock $last [lindex $sorted end-1] $insertion_limit] }
  if {$skew > $skew_limit} { fail [format "%s skew is %.0f ps, above %.0f ps" $clock $skew $skew_limit] }
}

# Port registers
# Registers that take ingest, time base or egress_ready, registers that
# drive egress or ingest_ready, and the 32 chain ends. A path's register is
# found by its instance, so that a macro counts by its clock pin.
foreach name [dict keys $arrival_of(core_clk)] {
  set sink_of([file dirname $name]) $name
}

proc port_register {pin} {
  set inst [get_full_name [get_cells -of_objects $pin]]
  expr {[info exists ::sink_of($inst)] ? $::sink_of($inst) : "$inst, which is no core_clk register"}
}

set gates 0
set groups {
  inputs {ingest_valid ingest_data[*] time_base[*] egress_ready}
  outputs {ingest_ready egress_valid egress_first egress_last egress_data[*]}
}
set port_registers $chain_ends
dict for {direction ports} $groups {
  set found 0
  if {$direction eq "inputs"} {
    set paths [find_timing_paths -from [get_ports $ports] -group_path_count 100000 -endpoint_path_count 1]
  } else {
    set paths [find_timing_paths -to [get_ports $ports] -group_path_count 100000 -endpoint_path_count 100 -unique_paths_to_endpoint]
  }
  foreach path $paths {
    set pin [get_property $path [expr {$direction eq "inputs" ? "endpoint" : "startpoint"}]]
    if {[string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} {
      incr gates
      continue
    }
    lappend port_registers [port_register $pin]
    incr found
  }
  if {$found == 0} { fail "no register was found on the paths of the $direction $ports" }
}
set port_registers [lsort -unique $port_registers]

set offsets {}
foreach name $port_registers {
  if {![dict exists $arrival_of(core_clk) $name]} {
    fail "port register $name is not a core_clk sink"
    continue
  }
  dict set offsets $name [expr {[dict get $arrival_of(core_clk) $name] - $mean_of(core_clk)}]
}
set ranked [lsort -real -decreasing -stride 2 -index 1 [dict map {name offset} $offsets {expr {abs($offset)}}]]
puts "clock_figures: [dict size $offsets] port registers ($gates clock-gate enables on port paths are not registers)"
puts "clock_figures: farthest from the mean [join [lmap {name value} [lrange $ranked 0 19] {format {%s %+.0f} $name [dict get $offsets $name]}] {, }]"
set worst 0
foreach {name distance} $ranked {
  set offset [dict get $offsets $name]
  if {$distance > $offset_limit && [incr worst] <= 10} {
    fail [format "port register %s is %+.0f ps from the mean arrival, beyond %.0f ps" $name $offset $offset_limit]
  }
}
if {$worst > 10} { fail "[expr {$worst - 10}] more port registers are beyond $offset_limit ps" }

if {$failures} {
  puts "clock_figures: $failures failed"
  exit 1
}
puts "clock_figures: passed"
