# Withdrawn memory view in the layout netlist and the floorplan and final databases
# Run from the project root: openroad -no_init -exit scripts/check_withdrawn.tcl

proc setting {name default} {
  expr {[info exists ::env($name)] ? $::env($name) : $default}
}

set results [setting RESULTS_DIR build/flow/results/asap7/mdp_slice/base]
set netlist_file [setting WITHDRAWN_NETLIST $results/6_final.v]
set floorplan_file [setting WITHDRAWN_FLOORPLAN_DB $results/2_floorplan.odb]
set final_file [setting WITHDRAWN_FINAL_DB $results/6_final.odb]
set fault [setting WITHDRAWN_FAULT ""]

set withdrawn fakeram_256x128
set bank_master fakeram_256x64

set failures 0
proc fail {message} {
  incr ::failures
  puts "check_withdrawn: FAIL $message"
}

foreach file [list $netlist_file $floorplan_file $final_file] {
  if {![file exists $file]} {
    puts "check_withdrawn: FAIL $file is missing"
    exit 1
  }
}
if {$fault ni {"" floorplan_master final_instance gds_cell}} {
  puts "check_withdrawn: FAIL no planted fault named $fault"
  exit 1
}

# Netlist: the name anywhere, as module, cell or instance
set channel [open $netlist_file]
set line_number 0
set mentions 0
set banks 0
while {[gets $channel line] >= 0} {
  incr line_number
  if {[string match -nocase *$withdrawn* $line]} {
    if {[incr mentions] <= 3} { fail "$netlist_file line $line_number names $withdrawn: [string range [string trim $line] 0 120]" }
  }
  if {[regexp "^\\s*$bank_master\\s+\\\\?u_depth_store\\.g_bank\\\[\[0-9\]+\\\]\\.u_bank\\.u_macro\\s" $line]} { incr banks }
}
close $channel
if {$mentions > 3} { fail "$netlist_file names $withdrawn on [expr {$mentions - 3}] more lines" }
if {$banks != 16} { fail "$netlist_file has $banks depth banks of $bank_master, not 16" }
puts "check_withdrawn: netlist $netlist_file: $mentions lines naming $withdrawn, $banks depth banks of $bank_master"

# Databases: library views, instance masters and instance names
foreach {stage file} [list floorplan $floorplan_file final $final_file] {
  set db [odb::dbDatabase_create]
  if {[catch {odb::read_db $db $file} message]} {
    fail "$file cannot be read: $message"
    continue
  }
  set block [[$db getChip] getBlock]

  # Planted faults: the view beside the banks' own, or an instance of it
  if {$fault ne "" && [string match ${stage}_* $fault]} {
    set master [odb::dbMaster_create [[$db findMaster $bank_master] getLib] $withdrawn]
    if {$fault eq "final_instance"} {
      $master setFrozen
      odb::dbInst_create $block $master planted_$withdrawn
    }
  }

  set views 0
  foreach lib [$db getLibs] {
    if {[string match -nocase *$withdrawn* [$lib getName]]} {
      fail "$file holds the library [$lib getName]"
      incr views
    }
    foreach master [$lib getMasters] {
      if {[string match -nocase *$withdrawn* [$master getName]]} {
        fail "$file holds the view [$master getName] in library [$lib getName]"
        incr views
      }
    }
  }
  set cells 0
  set banks 0
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[string match -nocase *$withdrawn* $master_name] || [string match -nocase *$withdrawn* [$inst getName]]} {
      if {[incr cells] <= 3} { fail "$file has the instance [$inst getName] of $master_name" }
    }
    if {$master_name eq $bank_master && [string match u_depth_store.g_bank*.u_macro [$inst getName]]} { incr banks }
  }
  if {$cells > 3} { fail "$file has [expr {$cells - 3}] more instances naming $withdrawn" }
  if {$banks != 16} { fail "$file has $banks depth banks of $bank_master, not 16" }
  puts "check_withdrawn: $stage database $file: $views views and $cells instances naming $withdrawn, $banks depth banks of $bank_master"
  odb::dbDatabase_destroy $db
}

if {$failures} { exit 1 }
puts "check_withdrawn: netlist and databases passed"
