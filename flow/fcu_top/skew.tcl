# ----------------------------------------------------------------------------
# skew.tcl  fcu_top useful skew and partition-edge hold on the routed database
# ----------------------------------------------------------------------------

source flow/fcu_top/views.tcl
source flow/fcu_top/clocks.tcl
source flow/fcu_top/scan_mode.tcl
source flow/fcu_top/vt_swaps.tcl

# A setup miss that the ECO's threshold voltage swaps leave can come from
# the clock alone. On the clean run's route the 92 endpoints that missed at
# SS (-33.3 ps) were all launched by two registers on one leaf of the
# top's core_clk tree, clkbuf_leaf_350, which the tree reaches at 619 ps,
# against 440 to 520 ps at the capturing registers; both registers had
# over 110 ps of setup slack at their own inputs, and their data paths were
# LVT throughout.
#
# Each launching register of a setup miss may therefore move to another
# leaf net of its clock nearby that the tree reaches earlier, by at least
# the miss and a margin. A move is kept only when it mends part of the
# register's miss, keeps the guards below at the register's own input and
# on the paths it launches, and lowers neither the worst setup nor the
# worst hold of the design. The moves are timed in mode func with both
# corners loaded, the moved clock nets on estimates and every other net on
# its extracted wires. scan_en is left free, as in the flow's other
# stages, so that the scan paths that a moved register launches are held
# to the hold guard too: below the clock multiplexers mode shift clocks
# them through the same tree. cfg_clk's hold is left out here, as in the
# ECO, since with both corners loaded it carries the slow corner's latency
# up to its divider.
#
# A move that leaves the paths that the register launches below the hold
# guard is kept only if threshold voltage swaps on them, one flavour slower
# with setup slack kept through the cell, bring them back to the guard.
#
# The moves are off in the flow (move_limit below), for the route that
# they cost. The session's second part holds the paths from the
# partitions' outputs to a hold margin by threshold voltage swaps alone.
#
# This session edits nothing that it writes: it lists the edits, one Tcl
# list a line ("move" instance, pin, old leaf net, new leaf net; "hold"
# instance, old master, new master for a swap that serves a move; "swap"
# for one that stands alone), and skew_route.tcl applies them to the input
# database and routes the changed leaf nets alone.

set input  $::env(SKEW_INPUT)
set output $::env(SKEW_OUTPUT)
set step   [file rootname $output]

read_top_views
read_db $build/$input
set ::clock_tree_built 1
# The estimator is set up by one estimate of every net ahead of the
# extraction, which then replaces it: estimating a single net without it
# stopped the session (signal 11 in computeAverageCutResistance).
tree_parasitics
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement
read_spef $build/[file rootname $input].spef
read_flow_sdc
set_false_path -hold -to   [get_clocks {cfg_clk cfg_clk_out}]
set_false_path -hold -from [get_clocks {cfg_clk cfg_clk_out}]
est::set_parasitics_src placement

# Moves are off (move_limit 0). On the clean run's route the moves that
# mended the setup misses on estimates (g_ingress[8] head_valid_q with one
# register of its leaf to clknet_leaf_273, 11 um away: -33.3 to +13.8 ps;
# g_ingress[9] head_bank_q[0] with two to clknet_leaf_353, 31 um away:
# -18.6 to -5.1 ps) raised the router's markers from 75 to 225 in the
# first iteration of the route of the moved nets, and left 85 after the
# sixth.
#
# Guards in ps: setup slack kept at the moved register's input, hold slack
# kept on the paths that it launches, setup slack kept through a cell that
# moves one flavour slower for that hold, and the margin over a miss that
# a move aims at; then the reach in um from the register to the new leaf
# buffer, the moves and swaps allowed, and the registers that may move
# together.
set setup_guard  20.0
set hold_guard    5.0
set swap_guard   10.0
set aim_margin    5.0
set leaf_reach   40.0
set move_limit    0
set swap_limit    8
set group_limit   6

proc slack_ps {check} {
    return [expr {1e12 * [sta::worst_slack_cmd $check]}]
}

