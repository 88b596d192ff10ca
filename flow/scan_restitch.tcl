# Scan chains stitched again once the clock tree is built
#
# Placement stitched the chains by location alone, so two neighbours in a
# chain often hang on different leaves of the tree, and the skew between
# leaves comes straight off the scan link's hold slack. Each chain keeps its
# flops, its ports and its two ends on core_clk, and is ordered again so that
# the flops of one leaf buffer follow one another, and within a leaf those of
# one clock gate.

set block [ord::get_db_block]
set db [ord::get_db]

proc restitch_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

proc restitch_load_count {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { incr count }
  }
  return $count
}

proc restitch_is_repeater {inst} {
  regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]
}

# Clock of a register: {domain leaf gate}, where gate is the cell that drives
# its clock pin and leaf the first one above it that is no clock gate
proc restitch_clock {inst} {
  set net [[$inst findITerm CLK] getNet]
  set driver [restitch_driver $net]
  set gate [expr {$driver eq "NULL" ? "" : [[$driver getInst] getName]}]
  set leaf ""
  while {1} {
    foreach bterm [$net getBTerms] {
      if {$leaf eq ""} { set leaf [$bterm getName] }
      return [list [$bterm getName] $leaf $gate]
    }
    set driver [restitch_driver $net]
    if {$driver eq "NULL"} { error "scan_restitch: the clock of [$inst getName] has no driver" }
    set cell [$driver getInst]
    if {$leaf eq "" && ![string match ICG* [[$cell getMaster] getName]]} {
      set leaf [$cell getName]
    }
    set input [$cell findITerm CLK]
    if {$input eq "NULL"} { set input [$cell findITerm A] }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      error "scan_restitch: the clock of [$inst getName] stops at [$cell getName]"
    }
    set net [$input getNet]
  }
}

proc restitch_source {net} {
  set driver [restitch_driver $net]
  if {$driver eq "NULL"} { return NULL }
  set inst [$driver getInst]
  if {[restitch_is_repeater $inst]} { return [restitch_source [[$inst findITerm A] getNet]] }
  return $inst
}

# Functional loads only: the chain's own links are not followers
proc restitch_loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "SI"} continue
    set inst [$iterm getInst]
    if {[string match DLL* [[$inst getMaster] getName]]} continue
    if {[restitch_is_repeater $inst]} {
      lappend found {*}[restitch_loads [[$inst findITerm Y] getNet]]
    } else {
      lappend found $inst
    }
  }
  return $found
}

# Next flops along a chain from a net, through repeaters and lockup latches
proc restitch_next {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[restitch_is_repeater $inst]} {
      lappend found {*}[restitch_next [[$inst findITerm Y] getNet]]
    } elseif {[string match DLL* $master] && $pin eq "D"} {
      lappend ::restitch_latches $inst
      lappend found {*}[restitch_next [[$inst findITerm Q] getNet]]
    } elseif {[string match SDF* $master] && $pin eq "SI"} {
      lappend found $inst
    }
  }
  return $found
}

# Chains as placement stitched them
set chain_count 16
set ::restitch_latches {}
set chains {}
for {set k 0} {$k < $chain_count} {incr k} {
  set net [[$block findBTerm "scan_in\[$k\]"] getNet]
  set chain {}
  while {1} {
    set next [restitch_next $net]
    if {[llength $next] == 0} break
    if {[llength $next] != 1} { error "scan_restitch: chain $k branches after [llength $chain] flops" }
    set inst [lindex $next 0]
    if {[llength $chain] == 0} { set head($k) [[$inst findITerm SI] getNet] }
    lappend chain $inst
    set net [[$inst findITerm QN] getNet]
    if {[llength $chain] > 100000} { error "scan_restitch: chain $k loops" }
  }
  if {[llength $chain] == 0} { error "scan_restitch: chain $k has no flop" }

  # The tail is the first hop from the last flop's output towards scan_out
  # that serves scan_out alone. A repeater whose output also has other loads
  # carries the flop's function too, and must keep its input.
  set port [$block findBTerm "scan_out\[$k\]"]
  set net [$port getNet]
  set hop [list bterm $port]
  while {[restitch_driver $net] ne "NULL" && [restitch_is_repeater [[restitch_driver $net] getInst]]
         && [restitch_load_count $net] == 1} {
    set input [[[restitch_driver $net] getInst] findITerm A]
    set hop [list iterm $input]
    set net [$input getNet]
  }
  while {[restitch_driver $net] ne "NULL" && [restitch_is_repeater [[restitch_driver $net] getInst]]} {
    set net [[[[restitch_driver $net] getInst] findITerm A] getNet]
  }
  if {[restitch_driver $net] eq "NULL" || [[restitch_driver $net] getInst] ne [lindex $chain end]} {
    error "scan_restitch: scan_out\[$k\] is not driven by the last flop of chain $k"
  }
  set tail($k) $hop
  lappend chains $chain
}

