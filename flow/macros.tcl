# Macro placement after the floorplan table: depth banks in two rows at the east
# end, link SRAMs at the north-west, ingest buffer and last-publish SRAM on the
# west edge

# The flow sources this file inside a procedure.
global core_x0 core_y0 site_width row_height

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x0 [ord::dbu_to_microns [$core xMin]]
set core_y0 [ord::dbu_to_microns [$core yMin]]
set core_x1 [ord::dbu_to_microns [$core xMax]]
set core_y1 [ord::dbu_to_microns [$core yMax]]
set site_width 0.054
set row_height 0.270
set halo 2.0
set row_halo $::env(MACRO_ROWS_HALO_X)
set pin_channel 10.0

# Macros by role
set depth {}
set links {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    # Bus brackets in instance names are escaped in the database
    set name [string map {\\ ""} [$inst getName]]
    if {[regexp {^u_depth_store\..*\[(\d+)\]} $name -> bank]} {
        dict set depth $bank $inst
    } elseif {[regexp {^g_wheel\[(\d+)\]\..*u_links} $name -> class]} {
        dict set links $class $inst
    } elseif {[string match u_conflation.*u_last_publish* $name]} {
        set last_publish $inst
    } elseif {[string match u_ingest_buffer.* $name]} {
        set ingest_buffer $inst
    } else {
        error "macros: no place planned for $name"
    }
}
if {[dict size $depth] != 16 || [dict size $links] != 4 ||
    ![info exists last_publish] || ![info exists ingest_buffer]} {
    error "macros: expected 16 depth banks, 4 link SRAMs, the last-publish SRAM and the ingest buffer"
}

# Positions are counted in whole sites from the west core edge and in whole
# rows from the south one, so every macro lands on the placement grid.
proc sites {length} {
    global site_width
    expr {int(ceil($length / $site_width - 1e-6))}
}
proc rows {length} {
    global row_height
    expr {int(ceil($length / $row_height - 1e-6))}
}
proc site_x {site} {
    global core_x0 site_width
    expr {$core_x0 + $site * $site_width}
}
proc row_y {row} {
    global core_y0 row_height
    expr {$core_y0 + $row * $row_height}
}
# The macros' M4 pins are 24 nm tall and sit 60 nm (SRAMs) or 108 nm (register
# file) above the macro's origin, both 0 modulo the 48 nm M4 pitch. The M4
# tracks lie at 12 nm + k x 48 nm from the die's origin, so a macro's pins are
# on tracks only when its origin is a multiple of 48 nm. With the core 1.08 um
# up, that is every eighth row, counted from row 4. A macro off that grid
# leaves its pins 30 to 36 nm off the tracks and the detailed router can't
# reach them.
proc aligned_row {row {direction down}} {
    set offset [expr {($row - 4) % 8}]
    if {$offset == 0} {
        return $row
    }
    if {$direction eq "down"} {
        return [expr {$row - $offset}]
    }
    expr {$row + 8 - $offset}
}
proc width {inst} { ord::dbu_to_microns [[$inst getMaster] getWidth] }
proc height {inst} { ord::dbu_to_microns [[$inst getMaster] getHeight] }

# A row of facing pairs: the left macro mirrored (pins east), the right one
# upright (pins west), a pin channel between them and the backs of neighbouring
# pairs abutted. The channel is left to the pin wiring: the row halo of half a
# channel removes its rows.
proc pairs_length {insts channel} {
    set length 0
    foreach inst $insts {
        incr length [sites [width $inst]]
    }
    expr {$length + [llength $insts] / 2 * $channel}
}

proc place_pairs {insts site row channel} {
    set y [row_y $row]
    foreach {left right} $insts {
        place_macro -macro_name [$left getName] -location [list [site_x $site] $y] -orientation MY -exact
        incr site [expr {[sites [width $left]] + $channel}]
        place_macro -macro_name [$right getName] -location [list [site_x $site] $y] -orientation R0 -exact
        incr site [sites [width $right]]
    }
    return $site
}

set core_sites [expr {int(round(($core_x1 - $core_x0) / $site_width))}]
set core_rows [expr {int(round(($core_y1 - $core_y0) / $row_height))}]

# Depth banks: bid side (0-7) south, ask side (8-15) north, flush to the east edge
set bid {}
set ask {}
for {set bank 0} {$bank < 8} {incr bank} {
    lappend bid [dict get $depth $bank]
    lappend ask [dict get $depth [expr {$bank + 8}]]
}
set bank_rows [rows [height [lindex $bid 0]]]
set depth_channel [sites $pin_channel]
set depth_site [expr {$core_sites - [pairs_length $bid $depth_channel]}]
set south_row [aligned_row 0 up]
set north_row [aligned_row [expr {$core_rows - $bank_rows}]]
place_pairs $bid $depth_site $south_row $depth_channel
place_pairs $ask $depth_site $north_row $depth_channel

# Link SRAMs: two facing pairs at the west end of the north row. Their channel
# is the room left before the depth banks, at most a full pin channel.
set link_order {}
foreach class [lsort -integer [dict keys $links]] {
    lappend link_order [dict get $links $class]
}
set link_room [expr {$depth_site - [pairs_length $link_order 0] - [sites [expr {2 * $halo}]]}]
set link_channel [expr {min($depth_channel, $link_room / 2)}]
if {$link_channel < [sites 4.0]} {
    error [format "macros: the north row leaves %.2f um for the link SRAM channels" \
        [expr {$link_channel * $site_width}]]
}
set link_row [aligned_row [expr {$core_rows - [rows [height [lindex $link_order 0]]]}]]
set links_end [place_pairs $link_order 0 $link_row $link_channel]

# Rows shorter than 14 um between the link SRAMs and the depth banks would
# get no taps, so nothing is placed in such a gap.
set gap [expr {([site_x $depth_site] - [site_x $links_end]) - 2 * $row_halo}]
if {$gap > 0 && $gap < 14.0} {
    odb::dbBlockage_create $block \
        [ord::microns_to_dbu [site_x $links_end]] [ord::microns_to_dbu [row_y $north_row]] \
        [ord::microns_to_dbu [site_x $depth_site]] [ord::microns_to_dbu $core_y1]
}

# Ingest buffer below the last-publish SRAM, both flush west with pins east,
# centred in the band between the depth rows
set band_rows [expr {$north_row - $south_row - $bank_rows}]
set stack_rows [expr {[rows [height $ingest_buffer]] + [rows [expr {2 * $halo}]] + [rows [height $last_publish]]}]
set ingest_row [aligned_row [expr {$south_row + $bank_rows + ($band_rows - $stack_rows) / 2}]]
set last_publish_row [aligned_row [expr {$ingest_row + [rows [height $ingest_buffer]] + [rows [expr {2 * $halo}]]}] up]
place_macro -macro_name [$ingest_buffer getName] -location [list $core_x0 [row_y $ingest_row]] -orientation MY -exact
place_macro -macro_name [$last_publish getName] -location [list $core_x0 [row_y $last_publish_row]] -orientation MY -exact

foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    puts [format "macros: %-44s %-3s %-6s %8.3f %8.3f %8.3f %8.3f" [$inst getName] [$inst getOrient] \
        [$inst getPlacementStatus] \
        [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
        [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}
