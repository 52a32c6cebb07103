# ----------------------------------------------------------------------------
# eco.tcl  fcu_top repair on extracted wires for one mode or corner
# ----------------------------------------------------------------------------

source flow/fcu_top/views.tcl
source flow/fcu_top/clocks.tcl
source flow/fcu_top/report.tcl
source flow/fcu_top/scan_mode.tcl
source flow/fcu_top/vt_swaps.tcl

# ECO_MODE names the SDC and FCU_CORNERS the corners of the session, as in
# the hold stages: the divided clock cfg_clk needs one corner a session for
# its hold, and mode shift needs a session of its own. ECO_INPUT is the
# routed database, whose parasitics lie beside it (extract.tcl).
set mode   $::env(ECO_MODE)
set input  $::env(ECO_INPUT)
set output $::env(ECO_OUTPUT)
set step   [file rootname $output]

read_top_views
read_db $build/$input
set ::clock_tree_built 1

# The extraction runs in a session of its own (extract.tcl). With it in
# this session, the partition's detailed router laid every net again.
# It is read ahead of the SDC, as sign-off reads it, since the port delays
# take their reference register from the clock arrivals at the time the
# SDC is read. Read after the SDC, on the route of run fcu_top_turn_hold,
# cfg_clk_out read -29.7 ps of hold in mode shift (-33.0 ps with the fast
# corner alone), against -5.7 ps at sign-off, and -3.1 ps read first.
read_spef $build/[file rootname $input].spef

# The SDC is read as sign-off reads it, with scan_en held in mode func, so
# that the database is edited only for what sign-off would see.
if {$mode eq "shift"} {
    read_sdc_strict $shift_sdc
} else {
    read_sdc_strict $func_sdc
}
tree_parasitics
kit_dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

# The trees' latencies on the extracted wires, before any edit, against
# the tree and global route stages' estimates (report only)
report_tree_latencies $build/reports/${step}_clocks.rpt

# With both corners loaded, cfg_clk carries the slow corner's latency up to
# its divider into the fast corner, so its hold is left to the sessions
# with one corner.
if {$mode eq "func" && [llength $corners] > 1} {
    set_false_path -hold -to   [get_clocks {cfg_clk cfg_clk_out}]
    set_false_path -hold -from [get_clocks {cfg_clk cfg_clk_out}]
}

set block [ord::get_db_block]
set before_masters {}
foreach inst [$block getInsts] {
    dict set before_masters [$inst getName] [[$inst getMaster] getName]
}

# Wire of a net as its length and its encoded entries. The comparison
# after the route tells a wire that was kept from one that was laid again
# at the same length and from one that moved.
proc wire_signature {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return {0 {}}
    }
    set data {}
    for {set index 0} {$index < [$wire count]} {incr index} {
        lappend data [$wire getOpcode $index] [$wire getData $index]
    }
    return [list [$wire getLength] $data]
}

set before_wires {}
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        dict set before_wires [$net getName] [wire_signature $net]
    }
}

# ============================================================================
# Misses on extracted wires
# ============================================================================

set setup_worst   [slack_ps max]
set setup_failing [sta::endpoint_violation_count max]
# Counted here, on the extracted wires: once the incremental global route
# has started, the count stopped the session with signal 11.
set hold_failing  [sta::endpoint_violation_count min]
set hold_worst    [slack_ps min]
free_scan_mode
set slew_misses   [sta::max_slew_violation_count]
set cap_misses    [sta::max_capacitance_violation_count]
hold_scan_mode $mode
set summary [format "setup %.1f ps on %d endpoints, hold %.1f ps on %d endpoints, %d slew and %d capacitance violations" \
                 $setup_worst $setup_failing $hold_worst $hold_failing $slew_misses $cap_misses]
puts "on extracted wires ($mode, $corners): $summary"

set report [open $build/reports/${step}.rpt w]
puts $report "mode $mode, corners $corners, input $input"
puts $report "before: $summary"

set category [$block findMarkerCategory DRC]
set markers_input [expr {$category eq "NULL" ? 0 : [$category getMarkerCount]}]
puts $report "router markers of the input: $markers_input"

