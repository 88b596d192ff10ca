# Pin, supply and macro tables of doc/integration.rst, read off a final database
#
#   openroad -no_init -exit scripts/integration_tables.tcl
#   (INTEGRATION_BUILD names the build folder, by default build; INTEGRATION_DOC
#   the document whose generated sections are replaced)

proc setting {name default} {
    expr {[info exists ::env($name)] ? $::env($name) : $default}
}
set build [setting INTEGRATION_BUILD build]
set db_file [setting INTEGRATION_DB $build/flow/results/asap7/mdp_slice/base/6_final.odb]
set doc_file [setting INTEGRATION_DOC doc/integration.rst]

proc fail {message} {
    puts "integration_tables: FAIL $message"
    exit 1
}

foreach file [list $db_file $doc_file] {
    if {![file exists $file]} { fail "$file is missing" }
}
read_db $db_file
set block [ord::get_db_block]
set die [$block getDieArea]

proc um {dbu} { ord::dbu_to_microns $dbu }
proc number {value} { format %.3f $value }

# An RST list-table: widths, header and rows are lists
proc list_table {widths header rows} {
    set lines [list ".. list-table::" "   :header-rows: 1" "   :widths: [join $widths { }]" ""]
    foreach row [concat [list $header] $rows] {
        set first 1
        foreach cell $row {
            set prefix [expr {$first ? "   * - " : "     - "}]
            lappend lines [string trimright "$prefix$cell"]
            set first 0
        }
    }
    join $lines "\n"
}

# Signal pins
# A bus is one row per edge and layer, with the span of its pin centres
# along that edge.
proc edge_of {box} {
    global die
    if {[$box xMin] <= [$die xMin]} { return west }
    if {[$box xMax] >= [$die xMax]} { return east }
    if {[$box yMin] <= [$die yMin]} { return south }
    if {[$box yMax] >= [$die yMax]} { return north }
    return inside
}

set groups [dict create]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    regsub {\[\d+\]$} $name {} base
    set direction [string map {INPUT in OUTPUT out INOUT inout} [$bterm getIoType]]
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            set edge [edge_of $box]
            set layer [[$box getTechLayer] getName]
            if {$edge in {west east}} {
                set position [um [expr {([$box yMin] + [$box yMax]) / 2}]]
            } else {
                set position [um [expr {([$box xMin] + [$box xMax]) / 2}]]
            }
            dict lappend groups [list $edge $base $direction $layer] $position
        }
    }
}
if {[dict size $groups] == 0} { fail "$db_file has no signal pins" }

set pin_rows {}
set pin_count 0
foreach edge {south west east north inside} {
    set ranked {}
    dict for {key positions} $groups {
        lassign $key group_edge base direction layer
        if {$group_edge ne $edge} continue
        set low [tcl::mathfunc::min {*}$positions]
        set high [tcl::mathfunc::max {*}$positions]
        set span [format %.2f $low]
        if {$high > $low} { append span " to [format %.2f $high]" }
        lappend ranked [list $low [list $edge "``$base``" $direction $layer $span [llength $positions]]]
        incr pin_count [llength $positions]
    }
    foreach entry [lsort -real -index 0 $ranked] { lappend pin_rows [lindex $entry 1] }
}
set pin_table [list_table {10 30 8 8 26 8} {Edge Port Dir Layer {Along the edge (um)} Pins} $pin_rows]

# Supply pins
# The grid's straps are the supply pins: M9 over the full height, M8 ending
# at the west and east edges.
set supply_rows {}
foreach net_name {VDD VSS} {
    set bterm [$block findBTerm $net_name]
    if {$bterm eq "NULL"} { fail "$db_file has no $net_name pin" }
    set vertical {}
    set horizontal {}
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            set layer [[$box getTechLayer] getName]
            if {[$box getDY] > [$box getDX] && [$box getDY] >= [$die dy]} {
                lappend vertical [list $layer [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [$box getDX]]]
            } elseif {[$box getDY] > [$box getDX] && [$box xMin] <= [$die xMin]} {
                lappend horizontal [list $layer [um [expr {([$box yMin] + [$box yMax]) / 2}]] [um [$box getDY]]]
            }
        }
    }
    foreach {straps direction axis} [list $vertical "vertical, full height" x $horizontal "horizontal, full width" y] {
        if {[llength $straps] == 0} continue
        set layer [lindex $straps 0 0]
        set width [lindex $straps 0 2]
        set centres [lsort -real -unique [lmap strap $straps { lindex $strap 1 }]]
        set pitch [expr {([lindex $centres end] - [lindex $centres 0]) / max(1, [llength $centres] - 1)}]
        lappend supply_rows [list "``$net_name``" $layer $direction [llength $centres] [number $width] \
            [number $pitch] "$axis [number [lindex $centres 0]] to [number [lindex $centres end]]"]
    }
}
if {[llength $supply_rows] == 0} { fail "$db_file has no supply straps as pins" }
set supply_table [list_table {8 8 20 8 10 10 28} {Net Layer Straps Count {Width (um)} {Pitch (um)} {Centres (um)}} $supply_rows]

# Macros by master
set macro_rows {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    set box [$inst getBBox]
    set size "[number [um [$master getWidth]]] x [number [um [$master getHeight]]]"
    set name [string map {\\ ""} [$inst getName]]
    lappend macro_rows [list [$master getName] $size "``$name``" [$inst getOrient] \
        "[number [um [$box xMin]]], [number [um [$box yMin]]]"]
}
if {[llength $macro_rows] == 0} { fail "$db_file has no macros" }
set macro_rows [lsort -dictionary -index 2 $macro_rows]
set macro_rows [lsort -index 0 $macro_rows]
set macro_table [list_table {18 16 38 8 20} {Master {Size (um)} Instance Orientation {Lower left (um)}} $macro_rows]

# Replace each generated section of the document
set handle [open $doc_file]
set text [read $handle]
close $handle
foreach {section table} [list pins $pin_table supply $supply_table macros $macro_table] {
    set begin ".. generated $section: begin"
    set end ".. generated $section: end"
    set first [string first $begin $text]
    set last [string first $end $text]
    if {$first < 0 || $last < $first} { fail "$doc_file has no section marked '$begin' ... '$end'" }
    set text "[string range $text 0 [expr {$first + [string length $begin] - 1}]]\n\n$table\n\n[string range $text $last end]"
}
set handle [open $doc_file w]
puts -nonewline $handle $text
close $handle

puts "integration_tables: $pin_count signal pins, [llength $supply_rows] supply strap sets and [llength $macro_rows] macros from $db_file written to $doc_file"
