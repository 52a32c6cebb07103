# ----------------------------------------------------------------------------
# corner_hold.tcl  fcu_top hold at one mode and corner on the routed database
# ----------------------------------------------------------------------------

# The ECO sessions load the slow and fast corners together, or one of them,
# and sign-off judges the typical corner too. In run fcu_tree_mean the
# command read hold in mode shift at TT at -1.7 ps on one endpoint,
# u_reg_file.request_address_q[1] into u_axil_slave.core_ready_q/SI, after
# the ECO's threshold voltage swaps had taken it from -19.7 ps to -4.5 ps
# with the slow and fast corners loaded; the path's cells were RVT
# already, so no slower flavour was left.
#
# This session loads one mode (CORNER_HOLD_MODE) and one corner
# (FCU_CORNERS) with the extracted wires of its input, and puts a delay
# buffer ahead of each data pin whose hold slack is under hold_target,
# where the pin's own setup slack keeps setup_guard after the buffer. Only
# the new buffers move in the placement, and only the nets that they cut
# are routed again, as in unbuffer.tcl. With no miss the input passes on.
# The setup guard reads the session's mode alone: the pins that run
# fcu_tree_mean's route put under the target are u_axil_slave's and one
# reset synchronizer's, whose mode func paths are cfg_clk's, with 249.7 ps
# of setup at SS on the global route's estimate against about 20 ps for
# the buffer.
#
# In the same edit, a register whose clock pin the tree builder hung on a net
# that also drives the tree's own buffers, above the leaves, moves to the
# leaf net of the nearest register of its tree. In run fcu_tree_mean
# u_local_state.report_block_q[6] hung on clknet_5_2_0, 41 ps before its
# six siblings on their leaf (497.6 against 538.5 ps at SS), and the
# command's clocks check failed its port skew: 62.0 ps from the mean
# against 50 ps.
#
# With CORNER_HOLD_TREE, the partition registers' arrivals at the
# session's corner (flow/fcu_port/tree_mean.tcl), the session judges only
# hold from the core-clock inputs, counted as flat timing counts them (see
# below).
#
# CORNER_HOLD_INPUT is the routed database, with its parasitics beside it
# (extract.tcl), and CORNER_HOLD_OUTPUT the result.

source flow/fcu_top/views.tcl
source flow/fcu_top/clocks.tcl
source flow/fcu_top/report.tcl

set mode   $::env(CORNER_HOLD_MODE)
set input  $::env(CORNER_HOLD_INPUT)
set output $::env(CORNER_HOLD_OUTPUT)
set step   [file rootname $output]

read_top_views
read_db $build/$input
set ::clock_tree_built 1
read_spef $build/[file rootname $input].spef
if {$mode eq "shift"} {
    read_sdc_strict $shift_sdc
} else {
    read_sdc_strict $func_sdc
}
tree_parasitics
set_routing_layers -signal $signal_layers -clock $clock_layers

# Targets in ps. On that route the flow's extraction read the three worst
# pins as the command did (-1.7, +4.4 and +4.6 ps), and a first version
# with a 5 ps target put buffers ahead of those three; the target leaves
# 10 ps, which took 18 pins there.
set hold_target  10.0
set setup_guard  50.0
set buffer_limit 40
set delay_cell   BUFx2_ASAP7_75t_R

set block [ord::get_db_block]
set report [open $build/reports/${step}.rpt w]

proc ps {seconds} {
    return [expr {1e12 * [sta::time_ui_sta $seconds]}]
}

# ============================================================================
# Core-clock inputs from the hierarchy's mean
# ============================================================================