proc pin_slack_ps {pin check} {
    set slack [get_property $pin slack_$check]
    if {$slack eq "" || ![string is double -strict $slack]} {
        return 1e30
    }
    return [expr {1e12 * [sta::time_ui_sta $slack]}]
}

proc pin_arrival_ps {pin} {
    return [expr {1e12 * [sta::time_ui_sta [get_property $pin arrival_max_rise]]}]
}

proc escape {name} {
    return [string map {[ \\[ ] \\]} $name]
}

# Worst hold path that a register launches, as slack in ps and pins
proc launched_hold_path {clock_pin} {
    set paths [find_timing_paths -path_delay min -from [get_cells -of_objects $clock_pin] \
                   -group_path_count 1 -sort_by_slack]
    if {![llength $paths]} {
        return [list 1e30 {}]
    }
    set path [lindex $paths 0]
    set pins {}
    foreach point [get_property $path points] {
        lappend pins [get_property $point pin]
    }
    return [list [expr {1e12 * [sta::time_ui_sta [get_property $path slack]]}] $pins]
}

# Cells of the register's worst launched hold path, the register left out,
# move one flavour slower while that path's hold is below the guard. A
# swap is kept when it raises the path's hold and keeps the setup guard
# through the cell and the design's worst setup. Returns the kept swaps,
# each as the cell, its old master and its new one.
proc mend_launched_hold {cell clock_pin} {
    global hold_guard swap_guard swap_limit
    set swaps {}
    set tried {}
    while {[llength $swaps] < $swap_limit} {
        lassign [launched_hold_path $clock_pin] before pins
        if {$before >= $hold_guard} break
        set kept 0
        foreach candidate [path_cells $pins {}] {
            set name [get_full_name $candidate]
            if {$name eq [get_full_name $cell] || [dict exists $tried $name]} continue
            dict set tried $name 1
            set master [get_property $candidate ref_name]
            set twin [vt_twin $master slower]
            if {$twin eq "" || [cell_slack_ps $candidate max] < $swap_guard} continue
            set setup_before [slack_ps max]
            swap_cell $candidate $twin
            set after [lindex [launched_hold_path $clock_pin] 0]
            if {$after <= $before || [cell_slack_ps $candidate max] < $swap_guard
                || [slack_ps max] < $setup_before} {
                swap_cell $candidate $master
                continue
            }
            lappend swaps [list $candidate $master $twin]
            set kept 1
            break
        }
        if {!$kept} break
    }
    return $swaps
}

set report [open $build/reports/${step}.rpt w]
set setup_before [slack_ps max]
set hold_before  [slack_ps min]
set line [format "before: setup %.1f ps on %d endpoints, hold %.1f ps on %d endpoints (func, %s)" \
              $setup_before [sta::endpoint_violation_count max] $hold_before \
              [sta::endpoint_violation_count min] $corners]
puts $line
puts $report $line

