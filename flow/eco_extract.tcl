# Extraction for the ECOs, in a session of its own
# ECO_EXTRACT_DB and ECO_EXTRACT_SPEF name the database and the SPEF; by
# default the filled database of the final stage (flow/eco_vt.tcl).

set db [expr {[info exists ::env(ECO_EXTRACT_DB)] ? $::env(ECO_EXTRACT_DB) : "$::env(RESULTS_DIR)/6_1_fill.odb"}]
set spef [expr {[info exists ::env(ECO_EXTRACT_SPEF)] ? $::env(ECO_EXTRACT_SPEF) : "$::env(RESULTS_DIR)/6_eco.spef"}]
read_db $db
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
