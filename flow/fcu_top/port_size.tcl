# ----------------------------------------------------------------------------
# port_size.tcl  fcu_top drivers sized up for setup and slew after 5_7_slew
# ----------------------------------------------------------------------------

# Stage 5_7_slew brings the partition inputs under the kit's slew limit
# with repeaters. On its routed database (run fcu_slew_repeat, the
# command's extraction) the broadcast valid into u_port_3/bc_valid_1 then
# missed setup by 35.6 ps at SS: the INVx4 after the launching register
# drove 59.7 fF at a 250 ps slew, and one of the repair's repeaters,
# wire17003, took 324.3 ps at its input.
#
# This session sizes cells up on their own footprint family and flavour,
# on the extracted wires of its input at SS:
#   - the cells of the worst path into each endpoint under its setup
#     target, one cell at a time, keeping the size that gives the endpoint
#     the most slack, and only where no other endpoint falls under its
#     target and hold stays met;
#   - the driver of each net with a pin over the slew target, one size at
#     a time, with the same guards.
# A wire that the strongest driver leaves over the slew target gets a
# repeater halfway. Only the resized and new cells move, and their nets
# are routed again. The
# route's markers stay in the database for the marker repair that follows.
# PORT_SIZE_INPUT is the routed database, with its parasitics beside it
# (extract.tcl), and PORT_SIZE_OUTPUT the result.

source flow/fcu_top/views.tcl
source flow/fcu_top/clocks.tcl
source flow/fcu_top/report.tcl
source flow/fcu_top/vt_swaps.tcl

set input  $::env(PORT_SIZE_INPUT)
set output $::env(PORT_SIZE_OUTPUT)
set step   [file rootname $output]

# Setup targets in ps. The partition's views read a path into a partition
# input up to 19.8 ps better than flat timing on run fcu_slew_repeat
# (-35.6 ps at the top, -55.4 ps flat on the flow's extraction), so a
# path into a partition input keeps 25 ps more than the others.
set setup_target      5.0
set port_setup_target 30.0
# Slew target at SS: the kit's 320 ps less 20 ps for the difference
# between the flow's extraction and the command's.
set slew_target 300.0
set max_endpoints 40
set repeater_cell BUFx16f_ASAP7_75t_R
set repeaters 0

