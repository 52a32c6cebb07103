# ----------------------------------------------------------------------------
# hold_late_capture.tcl  worst hold endpoint clocked 300 ps late
# ----------------------------------------------------------------------------

# Sourced into the flat session through FLAT_EDIT. The clock wire into the
# register at the end of the worst hold path is set to 300 ps, far beyond
# any hold margin, so flat_timing.tcl must exit 1 on a hold miss.
set path [lindex [find_timing_paths -path_delay min -group_path_count 1] 0]
set endpoint [get_property $path endpoint]
set clock_pin {}
foreach pin [get_pins -of_objects [get_cells -of_objects $endpoint]] {
    if {[get_property $pin lib_pin_name] in {CLK clk}} {
        lappend clock_pin $pin
    }
}
set driver [get_pins -of_objects [get_nets -of_objects $clock_pin] -filter "direction == output"]
if {[llength $clock_pin] != 1 || [llength $driver] != 1} {
    stop "hold_late_capture: no single clock pin at [get_full_name $endpoint]"
}
set_assigned_delay -net -from $driver -to $clock_pin 300
