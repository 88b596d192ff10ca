# Floorplan and scan targets of the specification, checked on the placed design
# Run from the project root: openroad -no_init -exit scripts/check_floorplan.tcl

proc setting {name default} {
  expr {[info exists ::env($name)] ? $::env($name) : $default}
}

set results [setting RESULTS_DIR build/flow/results/asap7/mdp_slice/base]
set placed_file [setting CHECK_DB $results/3_place.odb]
set synth_file [setting CHECK_SYNTH_DB $results/1_synth.odb]
set netlist_file [setting CHECK_NETLIST $results/1_synth.v]
set platform_dir [setting CHECK_PLATFORM [setting PLATFORM_DIR build/flow/platform/asap7]]
set config_file [setting CHECK_CONFIG flow/config.mk]
set fault [setting CHECK_FAULT ""]

set failures 0
proc fail {message} {
  incr ::failures
  puts "check_floorplan: FAIL $message"
}

proc um {dbu} { ord::dbu_to_microns $dbu }

foreach file [list $placed_file $synth_file $netlist_file $config_file] {
  if {![file exists $file]} {
    puts "check_floorplan: FAIL $file is missing"
    exit 1
  }
}
read_db $placed_file
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set die [$block getDieArea]
set core [$block getCoreArea]

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}

# Chain tracing
# A chain is followed from its scan_in port, from each flop's QN to the next
# SI through buffers and lockup latches, to its scan_out port.
proc clock_port {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    foreach input {CLK A} {
      set pin [[$iterm getInst] findITerm $input]
      if {$pin ne "NULL" && [$pin getNet] ne "NULL"} { return [clock_port [$pin getNet]] }
    }
  }
  return ""
}

proc source_flop {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} { return [source_flop [[$inst findITerm A] getNet]] }
    if {[regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} { return $inst }
  }
  return NULL
}

proc chain_loads {net} {
  set found {}
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} { lappend found [$bterm getName] }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[regexp {^(BUF|INV|HB)} $master]} {
      lappend found {*}[chain_loads [[$inst findITerm Y] getNet]]
    } elseif {[string match DLL* $master] && $pin eq "D"} {
      lappend found {*}[chain_loads [[$inst findITerm Q] getNet]]
    } elseif {[string match SDF* $master] && $pin eq "SI"} {
      lappend found $inst
    }
  }
  return $found
}

proc is_first_stage {flop} {
  set source [source_flop [[$flop findITerm D] getNet]]
  expr {$source ne "NULL" && [clock_port [[$source findITerm CLK] getNet]] ne [clock_port [[$flop findITerm CLK] getNet]]}
}

# The flops of chain k, or the reason it is broken
proc trace_chain {k} {
  set bterm [$::block findBTerm "scan_in\[$k\]"]
  set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
  set flops {}
  while {$net ne "NULL"} {
    set loads [chain_loads $net]
    if {[llength $loads] != 1} { return [list broken "[llength $loads] scan loads after [llength $flops] flops"] }
    set load [lindex $loads 0]
    if {$load eq "scan_out\[$k\]"} { return [list ok $flops] }
    if {[string match scan_* $load] || [llength $flops] > 100000} { return [list broken "it reaches $load"] }
    lappend flops $load
    set net [[$load findITerm QN] getNet]
  }
  return [list broken "a scan input is unconnected after [llength $flops] flops"]
}

