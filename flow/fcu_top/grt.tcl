# ----------------------------------------------------------------------------
# grt.tcl  fcu_top global route and congestion map
# ----------------------------------------------------------------------------

source flow/fcu_top/views.tcl
source flow/fcu_top/clocks.tcl
source flow/fcu_top/report.tcl
source flow/fcu_top/scan_mode.tcl
source flow/fcu_top/hold_derate.tcl

read_top_views
read_db $build/4_5_hold_shift.odb
set ::clock_tree_built 1
read_flow_sdc
tree_parasitics
set_routing_layers -signal $signal_layers -clock $clock_layers

# The scan_mode net gets its port buffer before the route (scan_mode.tcl).
buffer_scan_mode
detailed_placement -max_displacement {2000 400}

# ============================================================================
# Global route
# ============================================================================

# The cell bus runs straight on M4 and M6 through the channels and in the
# spine, so those two keep more of their tracks than the platform's 0.25.
# M6 and M7 keep all of theirs: the bus is pinned on M6 at the partitions'
# sides, and the bus turn in the east column needs M7, whose straps the
# supply stage leaves out there. With 0.15 and 0.10 a probe with two extra
# iterations overflowed by 6,937, with 0 and 0 by 2,438.
foreach {layer adjustment} {M2 0.25 M3 0.25 M4 0.15 M5 0.25 M6 0.0 M7 0.0} {
    set_global_routing_layer_adjustment $layer $adjustment
}

# The router blocks the top routing layer over any macro whose
# obstructions reach the layer below it, so it saw no M7 over the
# partitions, which the detailed router may use. M8 is made the top layer
# of the global route alone, with no capacity, so that M7 over the
# partitions counts and no guide goes onto M8. The detailed route keeps
# the layers of the settings.
set_routing_layers -signal [lindex [split $signal_layers -] 0]-M8 -clock $clock_layers
set_global_routing_layer_adjustment M8 1.0

# The extra iterations are limited to 12. Twenty-five of them brought the
# overflow from 1,106 to 944 but sent nets round the spine on long detours:
# one register path read -1,518 ps on that estimate against -161 ps after 5
# (the same path +16.5 ps after 2). With the 12 um column, 5 left an
# overflow of 58 (M2 9, M4 23, M6 26) in the middle of the spine around
# banks 2 to 4 (run record fcu_top_clock_mux), local enough for a few more. The overflow left is on M6 in the
# channels, where the straight bus meets the cell grid, and on M7 beside
# the partitions in the east column, where the layer assignment stacks the
# bus on M7 while M5 in the same cells has room. The detailed router takes
# it from there. The route is kept when it overflows, so that the
# congestion map and the per-layer table in the log show where.
proc full_global_route {} {
    global build
    global_route -congestion_iterations 12 \
        -congestion_report_file $build/reports/5_1_grt_congestion.rpt \
        -allow_congestion -verbose
}
full_global_route

# ============================================================================
# Repair on the routed estimate
# ============================================================================

kit_dont_use
estimate_parasitics -global_routing

# ============================================================================
# Top registers back to the partitions' mean
# ============================================================================

# The tree stage balances the top's registers against the partitions on the
# placement estimate, which read the partition pins 31 ps later and the
# top's registers 6 ps earlier than this estimate: after 6 balance buffers
# the top's registers stood at 644 ps against 602 ps for the partitions,
# and setup from the register ports into the partitions missed by 30 ps
# (run record fcu_top_clock_mux). While the top is late by a balance step
# or more, the last balance buffer goes, on this estimate. The whole
# design is then routed again: after an incremental route the merged
# trunk net kept the removed buffer's 50 um branch as a dangling guide
# (26.6 fF at the trunk's end, where the placement has 1.4 fF), and the top's
# registers read 574.2 ps against 509.1 ps for the partitions (run record
# fcu_top_scan_tree_eco).
#
# The top's registers can also stand early on this estimate, since the tree
# stage balances on placement's: while they are early by a balance step or
# more, one more buffer goes at the trunk's end, as the tree stage places
# them, and the whole design is routed again, up to four times.
set balance_step 15.0
set block [ord::get_db_block]
set added 0
while {1} {
    set top_mean  [mean_arrival [register_clock_pins core_clk]]
    set port_mean [mean_arrival [partition_clock_pins core_clk] [port_tree_mean core_clk]]
    set balance_buffers {}
    foreach inst [$block getInsts] {
        if {[string match clkbalance_top_* [$inst getName]]} {
            lappend balance_buffers [$inst getName]
        }
    }
    set balance_buffers [lsort -dictionary $balance_buffers]
    puts [format "top registers %.1f ps, partition registers %.1f ps, %d balance buffers" \
              $top_mean $port_mean [llength $balance_buffers]]
    if {$port_mean - $top_mean >= $balance_step && $added < 4} {
        incr added
        set trunk_end NULL
        foreach inst [$block getInsts] {
            if {[string match clktrunk_0* [$inst getName]]} {
                set trunk_end $inst
            }
        }
        if {$trunk_end eq "NULL"} {
            stage_fail "trunk end clktrunk_0 not found"
            break
        }
        lassign [$trunk_end getLocation] x y
        set name clkbalance_top_grt_$added
        insert_buffer -net [[[$trunk_end findITerm Y] getNet] getName] \
            -buffer_cell [[$trunk_end getMaster] getName] -buffer_name $name \
            -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
        detailed_placement -max_displacement {2000 400}
        full_global_route
        estimate_parasitics -global_routing
        continue
    }
    if {$added || $top_mean - $port_mean < $balance_step || ![llength $balance_buffers]} break
    set last [lindex $balance_buffers end]
    remove_buffers $last
    full_global_route
    if {[$block findInst $last] ne "NULL"} {
        stage_fail "balance buffer $last was not removed"
        break
    }
    estimate_parasitics -global_routing
}

