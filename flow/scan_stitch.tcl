# Stitch the scan flops into 16 chains ordered by placement

set block [ord::get_db_block]
set db [ord::get_db]
set chain_count 16

proc scan_is_repeater {inst} {
  regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]
}

proc scan_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

# Clock domain
# A register's clock is traced back through clock gates, buffers and
# inverters to its port.
proc scan_clock_port {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
  }
  set driver [scan_driver $net]
  if {$driver eq "NULL"} { return "" }
  foreach input {CLK A} {
    set pin [[$driver getInst] findITerm $input]
    if {$pin ne "NULL" && [$pin getNet] ne "NULL"} { return [scan_clock_port [$pin getNet]] }
  }
  return ""
}

# The register behind a net, through buffers and inverters
proc scan_source {net} {
  set driver [scan_driver $net]
  if {$driver eq "NULL"} { return NULL }
  set inst [$driver getInst]
  if {[scan_is_repeater $inst]} { return [scan_source [[$inst findITerm A] getNet]] }
  return $inst
}

proc scan_loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[scan_is_repeater $inst]} {
      lappend found {*}[scan_loads [[$inst findITerm Y] getNet]]
    } else {
      lappend found $inst
    }
  }
  return $found
}

# Flops and their domains
set flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^(DFF|SDF)} $master]} continue
  set clock [scan_clock_port [[$inst findITerm CLK] getNet]]
  if {$clock ni {core_clk ring_clk}} {
    error "scan_stitch: [$inst getName] is clocked from '$clock', not from core_clk or ring_clk"
  }
  set domain($inst) $clock
  if {[string match SDF* $master]} { lappend flops $inst }
}
# With every pin placed in the floorplan (flow/pin_positions.tcl, from
# release 1.2), the flow skips its placement without pins, which the chains
# follow; it is run here with the stock flow's settings instead.
if {![[lindex $flops 0] isPlaced]} {
  global_placement -skip_io -density [place_density_with_lb_addon] \
    -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) \
    -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) \
    {*}[env_var_or_empty GLOBAL_PLACEMENT_ARGS]
}
if {![[lindex $flops 0] isPlaced]} {
  error "scan_stitch: the scan flops are not placed yet, so the chains cannot follow placement"
}

# Synchronizer first stages
# A first stage takes a register of the other domain. Where it feeds one
# register, that second stage follows it in the chain, so the first stage
# still feeds one register only. A first stage never ends a chain.
set second_stages {}
foreach inst $flops {
  set source [scan_source [[$inst findITerm D] getNet]]
  if {![info exists domain($source)] || $domain($source) eq $domain($inst)} continue
  set followers {}
  foreach load [scan_loads [[$inst findITerm QN] getNet]] {
    if {[info exists domain($load)] && $domain($load) eq $domain($inst)} { lappend followers $load }
  }
  set first_stage($inst) ""
  if {[llength $followers] == 1 && [lindex $followers 0] ni $second_stages} {
    set first_stage($inst) [lindex $followers 0]
    lappend second_stages $first_stage($inst)
  }
}

# Chain units
# Each unit is a flop, or a first stage with its second stage, placed at
# its first flop.
set units {}
foreach inst $flops {
  if {$inst in $second_stages} continue
  set members [list $inst]
  if {[info exists first_stage($inst)] && $first_stage($inst) ne ""} { lappend members $first_stage($inst) }
  lassign [$inst getLocation] x y
  lappend units [list $x $y $members]
}

# Chain order
# The flops are cut by x into 16 stripes of equal count. Each chain runs
# south along the west half of its stripe and back north along the east
# half, so it starts and ends near the scan ports on the north edge.
set units [lsort -integer -index 0 $units]
set total [llength $flops]
set chains {}
set chain {}
set count 0
foreach unit $units {
  lappend chain $unit
  incr count [llength [lindex $unit 2]]
  if {$count >= [expr {($total * ([llength $chains] + 1) + $chain_count - 1) / $chain_count}]} {
    lappend chains $chain
    set chain {}
  }
}
if {[llength $chain]} { lappend chains $chain }

