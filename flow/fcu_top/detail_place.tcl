# ----------------------------------------------------------------------------
# detail_place.tcl  fcu_top repair and detailed placement
# ----------------------------------------------------------------------------

source flow/fcu_top/views.tcl

read_top_views
read_db $build/3_1_global.odb
read_flow_sdc
kit_parasitics
kit_dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

# ============================================================================
# Electrical repair
# ============================================================================

detailed_placement
estimate_parasitics -placement
repair_design
detailed_placement

# ============================================================================
# Setup repair
# ============================================================================

estimate_parasitics -placement
repair_timing -setup -skip_last_gasp
detailed_placement
optimize_mirroring

# ============================================================================
# Checks
# ============================================================================

if {[catch {check_placement -verbose} message]} {
    stage_fail "placement: $message"
}
global_connect
check_supplies $supply_nets
check_macros
stage_verdict detail_place
write_db $build/3_2_detail.odb