# Clocks and synchronizer pairs
set flops [concat {*}$chains]
foreach inst $flops {
  lassign [restitch_clock $inst] domain($inst) leaf($inst) clock_gate_of($inst)
  if {$domain($inst) ni {core_clk ring_clk}} {
    error "scan_restitch: [$inst getName] is clocked from '$domain($inst)'"
  }
}
foreach inst [$block getInsts] {
  if {[regexp {^DFF} [[$inst getMaster] getName]] && ![info exists domain($inst)]} {
    set domain($inst) [lindex [restitch_clock $inst] 0]
  }
}

# A first stage takes a register of the other domain. Where it feeds one
# register, that second stage follows it, so a first stage never ends a chain.
set second_stages {}
foreach inst $flops {
  set source [restitch_source [[$inst findITerm D] getNet]]
  if {$source eq "NULL" || ![info exists domain($source)] || $domain($source) eq $domain($inst)} continue
  set followers {}
  foreach load [restitch_loads [[$inst findITerm QN] getNet]] {
    if {[info exists domain($load)] && $domain($load) eq $domain($inst)} { lappend followers $load }
  }
  set first_stage($inst) ""
  if {[llength $followers] == 1 && [lindex $followers 0] ni $second_stages} {
    set first_stage($inst) [lindex $followers 0]
    lappend second_stages $first_stage($inst)
  }
}

proc restitch_same_leaf {chain} {
  upvar leaf leaf
  set same 0
  foreach previous [lrange $chain 0 end-1] inst [lrange $chain 1 end] {
    if {$leaf($previous) eq $leaf($inst)} { incr same }
  }
  return $same
}

proc restitch_can_end {unit} {
  upvar domain domain first_stage first_stage
  set inst [lindex $unit 3 end]
  set unpaired [expr {[info exists first_stage($inst)] && $first_stage($inst) eq ""}]
  expr {$domain($inst) eq "core_clk" && !$unpaired}
}

proc restitch_centroid {units} {
  set x 0.0
  set y 0.0
  foreach unit $units {
    set x [expr {$x + [lindex $unit 0]}]
    set y [expr {$y + [lindex $unit 1]}]
  }
  list [expr {$x / [llength $units]}] [expr {$y / [llength $units]}]
}

# Units of one leaf in the order of travel: by clock gate, and within a gate
# by location, both along the direction of travel
proc restitch_order_group {units direction} {
  set by_gate {}
  foreach unit $units { dict lappend by_gate [lindex $unit 2] $unit }
  set gates {}
  dict for {gate members} $by_gate {
    lappend gates [list [lindex [restitch_centroid $members] 1] $members]
  }
  set ordered {}
  foreach entry [lsort -real -$direction -index 0 $gates] {
    lappend ordered {*}[lsort -integer -$direction -index 1 [lindex $entry 1]]
  }
  return $ordered
}

