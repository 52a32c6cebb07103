# ----------------------------------------------------------------------------
# image.tcl  fcu_top floorplan and placement picture
# ----------------------------------------------------------------------------

source flow/fcu_top/settings.tcl

read_db $build/$::env(IMAGE_DB)

# Partitions, SRAMs and the spine's cells by unit, without the supply mesh
gui::clear_highlights -1
gui::fit
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Misc/Scale bar" visible true
gui::set_display_controls "Misc/Instances/Names" visible true
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Shape Types/Pins" visible true

set highlight 0
foreach units $image_units {
    foreach pattern $units {
        select -name $pattern -type Inst -highlight $highlight
    }
    incr highlight
}
# The offscreen view has no size of its own, so the area is given.
set die [[ord::get_db_block] getDieArea]
save_image -area [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]] \
    -resolution 0.2 $::env(IMAGE_FILE)
