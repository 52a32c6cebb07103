# ----------------------------------------------------------------------------
# report.tcl  fcu_top slack, clock and area tables of a stage
# ----------------------------------------------------------------------------

# Worst and total negative slack of the paths captured in the groups
proc group_slack {groups check corner} {
    set worst inf
    set total 0.0
    set failing 0
    foreach group $groups {
        foreach path [find_timing_paths -path_delay $check -scenes $corner -path_group $group \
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

# One row for each clock, check and corner. The lane clocks are summed into
# one row.
proc slack_table {report} {
    set groups {}
    set lane_groups {}
    foreach clock [all_clocks] {
        set name [get_name $clock]
        if {[string match rx_lane_clk_* $name]} {
            lappend lane_groups $name
        } else {
            lappend groups [list $name $name]
        }
    }
    lappend groups [list rx_lane_clk_* $lane_groups]

    puts $report [format "%-16s %-6s %-6s %10s %10s %8s" clock check corner wns_ps tns_ps failing]
    foreach {check corner} {max slow max fast min slow min fast} {
        foreach entry $groups {
            lassign $entry name members
            lassign [group_slack $members $check $corner] worst total failing
            set label [dict get {max setup min hold} $check]
            puts $report [format "%-16s %-6s %-6s %10.1f %10.1f %8d" $name $label $corner $worst $total $failing]
        }
    }
    puts $report ""
}

proc area_table {report} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
    set macro_area 0.0
    set cell_area 0.0
    set cells 0
    set clock_cells 0
    set hold_cells 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
            continue
        }
        set cell_area [expr {$cell_area + $area}]
        if {[string match TAPCELL* [$master getName]]} continue
        incr cells
        if {[string match clkbuf* [$inst getName]] || [string match clkload* [$inst getName]]} {
            incr clock_cells
        }
        if {[string match hold* [$inst getName]]} {
            incr hold_cells
        }
    }
    puts $report [format "core area        %10.1f um2" $core_area]
    puts $report [format "macro area       %10.1f um2" $macro_area]
    puts $report [format "cell area        %10.1f um2  (taps included)" $cell_area]
    puts $report [format "cells            %10d" $cells]
    puts $report [format "clock buffers    %10d" $clock_cells]
    puts $report [format "hold buffers     %10d" $hold_cells]
    puts $report [format "utilization      %10.1f %%  (cells and macros over the core)" [expr {100 * ($cell_area + $macro_area) / $core_area}]]
    puts $report [format "cell density     %10.1f %%  (cells over the core outside macros)" [expr {100 * $cell_area / ($core_area - $macro_area)}]]
    puts $report ""
}

# Slack, area and the worst setup and hold path of each clock
proc report_stage {file} {
    set report [open $file w]
    slack_table $report
    area_table $report
    close $report
    foreach clock [all_clocks] {
        set name [get_name $clock]
        if {[string match rx_lane_clk_* $name] && $name ne "rx_lane_clk_0"} continue
        report_checks -path_delay max -scenes slow -path_group $name -format full_clock \
            -fields {fanout cap slew} -digits 1 >> $file
        report_checks -path_delay min -scenes fast -path_group $name -format full_clock \
            -fields {fanout cap slew} -digits 1 >> $file
    }
    puts [exec head -40 $file]
}