proc iterm_centre {iterm} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
                 [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

read_top_views
read_db $build/$input
set ::clock_tree_built 1
read_spef $build/[file rootname $input].spef
read_sdc_strict $func_sdc
tree_parasitics
set_routing_layers -signal $signal_layers -clock $clock_layers
kit_dont_use

set block [ord::get_db_block]
set report [open $build/reports/${step}.rpt w]

proc ps {seconds} {
    return [expr {1e12 * [sta::time_ui_sta $seconds]}]
}

proc endpoint_target {endpoint} {
    global setup_target port_setup_target
    if {[string match {u_port_*} [get_full_name $endpoint]]} {
        return $port_setup_target
    }
    return $setup_target
}

proc endpoint_setup_ps {endpoint} {
    set paths [find_timing_paths -path_delay max -to $endpoint]
    if {![llength $paths]} {
        return 1e30
    }
    return [ps [get_property [lindex $paths 0] slack]]
}

# Endpoints under their setup target, worst first, each with its worst
# path's pins. The path objects are read out at once, since the timer's
# next search frees them.
proc setup_misses {limit} {
    global port_setup_target
    set records {}
    foreach path [find_timing_paths -path_delay max -slack_max [expr {$port_setup_target * 1e-12}] \
                      -group_path_count $limit -endpoint_path_count 1 -sort_by_slack] {
        set endpoint [get_property $path endpoint]
        set slack [ps [get_property $path slack]]
        if {$slack >= [endpoint_target $endpoint]} continue
        set pins {}
        foreach point [get_property $path points] {
            lappend pins [get_property $point pin]
        }
        lappend records [list $endpoint $slack $pins]
    }
    return $records
}

# Worst setup slack, less its target, over the endpoints under target
proc target_shortfall {} {
    set worst 0.0
    foreach record [setup_misses 200] {
        lassign $record endpoint slack
        set worst [expr {min($worst, $slack - [endpoint_target $endpoint])}]
    }
    return $worst
}

# Larger masters of a cell's footprint family and flavour, smallest first.
# Masters that the kit's list bars (*xp*, *x1p*) are left out.
proc larger_masters {master} {
    if {![regexp {^([A-Za-z0-9]+?)x(\d+)(p\d+)?(f?)_ASAP7_75t_(L|R|SL)$} $master -> base drive fraction fast tag]} {
        return {}
    }
    set own [expr {$drive + ($fraction eq "" ? 0.0 : "0.[string range $fraction 1 end]")}]
    set found {}
    foreach lib [[ord::get_db] getLibs] {
        foreach candidate [$lib getMasters] {
            set name [$candidate getName]
            if {[regexp {^([A-Za-z0-9]+?)x(\d+)(p\d+)?(f?)_ASAP7_75t_(L|R|SL)$} $name -> other size part quick flavour]
                && $other eq $base && $flavour eq $tag && $part eq "" && $name ne $master && $size >= $own
                && [llength [get_lib_cells -quiet */$name]]} {
                lappend found [list $name $size]
            }
        }
    }
    return [lmap entry [lsort -real -index 1 [lsort -unique $found]] {lindex $entry 0}]
}

proc sizable {cell} {
    set master [[sta::sta_to_db_inst $cell] getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
        return 0
    }
    return [expr {![$master isSequential]}]
}

# ============================================================================
# Setup
# ============================================================================

set hold_before [slack_ps min]
set misses [setup_misses $max_endpoints]
set line [format "before: %d endpoints under their setup target, worst %.1f ps; hold %.1f ps" \
              [llength $misses] [slack_ps max] $hold_before]
puts $line
puts $report $line

set cells_before {}
foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

grt::set_allow_congestion 1
global_route -start_incremental

set resized 0
foreach record $misses {
    lassign $record endpoint
    set name [get_full_name $endpoint]
    set target [endpoint_target $endpoint]
    set start [endpoint_setup_ps $endpoint]
    if {$start >= $target} continue
    foreach cell [path_cells [lindex $record 2] {}] {
        if {![sizable $cell] || [endpoint_setup_ps $endpoint] >= $target} continue
        set master [get_property $cell ref_name]
        set slack [endpoint_setup_ps $endpoint]
        set shortfall [target_shortfall]
        set best $master
        set best_slack $slack
        foreach candidate [larger_masters $master] {
            replace_cell $cell $candidate
            set trial [endpoint_setup_ps $endpoint]
            if {$trial > $best_slack + 0.5 && [target_shortfall] >= $shortfall - 0.05
                && [slack_ps min] >= min($hold_before, 0.0)} {
                set best $candidate
                set best_slack $trial
            }
        }
        replace_cell $cell $best
        if {$best ne $master} {
            incr resized
            set line [format "setup %s: %s %s to %s, %.1f to %.1f ps" $name [get_full_name $cell] \
                          $master $best $slack $best_slack]
            puts $line
            puts $report $line
        }
    }
}

# ============================================================================
# Slew
# ============================================================================

# A design-wide limit at the target joins the kit's own. The partition's
# views carry none, so their inputs are held to it too.
set_max_transition $slew_target [current_design]
set left {}
foreach pin_name [slew_violators] {
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $pin_name]]
    if {![llength $pin]} {
        set pin [get_ports -quiet [string map {[ \\[ ] \\]} $pin_name]]
    }
    if {![llength $pin]} {
        stage_fail "slew report: pin $pin_name not found"
        continue
    }
    set net [get_nets -of_objects $pin]
    set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
    set mended 0
    foreach driver $drivers {
        set cell [get_cells -of_objects $driver]
        if {![sizable $cell]} continue
        set original [get_property $cell ref_name]
        set kept $original
        set shortfall [target_shortfall]
        foreach candidate [larger_masters $original] {
            replace_cell $cell $candidate
            if {[target_shortfall] < $shortfall - 0.05 || [slack_ps min] < min($hold_before, 0.0)} {
                break
            }
            set kept $candidate
            if {[get_property $pin slew_max] <= $slew_target} {
                set mended 1
                break
            }
        }
        replace_cell $cell $kept
        if {$kept ne $original} {
            incr resized
        }
        set line [format "slew %s: %s %s to %s, %.1f ps" $pin_name [get_full_name $cell] $original $kept \
                      [get_property $pin slew_max]]
        puts $line
        puts $report $line
        # A wire that the strongest driver leaves over the target gets a
        # repeater halfway between driver and pin.
        if {!$mended && [get_property $pin slew_max] > $slew_target} {
            lassign [iterm_centre [sta::sta_to_db_pin $driver]] x0 y0
            lassign [iterm_centre [sta::sta_to_db_pin $pin]] x1 y1
            set buffer [sta::sta_to_db_inst [insert_buffer -buffer_cell $repeater_cell -load_pins $pin \
                -location [list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]] \
                -buffer_name port_size_repeater -net_name port_size_repeater_net]]
            incr repeaters
            set mended [expr {[get_property $pin slew_max] <= $slew_target}]
            set line [format "slew %s: repeater %s %s halfway from %s, %.1f ps; setup %.1f ps, hold %.1f ps" \
                          $pin_name [$buffer getName] $repeater_cell [get_full_name $cell] \
                          [get_property $pin slew_max] [slack_ps max] [slack_ps min]]
            puts $line
            puts $report $line
        }
    }
    if {!$mended} {
        lappend left $pin_name
    }
}
set over [llength [slew_violators]]

