# Clock tree trial: the tree step of the flow on the placed database, with its
# own preparation (flow/cts_prepare.tcl) and the macro and port-register
# hook-up of flow/cts.tcl, but without timing repair, so that tree settings
# can be compared in a few minutes (make cts-trial). The database goes to
# TRIAL_OUT; make cts-trial then measures it with flow/clocks.tcl.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
source flow/cts_prepare.tcl
set_dont_use $::env(DONT_USE_CELLS)

set args $::env(CTS_ARGS)
if {[info exists ::env(TRIAL_CTS_ARGS)] && $::env(TRIAL_CTS_ARGS) ne ""} {
    set args $::env(TRIAL_CTS_ARGS)
}
puts "cts_trial: clock_tree_synthesis $args"
clock_tree_synthesis {*}$args
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# flow/cts.tcl up to its repair section
set file [open flow/cts.tcl]
set text [read $file]
close $file
set end [string first "# Repair at both corners" $text]
if {$end < 0} {
    error "cts_trial: flow/cts.tcl has no repair section to stop at"
}
eval [string range $text 0 [expr {$end - 1}]]

file mkdir $::env(TRIAL_OUT)
write_db $::env(TRIAL_OUT)/4_cts.odb
