# ----------------------------------------------------------------------------
# clock_late_leaf.tcl  one lane clock leaf made 120 ps late
# ----------------------------------------------------------------------------

# Sourced into the flat session through FLAT_EDIT. The clock wire into one
# register of rx_lane_clk_13 (u_port_3 lane 1) is set to 120 ps, which
# takes that clock past its 80 ps skew target. clock_report.tcl must exit 1
# with rx_lane_clk_13 failing.
set pin [lindex [all_registers -clock [get_clocks rx_lane_clk_13] -edge_triggered -clock_pins] 0]
set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
if {$pin eq "" || [llength $driver] != 1} {
    stop "clock_late_leaf: no register of rx_lane_clk_13"
}
set_assigned_delay -net -from $driver -to $pin 120
