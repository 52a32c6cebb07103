# ----------------------------------------------------------------------------
# route.tcl  fcu_port detailed route
# ----------------------------------------------------------------------------

source flow/common/kit.tcl
source flow/common/checks.tcl
source flow/fcu_port/settings.tcl
source flow/fcu_port/backend.tcl

read_kit slow
read_db $build/5_1_grt.odb
file mkdir $build/reports

set_routing_layers -signal $signal_layers -clock $clock_layers
detailed_route \
    -output_drc $build/reports/5_2_route_drc.rpt \
    -droute_end_iter $route_iterations \
    -verbose 1

# ============================================================================
# Gates
# ============================================================================

set markers 0
set category [[ord::get_db_block] findMarkerCategory DRC]
if {$category ne "NULL"} {
    set markers [$category getMarkerCount]
}
puts "router markers: $markers"
if {$markers} {
    stage_fail "$markers routing markers remain"
}
check_antennas -report_file $build/reports/5_2_route_antenna.rpt

global_connect
if {[llength $stage_failures]} {
    write_db $build/5_2_route_failed.odb
}
stage_verdict route
write_db $build/5_2_route.odb
