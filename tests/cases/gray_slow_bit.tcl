# ----------------------------------------------------------------------------
# gray_slow_bit.tcl  one Gray pointer bit made 300 ps late
# ----------------------------------------------------------------------------

# Sourced into the flat session through FLAT_EDIT. The wire into bit 3 of the
# read pointer's first synchronizer stage of u_port_5 lane 2 is set to
# 300 ps. That bus stays under 600 ps but spreads by more than 200 ps, so
# gray_report.tcl must exit 1 on it alone.
set capture [filter_names $captures {u_port_5/g_lane\[2\].u_buffer/g_rd_gray_sync\[3\].u_sync/meta_q*}]
set pin     [data_pins $capture]
set driver  [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
if {[llength $pin] != 1 || [llength $driver] != 1} {
    stop "gray_slow_bit: bit 3 of u_port_5 lane 2 not found"
}
set_assigned_delay -net -from $driver -to $pin 300
