# ----------------------------------------------------------------------------
# timing.tcl  fcu_port placed timing and stage gates
# ----------------------------------------------------------------------------

source flow/common/kit.tcl
source flow/common/checks.tcl
source flow/fcu_port/settings.tcl

set stage  [file rootname $::env(TIMING_DB)]
set mode   $::env(TIMING_MODE)
set report $build/reports/${stage}_$mode
file mkdir $build/reports

read_kit slow
read_db $build/$::env(TIMING_DB)
read_sdc_strict [expr {$mode eq "func" ? $func_sdc : $shift_sdc}]
kit_parasitics
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

# ============================================================================
# Slack by path group
# ============================================================================

set summary [open $report.summary w]
puts $summary [format "%-24s %10s %10s %10s" group wns_ps tns_ps failing]
# A path found here is freed by the next search, so each slack is read at once.
foreach group [sta::path_group_names] {
    set worst [find_timing_paths -path_group [list $group] -path_delay max -group_path_count 1]
    if {![llength $worst]} continue
    set worst_slack [get_property [lindex $worst 0] slack]
    set failing [find_timing_paths -path_group [list $group] -path_delay max -slack_max 0 \
                     -group_path_count 100000 -endpoint_path_count 1]
    set total 0.0
    foreach path $failing {
        set total [expr {$total + [get_property $path slack]}]
    }
    puts $summary [format "%-24s %10.1f %10.1f %10d" $group $worst_slack $total [llength $failing]]
}
close $summary
puts [read [open $report.summary]]

report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $report.setup
report_checks -path_delay min -group_path_count 5 -digits 1 > $report.hold
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report.electrical

# ============================================================================
# Size and threshold mix
# ============================================================================

set block [ord::get_db_block]
set counts {}
set cell_area 0.0
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match TAPCELL* [$master getName]]} continue
    incr cells
    set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    regexp {_ASAP7_75t_(\w+)$} [$master getName] -> tag
    dict incr counts $tag
}
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
puts [format "cells %d  area %.1f um2  utilization %.1f%%" $cells $cell_area [expr {100 * $cell_area / $core_area}]]
dict for {tag count} $counts {
    puts [format "  %-4s %6d  %5.1f%%" $tag $count [expr {100.0 * $count / $cells}]]
}
if {[dict exists $counts SL] && [dict get $counts SL] > 0.35 * $cells} {
    stage_fail "SLVT holds more than 35% of the cells"
}

# ============================================================================
# Gates
# ============================================================================

if {$mode eq "func"} {
    check_constrained {core_rst_n rx_lane_rst_n_* test_clk scan_in* scan_out*}
} else {
    check_constrained {core_clk rx_lane_clk_* core_rst_n rx_lane_rst_n_*}
}
check_macros
check_supplies $supply_nets

stage_verdict "timing $mode"
