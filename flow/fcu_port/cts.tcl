# ----------------------------------------------------------------------------
# cts.tcl  fcu_port clock trees, setup and hold repair
# ----------------------------------------------------------------------------

source flow/common/kit.tcl
source flow/common/checks.tcl
source flow/common/regions.tcl
source flow/fcu_port/legalize.tcl
source flow/fcu_port/settings.tcl
source flow/fcu_port/backend.tcl

read_kit {slow fast}
read_db $build/3_3_scan.odb
read_sdc_strict $func_sdc
unset_case_analysis [get_ports scan_en]
kit_parasitics
kit_dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

# ============================================================================
# Clock trees
# ============================================================================

# The platform estimates clock wires at 51 ohm/um. The trees run on M4 to M6,
# so they are estimated at M5's resistance.
set_wire_rc -clock -layer $clock_estimate_layer

# The two cell stage gates are seen as macros and their branches come out
# about 100 ps later than the plain registers. Balancing the levels across
# the gates brings every core register to within about 20 ps.
clock_tree_synthesis \
    -root_buf $clock_root_buffer \
    -buf_list $clock_buffers \
    -sink_clustering_enable \
    -balance_levels \
    -repair_clock_nets

legalize 4_1_cts

# ============================================================================
# Constraints against the tree
# ============================================================================

# The port budgets count from the mean register arrival, which the SDC takes
# from the built tree once this flag is set.
set ::clock_tree_built 1
read_sdc_strict $func_sdc
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement

report_clock_latency -include_internal_latency -scenes slow -digits 1
report_clock_skew -setup -digits 1

# ============================================================================
# Setup and hold repair
# ============================================================================

repair_design
legalize 4_1_cts

estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -setup_margin $setup_margin
legalize 4_1_cts

# Hold is repaired at both corners at once. The margin covers the drop from
# estimates to extracted wires and the top's flat timing. Lane data counts
# from the lane clock at the pin, so each lane input register needs about
# 150 ps of delay ahead of it at the slow corner.
estimate_parasitics -placement
repair_timing -hold -hold_margin $hold_margin -allow_setup_violations
legalize 4_1_cts
optimize_mirroring

check_placement -verbose
global_connect
stage_verdict cts
write_db $build/4_1_cts.odb