# With no miss the database and its parasitics pass on unchanged, the
# parasitics last, so that they stand newer than the database.
if {$setup_worst >= 0 && $hold_worst >= 0 && !$slew_misses && !$cap_misses && !$markers_input} {
    puts "nothing misses: no edit"
    puts $report "no edit"
    close $report
    stage_verdict eco_$step
    file copy -force $build/$input $build/$output
    file copy -force $build/[file rootname $input].spef $build/$step.spef
    exit
}

# ============================================================================
# Threshold voltage swaps for hold and slew
# ============================================================================

# A swap keeps the cell's layout and every wire, so these are timed on the
# extracted wires before the incremental global route starts. Slew comes
# first, since a faster driver can cost hold. A cell on a hold path is
# swapped only with 10 ps of setup slack through it left, and a driver
# only with 10 ps of hold slack.
set swap_setup_guard 10.0
set swap_hold_guard  10.0
set hold_swap_limit  200
set slew_swaps 0
set hold_swaps 0
if {$slew_misses} {
    free_scan_mode
    set slew_swaps [slew_vt_swaps $swap_hold_guard $report]
    hold_scan_mode $mode
}

# In mode shift cfg_clk_out is test_clk through the delay buffers ahead of
# the cfg_clk multiplexer's test input (hold.tcl), which carry test_clk in
# that mode alone, so they may be swapped for its hold. Clock cells are
# otherwise left alone. Such a swap also moves the cfg_clk registers, and
# is undone when their tester inputs then miss hold, as every one did on
# the route of run fcu_top_turn_hold (10 to 22 endpoints each).
set clock_cells {}
if {$mode eq "shift"} {
    set clock_cells {cfg_test_delay*}
}
if {[slack_ps min] < 0} {
    set hold_swaps [hold_vt_swaps $swap_setup_guard $hold_swap_limit $clock_cells $report]
}
free_scan_mode
set slew_left [sta::max_slew_violation_count]
hold_scan_mode $mode
set line [format "threshold voltage swaps: %d for slew, %d for hold; then hold %.1f ps, %d slew violations" \
              $slew_swaps $hold_swaps [slack_ps min] $slew_left]
puts $line
puts $report $line

# ============================================================================
# Edits
# ============================================================================

# Every net that no edit touches keeps its extracted parasitics. The
# electrical repair estimates its new nets from placement: with the router
# as their source it builds each net's tree from the stored guides, which
# the detailed route has cut (RSZ-0074). The timing repair makes the
# incremental global route the source by itself while every net is routed.
grt::set_allow_congestion 1
global_route -start_incremental
est::set_parasitics_src placement

# Slew and capacitance keep 10% in hand, setup and hold 5 ps, since the
# touched nets are judged on estimates until they are extracted again.
#
# New buffers are allowed only for a few misses. On the old route of run
# fcu_top_clock_mux an ECO of about 400 cells left 20,692 router markers
# after its first iteration and 11,089 after its fifth, and on the route of
# run fcu_top_scan_tree_eco the first session alone asked for 317 buffers
# (178 for slew, 139 for hold). Beyond the caps below the misses are left to
# the global route's margins and listed, and only threshold voltage, size
# and pin order are changed.
#
# Wire edits are off altogether. In run fcu_top_turn_hold the first
# session's edit (40 hold buffers for 3 endpoints, 65 threshold voltage
# swaps, and the 43 nets of the route's 51 markers routed again) stopped
# on a pin without access point, and its second attempt went 3,769, 1,705,
# 1,605, 1,399, 1,348 and 1,330 markers in six iterations. With wire edits
# off, a session changes threshold voltage alone, which keeps every cell's
# layout and every wire, and routes nothing; the slew, hold and marker
# misses that only new wires could mend are listed in the session's report.
set wire_edits 0
set buffer_cap_slew [expr {$wire_edits ? 40 : 0}]
set buffer_cap_hold [expr {$wire_edits ? 40 : 0}]
if {($slew_misses || $cap_misses) && $slew_misses + $cap_misses <= $buffer_cap_slew} {
    buffer_scan_mode
    free_scan_mode
    repair_design -slew_margin 10 -cap_margin 10
    hold_scan_mode $mode
} elseif {$slew_misses || $cap_misses} {
    set line "electrical repair skipped: $slew_misses slew and $cap_misses capacitance misses, more than $buffer_cap_slew"
    puts $line
    puts $report $line
}

