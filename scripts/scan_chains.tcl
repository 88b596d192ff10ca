# Trace the 16 scan chains and write the netlist for the shift simulation
# Run from the project root: openroad -no_init -exit scripts/scan_chains.tcl

proc setting {name default} {
  expr {[info exists ::env($name)] ? $::env($name) : $default}
}

set db_file [setting SCAN_DB build/flow/results/asap7/mdp_slice/base/6_final.odb]
set out_dir [setting SCAN_DIR build/own_checks/scan]
set fault [setting SCAN_FAULT ""]

if {![file exists $db_file]} {
  puts "scan_chains: FAIL $db_file is missing"
  exit 1
}
file mkdir $out_dir
read_db $db_file
set block [ord::get_db_block]

# Chain tracing
# From scan_in[k], follow every scan load through buffers, inverters and
# lockup latches to the next flop's SI, until scan_out[k] is reached.
proc chain_loads {net} {
  set found {}
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} { lappend found [list port [$bterm getName] 0 0] }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[regexp {^(BUF|HB)} $master]} {
      foreach load [chain_loads [[$inst findITerm Y] getNet]] { lappend found $load }
    } elseif {[regexp {^INV} $master]} {
      foreach load [chain_loads [[$inst findITerm Y] getNet]] {
        lassign $load kind object latches inversions
        lappend found [list $kind $object $latches [expr {$inversions + 1}]]
      }
    } elseif {[string match DLL* $master] && $pin eq "D"} {
      foreach load [chain_loads [[$inst findITerm Q] getNet]] {
        lassign $load kind object latches inversions
        lappend found [list $kind $object [expr {$latches + 1}] $inversions]
      }
    } elseif {[string match SDF* $master] && $pin eq "SI"} {
      lappend found [list flop $inst 0 0]
    }
  }
  return $found
}

# Returns {status flops latches inversions message}
proc trace_chain {k} {
  set bterm [$::block findBTerm "scan_in\[$k\]"]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { return [list broken {} 0 0 "scan_in\[$k\] is unconnected"] }
  set net [$bterm getNet]
  set flops {}
  set latches 0
  set inversions 0
  while 1 {
    set loads [chain_loads $net]
    if {[llength $loads] != 1} {
      return [list broken $flops $latches $inversions "[llength $loads] scan loads after [llength $flops] flops"]
    }
    lassign [lindex $loads 0] kind object more_latches more_inversions
    incr latches $more_latches
    incr inversions $more_inversions
    if {$kind eq "port"} {
      if {$object ne "scan_out\[$k\]"} { return [list broken $flops $latches $inversions "it reaches $object"] }
      return [list ok $flops $latches $inversions ""]
    }
    if {[llength $flops] > 100000} { return [list broken $flops $latches $inversions "it loops"] }
    lappend flops $object
    incr inversions
    set net [[$object findITerm QN] getNet]
    if {$net eq "NULL"} { return [list broken $flops $latches $inversions "QN of [$object getName] is open"] }
  }
}

# Planted faults
# SCAN_FAULT plants one fault in memory, so that the simulation can be seen
# to fail (tests/cases/scan_faults.txt).
switch -- $fault {
  "" {}
  clock {
    # The middle flop of chain 2 loses its clock to a tie-low net
    set flop [lindex [trace_chain 2] 1 400]
    foreach inst [$block getInsts] {
      if {[string match TIELO* [[$inst getMaster] getName]]} { set tie [[$inst findITerm L] getNet]; break }
    }
    [$flop findITerm CLK] disconnect
    [$flop findITerm CLK] connect $tie
  }
  balance {
    # Chain 0 ends after 300 flops
    set flops [lindex [trace_chain 0] 1]
    [[lindex $flops 300] findITerm SI] disconnect
    set port [$block findBTerm "scan_out\[0\]"]
    set old_end [$port getNet]
    $port disconnect
    $old_end rename planted_open_end
    $port connect [[[lindex $flops 299] findITerm QN] getNet]
  }
  length {}
  default {
    puts "scan_chains: FAIL no planted fault named $fault"
    exit 1
  }
}

# Chain table for the testbench: chain, flops, lockup latches, output polarity
set table [open $out_dir/chains.txt w]
for {set k 0} {$k < 16} {incr k} {
  lassign [trace_chain $k] status flops latches inversions message
  set length [llength $flops]
  if {$status ne "ok"} {
    puts "scan_chains: chain $k is broken in the database: $message"
    set length 0
  }
  # The length fault tells the testbench one flop more than chain 5 holds
  if {$fault eq "length" && $k == 5} { incr length }
  puts $table "$k $length $latches [expr {$inversions % 2}]"
  puts "scan_chains: chain $k has $length flops, $latches lockup latches, $inversions inversions"
}
close $table

# Netlist without fill, tap and decap cells
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(FILLER|TAPCELL|DECAP)} [$master getName]]} { lappend physical [$master getName] }
  }
}
write_verilog -remove_cells $physical $out_dir/netlist.v
puts "scan_chains: wrote $out_dir/netlist.v from $db_file"