# ============================================================================
# Placement and route of the resized cells
# ============================================================================

set moved {}
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name]
        || [lindex [dict get $cells_before $name] 0] ne [[$inst getMaster] getName]} {
        lappend moved $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
set line [format "after sizing: %d cells resized, %d repeaters; setup %.1f ps, hold %.1f ps, %d pins over %.0f ps" \
              $resized $repeaters [slack_ps max] [slack_ps min] $over $slew_target]
puts $line
puts $report $line
if {[llength $left]} {
    puts $report "over the slew target still: [lrange $left 0 19]"
}
foreach record [setup_misses $max_endpoints] {
    lassign $record endpoint slack
    puts $report [format "  under target: %-50s %7.1f ps" [get_full_name $endpoint] $slack]
}
flush $report

if {![llength $moved]} {
    puts $report "no edit"
    close $report
    stage_verdict port_size
    file copy -force $build/$input $build/$output
    exit
}

detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
if {[catch {check_placement -verbose} message]} {
    stage_fail "placement: $message"
}

proc unrouted_nets {block} {
    set count 0
    foreach net [$block getNets] {
        if {![$net isSpecial] && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1
            && [$net getWire] eq "NULL"} {
            incr count
        }
    }
    return $count
}
set unrouted_before [unrouted_nets $block]

set cut {}
foreach inst $moved {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set cut [$net getName] $net
        }
    }
}
dict for {name net} $cut {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental -allow_congestion
global_connect

detailed_route -output_drc $build/reports/${step}_drc.rpt -droute_end_iter 10 -verbose 1
set category [$block findMarkerCategory DRC]
set markers [expr {$category eq "NULL" ? 0 : [$category getMarkerCount]}]
set unrouted [unrouted_nets $block]
set line "[dict size $cut] nets routed again; router markers: $markers; signal nets without wire: $unrouted ($unrouted_before before)"
puts $line
puts $report $line
if {$unrouted > $unrouted_before} {
    stage_fail "[expr {$unrouted - $unrouted_before}] more signal nets without wire"
}
close $report
check_antennas -report_file $build/reports/${step}_antenna.rpt
global_connect
stage_verdict port_size
write_db $build/$output