# Setup is repaired by threshold voltage, size and pin order alone, so that
# no routed net is cut. A route that misses by more than the reach below
# goes back to the global route instead: on the old route of run
# fcu_top_route (-238.5 ps, 1,578 endpoints) this repair needed 4.5 s a
# pass. The reach is the loss from the global route's estimate to the
# extracted wires of run fcu_top_clock_mux: +19.2 ps on the estimate,
# -59.2 ps on 761 endpoints extracted.
set setup_reach     -80.0
set setup_endpoints 1500
if {$setup_worst < $setup_reach || $setup_failing > $setup_endpoints} {
    stage_fail [format "setup misses by %.1f ps on %d endpoints, beyond the reach of the ECO" \
                    $setup_worst $setup_failing]
} elseif {$setup_worst < 0} {
    # Threshold voltage first: a swap keeps the cell's layout, so its wires
    # stay and nothing is routed again. Sizes and pin order come after it,
    # for what it leaves.
    repair_timing -setup -setup_margin 5 -sequence "vt_swap" -skip_last_gasp
    if {$wire_edits && [slack_ps max] < 0} {
        repair_timing -setup -setup_margin 5 -sequence "vt_swap,sizeup,swap" -skip_last_gasp
    }
}

# In mode shift cfg_clk_out is test_clk through the cfg_clk multiplexer's
# test input, and the tester samples it at the registers' mean arrival. The
# hold stage brings the cfg_clk registers level with the core_clk registers
# in whole buffers (about 40 ps at SS and 13 ps at FF), which left
# cfg_clk_out 11.9 ps early at FF in run fcu_top_clock_mux, and no repair
# buffers a clock path. One more delay buffer goes ahead of that test input
# while cfg_clk_out misses hold, four at most; the hold repair below then
# mends the register paths that this moves.
proc output_hold_slack {port} {
    set paths [find_timing_paths -path_delay min -to [get_ports $port]]
    if {![llength $paths]} {
        return 1e30
    }
    # The property is in the user's time unit; sta::time_ui_sta gives seconds.
    return [expr {1e12 * [sta::time_ui_sta [get_property [lindex $paths 0] slack]]}]
}
if {$mode eq "shift" && !$wire_edits} {
    set line [format "cfg_clk_out hold %.1f ps, left: no wire edits" [output_hold_slack cfg_clk_out]]
    puts $line
    puts $report $line
} elseif {$mode eq "shift"} {
    set cfg_mux    [get_cells u_cfg_clk_mux.u_select]
    set test_input [get_pins -of_objects $cfg_mux -filter "lib_pin_name == B1"]
    lassign [[sta::sta_to_db_inst $cfg_mux] getLocation] mux_x mux_y
    set delay_cell BUFx4_ASAP7_75t_[dict get $kit_vt_tags [lindex $kit_vts 0]]
    for {set round 1} {$round <= 4} {incr round} {
        set slack [output_hold_slack cfg_clk_out]
        set line [format "cfg_clk_out hold %.1f ps" $slack]
        puts $line
        puts $report $line
        if {$slack >= 1.0} break
        insert_buffer -net [get_full_name [get_nets -of_objects $test_input]] -load_pins $test_input \
            -buffer_cell $delay_cell -buffer_name cfg_test_delay_eco \
            -location [list [ord::dbu_to_microns $mux_x] [ord::dbu_to_microns $mux_y]]
    }
}

if {$hold_worst < 0 && $hold_failing <= $buffer_cap_hold} {
    repair_timing -hold -hold_margin 5 -max_buffer_percent 5
} elseif {$hold_worst < 0} {
    set line "hold repair skipped: $hold_failing endpoints miss, more than $buffer_cap_hold"
    puts $line
    puts $report $line
}
set line [format "after the edits, on estimates for the touched nets: setup %.1f ps, hold %.1f ps, %d slew violations" \
              [slack_ps max] [slack_ps min] [sta::max_slew_violation_count]]
puts $line
puts $report $line

# ============================================================================
# Placement of the new cells
# ============================================================================

# Only new and resized cells may move, and every net on them is routed
# again. A cell that changed only its threshold voltage keeps its place
# and its wires, since the kit's flavors share one layout.
proc cell_footprint {master} {
    return [regsub {_ASAP7_75t_(L|R|SL)$} $master ""]
}

