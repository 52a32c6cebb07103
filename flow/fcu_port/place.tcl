# ----------------------------------------------------------------------------
# place.tcl  fcu_port repair and detailed placement
# ----------------------------------------------------------------------------

source flow/common/kit.tcl
source flow/common/checks.tcl
source flow/common/regions.tcl
source flow/fcu_port/settings.tcl

read_kit slow
read_db $build/3_1_gpl.odb
read_sdc_strict $func_sdc

# The scan enable is held low in mode func. It is freed here, so that its
# net gets a buffer tree, since repair skips a net held constant.
unset_case_analysis [get_ports scan_en]
kit_parasitics
kit_dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

# ============================================================================
# Electrical repair
# ============================================================================

# Each tie output gets its own tie cell beside its load.
set tie_vt [dict get $kit_vt_tags [lindex $kit_vts 0]]
repair_tie_fanout [get_lib_pins */TIELOx1_ASAP7_75t_$tie_vt/L]
repair_tie_fanout [get_lib_pins */TIEHIx1_ASAP7_75t_$tie_vt/H]

estimate_parasitics -placement
repair_design
join_regions
detailed_placement

# ============================================================================
# Setup repair
# ============================================================================

estimate_parasitics -placement
repair_timing -setup -skip_last_gasp
join_regions
detailed_placement
optimize_mirroring

check_placement -verbose
global_connect
stage_verdict place
write_db $build/3_2_place.odb
