# Congestion map of the global route: the global route is repeated on the
# stage's database (5_1_grt), with the flow's layers and adjustments but
# without the pin-access step, inside the GUI so that its heat map has the
# router's grid, and the heat map is saved over the cells.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt.odb 5_1_grt.sdc
set ::congestion_image [file normalize $::env(FLOW_REPORTS)/$::env(DESIGN_NAME)_5_1_grt_congestion.png]

# save_image writes nothing from a batch session, so it runs in the GUI.
gui::show {
    global_route {*}$::env(GLOBAL_ROUTE_ARGS)
    gui::fit
    gui::set_display_controls "Nets/*" visible false
    gui::set_display_controls "Instances/*" visible false
    gui::set_display_controls "Instances/Macro" visible true
    gui::set_display_controls "Heat Maps/Routing Congestion" visible true
    gui::set_heatmap Routing ShowLegend 1
    gui::set_heatmap Routing rebuild
    save_image -resolution 0.1 $::congestion_image
} false

if {![file exists $::congestion_image]} {
    error "image_congestion: $::congestion_image was not written"
}