set touched {}
set locked {}
set new_cells 0
set resized_cells 0
set swapped_cells 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    set unchanged [dict exists $before_masters $name]
    if {$unchanged && [dict get $before_masters $name] ne $master} {
        if {[cell_footprint [dict get $before_masters $name]] eq [cell_footprint $master]} {
            incr swapped_cells
        } else {
            set unchanged 0
            incr resized_cells
        }
    } elseif {!$unchanged} {
        incr new_cells
    }
    if {$unchanged} {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] $net
        }
    }
}
set removed_cells [expr {[dict size $before_masters] + $new_cells - [llength [$block getInsts]]}]
set line "$new_cells new, $resized_cells resized and $removed_cells removed cells touch [dict size $touched] nets,\
          $swapped_cells cells changed threshold voltage only"
puts $line
puts $report $line
if {$removed_cells} {
    stage_fail "$removed_cells cells removed, whose nets are not followed"
}

# Without wire edits the threshold voltage swaps are applied to the input
# database by a session of its own (apply_swaps.tcl), which loads no global
# route: in this session repair_timing removed the detailed wires of the
# swapped cells' nets (167 nets for 65 swaps in run fcu_top_turn_hold),
# with the incremental global route that it needs here to run at all.
if {!$wire_edits} {
    if {$new_cells || $resized_cells} {
        stage_fail "$new_cells new and $resized_cells resized cells without wire edits"
    }
    # One Tcl list a line, so that the escaped brackets of a name such as
    # u_reg_file.mem_wdata_lo_q\[25\]$_SDFFE_PN0P_ reach apply_swaps.tcl.
    set swap_file $build/reports/${step}_swaps.txt
    set file [open $swap_file w]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set master [[$inst getMaster] getName]
        if {[dict get $before_masters $name] ne $master} {
            puts $file [list $name $master]
        }
    }
    close $file
    close $report
    stage_verdict eco_$step
    set ::env(SWAP_INPUT)  $build/$input
    set ::env(SWAP_LIST)   $swap_file
    set ::env(SWAP_OUTPUT) $build/$output
    set ::env(SWAP_STAGE)  eco_$step
    if {[catch {exec openroad -no_init -exit -threads 1 flow/fcu_top/apply_swaps.tcl >@ stdout 2>@ stderr}]} {
        puts "eco_$step: threshold voltage swaps not applied"
        exit 1
    }
    exit
}

if {[catch {detailed_placement -max_displacement {2000 400}} message]} {
    write_db $build/${step}_failed.odb
    error "legalization failed, see ${step}_failed.odb: $message"
}
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
if {[catch {check_placement -verbose} message]} {
    stage_fail "placement: $message"
}

# The nets of the routed database's markers are routed again too, so that
# shorts and spacing misses that the first route left get a new path. In
# run fcu_top_clock_mux they were 62, among them a clock net shorted to
# VSS at the spine edge of u_port_2. They are read from the router's report
# of the input, since the database's markers give their sources to Tcl as
# an unwrapped set.
set marker_nets {}
set drc_report $build/reports/[file rootname $input]_drc.rpt
if {$markers_input && !$wire_edits} {
    set line "$markers_input router markers of the input left: no wire edits"
    puts $line
    puts $report $line
} elseif {$markers_input} {
    if {![file exists $drc_report]} {
        stage_fail "$markers_input markers in $input, but no router report [file tail $drc_report]"
    } else {
        set file [open $drc_report]
        set text [read $file]
        close $file
        foreach {match name} [regexp -all -inline {net:(\S+)} $text] {
            set net [$block findNet $name]
            if {$net eq "NULL"} {
                set name [string map {\\ ""} $name]
                set net [$block findNet $name]
            }
            if {$net eq "NULL"} {
                stage_fail "marker net $name of [file tail $drc_report] not found"
            } elseif {![$net isSpecial] && ![dict exists $touched $name]} {
                dict set marker_nets $name $net
                dict set touched $name $net
            }
        }
    }
}
set line "[dict size $marker_nets] further nets of the routed database's markers are routed again"
puts $line
puts $report $line

dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
# The end of the incremental global route removes the detailed wires of
# every net on a cell whose master changed, a threshold voltage swap
# included (seen on _31653_, AO21x1 from L to R: its four nets lost their
# wires). With no net to route it is therefore not ended, and a swapped
# cell keeps its wires.
if {[dict size $touched]} {
    global_route -end_incremental -allow_congestion
}
global_connect

