# ----------------------------------------------------------------------------
# cts.tcl  fcu_top clock trees
# ----------------------------------------------------------------------------

source flow/fcu_top/views.tcl
source flow/fcu_top/clocks.tcl

read_top_views
read_db $build/3_2_detail.odb
read_sdc_strict $func_sdc
tree_parasitics
kit_dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]

# ============================================================================
# SRAM clock pins off the tree
# ============================================================================

# The tree builder would give the SRAMs a macro tree of their own, clocked
# well ahead of the registers around them. Their pins are taken off here and
# hung on the register tree once it is built.
set sram_pins {}
foreach master [list $bank_master $state_master] {
    foreach inst [macro_instances $master] {
        set pin [$inst findITerm clk]
        lappend sram_pins $pin
        $pin disconnect
    }
}
puts "SRAM clock pins held back: [llength $sram_pins]"

# ============================================================================
# Clock trees
# ============================================================================

# The tree is built without a non-default rule, since repair_timing after
# the tree can stop with ODB-0445 on nets that carry one.
set clock_vt [dict get $kit_vt_tags [lindex $kit_vts 0]]
clock_tree_synthesis \
    -root_buf BUFx12_ASAP7_75t_$clock_vt \
    -buf_list [list BUFx4_ASAP7_75t_$clock_vt BUFx8_ASAP7_75t_$clock_vt BUFx12_ASAP7_75t_$clock_vt] \
    -sink_clustering_enable \
    -apply_ndr none \
    -repair_clock_nets

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ============================================================================
# SRAMs on the register tree
# ============================================================================

foreach pin $sram_pins {
    set net [nearest_leaf_net $pin core_clk]
    $pin connect $net
    puts "[[$pin getInst] getName]/clk on [$net getName]"
}
estimate_parasitics -placement

# ============================================================================
# Partition registers at the top's mean
# ============================================================================

# The tree builder leaves the partitions' registers (pin plus their own
# tree) about 35 ps ahead of the top's own. While they are early by more
# than the step, each partition pin gets one more buffer ahead of it.
set balance_cell BUFx4_ASAP7_75t_$clock_vt
set balance_step 10.0
for {set round 1} {$round <= 3} {incr round} {
    set port_pins [partition_clock_pins core_clk]
    set top_mean  [mean_arrival [register_clock_pins core_clk]]
    set port_mean [mean_arrival $port_pins [port_tree_mean core_clk]]
    puts [format "round %d: top registers %.1f ps, partition registers %.1f ps" $round $top_mean $port_mean]
    if {$top_mean - $port_mean < $balance_step} break

    foreach pin $port_pins {
        set iterm [sta::sta_to_db_pin $pin]
        lassign [$iterm getAvgXY] found x y
        insert_buffer -load_pins $pin -buffer_cell $balance_cell \
            -buffer_name clkbalance_[[$iterm getInst] getName]_$round \
            -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    }
    estimate_parasitics -placement
}

# ============================================================================
# Legalization and checks
# ============================================================================

detailed_placement
if {[catch {check_placement -verbose} message]} {
    stage_fail "placement: $message"
}
estimate_parasitics -placement
report_tree_latencies $build/reports/4_1_cts_clocks.rpt
stage_verdict cts
write_db $build/4_1_cts.odb
