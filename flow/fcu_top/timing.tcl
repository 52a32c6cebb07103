# ----------------------------------------------------------------------------
# timing.tcl  fcu_top placed timing, utilization and cell mix
# ----------------------------------------------------------------------------

source flow/fcu_top/views.tcl

read_top_views
read_db $build/3_2_detail.odb
read_sdc_strict $func_sdc
kit_parasitics
estimate_parasitics -placement

# ============================================================================
# Constraints
# ============================================================================

# While a partition's own chains are unstitched its scan_out pins have no
# arc, and the top flop that follows each one has an untimed SI pin.
set chain_heads {}
foreach pin [get_pins u_port_*/scan_out*] {
    if {![llength [get_timing_edges -to $pin]]} {
        foreach load [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == input"] {
            lappend chain_heads [string map {[ {\[} ] {\]}} [get_full_name $load]]
        }
    }
}
puts "chain heads after untimed partition scan outputs: [llength $chain_heads]"
check_constrained [concat $exempt_ports $chain_heads]

set block  [ord::get_db_block]
set report [open $build/reports/timing_place.rpt w]

# ============================================================================
# Slack by clock
# ============================================================================

# Setup at the slow corner, with each path reported in the group of its
# capture clock. The lane clocks are summed into one row.
proc group_slack {groups} {
    set worst inf
    set total 0.0
    set failing 0
    foreach group $groups {
        foreach path [find_timing_paths -path_delay max -scenes slow -path_group $group \
                          -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack] {
            set slack [get_property $path slack]
            set worst [expr {$worst eq "inf" ? $slack : min($worst, $slack)}]
            if {$slack < 0} {
                set total [expr {$total + $slack}]
                incr failing
            }
        }
    }
    return [list $worst $total $failing]
}

puts $report [format "%-16s %8s %10s %10s %8s" clock period_ps wns_ps tns_ps failing]
set lane_groups {}
foreach clock [all_clocks] {
    set name [get_name $clock]
    if {[string match rx_lane_clk_* $name]} {
        lappend lane_groups $name
        continue
    }
    lassign [group_slack $name] worst total failing
    puts $report [format "%-16s %8.0f %10.1f %10.1f %8d" $name [get_property $clock period] $worst $total $failing]
}
lassign [group_slack $lane_groups] worst total failing
puts $report [format "%-16s %8.0f %10.1f %10.1f %8d" rx_lane_clk_* 1204 $worst $total $failing]
puts $report ""

# ============================================================================
# Area and cells
# ============================================================================

set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
set macro_area 0.0
set cell_area 0.0
set cells 0
set slvt 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
        if {![string match TAPCELL* [$master getName]]} {
            incr cells
            if {[string match *_ASAP7_75t_SL [$master getName]]} {
                incr slvt
            }
        }
    }
}
set free_area [expr {$core_area - $macro_area}]
puts $report [format "core area        %10.1f um2" $core_area]
puts $report [format "macro area       %10.1f um2" $macro_area]
puts $report [format "cell area        %10.1f um2  (taps included)" $cell_area]
puts $report [format "cells            %10d" $cells]
puts $report [format "utilization      %10.1f %%  (cells and macros over the core)" [expr {100 * ($cell_area + $macro_area) / $core_area}]]
puts $report [format "cell density     %10.1f %%  (cells over the core outside macros)" [expr {100 * $cell_area / $free_area}]]
puts $report [format "SLVT share       %10.1f %%" [expr {100.0 * $slvt / max($cells, 1)}]]
puts $report ""

# ============================================================================
# Worst paths
# ============================================================================

close $report
foreach clock [all_clocks] {
    set name [get_name $clock]
    if {[string match rx_lane_clk_* $name] && $name ne "rx_lane_clk_0"} continue
    report_checks -path_delay max -scenes slow -path_group $name -format full_clock \
        -fields {fanout cap slew} -digits 1 >> $build/reports/timing_place.rpt
}

stage_verdict timing
