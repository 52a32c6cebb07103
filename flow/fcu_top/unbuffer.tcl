# ----------------------------------------------------------------------------
# unbuffer.tcl  fcu_top surplus hold buffers off the routed setup misses
# ----------------------------------------------------------------------------

# The hold stages repair on placement and global-route estimates, with an
# early derate on the partitions' arcs (hold_derate.tcl), and can leave
# more delay on a path than its extracted hold needs. On the route of run
# fcu_spread_signoff the four setup misses that the ECO's threshold voltage
# swaps left (-14.5 ps at SS) were input ports tx_ready_N into partition
# pins tx_ready_0, each through seven hold buffers (about 130 ps at SS),
# while the extracted wires gave those pins 58 ps of hold in both modes.
#
# For each endpoint that misses setup, the hold buffers on its worst setup
# path are taken off, from the path's start, until the buffers taken off
# would cover the miss and setup_margin at SS; the set is kept only if the
# endpoint's hold slack, less those buffers' delays on its worst hold path,
# keeps hold_guard. Both checks read the extracted wires of the input, in
# mode func with both corners. The merged nets lose their wires and are
# routed again, alone; every other wire must stay.
#
# UNBUFFER_INPUT is the routed database, with its parasitics beside it
# (extract.tcl), and UNBUFFER_OUTPUT the result.

source flow/fcu_top/views.tcl
source flow/fcu_top/clocks.tcl
source flow/fcu_top/report.tcl
source flow/fcu_top/vt_swaps.tcl

set input  $::env(UNBUFFER_INPUT)
set output $::env(UNBUFFER_OUTPUT)
set step   [file rootname $output]

read_top_views
read_db $build/$input
set ::clock_tree_built 1
read_spef $build/[file rootname $input].spef
read_sdc_strict $func_sdc
tree_parasitics
set_routing_layers -signal $signal_layers -clock $clock_layers

# With both corners loaded, cfg_clk carries the slow corner's latency up to
# its divider into the fast corner (eco.tcl), so its hold is left out of
# this session; no cfg_clk path runs through a partition pin.
set_false_path -hold -to   [get_clocks {cfg_clk cfg_clk_out}]
set_false_path -hold -from [get_clocks {cfg_clk cfg_clk_out}]

set setup_margin 10.0
set hold_guard   10.0
set block [ord::get_db_block]

proc ps {seconds} {
    return [expr {1e12 * [sta::time_ui_sta $seconds]}]
}

# Hold buffers on a path, in order, with the delay of each (output arrival
# less input arrival)
proc path_hold_buffers {path} {
    set found {}
    set previous ""
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        set arrival [ps [get_property $point arrival]]
        set cell [get_cells -quiet -of_objects $pin]
        if {[llength $cell] && [string match hold* [get_name $cell]]
            && [string match BUF* [get_property $cell ref_name]]
            && [get_property $pin direction] eq "output" && $previous ne ""} {
            lappend found [list [get_name $cell] [expr {$arrival - $previous}]]
        }
        set previous $arrival
    }
    return $found
}

set report [open $build/reports/${step}.rpt w]
set setup_before [slack_ps max]
set hold_before  [slack_ps min]
set line [format "before: setup %.1f ps on %d endpoints, hold %.1f ps" \
              $setup_before [sta::endpoint_violation_count max] $hold_before]
puts $line
puts $report $line

# The setup paths are read in full before any hold path is searched, since
# a new search frees the paths of the last one.
set misses {}
foreach path [find_timing_paths -path_delay max -slack_max 0 -group_path_count 200 -endpoint_path_count 1] {
    lappend misses [list [get_full_name [get_property $path endpoint]] \
                        [expr {-[ps [get_property $path slack]]}] [path_hold_buffers $path]]
}