# Planted faults
# CHECK_FAULT names one fault to plant in memory before the checks, so that
# each check can be seen to fail (tests/cases/floorplan_faults.txt).
switch -- $fault {
  "" {}
  utilization {}
  aspect {
    $core set_yhi [expr {[$core yMax] - ([$core yMax] - [$core yMin]) / 5}]
    $block setCoreArea $core
  }
  orientation {
    set inst [lindex $macros 0]
    set location [$inst getLocation]
    $inst setPlacementStatus PLACED
    $inst setOrient MX
    $inst setLocation {*}$location
  }
  region {
    set inst [lindex $macros 0]
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]
  }
  keepout {
    foreach inst [$block getInsts] {
      if {![[$inst getMaster] isBlock] && [$inst isPlaced]} { set cell $inst; break }
    }
    set box [[lindex $macros 0] getBBox]
    $cell setLocation [expr {[$box xMax] + 200}] [$box yMin]
  }
  pin_side {
    set bpin [lindex [[$block findBTerm ingest_valid] getBPins] 0]
    set box [lindex [$bpin getBoxes] 0]
    set layer [$box getTechLayer]
    set width [expr {[$box xMax] - [$box xMin]}]
    odb::dbBox_destroy $box
    odb::dbBox_create $bpin $layer [expr {[$die xMax] - $width}] [expr {[$die yMax] / 2}] [$die xMax] [expr {[$die yMax] / 2 + $width}]
  }
  grid {
    set swire [odb::dbSWire_create [$block findNet VDD] ROUTED]
    odb::dbSBox_create $swire [$tech findLayer M5] [$core xMin] [$core yMin] [expr {[$core xMin] + 100}] [$core yMax] STRIPE
  }
  grid_layer {
    set swire [odb::dbSWire_create [$block findNet VDD] ROUTED]
    odb::dbSBox_create $swire [$tech findLayer M6] [$core xMin] [$core yMin] [$core xMax] [expr {[$core yMin] + 100}] STRIPE
  }
  withdrawn_database {
    set lib [[lindex $macros 0] getMaster]
    odb::dbMaster_create [$lib getLib] fakeram_256x128
  }
  pin_grid {
    set inst [lindex $macros 0]
    set location [$inst getLocation]
    $inst setPlacementStatus PLACED
    $inst setLocation [lindex $location 0] [expr {[lindex $location 1] + [ord::microns_to_dbu 0.27]}]
  }
  chain_count { [$block findBTerm "scan_out\[15\]"] disconnect }
  chain_balance {
    set flops [lindex [trace_chain 0] 1]
    [[lindex $flops 300] findITerm SI] disconnect
    set port [$block findBTerm "scan_out\[0\]"]
    $port disconnect
    $port connect [[[lindex $flops 299] findITerm QN] getNet]
  }
  chain_end {
    set last [lindex [trace_chain 0] 1 end]
    foreach inst [$block getInsts] {
      if {[string match SDF* [[$inst getMaster] getName]] &&
          [clock_port [[$inst findITerm CLK] getNet]] ne [clock_port [[$last findITerm CLK] getNet]]} break
    }
    [$last findITerm D] disconnect
    [$last findITerm D] connect [[$inst findITerm QN] getNet]
  }
  default { error "check_floorplan: no planted fault named $fault" }
}

# Utilization and aspect ratio
set synth_db [odb::read_db [odb::dbDatabase_create] $synth_file]
set synth_block [[$synth_db getChip] getBlock]
if {$fault eq "utilization"} {
  set master [$synth_db findMaster [[[lindex $macros 0] getMaster] getName]]
  foreach copy {1 2 3} { odb::dbInst_create $synth_block $master planted_macro_$copy }
}
set area 0.0
foreach inst [$synth_block getInsts] {
  set master [$inst getMaster]
  set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set core_width [um [expr {[$core xMax] - [$core xMin]}]]
set core_height [um [expr {[$core yMax] - [$core yMin]}]]
set utilization [expr {100.0 * $area / ($core_width * $core_height)}]
# The outline is fixed at RTL freeze, so logic added since then raises the
# start utilization in the same core. A figure over the window that
# signoff/pending lists (row own:floorplan:utilization) is reported as open,
# and anything above the listed figure fails.
set pending_file [setting CHECK_PENDING signoff/pending]
set listed ""
if {[file exists $pending_file]} {
  set pending [open $pending_file]
  foreach line [split [read $pending] "\n"] {
    if {[regexp {^own:floorplan:utilization\s+([0-9]+\.[0-9]+)%} $line -> listed]} break
  }
  close $pending
}
set open_items {}
if {abs($utilization - 53.0) > 1.0} {
  if {$listed ne "" && $utilization > 53.0 && [format %.2f $utilization] <= $listed} {
    lappend open_items [format "utilization at floorplan %.2f%%, listed at %s%% in %s" $utilization $listed $pending_file]
    puts "check_floorplan: OPEN [lindex $open_items end]"
  } else {
    fail [format "utilization at floorplan is %.2f%%, not 53%% within 1 point" $utilization]
  }
}
set aspect [expr {$core_width / $core_height}]
if {abs($aspect - 1.3) > 0.013} {
  fail [format "core is %.2f x %.2f um, an aspect ratio of %.3f, not 1.3 within 1%%" $core_width $core_height $aspect]
}

# Macros
# Depth banks sit on the north (ask, 8 to 15) or south (bid, 0 to 7) core
# edge east of the link SRAMs, which sit at the west end of the north edge.
# The ingest buffer and last-publish SRAM sit on the west edge, mid-height.
set edge 3.0
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getOrient] ni {R0 MY}} { fail "macro $name is oriented [$inst getOrient], not R0 or MY" }
  set west [expr {[um [expr {[$box xMin] - [$core xMin]}]] <= $edge}]
  set south [expr {[um [expr {[$box yMin] - [$core yMin]}]] <= $edge}]
  set north [expr {[um [expr {[$core yMax] - [$box yMax]}]] <= $edge}]
  set x [expr {[um [expr {([$box xMin] + [$box xMax]) / 2 - [$core xMin]}]] / $core_width}]
  set y [expr {[um [expr {([$box yMin] + [$box yMax]) / 2 - [$core yMin]}]] / $core_height}]
  if {[regexp {^u_depth_store\..*\\?\[(\d+)\\?\]} $name -> bank]} {
    set ok [expr {($bank < 8 ? $south : $north) && $x >= 0.2}]
  } elseif {[regexp {^g_wheel\\?\[\d+\\?\]\..*u_links} $name]} {
    set ok [expr {$north && $x <= 0.25}]
  } elseif {[regexp {^(u_ingest_buffer|u_conflation\..*u_last_publish)} $name]} {
    set ok [expr {$west && $y >= 0.25 && $y <= 0.75}]
  } else {
    set ok 0
  }
  if {!$ok} { fail [format "macro %s at (%.1f, %.1f) um is off its region" $name [um [$box xMin]] [um [$box yMin]]] }
}

