# ----------------------------------------------------------------------------
# grt.tcl  fcu_top global route and congestion map
# ----------------------------------------------------------------------------

source flow/fcu_top/views.tcl
source flow/fcu_top/clocks.tcl
source flow/fcu_top/report.tcl

read_top_views
read_db $build/4_5_hold_shift.odb
set ::clock_tree_built 1
read_flow_sdc
tree_parasitics
set_routing_layers -signal $signal_layers -clock $clock_layers

# ============================================================================
# Global route
# ============================================================================

# The cell bus runs straight on M4 and M6 through the channels and in the
# spine, so those two keep more of their tracks than the platform's 0.25.
# M7 loses a third of its tracks to the supply straps already.
foreach {layer adjustment} {M2 0.25 M3 0.25 M4 0.15 M5 0.25 M6 0.15 M7 0.10} {
    set_global_routing_layer_adjustment $layer $adjustment
}

# The router counts M3 in the east column as room for the 320 upright nets
# of the bus turn, then puts them on M5 and M7 next to their M4 and M6 pins
# and overflows there, within 9 um of the partitions' edge (M7 overflow
# 28,817 with the column at 24 um). With M3 blocked in the column, which
# holds only tap cells, the route spreads across its width.
set block [ord::get_db_block]
set die   [$block getDieArea]
set east  0
foreach inst [macro_instances $port_master] {
    set east [expr {max($east, [[$inst getBBox] xMax])}]
}
odb::dbObstruction_create $block [[ord::get_db_tech] findLayer M3] $east [$die yMin] [$die xMax] [$die yMax]

# Each extra iteration takes 25 to 50 s here, so they are limited to 25.
# The route is kept when it overflows, so that the congestion map and the
# per-layer table in the log show where. Detailed routing refuses it then.
global_route -congestion_iterations 25 \
    -congestion_report_file $build/reports/5_1_grt_congestion.rpt \
    -allow_congestion -verbose

# ============================================================================
# Repair on the routed estimate
# ============================================================================

# Setup first, then hold at both corners with the register port's clocks
# left out, as in the repair stage, for the rest of the stage. Moved and
# new cells are routed again incrementally. Slew was repaired on placement
# estimates: repair_design on the routed estimate had not finished its
# first pass over 42,378 nets after 15 minutes.
kit_dont_use
estimate_parasitics -global_routing
report_stage $build/reports/5_1_grt_before_repair.rpt
global_route -start_incremental
repair_timing -setup -setup_margin 10 -skip_last_gasp
set_false_path -hold -to   [get_clocks {cfg_clk cfg_clk_out}]
set_false_path -hold -from [get_clocks {cfg_clk cfg_clk_out}]
repair_timing -hold -hold_margin 5 -max_buffer_percent 10
detailed_placement -max_displacement {2000 400}
global_route -end_incremental -congestion_report_file $build/reports/5_1_grt_congestion_repair.rpt
if {[catch {check_placement -verbose} message]} {
    stage_fail "placement: $message"
}
global_connect

# ============================================================================
# Timing on the routed estimate
# ============================================================================

estimate_parasitics -global_routing
report_stage $build/reports/5_1_grt.rpt
report_tree_latencies $build/reports/5_1_grt_clocks.rpt
stage_verdict grt
write_db $build/5_1_grt.odb

# ============================================================================
# Congestion map
# ============================================================================

if {[gui::enabled]} {
    gui::clear_highlights -1
    gui::clear_selections
    gui::fit
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Layers/*" visible true
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Misc/Scale bar" visible true
    gui::set_display_controls "Heat Maps/Routing Congestion" visible true
    gui::set_heatmap Routing ShowLegend 1
    set die [[ord::get_db_block] getDieArea]
    save_image -area [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]] \
        -resolution 0.2 $::env(IMAGE_FILE)
}