# New order
# A chain runs south over the leaves whose flops lie mostly in the west half
# of its stripe and back north over the others, with the ring_clk leaves at
# the turn, so it starts and ends near its ports on the north edge and needs
# two lockup latches at most.
set same_before 0
set same_after 0
set links 0
set ordered {}
for {set k 0} {$k < $chain_count} {incr k} {
  set chain [lindex $chains $k]
  incr same_before [restitch_same_leaf $chain]
  incr links [expr {[llength $chain] - 1}]

  set units {}
  foreach inst $chain {
    if {$inst in $second_stages} continue
    set members [list $inst]
    if {[info exists first_stage($inst)] && $first_stage($inst) ne ""} { lappend members $first_stage($inst) }
    lassign [$inst getLocation] x y
    lappend units [list $x $y "$domain($inst)/$clock_gate_of($inst)" $members]
    set unit_leaf([lindex $units end]) "$domain($inst)/$leaf($inst)"
  }
  set missing [expr {[llength $chain] - [llength [concat {*}[lmap unit $units {lindex $unit 3}]]]}]
  if {$missing} { error "scan_restitch: chain $k has $missing second stages whose first stage is in another chain" }

  set middle [lindex [lsort -integer [lmap unit $units {lindex $unit 0}]] [expr {[llength $units] / 2}]]
  set by_leaf {}
  foreach unit $units { dict lappend by_leaf $unit_leaf($unit) $unit }
  set west {}
  set ring {}
  set east {}
  dict for {name members} $by_leaf {
    lassign [restitch_centroid $members] x y
    if {[string match ring_clk/* $name]} {
      lappend ring [list $y $members]
    } elseif {$x < $middle} {
      lappend west [list $y $members]
    } else {
      lappend east [list $y $members]
    }
  }
  set chain_units {}
  foreach entry [lsort -real -decreasing -index 0 $west] {
    lappend chain_units {*}[restitch_order_group [lindex $entry 1] decreasing]
  }
  foreach entry [lsort -real -increasing -index 0 $ring] {
    lappend chain_units {*}[restitch_order_group [lindex $entry 1] increasing]
  }
  foreach entry [lsort -real -increasing -index 0 $east] {
    lappend chain_units {*}[restitch_order_group [lindex $entry 1] increasing]
  }

  # Both ends on core_clk, where the scan ports are timed in functional mode
  set can_end [lmap unit $chain_units {restitch_can_end $unit}]
  set first [lsearch -exact $can_end 1]
  set last [lindex [lsearch -exact -all $can_end 1] end]
  if {$first < 0 || $first == $last} {
    error "scan_restitch: chain $k has too few core_clk flops to start and end on"
  }
  set last_unit [lindex $chain_units $last]
  set chain_units [linsert [lreplace $chain_units $last $last] end $last_unit]
  set first_unit [lindex $chain_units $first]
  set chain_units [linsert [lreplace $chain_units $first $first] 0 $first_unit]
  set new_chain [concat {*}[lmap unit $chain_units {lindex $unit 3}]]
  if {[lsort $new_chain] ne [lsort $chain]} { error "scan_restitch: chain $k lost or gained flops" }
  incr same_after [restitch_same_leaf $new_chain]
  lappend ordered $new_chain
}

# Unstitch
# Scan inputs come off their nets and the old lockup latches go. Repeaters
# that placement put on a scan link and that now drive nothing go too.
foreach inst $flops {
  set input [$inst findITerm SI]
  if {[$input getNet] ne "NULL"} { $input disconnect }
}
foreach latch [lsort -unique $::restitch_latches] {
  set q_net [[$latch findITerm Q] getNet]
  foreach iterm [$latch getITerms] {
    if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
  }
  odb::dbInst_destroy $latch
  if {$q_net ne "NULL" && [llength [$q_net getITerms]] == 0 && [llength [$q_net getBTerms]] == 0} {
    odb::dbNet_destroy $q_net
  }
}
for {set k 0} {$k < $chain_count} {incr k} {
  lassign $tail($k) kind object
  $object disconnect
}

# Stitch
set lockups 0
for {set k 0} {$k < $chain_count} {incr k} {
  set net $head($k)
  set previous ""
  foreach inst [lindex $ordered $k] {
    if {$previous ne "" && $domain($previous) ne $domain($inst)} {
      regexp {_(ASAP7_75t_[A-Z]+)$} [[$previous getMaster] getName] -> flavor
      set latch [odb::dbInst_create $block [$db findMaster DLLx1_$flavor] "scan_lockup_${k}_$lockups"]
      [$latch findITerm CLK] connect [[$previous findITerm CLK] getNet]
      [$latch findITerm D] connect $net
      # An old latch's output net can outlive it on a dead repeater
      set net_name "scan_lockup_${k}_${lockups}_q"
      while {[$block findNet $net_name] ne "NULL"} { append net_name _new }
      set net [odb::dbNet_create $block $net_name]
      [$latch findITerm Q] connect $net
      $latch setLocation {*}[$previous getLocation]
      $latch setPlacementStatus PLACED
      incr lockups
    }
    [$inst findITerm SI] connect $net
    set net [[$inst findITerm QN] getNet]
    set previous $inst
  }
  lassign $tail($k) kind object
  $object connect $net
}

# Repeaters left without a load
set removed 0
set changed 1
while {$changed} {
  set changed 0
  foreach inst [$block getInsts] {
    if {![restitch_is_repeater $inst] || [[$inst getMaster] getType] ne "CORE"} continue
    set net [[$inst findITerm Y] getNet]
    # The tree builder's dummy loads have no output net and stay
    if {$net eq "NULL" || [llength [$net getBTerms]] || [llength [$net getITerms]] > 1} continue
    set input [[$inst findITerm A] getNet]
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    if {$input ne "NULL" && [llength [$input getITerms]] == 0 && [llength [$input getBTerms]] == 0} {
      odb::dbNet_destroy $input
    }
    incr removed
    set changed 1
  }
}

# Capture flops of links across leaves and of the chains' first links, for
# the hold margins of their classes (flow/cts.tcl)
set ::scan_across_leaves {}
set ::scan_heads {}
foreach chain $ordered {
  lappend ::scan_heads [lindex $chain 0]
  foreach previous [lrange $chain 0 end-1] inst [lrange $chain 1 end] {
    if {$leaf($previous) ne $leaf($inst)} { lappend ::scan_across_leaves $inst }
  }
}

set lengths [lmap chain $ordered {llength $chain}]
puts [format "scan_restitch: %d flops in %d chains of %d to %d, %d lockup latches, %d repeaters removed" \
  [llength $flops] $chain_count [tcl::mathfunc::min {*}$lengths] [tcl::mathfunc::max {*}$lengths] \
  $lockups $removed]
puts [format "scan_restitch: links within one leaf %d of %d before, %d after" $same_before $links $same_after]
if {[tcl::mathfunc::max {*}$lengths] > 1.05 * [tcl::mathfunc::min {*}$lengths]} {
  error "scan_restitch: chains are not balanced within 5%"
}