proc scan_can_end {unit} {
  upvar domain domain first_stage first_stage
  set inst [lindex $unit 2 end]
  set unpaired [expr {[info exists first_stage($inst)] && $first_stage($inst) eq ""}]
  expr {$domain($inst) eq "core_clk" && !$unpaired}
}

set ordered {}
foreach chain $chains {
  set middle [lindex [lsort -integer -index 0 $chain] [expr {[llength $chain] / 2}] 0]
  set west {}
  set east {}
  foreach unit $chain {
    if {[lindex $unit 0] < $middle} { lappend west $unit } else { lappend east $unit }
  }
  set chain [concat [lsort -integer -decreasing -index 1 $west] [lsort -integer -index 1 $east]]

  # The ring_clk flops of a stripe are taken together at the turn, so that
  # a chain needs two lockup latches at most
  set core_west {}
  set ring {}
  set core_east {}
  foreach unit $chain {
    if {$domain([lindex $unit 2 0]) eq "ring_clk"} {
      lappend ring $unit
    } elseif {[llength $ring] == 0 && [lindex $unit 0] < $middle} {
      lappend core_west $unit
    } else {
      lappend core_east $unit
    }
  }
  set chain [concat $core_west $ring $core_east]

  # Both ends on core_clk, where the scan ports are timed in functional mode
  set can_end [lmap unit $chain {scan_can_end $unit}]
  set first [lsearch -exact $can_end 1]
  set last [lindex [lsearch -exact -all $can_end 1] end]
  if {$first < 0 || $first == $last} {
    error "scan_stitch: a chain near x = [lindex $chain 0 0] has too few core_clk flops to start and end on"
  }
  set last_unit [lindex $chain $last]
  set chain [linsert [lreplace $chain $last $last] end $last_unit]
  set first_unit [lindex $chain $first]
  set chain [linsert [lreplace $chain $first $first] 0 $first_unit]
  lappend ordered [concat {*}[lmap unit $chain {lindex $unit 2}]]
}

# Stitch
# Where a chain passes from one clock to the other, a DLLx1 clocked by the
# launching flop holds the bit through the high phase, so the capturing
# domain's clock skew cannot eat into the hold margin.
set lockups 0
set lengths {}
for {set k 0} {$k < $chain_count} {incr k} {
  set chain [lindex $ordered $k]
  lappend lengths [llength $chain]
  set net [[$block findBTerm "scan_in\[$k\]"] getNet]
  set previous ""
  foreach inst $chain {
    if {$previous ne "" && $domain($previous) ne $domain($inst)} {
      regexp {_(ASAP7_75t_[A-Z]+)$} [[$previous getMaster] getName] -> flavor
      set latch [odb::dbInst_create $block [$db findMaster DLLx1_$flavor] "scan_lockup_${k}_$lockups"]
      [$latch findITerm CLK] connect [[$previous findITerm CLK] getNet]
      [$latch findITerm D] connect $net
      set net [odb::dbNet_create $block "scan_lockup_${k}_${lockups}_q"]
      [$latch findITerm Q] connect $net
      $latch setLocation {*}[$previous getLocation]
      $latch setPlacementStatus PLACED
      incr lockups
    }
    set scan_input [$inst findITerm SI]
    if {[$scan_input getNet] ne "NULL"} { $scan_input disconnect }
    $scan_input connect $net
    set net [[$inst findITerm QN] getNet]
    set previous $inst
  }

  # The RTL ties scan_out low until now
  set port [$block findBTerm "scan_out\[$k\]"]
  set tie_net [$port getNet]
  $port disconnect
  $port connect $net
  if {[llength [$tie_net getBTerms]] == 0 && [llength [scan_loads $tie_net]] == 0} {
    foreach iterm [$tie_net getITerms] { odb::dbInst_destroy [$iterm getInst] }
    odb::dbNet_destroy $tie_net
  }
}

set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
puts "scan_stitch: [llength $flops] flops in $chain_count chains of $shortest to $longest, $lockups lockup latches"
if {$longest > 1.05 * $shortest} {
  error "scan_stitch: chains of $shortest to $longest flops are not balanced within 5%"
}