# Leaf nets of core_clk: nets driven by the tree's leaf buffers, with the
# driver's place
set block [ord::get_db_block]
set leaves {}
foreach inst [$block getInsts] {
    if {![string match clkbuf_leaf_* [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lassign [$inst getLocation] x y
            dict set leaves [[$iterm getNet] getName] [list $inst $x $y]
        }
    }
}
puts $report "leaf nets: [dict size $leaves]"

# Launching registers of the failing setup paths, worst first, each with
# the worst slack of the paths it launches. Path objects are read out at
# once, since the timer's next search frees them.
set launches {}
foreach path [find_timing_paths -path_delay max -slack_max 0 -group_path_count 5000 \
                  -endpoint_path_count 1 -sort_by_slack] {
    set start [get_property $path startpoint]
    set slack [expr {1e12 * [sta::time_ui_sta [get_property $path slack]]}]
    set cell  [get_cells -quiet -of_objects $start]
    if {![llength $cell]} continue
    set name [get_full_name $cell]
    if {![dict exists $launches $name]} {
        dict set launches $name $slack
    }
}
puts $report "launching registers of setup misses: [dict size $launches]"

proc reconnect {pin from to} {
    disconnect_pin $from $pin
    connect_pin $to $pin
    est::estimate_parasitic_net $from
    est::estimate_parasitic_net $to
}

# Register at the end of a register's worst launched hold path, with its
# clock pin, or {} where the path ends elsewhere
proc hold_end_clock_pin {clock_pin} {
    set paths [find_timing_paths -path_delay min -from [get_cells -of_objects $clock_pin] \
                   -group_path_count 1 -sort_by_slack]
    if {![llength $paths]} {
        return {}
    }
    set end [get_property [lindex $paths 0] endpoint]
    set cell [get_cells -quiet -of_objects $end]
    if {![llength $cell]} {
        return {}
    }
    return [get_pins -quiet -of_objects $cell -filter "lib_pin_name == CLK"]
}

# Moves the target register's clock pin from net old to net new, with the
# registers of its old net that its worst hold paths then reach below the
# guard, and keeps the move if the target's launched setup rises above the
# goal and above what it was, and every moved register keeps the guards,
# after hold swaps where needed. Returns the kept edits, or {} with the
# move undone.
proc try_move {old_net new_net target goal label} {
    global hold_guard setup_guard group_limit report
    set setup_now [slack_ps max]
    set hold_now  [slack_ps min]
    set registers [list $target]
    set before [pin_slack_ps $target max]
    reconnect $target $old_net $new_net
    set swaps {}
    if {[pin_slack_ps $target max] > max($goal, $before)} {
        set index 0
        while {$index < [llength $registers] && [llength $registers] < $group_limit} {
            set pin [lindex $registers $index]
            incr index
            if {[pin_slack_ps $pin min] >= $hold_guard} continue
            set end [hold_end_clock_pin $pin]
            if {[llength $end] == 1 && [get_full_name [get_nets -of_objects $end]] eq [get_full_name $old_net]} {
                reconnect $end $old_net $new_net
                lappend registers $end
            } elseif {[llength $end] == 1} {
                puts $report [format "  hold %.1f ps from %s ends at %s on %s" [pin_slack_ps $pin min] \
                                  [get_full_name $pin] [get_full_name $end] [get_full_name [get_nets -of_objects $end]]]
            }
        }
        foreach pin $registers {
            if {[pin_slack_ps $pin min] < $hold_guard} {
                lappend swaps {*}[mend_launched_hold [get_cells -of_objects $pin] $pin]
            }
        }
    }
    set launched [pin_slack_ps $target max]
    set launched_hold 1e30
    set input_setup 1e30
    foreach pin $registers {
        set launched_hold [expr {min($launched_hold, [pin_slack_ps $pin min])}]
        foreach data_pin [get_pins -of_objects [get_cells -of_objects $pin] \
                              -filter "direction == input && lib_pin_name != CLK"] {
            set input_setup [expr {min($input_setup, [pin_slack_ps $data_pin max])}]
        }
    }
    set setup_after [slack_ps max]
    set hold_after  [slack_ps min]
    set text [format "%s, %d registers, %d hold swaps: launched setup %.1f to %.1f ps, launched hold %.1f ps,\
                      input setup %.1f ps, worst setup %.1f to %.1f, worst hold %.1f to %.1f ps" \
                  $label [llength $registers] [llength $swaps] $before $launched $launched_hold \
                  $input_setup $setup_now $setup_after $hold_now $hold_after]
    if {$launched <= max($goal, $before) || $launched_hold < $hold_guard || $input_setup < $setup_guard
        || $setup_after < $setup_now || $hold_after < min($hold_now, 0.0)} {
        foreach swap [lreverse $swaps] {
            lassign $swap swapped master twin
            swap_cell $swapped $master
        }
        foreach pin [lreverse $registers] {
            reconnect $pin $new_net $old_net
        }
        puts "undone: $text"
        puts $report "undone: $text"
        return {}
    }
    puts "kept: $text"
    puts $report "kept: $text"
    set edits {}
    # Database names, whose brackets are escaped, for skew_route.tcl
    foreach pin $registers {
        lappend edits [list move [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getName] CLK \
                           [[sta::sta_to_db_net $old_net] getName] [[sta::sta_to_db_net $new_net] getName]]
        puts $report "  moved [get_full_name $pin]"
    }
    foreach swap $swaps {
        lassign $swap swapped master twin
        lappend edits [list hold [[sta::sta_to_db_inst $swapped] getName] $master $twin]
        puts $report "  hold swap [get_full_name $swapped] $master to $twin"
    }
    return $edits
}

# Nets of a table within reach of a place whose driver the tree reaches
# at least need ps before the given arrival, the least shift first
proc earlier_nets {table x y reach arrival need skip} {
    set found {}
    dict for {name entry} $table {
        lassign $entry driver driver_x driver_y
        if {$name eq $skip} continue
        set distance [ord::dbu_to_microns [expr {abs($driver_x - $x) + abs($driver_y - $y)}]]
        if {$distance > $reach} continue
        set shift [expr {$arrival - [pin_arrival_ps [get_pins [escape [$driver getName]]/Y]]}]
        if {$shift >= $need} {
            lappend found [list $shift $distance $name]
        }
    }
    return [lsort -real -index 0 $found]
}

# The register's clock pin moves to an earlier leaf. Where the worst hold
# path that it then launches ends at a register of its old leaf below the
# guard, that register moves with it, up to four registers, so that they
# keep their skew among themselves: on the clean run's route the first
# register's worst hold path was a scan path to another register of its
# own leaf. Moving a leaf buffer as a whole was tried on that route too:
# the nets above the leaves near it were reached 99 to 148 ps earlier,
# which cost its registers' inputs up to 107 ps of setup.
set moves {}
set move_count 0
dict for {name first_miss} $launches {
    if {$move_count >= $move_limit} break
    set cell [get_cells [escape $name]]
    set inst [sta::sta_to_db_inst $cell]
    if {[[$inst getMaster] isBlock]} continue
    set clock_pin [get_pins -quiet -of_objects $cell -filter "lib_pin_name == CLK"]
    if {[llength $clock_pin] != 1} {
        puts $report "$name: no single clock pin, left"
        continue
    }
    set miss [pin_slack_ps $clock_pin max]
    if {$miss >= 0} {
        puts $report [format "%s: launched setup %.1f ps after the moves before it" $name $miss]
        continue
    }
    set old_net  [get_nets -of_objects $clock_pin]
    set old_name [get_full_name $old_net]
    if {![dict exists $leaves $old_name]} {
        puts $report "$name: clock net $old_name is no leaf of the tree, left"
        continue
    }
    set need [expr {-$miss + $aim_margin}]
    lassign [$inst getLocation] x y
    # A first pass keeps only a move that mends the whole miss; the second
    # keeps one that mends part of it. The longer wire to a farther leaf
    # costs part of the shift that the leaves' arrivals promise.
    set edits {}
    set candidates [lrange [earlier_nets $leaves $x $y $leaf_reach [pin_arrival_ps $clock_pin] $need $old_name] 0 5]
    foreach goal [list 0.0 $miss] {
        foreach candidate $candidates {
            lassign $candidate shift distance net_name
            set label [format "%s: clock pin from %s to %s (%.1f um, %.1f ps earlier)" \
                           $name $old_name $net_name $distance $shift]
            set edits [try_move $old_net [get_nets [escape $net_name]] $clock_pin $goal $label]
            if {[llength $edits]} break
        }
        if {[llength $edits]} break
    }
    if {[llength $edits]} {
        lappend moves {*}$edits
        incr move_count [llength [lsearch -all -index 0 $edits move]]
    } else {
        puts $report [format "%s: no move within %.0f um at least %.1f ps earlier holds" $name $leaf_reach $need]
    }
}

# ============================================================================
# Hold margin at the partitions' outputs
# ============================================================================

# The top times a partition by its Liberty view, and flat timing of the
# clean run's hierarchy read hold on the paths from the partitions'
# outputs into the top 10 ps worse than the top did: u_port_5
# upd_data_1[21] to g_ingress[11] skid_q[21] at FF, +6.2 ps at the top and
# -3.8 ps flat. The view's clock-to-output arc there was 167.6 ps, and the
# same path flat 156.8 ps from the same clock pin arrival, because
# write_timing_model had put the late arrival into the fast view (run
# record fcu_top_views_probe). The fast view now carries the early
# arrival. Paths that start at a partition pin are still held here to
# edge_margin ps of hold, for what a view still leaves out against flat
# timing, which this stage does not measure: cells on them move one
# flavour slower, with the setup guard kept through the cell
# and no loss of the worst setup or hold. Only threshold voltage changes,
# so the reach is small where the path's hold buffers are RVT already.
set edge_margin 12.0
set edge_limit  60

proc edge_hold_paths {margin limit} {
    set records {}
    foreach path [find_timing_paths -path_delay min -slack_max $margin -group_path_count $limit \
                      -endpoint_path_count 1 -sort_by_slack] {
        set start [get_property $path startpoint]
        set cell [get_cells -quiet -of_objects $start]
        if {![llength $cell] || ![[[sta::sta_to_db_inst $cell] getMaster] isBlock]} continue
        set pins {}
        foreach point [get_property $path points] {
            lappend pins [get_property $point pin]
        }
        lappend records [list [get_property $path endpoint] \
                             [expr {1e12 * [sta::time_ui_sta [get_property $path slack]]}] $pins]
    }
    return $records
}

set edge_swaps {}
set edge_tried {}
set edge_before [edge_hold_paths $edge_margin 2000]
foreach record $edge_before {
    if {[llength $edge_swaps] >= $edge_limit} break
    lassign $record endpoint slack pins
    foreach candidate [path_cells $pins {}] {
        set before [endpoint_hold_ps $endpoint]
        if {$before >= $edge_margin} break
        set name [get_full_name $candidate]
        if {[dict exists $edge_tried $name]} continue
        dict set edge_tried $name 1
        set master [get_property $candidate ref_name]
        set twin [vt_twin $master slower]
        if {$twin eq "" || [cell_slack_ps $candidate max] < $swap_guard} continue
        set setup_before [slack_ps max]
        set hold_before  [slack_ps min]
        swap_cell $candidate $twin
        set after [endpoint_hold_ps $endpoint]
        if {$after <= $before || [cell_slack_ps $candidate max] < $swap_guard
            || [slack_ps max] < $setup_before || [slack_ps min] < min($hold_before, 0.0)} {
            swap_cell $candidate $master
            continue
        }
        lappend edge_swaps [list $candidate $master $twin]
        set line [format "edge hold swap %s %s to %s: %s %.1f to %.1f ps" $name $master $twin \
                      [get_full_name $endpoint] $before $after]
        puts $line
        puts $report $line
    }
}
foreach swap $edge_swaps {
    lassign $swap swapped master twin
    lappend moves [list swap [[sta::sta_to_db_inst $swapped] getName] $master $twin]
}
set edge_after [edge_hold_paths $edge_margin 2000]
set line [format "paths from partition pins under %.1f ps of hold: %d before, %d after %d swaps%s" \
              $edge_margin [llength $edge_before] [llength $edge_after] [llength $edge_swaps] \
              [expr {[llength $edge_after] ? [format ", worst %.1f ps" [lindex $edge_after 0 1]] : ""}]]
puts $line
puts $report $line

set line [format "after %d moves and %d swaps, moved nets on estimates: setup %.1f ps on %d endpoints,\
                  hold %.1f ps on %d endpoints" $move_count [expr {[llength $moves] - $move_count}] [slack_ps max] [sta::endpoint_violation_count max] [slack_ps min] \
              [sta::endpoint_violation_count min]]
puts $line
puts $report $line
close $report

set move_file $build/reports/${step}_moves.txt
set file [open $move_file w]
foreach move $moves {
    puts $file $move
}
close $file
stage_verdict skew_$step

set ::env(MOVE_INPUT)  $build/$input
set ::env(MOVE_LIST)   $move_file
set ::env(MOVE_OUTPUT) $build/$output
set ::env(MOVE_STAGE)  skew_$step
if {[catch {exec openroad -no_init -exit -threads $::env(FCU_THREADS) flow/fcu_top/skew_route.tcl >@ stdout 2>@ stderr}]} {
    puts "skew_$step: moves not applied"
    exit 1
}
