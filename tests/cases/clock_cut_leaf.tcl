# ----------------------------------------------------------------------------
# clock_cut_leaf.tcl  one lane clock leaf buffer cut off
# ----------------------------------------------------------------------------

# Sourced into the flat session through FLAT_EDIT. The leaf buffer in front
# of one register of rx_lane_clk_13 (u_port_3 lane 1) loses its timing arc,
# so no clock reaches the registers behind it. clock_report.tcl must exit 1
# on those register clock pins.
set pin [lindex [all_registers -clock [get_clocks rx_lane_clk_13] -edge_triggered -clock_pins] 0]
set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
if {$pin eq "" || [llength $driver] != 1} {
    stop "clock_cut_leaf: no register of rx_lane_clk_13"
}
set_disable_timing [get_cells -of_objects $driver]