# Macro pins on the routing grid
# Every M4 signal pin of a macro must have its centre on an M4 track, or the detailed
# router can't reach it.
set m4 [$tech findLayer M4]
set m4_tracks {}
foreach y [[$block findTrackGrid $m4] getGridY] { dict set m4_tracks $y 1 }
if {[dict size $m4_tracks] == 0} { fail "the block has no M4 tracks" }
foreach inst $macros {
  set off 0
  set pins 0
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] ne $m4} continue
        incr pins
        # R0 and MY keep a pin's height above the macro's bottom edge; MX and
        # R180 mirror it.
        set bottom [[$inst getBBox] yMin]
        set height [[$inst getMaster] getHeight]
        set local [expr {([$box yMin] + [$box yMax]) / 2}]
        if {[$inst getOrient] in {MX R180}} { set local [expr {$height - $local}] }
        set centre [expr {$bottom + $local}]
        if {![dict exists $m4_tracks $centre]} { incr off }
      }
    }
  }
  if {$pins == 0} { fail "macro [$inst getName] has no M4 pins to check" }
  if {$off} { fail "macro [$inst getName] has $off of $pins M4 pins off the M4 tracks" }
}

# Keep-outs
# No cell may touch a macro or its 2 um halo, nor a hard placement blockage.
set halo [ord::microns_to_dbu 2.0]
set keepouts {}
foreach inst $macros {
  set box [$inst getBBox]
  lappend keepouts [list "the halo of [$inst getName]" [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} continue
  set box [$blockage getBBox]
  lappend keepouts [list "a placement blockage" [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
  set box [$inst getBBox]
  foreach keepout $keepouts {
    lassign $keepout what x0 y0 x1 y1
    if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
      if {[incr intruders] <= 5} { fail "cell [$inst getName] overlaps $what" }
    }
  }
}
if {$intruders > 5} { fail "[expr {$intruders - 5}] more cells overlap a halo or keep-out" }

# Pins
set corner_distance 10.0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set sides {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box xMin] == [$die xMin]} { lappend sides west }
      if {[$box xMax] == [$die xMax]} { lappend sides east }
      if {[$box yMin] == [$die yMin]} { lappend sides south }
      if {[$box yMax] == [$die yMax]} { lappend sides north }
      set from_corner [um [expr {[$box xMin] - [$die xMin] + [$box yMin] - [$die yMin]}]]
    }
  }
  switch -glob -- $name {
    ingest_* { set wanted west }
    egress_* { set wanted east }
    scan_* { set wanted north }
    core_clk { set wanted {south west} }
    default { set wanted south }
  }
  if {[llength $sides] == 0 || [lindex $sides 0] ni $wanted} {
    fail "pin $name is on the [expr {[llength $sides] ? [lindex $sides 0] : {no}}] edge, not $wanted"
  } elseif {$name eq "core_clk" && $from_corner > $corner_distance} {
    fail [format "pin core_clk is %.1f um from the southwest corner" $from_corner]
  }
}

