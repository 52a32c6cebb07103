# ----------------------------------------------------------------------------
# grt_hold.tcl  fcu_top hold repair on the routed estimate, one mode or corner
# ----------------------------------------------------------------------------

source flow/fcu_top/views.tcl
source flow/fcu_top/clocks.tcl
source flow/fcu_top/report.tcl
source flow/fcu_top/hold_derate.tcl

# HOLD_MODE names the SDC and FCU_CORNERS the corners, as in hold.tcl: the
# divided clock cfg_clk is timed with one corner loaded, and mode shift has
# a session of its own.
set mode   $::env(HOLD_MODE)
set input  $::env(HOLD_INPUT)
set output $::env(HOLD_OUTPUT)

read_top_views
read_db $build/$input
set ::clock_tree_built 1
if {$mode eq "shift"} {
    read_sdc_strict $shift_sdc
} else {
    read_flow_sdc
}
tree_parasitics
kit_dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

# The parasitics come from the stored route. New nets are estimated from
# placement during the repair and routed once at the end.
grt::set_allow_congestion 1
estimate_parasitics -global_routing
report_worst_slack -min -digits 1
report_checks -path_delay min -group_path_count 3 -format end -digits 1

# Slew misses that the hold buffers of the session before left on the
# route are repaired first, with the margins of grt.tcl.
set slew_margin 30
set cap_margin  20
repair_design -slew_margin $slew_margin -cap_margin $cap_margin

global_route -start_incremental
est::set_parasitics_src placement

# Setup violations are not allowed: the setup repair of grt.tcl is not run
# again, and the last session loads the slow corner alone.
set hold_margin 10
partition_hold_derate 1
sram_hold_margin 1
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 10
sram_hold_margin 0
partition_hold_derate 0
detailed_placement -max_displacement {2000 400}
global_route -end_incremental -allow_congestion \
    -congestion_report_file $build/reports/[file rootname $output]_congestion.rpt

if {[catch {check_placement -verbose} message]} {
    stage_fail "placement: $message"
}
estimate_parasitics -global_routing
report_worst_slack -min -digits 1
report_worst_slack -max -digits 1
report_checks -path_delay min -group_path_count 3 -format end -digits 1
puts "slew violations on the route: [sta::max_slew_violation_count]"
global_connect
stage_verdict grt_hold_$mode
write_db $build/$output
