# Clock wires are estimated on M5, where the tree's long wires run, instead of
# the platform's average clock layer (51 ohm/um against 19).
set_wire_rc -clock -layer M5

# The tree builder would put the 22 SRAMs on a tree of their own, clocked well
# before the registers. Their clock pins are taken off the clock net here and
# hung on the register tree once it is built.
set ::macro_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$iterm isInputSignal]} continue
        if {[[$iterm getMTerm] getName] ni {clk wclk rclk}} continue
        lappend ::macro_clock_pins [list $iterm [$net getName]]
        $iterm disconnect
    }
}
puts "cts_prepare: [llength $::macro_clock_pins] macro clock pins taken off the clock net"