# Routing layers and power grid
set config [read [open $config_file]]
if {![regexp -line {^\s*export\s+MAX_ROUTING_LAYER\s*[:?]?=\s*(\S+)} $config -> max_layer]} {
  set max_layer "unset"
}
if {$max_layer ne "M7"} { fail "MAX_ROUTING_LAYER is $max_layer in $config_file, not M7" }
set level [$block getMaxRoutingLayer]
if {$level > 0 && [[$tech findRoutingLayer $level] getName] ne "M7"} {
  fail "the database routes signals up to [[$tech findRoutingLayer $level] getName], not M7"
}

# Via stacks carry small min-area pads (DRCFILL) on the layers they cross.
# M5 carries the macros' stripes, which must lie on a macro.
set macro_boxes [lmap inst $macros {$inst getBBox}]
set grid_layers {}
set stray_m5 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia] || [$sbox getWireShapeType] eq "DRCFILL"} continue
      set layer [[$sbox getTechLayer] getName]
      lappend grid_layers $layer
      if {$layer ne "M5"} continue
      set inside 0
      foreach box $macro_boxes {
        if {[$sbox xMin] >= [$box xMin] && [$sbox xMax] <= [$box xMax] && [$sbox yMin] >= [$box yMin] && [$sbox yMax] <= [$box yMax]} {
          set inside 1
          break
        }
      }
      if {!$inside} { incr stray_m5 }
    }
  }
}
set grid_layers [lsort -unique $grid_layers]
if {$grid_layers ne {M1 M2 M5 M8 M9}} { fail "the power grid is on [join $grid_layers {, }], not M1, M2, M5 (on the macros), M8 and M9" }
if {$stray_m5} { fail "$stray_m5 M5 shapes of the power grid lie off the macros" }

# Withdrawn memory view
set withdrawn fakeram_256x128
if {[string first $withdrawn [read [open $netlist_file]]] >= 0} { fail "$netlist_file names $withdrawn" }
foreach lib [[ord::get_db] getLibs] {
  if {[$lib findMaster $withdrawn] ne "NULL"} { fail "$placed_file holds the view $withdrawn" }
}
if {![file isdirectory $platform_dir]} {
  fail "the platform copy $platform_dir is missing"
} elseif {[catch {exec find -L $platform_dir -name *$withdrawn*} found] || $found ne ""} {
  fail "the platform copy holds $withdrawn: [lindex $found 0]"
}

# Chains: 16, balanced within 5%, none ending on a synchronizer's first stage
set lengths {}
for {set k 0} {$k < 16} {incr k} {
  lassign [trace_chain $k] status flops
  if {$status ne "ok"} {
    fail "chain $k does not run from scan_in\[$k\] to scan_out\[$k\]: $flops"
  } else {
    lappend lengths [llength $flops]
    if {[is_first_stage [lindex $flops end]]} { fail "chain $k ends on the synchronizer first stage [[lindex $flops end] getName]" }
  }
}
if {[llength $lengths] != 16} {
  fail "[llength $lengths] of 16 scan chains are complete"
} elseif {[tcl::mathfunc::max {*}$lengths] > 1.05 * [tcl::mathfunc::min {*}$lengths]} {
  fail "scan chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops are not balanced within 5%"
}

if {$failures} {
  puts "check_floorplan: $failures failed"
  exit 1
}
puts [format "check_floorplan: passed (utilization %.2f%%, aspect %.3f, %d chains of %d to %d flops)" \
  $utilization $aspect [llength $lengths] [tcl::mathfunc::min {*}$lengths] [tcl::mathfunc::max {*}$lengths]]
if {[llength $open_items]} {
  puts "check_floorplan: [llength $open_items] open: [join $open_items {; }]"
}