# ============================================================================
# Routing of the touched nets
# ============================================================================

set category [$block findMarkerCategory DRC]
set markers_before [expr {$category eq "NULL" ? 0 : [$category getMarkerCount]}]

# Nets that keep their wires are left alone by the router's first three
# iterations, which route only the nets without wires. The later iterations
# repair markers, and can move the wires of neighbours within reach of one.
set route_iterations 10

# The router can stop on a pin without an access point (DRT-1231), as on
# g_bank[1].u_bank.read_data[25]/SI in the first ECO of run
# fcu_top_clock_mux. That pin's net was routed and untouched; the pin
# straddles the edge of a routing window (x = 159.6 um, a multiple of 7
# gcells) and its only access point lies on the other side. The wire of
# the net on that pin is removed and the route is run again, up to six
# times. Removing the wires of every net on the pin's cell, the clock and
# scan enable included, left 20,707 markers after the first iteration in
# the ECO probe of run fcu_top_scan_tree_eco.
proc access_pins {log_file} {
    set file [open $log_file]
    set text [read $file]
    close $file
    set pins {}
    foreach {match pin} [regexp -all -inline {Pin (\S+) does not have access point} $text] {
        lappend pins $pin
    }
    return [lsort -unique $pins]
}
set log_file $build/logs/${step}.log
set seen_pins [expr {[file exists $log_file] ? [access_pins $log_file] : {}}]
set route_attempts 6
for {set attempt 1} {[dict size $touched] && $attempt <= $route_attempts} {incr attempt} {
    if {![catch {detailed_route -output_drc $build/reports/${step}_drc.rpt \
                     -droute_end_iter $route_iterations -verbose 1} message]} {
        break
    }
    puts "detailed route attempt $attempt: $message"
    set pins {}
    foreach pin [access_pins $log_file] {
        if {$pin ni $seen_pins} {
            lappend pins $pin
        }
    }
    lappend seen_pins {*}$pins
    if {![llength $pins] || $attempt == $route_attempts} {
        error $message
    }
    foreach pin $pins {
        set slash     [string last / $pin]
        set inst_name [string range $pin 0 [expr {$slash - 1}]]
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL"} {
            set inst [$block findInst [string map {\\ ""} $inst_name]]
        }
        if {$inst eq "NULL"} {
            error "no instance for $pin"
        }
        set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            error "no net on $pin"
        }
        set net [$iterm getNet]
        puts "pin without access point: $pin, net [$net getName] is routed again"
        puts $report "pin without access point: $pin, net [$net getName] routed again"
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        dict set touched [$net getName] $net
    }
}

set category [$block findMarkerCategory DRC]
set markers [expr {$category eq "NULL" ? 0 : [$category getMarkerCount]}]
puts "router markers: $markers (routed database $markers_before)"
puts $report "router markers: $markers (routed database $markers_before)"
if {$markers > $markers_before} {
    stage_fail "$markers routing markers, $markers_before before the edits"
}

# Wires of the nets that no edit touched
set kept 0
set relaid 0
set moved 0
set lost 0
foreach net [$block getNets] {
    set name [$net getName]
    if {[$net isSpecial] || [dict exists $touched $name] || ![dict exists $before_wires $name]} continue
    lassign [dict get $before_wires $name] length data
    lassign [wire_signature $net] new_length new_data
    if {$data eq $new_data} {
        incr kept
    } elseif {$length == $new_length} {
        incr relaid
    } elseif {$new_length == 0} {
        incr lost
        if {$lost <= 20} {
            puts "wire lost: $name"
        }
    } else {
        incr moved
        if {$moved <= 20} {
            puts "wire moved: $name ($length to $new_length dbu)"
        }
    }
}
set line "untouched nets: $kept wires kept, $relaid laid again at the same length, $moved moved, $lost lost"
if {$lost} {
    stage_fail "$lost untouched nets lost their wires"
}
puts $line
puts $report $line
close $report

check_antennas -report_file $build/reports/${step}_antenna.rpt
global_connect
if {[llength $stage_failures]} {
    write_db $build/${step}_failed.odb
}
stage_verdict eco_$step
write_db $build/$output
