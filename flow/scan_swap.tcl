# Replace every flop except the reset synchronizers' by a scan flop

set block [ord::get_db_block]
set db [ord::get_db]

# Reset synchronizer flops
# A raw reset port reaches the first stages through buffers and inverters
# only, and each first stage feeds its second stage the same way. They stay
# plain flops, because in test scan_mode bypasses them and the reset port
# drives the design directly.
proc scan_is_flop {inst} {
  regexp {^(DFF|SDF)} [[$inst getMaster] getName]
}

proc scan_is_repeater {inst} {
  regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]
}

proc scan_flops_fed_by {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[scan_is_flop $inst] && [[$iterm getMTerm] getName] eq "D"} {
      lappend found $inst
    } elseif {[scan_is_repeater $inst]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[scan_flops_fed_by [$output getNet]]
        }
      }
    }
  }
  return $found
}

set reset_flops {}
foreach port {core_rst_n ring_rst_n} {
  foreach first [scan_flops_fed_by [[$block findBTerm $port] getNet]] {
    lappend reset_flops $first
    lappend reset_flops {*}[scan_flops_fed_by [[$first findITerm QN] getNet]]
  }
}
if {[llength $reset_flops] != 8} {
  error "scan_swap: found [llength $reset_flops] reset synchronizer flops, not the 8 of four two-stage synchronizers"
}

# Scan flop masters
# Synthesis maps every register to DFFHQN, whose scan twin SDFH keeps the
# pins D, CLK and QN and adds SI and SE.
proc scan_master_for {name} {
  if {![regexp {^DFFHQNx([0-9]+)_(ASAP7_75t_[A-Z]+)$} $name -> drive flavor]} {
    return ""
  }
  return "SDFHx${drive}_$flavor"
}

set scan_enable [[$block findBTerm scan_en] getNet]

# Swap
set swapped 0
foreach inst [$block getInsts] {
  if {![scan_is_flop $inst] || $inst in $reset_flops} continue
  set master_name [[$inst getMaster] getName]
  if {[string match SDF* $master_name]} continue
  set scan_name [scan_master_for $master_name]
  set scan_master [expr {$scan_name eq "" ? "NULL" : [$db findMaster $scan_name]}]
  if {$scan_master eq "NULL"} {
    error "scan_swap: [$inst getName] is a $master_name, which has no scan equivalent"
  }

  # swapMaster refuses a master with more pins, so the flop is rebuilt in
  # place under its own name.
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set name [$inst getName]
  set location [$inst getLocation]
  set orient [$inst getOrient]
  set status [$inst getPlacementStatus]
  odb::dbInst_destroy $inst

  set scan_flop [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable
  $scan_flop setOrient $orient
  $scan_flop setLocation {*}$location
  $scan_flop setPlacementStatus $status
  incr swapped
}

puts "scan_swap: $swapped flops replaced, [llength $reset_flops] reset synchronizer flops kept"
