# ----------------------------------------------------------------------------
# vt_swaps.tcl  threshold voltage swaps for hold and slew misses
# ----------------------------------------------------------------------------

source flow/fcu_top/slew_report.tcl

# Flavours that FCU_VT allows, slowest first. Sign-off times the LVT and RVT
# libraries alone, so no other flavour is ever chosen.
set vt_order {}
foreach vt {RVT LVT SLVT} {
    if {$vt in $kit_vts} {
        lappend vt_order [dict get $kit_vt_tags $vt]
    }
}

# A master name that is not a kit cell of a known flavour stops the session.
proc vt_split {master} {
    if {![regexp {^(.+)_ASAP7_75t_(L|R|SL)$} $master -> footprint tag]} {
        error "threshold voltage swap: master $master cannot be parsed"
    }
    return [list $footprint $tag]
}

# Twin of a master one flavour slower or faster, or {} at the end of the
# allowed flavours
proc vt_twin {master direction} {
    global vt_order
    lassign [vt_split $master] footprint tag
    set index [lsearch -exact $vt_order $tag]
    if {$index < 0} {
        error "threshold voltage swap: $master is of no flavour in FCU_VT ($vt_order)"
    }
    incr index [expr {$direction eq "slower" ? -1 : 1}]
    if {$index < 0 || $index >= [llength $vt_order]} {
        return {}
    }
    set twin ${footprint}_ASAP7_75t_[lindex $vt_order $index]
    if {[[ord::get_db] findMaster $twin] eq "NULL"} {
        return {}
    }
    return $twin
}

proc slack_ps {check} {
    return [expr {1e12 * [sta::worst_slack_cmd $check]}]
}

# Worst slack of the paths through a cell, in ps
proc cell_slack_ps {cell check} {
    set worst 1e30
    foreach pin [get_pins -of_objects $cell] {
        set slack [get_property $pin slack_$check]
        if {$slack ne "" && [string is double -strict $slack]} {
            set worst [expr {min($worst, 1e12 * [sta::time_ui_sta $slack])}]
        }
    }
    return $worst
}

proc endpoint_hold_ps {endpoint} {
    set paths [find_timing_paths -path_delay min -to $endpoint]
    if {![llength $paths]} {
        return 1e30
    }
    return [expr {1e12 * [sta::time_ui_sta [get_property [lindex $paths 0] slack]]}]
}

# By name: with both corners loaded a master has a library cell in each.
proc swap_cell {cell master} {
    replace_cell $cell $master
}

# Failing hold paths as endpoint, slack in ps and pins. The path objects
# are read out at once: they are freed by the timer's next search, which
# some pin properties start.
proc failing_hold_paths {limit} {
    set records {}
    foreach path [find_timing_paths -path_delay min -slack_max 0 -group_path_count $limit \
                      -endpoint_path_count 1 -sort_by_slack] {
        set pins {}
        foreach point [get_property $path points] {
            lappend pins [get_property $point pin]
        }
        lappend records [list [get_property $path endpoint] \
                             [expr {1e12 * [sta::time_ui_sta [get_property $path slack]]}] $pins]
    }
    return $records
}

# Standard cells that drive a pin of the path, the launching register
# included. SRAMs, partitions and ports are left out, and so are cells
# that carry a clock, unless their name matches one of clock_cells.
proc path_cells {pins clock_cells} {
    set cells {}
    foreach pin $pins {
        if {[$pin is_top_level_port] || [get_property $pin direction] ne "output"} continue
        set cell [get_cells -of_objects $pin]
        if {[[[sta::sta_to_db_inst $cell] getMaster] isBlock]} continue
        if {[llength [get_property $pin clocks]]} {
            set allowed 0
            foreach pattern $clock_cells {
                if {[string match $pattern [get_full_name $cell]]} {
                    set allowed 1
                }
            }
            if {!$allowed} continue
        }
        lappend cells $cell
    }
    return $cells
}

