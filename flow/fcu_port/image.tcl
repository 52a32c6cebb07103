# ----------------------------------------------------------------------------
# image.tcl  fcu_port placement picture, bands coloured
# ----------------------------------------------------------------------------

source flow/fcu_port/settings.tcl

read_db $build/$::env(IMAGE_DB)

# The GUI runs this once it is up, and then closes.
proc draw_bands {} {
    global lane_units stage_1_units spine_units stage_2_units
    gui::fit
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Layers/*" visible true
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Misc/Regions" visible true
    gui::set_display_controls "Misc/Scale bar" visible true
    gui::set_display_controls "Shape Types/*" visible true
    set highlight 0
    foreach units [list $lane_units $stage_1_units $spine_units $stage_2_units] {
        foreach pattern [lsearch -all -inline -not $units top] {
            select -name $pattern/* -type Inst -highlight $highlight
        }
        incr highlight
    }
    save_image -resolution 0.15 $::env(IMAGE_FILE)
}

gui::show draw_bands false
