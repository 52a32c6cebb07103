# ----------------------------------------------------------------------------
# image.tcl  fcu_port pictures of bands, congestion and routing
# ----------------------------------------------------------------------------

source flow/fcu_port/settings.tcl
source flow/fcu_port/backend.tcl

read_db $build/$::env(IMAGE_DB)
set view [expr {[info exists ::env(IMAGE_VIEW)] ? $::env(IMAGE_VIEW) : "bands"}]

# The congestion map needs the router's grid in a session that starts with
# the GUI, so the global route is run again there with the flow's settings.
if {$view eq "congestion"} {
    set_routing_layers -signal $signal_layers -clock $clock_layers
    foreach {layer adjustment} $route_adjustments {
        set_global_routing_layer_adjustment $layer $adjustment
    }
    global_route -congestion_iterations 30
}

# Without -gui, the GUI runs this once it is up, and then closes.
proc draw {view} {
    global lane_units stage_1_units spine_units stage_2_units
    gui::fit
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Layers/*" visible true
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Misc/Scale bar" visible true
    gui::set_display_controls "Shape Types/*" visible true
    switch $view {
        bands {
            gui::set_display_controls "Misc/Regions" visible true
            set highlight 0
            foreach units [list $lane_units $stage_1_units $spine_units $stage_2_units] {
                foreach pattern [lsearch -all -inline -not $units top] {
                    select -name $pattern/* -type Inst -highlight $highlight
                }
                incr highlight
            }
        }
        congestion {
            gui::set_display_controls "Nets/*" visible false
            gui::set_display_controls "Heat Maps/Routing Congestion" visible true
            gui::set_heatmap Routing ShowLegend 1
        }
        routing {
            gui::set_display_controls "Nets/*" visible true
            gui::set_display_controls "Nets/Power" visible false
            gui::set_display_controls "Nets/Ground" visible false
        }
    }
    set die [[ord::get_db_block] getDieArea]
    save_image -area [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]] \
        -resolution 0.15 $::env(IMAGE_FILE)
}

if {[gui::enabled]} {
    draw $view
} else {
    gui::show "draw $view" false
}
