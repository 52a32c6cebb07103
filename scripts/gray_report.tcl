# ----------------------------------------------------------------------------
# gray_report.tcl  per-bus Gray pointer delay and spread, flat
# ----------------------------------------------------------------------------

set ::flat_session_only 1
source [file join [file dirname [info script]] flat_timing.tcl]

if {$mode ne "func"} {
    stop "the Gray report is made in mode func"
}

set limit_ps  600.0
set spread_ps 200.0
set expected  64

# Bits by index
proc bits_by_index {cells expression} {
    set found {}
    foreach cell $cells {
        if {![regexp $expression [get_full_name $cell] -> bit]} {
            stop "no bit index in [get_full_name $cell]"
        }
        dict set found $bit $cell
    }
    return $found
}

# ============================================================================
# Buses
# ============================================================================

# A bit's delay is the data arrival of its set_max_delay path, from the
# pointer flop's clock pin to the D pin of its first synchronizer stage.
# With -ignore_clock_latency that holds the clock-to-output and no tree.
set rows {}
set failed 0
foreach partition $partitions {
    regexp {(\d+)$} $partition -> index
    foreach lane {0 1 2 3} {
        set top_lane [expr {4 * $index + $lane}]
        set prefix "$partition/g_lane\\\[$lane\\\].u_buffer/"
        foreach {side launch capture} [list wr rx_lane_clk_$top_lane core_clk rd core_clk rx_lane_clk_$top_lane] {
            set pointer_bits [bits_by_index [filter_names $pointers "${prefix}${side}_gray_q*"] \
                                  "${side}_gray_q\\\[(\\d+)\\\]"]
            set capture_bits [bits_by_index [filter_names $captures "${prefix}g_${side}_gray_sync*"] \
                                  "g_${side}_gray_sync\\\[(\\d+)\\\]"]
            if {![dict size $pointer_bits] || [lsort [dict keys $pointer_bits]] ne [lsort [dict keys $capture_bits]]} {
                stop "$partition lane $lane $side: pointer bits {[dict keys $pointer_bits]},\
                      capture bits {[dict keys $capture_bits]}"
            }

            set delays {}
            foreach bit [lsort -integer [dict keys $pointer_bits]] {
                set from [dict get $pointer_bits $bit]
                set to   [data_pins [dict get $capture_bits $bit]]
                set path [find_timing_paths -from $from -to $to -path_delay max -group_path_count 1]
                if {![llength $path]} {
                    stop "no path from [get_full_name $from] to its synchronizer"
                }
                set path [lindex $path 0]
                if {![$path is_path_delay]} {
                    stop "[get_full_name $from] has no set_max_delay bound"
                }
                dict set delays $bit [sta::time_sta_ui [$path data_arrival_time]]
            }

            set values [dict values $delays]
            set worst  [tcl::mathfunc::max {*}$values]
            set best   [tcl::mathfunc::min {*}$values]
            set spread [expr {$worst - $best}]
            set worst_bit [lindex [lsort -real -decreasing -stride 2 -index 1 $delays] 0]
            set verdict PASS
            if {$worst > $limit_ps || $spread > $spread_ps} {
                set verdict FAIL
                incr failed
            }
            set each {}
            dict for {bit value} $delays {
                lappend each [format %.0f $value]
            }
            lappend rows [format "%-8s %4d %4d  %-2s  %-14s %-14s %8.1f %4s %8.1f  %-8s %s" \
                              $partition $lane $top_lane $side $launch $capture $worst $worst_bit $spread \
                              $verdict [join $each " "]]
        }
    }
}

# ============================================================================
# Report
# ============================================================================

set report [open $reports/gray.rpt w]
puts $report "Gray pointer buses, flat $mode $corner, clocks $clocks"
puts $report "port netlist $port_netlist, SPEF $port_spef"
puts $report "top netlist  $top_netlist, SPEF $top_spef"
puts $report [format "limits: worst bit %.0f ps, spread %.0f ps" $limit_ps $spread_ps]
puts $report ""
puts $report [format "%-8s %4s %4s  %-2s  %-14s %-14s %8s %4s %8s  %-8s %s" \
                  partition lane top bus launch capture worst_ps bit spread_ps verdict bits_ps]
puts $report [join $rows "\n"]
puts $report ""
puts $report "[llength $rows] buses, $failed failed"
close $report
puts [read [open $reports/gray.rpt]]

if {[llength $rows] < $expected} {
    puts "gray_report: FAIL [llength $rows] buses found, $expected expected"
    exit 1
}
if {$failed} {
    puts "gray_report: FAIL $failed buses over the limits"
    exit 1
}
puts "gray_report: PASS"
exit 0