# The command counts the top's port budgets from the top register nearest
# the mean of the top's own registers. Flat timing counts them from the
# register nearest the mean of every register, and the partitions' 24,152
# registers stand earlier than the top's. On run fcu_access_reset flat
# timing took a u_port_7 register at 296.1 ps at FF, and hold from
# bm_depth_group[0] into u_local_state missed by 8.3 ps there, where the
# command read +9.1 ps. Each core-clock input's minimum delay is therefore
# moved down, where it is later, to the early arrival of the partition
# clock pin whose registers' mean stands nearest the hierarchy's, plus that
# mean. OpenSTA keeps the least of two minimum delays on one clock edge,
# with the last reference pin, so the move is a negative delay from the
# constraints' own reference. The tree file's means are late, with the
# constraints' derates of 1.05 late and 0.95 early.
set search_from {}
if {[info exists ::env(CORNER_HOLD_TREE)]} {
    set tree_mean [dict get [read_port_tree_means $::env(CORNER_HOLD_TREE)] core_clk]
    set middle_mean [expr {$tree_mean / 1.05}]
    set early_mean  [expr {$tree_mean * 0.95 / 1.05}]
    proc middle_arrival {pin} {
        return [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]
    }
    set sum 0.0
    set count 0
    foreach pin [register_clock_pins core_clk] {
        if {[string match u_cfg_clk_divider.* [get_full_name $pin]]} continue
        set sum [expr {$sum + [middle_arrival $pin]}]
        incr count
    }
    set top_mean [expr {$sum / $count}]
    set port_pins [partition_clock_pins core_clk]
    set port_count [lindex $port_registers 0]
    foreach pin $port_pins {
        set sum [expr {$sum + $port_count * ([middle_arrival $pin] + $middle_mean)}]
        incr count $port_count
    }
    set flat_mean [expr {$sum / $count}]
    set reference ""
    foreach pin $port_pins {
        set distance [expr {abs([middle_arrival $pin] + $middle_mean - $flat_mean)}]
        if {$reference eq "" || $distance < $best} {
            set reference $pin
            set best $distance
        }
    }
    set flat_launch [expr {[get_property $reference arrival_min_rise] + $early_mean}]
    set chosen_names [array names ::clock_arrival::chosen core_clk,*]
    if {[llength $chosen_names] != 1} {
        stage_fail "the constraints took [llength $chosen_names] core_clk references"
        stage_verdict corner_hold
    }
    set top_reference $::clock_arrival::chosen([lindex $chosen_names 0])
    set top_launch [get_property $top_reference arrival_min_rise]
    set search_from [get_ports {tx_ready_* cell_in* bm_depth_valid bm_depth_group* bm_depth_value*}]
    if {$flat_launch < $top_launch} {
        set_input_delay -clock core_clk -min -add_delay [expr {$flat_launch - $top_launch}] \
            -reference_pin $top_reference $search_from
    }
    set line [format "top registers %.1f ps (%d), hierarchy %.1f ps; inputs launched at %.1f ps (%s plus %.1f ps) against %.1f ps" \
                  $top_mean [llength [register_clock_pins core_clk]] $flat_mean $flat_launch \
                  [get_full_name $reference] $early_mean $top_launch]
    puts $line
    puts $report $line
}

set misses {}
foreach path [find_timing_paths -path_delay min -slack_max $hold_target \
                  -group_path_count 200 -endpoint_path_count 1 {*}[expr {[llength $search_from] ? [list -from $search_from] : {}}]] {
    set pin [get_property $path endpoint]
    lappend misses [list [get_full_name $pin] [ps [get_property $path slack]]]
}
set line [format "%s %s: %d endpoints under %.1f ps of hold" $mode $corners [llength $misses] $hold_target]
puts $line
puts $report $line
if {[llength $misses] > $buffer_limit} {
    stage_fail "[llength $misses] hold endpoints under the target, more than $buffer_limit"
    close $report
    stage_verdict corner_hold
}

set chosen {}
foreach miss $misses {
    lassign $miss name slack
    set pin [get_pins -quiet $name]
    if {![llength $pin] || [get_property $pin direction] ne "input"} {
        set line [format "%s: hold %.1f ps, not a cell input: left" $name $slack]
        puts $line
        puts $report $line
        continue
    }
    set setup_paths [find_timing_paths -path_delay max -to $pin -group_path_count 1]
    set setup_slack [expr {[llength $setup_paths] ? [ps [get_property [lindex $setup_paths 0] slack]] : 1e30}]
    if {$setup_slack < $setup_guard} {
        set line [format "%s: hold %.1f ps, setup %.1f ps under the guard: left" $name $slack $setup_slack]
        puts $line
        puts $report $line
        continue
    }
    lappend chosen [list $name $slack $setup_slack]
}