# ============================================================================
# Hold
# ============================================================================

# Cells on a failing hold path move one flavour slower, worst endpoint
# first, while the setup slack through the cell stays at the guard or more.
# A swap is kept only when it mends part of the endpoint's miss, lowers the
# total hold miss, fails no further endpoint and costs no setup below the
# guard. Each is timed on the extracted wires.
proc hold_vt_swaps {setup_guard max_swaps clock_cells report} {
    set swaps 0
    set tried {}
    while {$swaps < $max_swaps} {
        set records [failing_hold_paths 1000]
        set kept 0
        foreach record $records {
            lassign $record endpoint before pins
            foreach cell [path_cells $pins $clock_cells] {
                set name [get_full_name $cell]
                if {[dict exists $tried $name]} continue
                dict set tried $name 1
                set master [get_property $cell ref_name]
                set twin [vt_twin $master slower]
                if {$twin eq "" || [cell_slack_ps $cell max] < $setup_guard} continue
                set setup_before [slack_ps max]
                set total_before [sta::total_negative_slack_cmd min]
                swap_cell $cell $twin
                set after [endpoint_hold_ps $endpoint]
                set total_after [sta::total_negative_slack_cmd min]
                set failing [llength [failing_hold_paths 1000]]
                set through [cell_slack_ps $cell max]
                set setup_after [slack_ps max]
                if {$after <= $before || $total_after <= $total_before || $failing > [llength $records]
                    || $through < $setup_guard || $setup_after < min($setup_before, $setup_guard)} {
                    swap_cell $cell $master
                    puts [format "hold swap %s undone: endpoint %.1f to %.1f ps, %d failing (%d before),\
                                  setup %.1f ps through it, worst setup %.1f ps" \
                              $name $before $after $failing [llength $records] $through $setup_after]
                    continue
                }
                incr swaps
                set kept 1
                set line [format "hold swap %s %s to %s: %s %.1f to %.1f ps" \
                              $name $master $twin [get_full_name $endpoint] $before $after]
                puts $line
                puts $report $line
                break
            }
            if {$kept} break
        }
        if {!$kept} break
    }
    return $swaps
}

# ============================================================================
# Slew
# ============================================================================

proc slew_violators {} {
    tee -variable text {report_check_types -max_slew -violators}
    return [parse_slew_report $text]
}

# The driver of each net with a pin over the limit moves one flavour faster
# while the hold slack through it stays at the guard or more, and while the
# session's worst hold stays met, or no worse where it already misses.
proc slew_vt_swaps {hold_guard report} {
    set swaps 0
    set drivers {}
    foreach name [slew_violators] {
        set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
        if {![llength $pin]} {
            set pin [get_ports -quiet [string map {[ \\[ ] \\]} $name]]
        }
        if {![llength $pin]} {
            error "slew report: pin $name not found"
        }
        foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
            set cell [get_cells -of_objects $driver]
            if {![[[sta::sta_to_db_inst $cell] getMaster] isBlock]} {
                dict set drivers [get_full_name $cell] $cell
            }
        }
    }
    set left {}
    dict for {name cell} $drivers {
        set master [get_property $cell ref_name]
        set twin [vt_twin $master faster]
        if {$twin eq ""} {
            lappend left "$name ($master)"
            continue
        }
        set hold_before [slack_ps min]
        if {[cell_slack_ps $cell min] < $hold_guard} {
            lappend left "$name (hold)"
            continue
        }
        swap_cell $cell $twin
        if {[cell_slack_ps $cell min] < $hold_guard || [slack_ps min] < min($hold_before, 0.0)} {
            swap_cell $cell $master
            lappend left "$name (hold)"
            continue
        }
        incr swaps
        set line "slew swap $name $master to $twin"
        puts $line
        puts $report $line
    }
    set line "slew drivers left: [llength $left] [lrange $left 0 19]"
    puts $line
    puts $report $line
    return $swaps
}
