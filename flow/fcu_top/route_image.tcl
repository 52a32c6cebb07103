# ----------------------------------------------------------------------------
# route_image.tcl  fcu_top routed layout and a channel of the south row
# ----------------------------------------------------------------------------

source flow/fcu_top/settings.tcl

read_db $build/5_2_route.odb

# The whole die with every routing layer, then a window with the router's
# markers on: by default 16 by 12 um on the channel between u_port_5 and
# u_port_4, where the south row's M6 markers lay, with M6, V6 and M7 alone.
# IMAGE_AREA (x0 y0 x1 y1 in um) and IMAGE_LAYERS choose another window.
proc draw_layers {layers} {
    gui::clear_highlights -1
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Layers/*" visible false
    foreach layer $layers {
        gui::set_display_controls "Layers/$layer" visible true
    }
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Nets/*" visible true
    gui::set_display_controls "Shape Types/*" visible true
    gui::set_display_controls "Misc/Scale bar" visible true
}

set die [[ord::get_db_block] getDieArea]
draw_layers {M1 M2 M3 M4 M5 M6 M7 V1 V2 V3 V4 V5 V6}
save_image -area [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]] \
    -resolution 0.2 $::env(IMAGE_FILE)

set zoom_area   {270 46 286 58}
set zoom_layers {M6 V6 M7}
if {[info exists ::env(IMAGE_AREA)]} {
    set zoom_area $::env(IMAGE_AREA)
}
if {[info exists ::env(IMAGE_LAYERS)]} {
    set zoom_layers $::env(IMAGE_LAYERS)
}
draw_layers $zoom_layers
gui::select_marker_category DRC
save_image -area $zoom_area -resolution 0.01 $::env(IMAGE_ZOOM)
