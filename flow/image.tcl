# Layout picture of the placed design, without the supply straps

read_db $::env(RESULTS_DIR)/3_place.odb
set ::image [file normalize $::env(FLOW_REPORTS)/$::env(DESIGN_NAME)_3_place.png]

# save_image writes nothing from a batch session, so it runs in the GUI.
gui::show {
    gui::fit
    foreach layer {M8 M9 V2 V3 V4 V5 V6 V7 V8} {
        gui::set_display_controls "Layers/$layer" visible false
    }
    save_image -resolution 0.1 $::image
} false

if {![file exists $::image]} {
    error "image: $::image was not written"
}
