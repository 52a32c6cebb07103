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
# M6 and M7 keep all of theirs: the bus is pinned on M6 at the partitions'
# sides, and the bus turn in the east column needs M7, whose straps the
# supply stage leaves out there. With 0.15 and 0.10 a probe with two extra
# iterations overflowed by 6,937, with 0 and 0 by 2,438.
foreach {layer adjustment} {M2 0.25 M3 0.25 M4 0.15 M5 0.25 M6 0.0 M7 0.0} {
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

# The extra iterations are limited to 5. Twenty-five of them brought the
# overflow from 1,106 to 944 but sent nets round the spine on long detours:
# one register path read -1,518 ps on that estimate against -161 ps after 5
# (the same path +16.5 ps after 2). The overflow left is on M6 in the
# channels, where the straight bus meets the cell grid, and on M7 beside
# the partitions in the east column, where the layer assignment stacks the
# bus on M7 while M5 in the same cells has room. The detailed router takes
# it from there. The route is kept when it overflows, so that the
# congestion map and the per-layer table in the log show where.
global_route -congestion_iterations 5 \
    -congestion_report_file $build/reports/5_1_grt_congestion.rpt \
    -allow_congestion -verbose

# ============================================================================
# Repair on the routed estimate
# ============================================================================

# The routed estimate is only reported here. Both repairs on it stalled:
# the setup repair did not finish its first iteration over 1,283 endpoints
# in 10 minutes (each move routes its nets again in a congested global
# route), and in run fcu_top_route the hold repair ran 40 minutes without
# an end. Setup and hold stand as they left the hold stages, and the routed
# sign-off records what the route made of them.
kit_dont_use
estimate_parasitics -global_routing
report_stage $build/reports/5_1_grt_before_repair.rpt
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
