# ----------------------------------------------------------------------------
# repair.tcl  fcu_top setup and hold repair after the tree
# ----------------------------------------------------------------------------

source flow/fcu_top/views.tcl
source flow/fcu_top/clocks.tcl
source flow/fcu_top/report.tcl

read_top_views
read_db $build/4_1_cts.odb

# Port budgets count from the registers' mean arrival once the tree exists.
set ::clock_tree_built 1
read_flow_sdc
tree_parasitics
kit_dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement
report_stage $build/reports/4_2_before_repair.rpt

# ============================================================================
# Electrical repair
# ============================================================================

repair_design
detailed_placement
estimate_parasitics -placement

# ============================================================================
# Setup and hold repair
# ============================================================================

# Buffer removal is left out: repair_timing stopped with signal 11 in
# Resizer::estimateSlewsAfterBufferRemoval on this design.
set setup_margin 10
repair_timing -setup -setup_margin $setup_margin -skip_last_gasp -skip_buffer_removal

# Hold to and from the register port's clocks is left out of this repair
# and repaired with one corner loaded (hold.tcl). With both corners in one session the
# divided clock carries the slow corner's latency up to its divider into
# the fast corner. A repair that included them inserted 4,780 buffers and
# still left 388 ps of hold miss at cfg_irq.
set_false_path -hold -to   [get_clocks {cfg_clk cfg_clk_out}]
set_false_path -hold -from [get_clocks {cfg_clk cfg_clk_out}]

set hold_margin 10
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 30

# About a hundred of the 2,400 hold buffers found no free site within the
# legalizer's default reach of 500 sites and 100 rows.
detailed_placement -max_displacement {2000 400}
optimize_mirroring

# ============================================================================
# Checks
# ============================================================================

if {[catch {check_placement -verbose} message]} {
    stage_fail "placement: $message"
}
estimate_parasitics -placement
report_stage $build/reports/4_2_repair.rpt
report_tree_latencies $build/reports/4_2_repair_clocks.rpt
global_connect
check_supplies $supply_nets
stage_verdict repair
write_db $build/4_2_repair.odb