set removals {}
foreach miss_entry $misses {
    lassign $miss_entry name miss buffers
    set endpoint [get_pins -quiet $name]
    if {![llength $endpoint]} {
        set endpoint [get_ports $name]
    }
    set hold_paths [find_timing_paths -path_delay min -to $endpoint -group_path_count 1]
    if {![llength $buffers] || ![llength $hold_paths]} {
        set line [format "%s: setup -%.1f ps, %d hold buffers on its path: left" $name $miss [llength $buffers]]
        puts $line
        puts $report $line
        continue
    }
    set hold_path  [lindex $hold_paths 0]
    set hold_slack [ps [get_property $hold_path slack]]
    set fast_delay {}
    foreach entry [path_hold_buffers $hold_path] {
        dict set fast_delay [lindex $entry 0] [lindex $entry 1]
    }
    set chosen {}
    set gain 0.0
    set loss 0.0
    foreach entry $buffers {
        lassign $entry cell delay
        if {$gain >= $miss + $setup_margin} break
        if {![dict exists $fast_delay $cell]} break
        lappend chosen $cell
        set gain [expr {$gain + $delay}]
        set loss [expr {$loss + [dict get $fast_delay $cell]}]
    }
    if {$gain < $miss + $setup_margin || $hold_slack - $loss < $hold_guard} {
        set line [format "%s: setup -%.1f ps, hold %.1f ps: %d buffers would give %.1f ps and cost %.1f ps: left" \
                      $name $miss $hold_slack [llength $chosen] $gain $loss]
        puts $line
        puts $report $line
        continue
    }
    foreach cell $chosen {
        dict set removals $cell 1
    }
    set line [format "%s: setup -%.1f ps, hold %.1f ps: %d hold buffers off (%s), %.1f ps at SS, %.1f ps of hold" \
                  $name $miss $hold_slack [llength $chosen] [join $chosen " "] $gain $loss]
    puts $line
    puts $report $line
}

if {![dict size $removals]} {
    puts "no hold buffer to take off: the input passes on"
    puts $report "no edit"
    close $report
    stage_verdict unbuffer
    file copy -force $build/$input $build/$output
    exit
}

# Nets around each buffer, before it goes. remove_buffers keeps one of the
# two; whichever stands afterwards is routed again.
set names [dict keys $removals]
set around {}
foreach name $names {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        stage_fail "hold buffer $name not found"
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            lappend around [$net getName]
        }
    }
}
if {[llength $stage_failures]} {
    stage_verdict unbuffer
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

# The nets around the buffers lose their wires ahead of the incremental
# global route: with them routed, removing the buffers stopped that route
# (GRT-0703, no segment that connects to the pin position).
foreach name [lsort -unique $around] {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
grt::set_allow_congestion 1
global_route -start_incremental
est::set_parasitics_src placement
# Each buffer goes by hand: the loads of its output net move to its input
# net, and the buffer and its output net are removed. The resizer's
# remove_buffers stopped the incremental global route here (GRT-0703, no
# segment that connects to the pin position), wires removed or not.
foreach name $names {
    set inst [$block findInst $name]
    set in_net  [[$inst findITerm A] getNet]
    set out_net [[$inst findITerm Y] getNet]
    if {$in_net eq "NULL" || $out_net eq "NULL" || [llength [$out_net getBTerms]]} {
        stage_fail "hold buffer $name: no input or output net, or its output drives a port"
        continue
    }
    foreach iterm [$out_net getITerms] {
        if {[$iterm getInst] eq $inst} continue
        $iterm disconnect
        $iterm connect $in_net
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $out_net
}
foreach name $names {
    if {[$block findInst $name] ne "NULL"} {
        stage_fail "hold buffer $name was not removed"
    }
}
if {[llength $stage_failures]} {
    stage_verdict unbuffer
}
set touched {}
foreach name [lsort -unique $around] {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
        dict set touched $name $net
    }
}
global_route -end_incremental -allow_congestion
global_connect

set line "[llength $names] hold buffers removed; [dict size $touched] nets routed again"
puts $line
puts $report $line

detailed_route -output_drc $build/reports/${step}_drc.rpt -droute_end_iter 10 -verbose 1
set category [$block findMarkerCategory DRC]
set markers [expr {$category eq "NULL" ? 0 : [$category getMarkerCount]}]
set unrouted [unrouted_nets $block]
set line "router markers: $markers; signal nets without wire: $unrouted ($unrouted_before before)"
puts $line
puts $report $line
if {$markers} {
    stage_fail "$markers router markers after the edit"
}
if {$unrouted > $unrouted_before} {
    stage_fail "[expr {$unrouted - $unrouted_before}] more signal nets without wire"
}
close $report
check_antennas -report_file $build/reports/${step}_antenna.rpt
global_connect
stage_verdict unbuffer
write_db $build/$output
