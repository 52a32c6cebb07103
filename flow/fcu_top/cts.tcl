# ----------------------------------------------------------------------------
# cts.tcl  fcu_top clock trees
# ----------------------------------------------------------------------------

source flow/fcu_top/views.tcl
source flow/fcu_top/clocks.tcl

read_top_views
read_db $build/3_2_detail.odb
read_flow_sdc
tree_parasitics
kit_dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]

# ============================================================================
# Clock roots and trunk
# ============================================================================

# The first tree put the partitions' pins and the top's multiplexer on one
# tree from the core_clk port, with the multiplexer on a leaf in the middle
# of the die. The top's registers then sat 700 ps from the port and cfg_clk
# 807 ps. Here the multiplexers and the divider sit at the port, and every
# core_clk sink hangs off the one multiplexer: the partitions' pins on a
# root buffer of their own there, and the top's own tree at the end of a
# trunk along the spine to the middle of the die.
proc driver_inst {net_name} {
    set net [[ord::get_db_block] findNet $net_name]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    stage_fail "net $net_name has no driver"
}

proc point {x y} {
    return [list [format %.3f $x] [format %.3f $y]]
}

set die_width    [ord::dbu_to_microns [[$block getDieArea] xMax]]
set clock_vt     [dict get $kit_vt_tags [lindex $kit_vts 0]]
# The tree builder skips a net that one of its own buffer types drives, so
# the roots and the trunk use a size that it does not.
set root_cell    BUFx16f_ASAP7_75t_$clock_vt
set port_box     [[$block findBTerm core_clk] getBBox]
set port_y       [ord::dbu_to_microns [$port_box yMin]]
set root_x       [expr {$west_margin + 2.0}]

# Placement repair buffered both clock ports' nets and the core
# multiplexer's output as long wires. Those buffers go, so that each port
# reaches its multiplexers at the root directly and the roots below drive
# their sinks without them. Two such buffers (BUFx6f) left on the
# multiplexer's output put 104 ps between it and the partitions' root in
# the first tree with the multiplexers at the top.
set wire_buffers {}
set nets [list [[$block findBTerm core_clk] getNet] [[$block findBTerm test_clk] getNet] \
              [$block findNet core_clk_root]]
while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
            lappend wire_buffers [$inst getName]
            lappend nets [[$inst findITerm Y] getNet]
        }
    }
}
puts "repair buffers on the clock port nets: [llength $wire_buffers]"
if {[llength $wire_buffers]} {
    remove_buffers {*}$wire_buffers
}