report_stage $build/reports/5_1_grt_before_repair.rpt

# Hold to and from the register port's clocks is repaired with one corner
# loaded (grt_hold.tcl), as in the hold stages.
set_false_path -hold -to   [get_clocks {cfg_clk cfg_clk_out}]
set_false_path -hold -from [get_clocks {cfg_clk cfg_clk_out}]

# Margins in ps and percent. Sign-off's extracted wires gave up to 20 ps
# more slew than this estimate against the 320 ps limit, and the
# partition's detailed route moved a port path by 23 ps against its
# estimate (run record fcu_port_signoff_eco). The top's route lost 78 ps
# of setup against this estimate (+19.2 ps here, -59.2 ps extracted, run
# record fcu_top_clock_mux); the setup margin takes half of it, and the
# ECO's sizing the rest. In run fcu_top_scan_tree_eco the command's
# extraction read 283 pins over the 320 ps slew limit, up to 1.75 times
# this estimate on spine nets (net _01903_: 33.4 fF and 3.7 kOhm
# extracted), where the estimate had left none over 272 ps; the slew
# margin is 30% since then, and the capacitance margin 20%. The bus turn
# nets, the rest of those misses, are halved by turn.tcl.
set setup_margin 40
set hold_margin  10
set slew_margin  30
set cap_margin   20

# Each move of the repairs below routes its nets again, so that the
# estimate stays that of a route. Without a pass limit the setup repair
# spent more than 470 passes on one endpoint that it could not mend, after
# 13 minutes of progress. With 30 passes at most on an endpoint it ended in
# 13.5 minutes, from -159 ps to +20.6 ps on the old global route of run
# fcu_top_route.
# The bus turn buffers are kept from placement's buffer removal by
# dont_touch, which also stops repair_design from buffering their nets
# (RSZ-3006). No later repair removes buffers, so the mark is cleared.
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match turn_buffer_* [$inst getName]]} {
        $inst setDoNotTouch 0
    }
}

grt::set_allow_congestion 1
free_scan_mode
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
hold_scan_mode func
repair_timing -setup -setup_margin $setup_margin -skip_last_gasp -skip_buffer_removal -max_passes 30
global_route -start_incremental
detailed_placement -max_displacement {2000 400}
global_route -end_incremental -allow_congestion

# Hold buffers are estimated from placement while the repair runs and
# routed together at its end. With each of them routed as it was
# inserted, the hold repair of run fcu_top_route ran 40 minutes without an
# end. Their route can cost setup, which is repaired once more on the new
# route.
estimate_parasitics -global_routing
global_route -start_incremental
est::set_parasitics_src placement
partition_hold_derate 1
sram_hold_margin 1
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 10
sram_hold_margin 0
partition_hold_derate 0
detailed_placement -max_displacement {2000 400}
global_route -end_incremental -allow_congestion

# The electrical repair is run once more on the route, after the hold
# repair, with the same margins. In run fcu_top_turn_hold the command's
# extraction read 51 pins over the 320 ps limit on 12 nets (up to 483.5
# ps). At the end of this stage the estimate read those nets at 269 to 479
# ps, over the 224 ps that the margin allows, and 7 of them carried a
# buffer of the hold repair, which judges slew on placement estimates.
estimate_parasitics -global_routing
free_scan_mode
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
hold_scan_mode func
global_route -start_incremental
detailed_placement -max_displacement {2000 400}
global_route -end_incremental -allow_congestion

estimate_parasitics -global_routing
repair_timing -setup -setup_margin $setup_margin -skip_last_gasp -skip_buffer_removal -max_passes 30
global_route -start_incremental
detailed_placement -max_displacement {2000 400}
global_route -end_incremental -allow_congestion

if {[catch {check_placement -verbose} message]} {
    stage_fail "placement: $message"
}
global_connect

# ============================================================================
# Timing on the routed estimate
# ============================================================================

estimate_parasitics -global_routing
puts "slew violations on the route: [sta::max_slew_violation_count]"
report_stage $build/reports/5_1_grt.rpt
report_tree_latencies $build/reports/5_1_grt_clocks.rpt
stage_verdict grt
write_db $build/5_1_grt.odb

# ============================================================================
# Congestion map
# ============================================================================

if {[gui::enabled]} {
    gui::clear_highlights -1
    gui::clear_selections
    gui::fit
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Layers/*" visible true
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Misc/Scale bar" visible true
    gui::set_display_controls "Heat Maps/Routing Congestion" visible true
    gui::set_heatmap Routing ShowLegend 1
    set die [[ord::get_db_block] getDieArea]
    save_image -area [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]] \
        -resolution 0.2 $::env(IMAGE_FILE)
}