# Registers above the leaves: the tree's buffers are named clkbuf_*, its
# leaves clkbuf_leaf_*, and both end in the name of the tree's root net.
proc tree_root_name {inst_name} {
    return [lindex [split $inst_name _] end]
}
proc clock_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}
set registers {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![regexp {^(SDF|DFF)} [$master getName]]} continue
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} continue
    set driver [clock_driver [$clock_pin getNet]]
    if {$driver eq "NULL" || ![string match clkbuf_* [$driver getName]]} continue
    lappend registers [list $inst $clock_pin $driver]
}
set moves {}
foreach entry $registers {
    lassign $entry inst clock_pin driver
    if {[string match clkbuf_leaf_* [$driver getName]]} continue
    set tree_loads 0
    foreach iterm [[$clock_pin getNet] getITerms] {
        if {[$iterm isInputSignal] && [string match clkbuf_* [[$iterm getInst] getName]]} {
            incr tree_loads
        }
    }
    if {!$tree_loads} continue
    lassign [$inst getLocation] x y
    set best NULL
    set best_distance inf
    foreach other $registers {
        lassign $other other_inst other_pin other_driver
        if {![string match clkbuf_leaf_* [$other_driver getName]]
            || [tree_root_name [$other_driver getName]] ne [tree_root_name [$driver getName]]} continue
        lassign [$other_inst getLocation] other_x other_y
        set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
        if {$distance < $best_distance} {
            set best_distance $distance
            set best [$other_pin getNet]
        }
    }
    if {$best eq "NULL"} {
        stage_fail "[$inst getName]: no leaf net of its tree"
        continue
    }
    lappend moves [list $clock_pin $best]
    set line [format "%s/CLK: from %s, which drives %d tree buffers, to leaf net %s, %.1f um away" \
                  [$inst getName] [[$clock_pin getNet] getName] $tree_loads [$best getName] \
                  [ord::dbu_to_microns $best_distance]]
    puts $line
    puts $report $line
}
if {[llength $moves] > $buffer_limit} {
    stage_fail "[llength $moves] registers above the leaves, more than $buffer_limit"
}
if {[llength $stage_failures]} {
    close $report
    stage_verdict corner_hold
}

if {![llength $chosen] && ![llength $moves]} {
    puts $report "no edit"
    close $report
    stage_verdict corner_hold
    file copy -force $build/$input $build/$output
    exit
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

# The nets that the buffers cut, and both clock nets of each move, lose
# their wires ahead of the incremental global route, as in unbuffer.tcl.
set cut {}
foreach entry $chosen {
    set net [sta::sta_to_db_net [get_nets -of_objects [get_pins [lindex $entry 0]]]]
    dict set cut [$net getName] $net
}
foreach move $moves {
    lassign $move clock_pin leaf_net
    dict set cut [[$clock_pin getNet] getName] [$clock_pin getNet]
    dict set cut [$leaf_net getName] $leaf_net
}
dict for {name net} $cut {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
grt::set_allow_congestion 1
global_route -start_incremental
est::set_parasitics_src placement

foreach move $moves {
    lassign $move clock_pin leaf_net
    $clock_pin disconnect
    $clock_pin connect $leaf_net
}

# From the core-clock inputs a pin can miss by more than one buffer's
# delay, so it takes up to three, one a round.
set index 0
set added {}
set rounds [expr {[llength $search_from] ? 3 : 1}]
for {set round 1} {$round <= $rounds && [llength $chosen]} {incr round} {
    foreach entry $chosen {
        lassign $entry name slack setup_slack
        set pin [get_pins $name]
        lassign [[[sta::sta_to_db_pin $pin] getInst] getLocation] x y
        incr index
        set buffer [insert_buffer -load_pins $pin -buffer_cell $delay_cell \
                        -buffer_name corner_hold_$index -net_name corner_hold_net_$index \
                        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]]
        lappend added [sta::sta_to_db_inst $buffer]
        set line [format "%s: hold %.1f ps, setup %.1f ps: %s ahead of it" $name $slack $setup_slack $delay_cell]
        puts $line
        puts $report $line
    }
    set again {}
    foreach entry [expr {$round < $rounds ? $chosen : {}}] {
        set name [lindex $entry 0]
        set paths [find_timing_paths -path_delay min -from $search_from -to [get_pins $name] -group_path_count 1]
        if {![llength $paths]} continue
        set slack [ps [get_property [lindex $paths 0] slack]]
        set setup_paths [find_timing_paths -path_delay max -to [get_pins $name] -group_path_count 1]
        set setup_slack [expr {[llength $setup_paths] ? [ps [get_property [lindex $setup_paths 0] slack]] : 1e30}]
        if {$slack < $hold_target && $setup_slack >= $setup_guard} {
            lappend again [list $name $slack $setup_slack]
        }
    }
    set chosen $again
}

# Only the new buffers move: every other cell is locked while they are
# legalized.
set locked {}
foreach inst [$block getInsts] {
    if {[lsearch -exact $added $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
if {[catch {check_placement -verbose} message]} {
    stage_fail "placement: $message"
}
global_route -end_incremental -allow_congestion
global_connect

detailed_route -output_drc $build/reports/${step}_drc.rpt -droute_end_iter 10 -verbose 1
set category [$block findMarkerCategory DRC]
set markers [expr {$category eq "NULL" ? 0 : [$category getMarkerCount]}]
set unrouted [unrouted_nets $block]
set line "[llength $moves] clock pins moved, [llength $added] buffers added; router markers: $markers; signal nets without wire: $unrouted ($unrouted_before before)"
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
stage_verdict corner_hold
write_db $build/$output
