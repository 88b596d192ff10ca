# Picture of the routed layout (IMAGE_STAGE, by default 6_final), without the
# supply nets' shapes

set stage [expr {[info exists ::env(IMAGE_STAGE)] ? $::env(IMAGE_STAGE) : "6_final"}]
read_db $::env(RESULTS_DIR)/$stage.odb
set ::layout_image [file normalize $::env(FLOW_REPORTS)/$::env(DESIGN_NAME)_${stage}.png]

# save_image writes nothing from a batch session, so it runs in the GUI.
gui::show {
    gui::fit
    foreach layer {M8 M9 V8} {
        gui::set_display_controls "Layers/$layer" visible false
    }
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
    save_image -resolution 0.1 $::layout_image
} false

if {![file exists $::layout_image]} {
    error "image_final: $::layout_image was not written"
}