# Multiplexers, divider and its buffer beside the port
set core_mux     [driver_inst core_clk_root]
set divider_flop NULL
foreach inst [$block getInsts] {
    if {[string match u_cfg_clk_divider.divided_q* [$inst getName]]} {
        set divider_flop $inst
    }
}
set divider_buf  [$block findInst u_cfg_clk_divider.u_clock_buffer]
if {$divider_flop eq "NULL" || $divider_buf eq "NULL"} {
    stage_fail "cfg_clk divider cells not found"
}
set cfg_mux NULL
foreach iterm [[[$divider_buf findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
        set cfg_mux [$iterm getInst]
    }
}
# Each multiplexer is a kit AO22 with its own select inverter on A2
proc select_inverter {mux} {
    return [driver_inst [[[$mux findITerm A2] getNet] getName]]
}
set root_cells [list $core_mux [select_inverter $core_mux] $divider_flop $divider_buf \
                    $cfg_mux [select_inverter $cfg_mux]]
foreach iterm [[[$divider_flop findITerm QN] getNet] getITerms] {
    if {[$iterm isInputSignal] && [string match INV* [[[$iterm getInst] getMaster] getName]]} {
        lappend root_cells [$iterm getInst]
    }
}
foreach inst $root_cells {
    puts "clock root cell [$inst getName] ([[$inst getMaster] getName]) beside core_clk"
    $inst setLocation [ord::microns_to_dbu $root_x] [ord::microns_to_dbu $port_y]
}

# Lane clock multiplexers beside their partition pins. Their test inputs
# hang on the core clock's root until the tree is built, and are taken off
# it here, so that the tree builder neither counts nor balances them.
set lane_test_pins {}
foreach pin [get_pins u_port_*/rx_lane_clk_*] {
    set iterm [sta::sta_to_db_pin $pin]
    set mux [driver_inst [[$iterm getNet] getName]]
    while {[regexp {^BUF} [[$mux getMaster] getName]]} {
        set mux [driver_inst [[[$mux findITerm A] getNet] getName]]
    }
    if {![string match AO22* [[$mux getMaster] getName]]} {
        stage_fail "[get_full_name $pin] is not driven by a clock multiplexer"
    }
    lassign [$iterm getAvgXY] found x y
    $mux setLocation $x $y
    [select_inverter $mux] setLocation $x $y
    set test_input [$mux findITerm B1]
    $test_input disconnect
    dict lappend lane_test_pins [[$iterm getInst] getName] $test_input
}

# Partition pins on their own root buffer after the multiplexer
set port_pins [get_pins u_port_*/core_clk]
set ports_root [sta::sta_to_db_inst [insert_buffer -net [[[$core_mux findITerm Y] getNet] getName] \
    -load_pins $port_pins -buffer_cell $root_cell -location [point $root_x $port_y] -buffer_name clkroot_ports]]

# The divider's register is kept off the trunk and the tree, and joins the
# multiplexer's net after them, so that cfg_clk starts at the port.
set divider_clock [$divider_flop findITerm CLK]
$divider_clock disconnect

# Trunk of the top's tree in the band below the SRAM row. insert_buffer puts
# each new buffer between the multiplexer and the one before, so the trunk
# is placed from the middle of the die back to the multiplexer.
set port_height [ord::dbu_to_microns [[[ord::get_db] findMaster $port_master] getHeight]]
set trunk_y     [expr {$edge_margin + ceil($port_height / $row_height) * $row_height + 7.0}]
set middle_x    [expr {$die_width / 2.0}]
set trunk_steps 4
set root_net [[$core_mux findITerm Y] getNet]
set trunk_loads {}
foreach iterm [$root_net getITerms] {
    if {[$iterm isInputSignal] && [$iterm getInst] ne $ports_root} {
        lappend trunk_loads [sta_pin $iterm]
    }
}
for {set step 0} {$step <= $trunk_steps} {incr step} {
    set x [expr {$middle_x - $step * ($middle_x - $root_x) / $trunk_steps}]
    set y [expr {$step == $trunk_steps ? $port_y : $trunk_y}]
    set buffer [sta::sta_to_db_inst [insert_buffer -net [$root_net getName] -load_pins $trunk_loads \
        -buffer_cell $root_cell -location [point $x $y] -buffer_name clktrunk_$step]]
    if {$step == 0} {
        set tree_end $buffer
    }
    set trunk_loads [sta_pin [$buffer findITerm A]]
}

# ============================================================================
# Partition pins on a balanced tree from the middle of the die
# ============================================================================

# The tree builder, given the eight partition pins from a root at the port,
# left them 347 to 415 ps after the port on the placement estimate, the
# nearest earliest. Here every pin gets the same path: the trunk to the
# middle of the die, a root there, a hub in the middle of each half's four
# pins, and a buffer between each half's two pins of one row, beside the
# spine edge of its partitions, so that each pin lies about 370 um of wire
# and five buffers from the multiplexer.
set ports_input [$ports_root findITerm A]
$ports_input disconnect
$ports_input connect [[$tree_end findITerm A] getNet]
$ports_root setLocation [ord::microns_to_dbu $middle_x] [ord::microns_to_dbu $trunk_y]
set ports_net [[$ports_root findITerm Y] getNet]
set pin_rows {}
foreach pin $port_pins {
    set iterm [sta::sta_to_db_pin $pin]
    lassign [$iterm getAvgXY] found x y
    set side [expr {$x < [ord::microns_to_dbu $middle_x] ? "west" : "east"}]
    dict lappend pin_rows "$side $y" [list $pin $x $y]
}
set hub_loads {}
dict for {key entries} $pin_rows {
    lassign $key side pin_y
    set xs [lmap entry $entries {lindex $entry 1}]
    set row_x [expr {int([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
    # Beside the partitions' spine edge, 2 um into the spine
    set spine_y [expr {$pin_y > [ord::microns_to_dbu $port_y] ? $pin_y - 2000 : $pin_y + 2000}]
    set row_buffer [sta::sta_to_db_inst [insert_buffer -net [$ports_net getName] \
        -load_pins [lmap entry $entries {lindex $entry 0}] -buffer_cell $root_cell \
        -location [point [ord::dbu_to_microns $row_x] [ord::dbu_to_microns $spine_y]] \
        -buffer_name clkrow_${side}_[expr {$pin_y > [ord::microns_to_dbu $port_y] ? "north" : "south"}]]]
    dict lappend hub_loads $side [list [sta_pin [$row_buffer findITerm A]] $row_x]
}
dict for {side entries} $hub_loads {
    set xs [lmap entry $entries {lindex $entry 1}]
    set hub_x [expr {int([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
    insert_buffer -net [$ports_net getName] -load_pins [lmap entry $entries {lindex $entry 0}] \
        -buffer_cell $root_cell -location [point [ord::dbu_to_microns $hub_x] $port_y] \
        -buffer_name clkhub_$side
}
puts "partition root [$ports_root getName] at the middle, hubs and row buffers: [dict size $pin_rows] rows"

detailed_placement
set tree_net  [[$tree_end findITerm Y] getNet]
puts "trunk end [$tree_net getName]: [llength [$tree_net getITerms]] pins"
set cfg_net [[$cfg_mux findITerm Y] getNet]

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
    -clk_nets [list [$tree_net getName] [$cfg_net getName]] \
    -root_buf BUFx12_ASAP7_75t_$clock_vt \
    -buf_list [list BUFx4_ASAP7_75t_$clock_vt BUFx8_ASAP7_75t_$clock_vt BUFx12_ASAP7_75t_$clock_vt] \
    -sink_clustering_enable \
    -apply_ndr none \
    -repair_clock_nets

set_propagated_clock [all_clocks]
estimate_parasitics -placement

$divider_clock connect [[$core_mux findITerm Y] getNet]
puts "divider register on [[$divider_clock getNet] getName]"

# cfg_clk_out leaves from a leaf of the cfg_clk tree, so that the register
# master sees the edge of the registers that it talks to, in both modes.
set cfg_port_net [[$block findBTerm cfg_clk_out] getNet]
foreach iterm [$cfg_port_net getITerms] {
    if {[$iterm isOutputSignal]} {
        set cfg_port_input [[$iterm getInst] findITerm A]
        $cfg_port_input disconnect
        $cfg_port_input connect [nearest_leaf_net $cfg_port_input cfg_clk]
        puts "cfg_clk_out buffer on [[$cfg_port_input getNet] getName]"
    }
}
estimate_parasitics -placement

# ============================================================================
# SRAMs on the register tree
# ============================================================================

# Each SRAM clock pin gets a leaf buffer of its own, beside the leaf of the
# nearest register and on the same net. The pin alone is 25 fF. Hung on a
# register leaf in run fcu_top_turn_hold, it made up 25 of the 40 fF on
# that BUFx8: the four bank 2 write data registers there read 65.8 ps of
# clock slew at TT against the 60 ps limit, and the SRAM's routed clock
# came out 6.4 ps later than the global route's estimate. Beside the leaf
# the SRAMs stand at 537 to 558 ps at SS on the placement estimate, against
# a mean of 539 ps for the top's registers. A buffer after the leaf put
# them 43 ps behind the registers around them.
set sram_clock_cell BUFx12_ASAP7_75t_$clock_vt
foreach pin $sram_pins {
    set leaf_buffer [driver_inst [[nearest_leaf_net $pin core_clk] getName]]
    if {![string match BUF* [[$leaf_buffer getMaster] getName]]} {
        stage_fail "[[$pin getInst] getName]/clk: the nearest leaf is driven by [$leaf_buffer getName]"
        continue
    }
    $pin connect [[$leaf_buffer findITerm A] getNet]
}
estimate_parasitics -placement

foreach pin $sram_pins {
    set branch_net [$pin getNet]
    lassign [$pin getAvgXY] found x y
    if {$branch_net eq "NULL" || !$found} {
        stage_fail "[[$pin getInst] getName]/clk has no net or no pin shape"
        continue
    }
    insert_buffer -net [$branch_net getName] -load_pins [sta_pin $pin] -buffer_cell $sram_clock_cell \
        -buffer_name clksram -location [point [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    puts "[[$pin getInst] getName]/clk on [[$pin getNet] getName], from [$branch_net getName]"
}
estimate_parasitics -placement

# ============================================================================
# Partition registers at the top's mean
# ============================================================================

# The top's registers and the partitions' (pin plus their own tree) are
# brought to one mean. While the partitions' are early by more than the
# step, each partition pin gets one more buffer ahead of it, and while they
# are late, the top's tree gets one more buffer at the trunk's end. With the
# multiplexer ahead of both roots the partitions came out 65 ps late.
set balance_cell BUFx4_ASAP7_75t_$clock_vt
set balance_step 10.0
for {set round 1} {$round <= 8} {incr round} {
    set port_pins [partition_clock_pins core_clk]
    set top_mean  [mean_arrival [register_clock_pins core_clk]]
    set port_mean [mean_arrival $port_pins [port_tree_mean core_clk]]
    puts [format "round %d: top registers %.1f ps, partition registers %.1f ps" $round $top_mean $port_mean]
    if {$port_mean - $top_mean >= $balance_step} {
        insert_buffer -net [$tree_net getName] -buffer_cell $root_cell -buffer_name clkbalance_top_$round \
            -location [point $middle_x $trunk_y]
        estimate_parasitics -placement
        continue
    }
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
# cfg_clk leaves toward the core_clk leaves
# ============================================================================

# Configuration crosses from cfg_clk into core_clk registers, timed as one
# synchronous clock (the plan budgets hold cells for it). With the cfg_clk
# tree at the port its leaves reached about 190 ps, against 576 ps for the
# top's core_clk registers, and hold before repair read -344 ps at those
# crossings, which took 4,621 hold buffers (the stage after the tree, run
# record fcu_top_clock_mux). Buffers at the cfg_clk root move every cfg_clk
# leaf, cfg_clk_out with them, later while its latest stays at or under
# 370 ps at the slow corner on this estimate: 50 ps under the 420 ps limit,
# for the route and the partition-side figures.
set cfg_target 370.0
set cfg_step   25.0
for {set round 1} {$round <= 16} {incr round} {
    lassign [spread [lmap pin [register_clock_pins cfg_clk] {arrival $pin}]] count cfg_low cfg_high cfg_mean
    puts [format "cfg_clk round %d: registers %.1f to %.1f ps" $round $cfg_low $cfg_high]
    if {$cfg_high + $cfg_step > $cfg_target} break
    insert_buffer -net [[[$cfg_mux findITerm Y] getNet] getName] -buffer_cell $root_cell -buffer_name clkdelay_cfg_$round \
        -location [point $root_x $port_y]
    estimate_parasitics -placement
    lassign [spread [lmap pin [register_clock_pins cfg_clk] {arrival $pin}]] count low high mean
    set cfg_step [expr {max(5.0, $high - $cfg_high)}]
}

# ============================================================================
# Lane multiplexers' test inputs
# ============================================================================

# Each partition's lane multiplexers take their test input from a buffer on
# the net of that partition's core_clk pin. In mode shift the lane pins then
# follow the core_clk pin by the buffer and the multiplexer.
set test_cell BUFx2_ASAP7_75t_$clock_vt
dict for {partition pins} $lane_test_pins {
    set core_pin [[$block findInst $partition] findITerm core_clk]
    set core_net [$core_pin getNet]
    foreach pin $pins {
        $pin connect $core_net
    }
    puts "$partition lane multiplexers' test inputs on [$core_net getName]"
}
estimate_parasitics -placement
dict for {partition pins} $lane_test_pins {
    set core_pin [[$block findInst $partition] findITerm core_clk]
    lassign [$core_pin getAvgXY] found x y
    insert_buffer -load_pins [lmap pin $pins {sta_pin $pin}] \
        -buffer_cell $test_cell -buffer_name lanetest_$partition \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}
estimate_parasitics -placement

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
