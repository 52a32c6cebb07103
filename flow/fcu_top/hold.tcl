# ----------------------------------------------------------------------------
# hold.tcl  fcu_top hold repair for one mode or corner
# ----------------------------------------------------------------------------

source flow/fcu_top/views.tcl
source flow/fcu_top/clocks.tcl
source flow/fcu_top/report.tcl

# FCU_CORNERS names the corners and HOLD_MODE the SDC of the session.
# With both corners in one session the divided clock cfg_clk takes the slow
# corner's latency up to its divider into the fast corner, so hold to and
# from the register port is repaired one corner a session, as sign-off
# times it. OpenSTA cannot replace the func SDC's reference-pin port delays
# with the shift SDC's, so mode shift has a session of its own too.
set mode   $::env(HOLD_MODE)
set input  $::env(HOLD_INPUT)
set output $::env(HOLD_OUTPUT)

read_top_views
read_db $build/$input
set ::clock_tree_built 1
if {$mode eq "shift"} {
    read_sdc_strict $shift_sdc
} else {
    read_flow_sdc
}
tree_parasitics
kit_dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

# ============================================================================
# cfg_clk test path
# ============================================================================

# In mode shift the divider is bypassed, so the cfg_clk registers would run
# about 300 ps ahead of the core_clk registers, and cfg_clk_out, which the
# tester samples like any output, ahead of the registers' mean. Buffers
# ahead of the test input of the cfg_clk multiplexer, in steps of about
# 40 ps, bring the cfg_clk registers level with the later of two means,
# before hold is repaired: that of the top's own registers, which the top's
# sign-off takes as the tester's reference, and that of the partitions'
# registers (pin arrival plus the view's own tree, each pin weighted by the
# registers behind it), which dominate the 47,392 registers of flat timing
# and set its reference there. Rounded to
# the top's mean alone, the last 31.6 ps of the gap stayed open in run
# fcu_top_turn_hold (cfg_clk_out -5.7 ps of hold at FF at sign-off), and in
# run fcu_clean_signoff flat timing read -8.1 ps at cfg_clk_out against a
# partition register at the flat mean. The step count is therefore rounded
# up. The hold repair mends the tester inputs into the cfg_clk registers
# that a late step moves.
proc tree_sinks {net} {
    set sinks {}
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
        set cell [get_cells -of_objects $pin]
        if {[regexp {^(BUF|INV)} [get_property $cell ref_name]]} {
            set output [get_pins -of_objects $cell -filter "direction == output"]
            lappend sinks {*}[tree_sinks [get_nets -of_objects $output]]
        } elseif {[get_property $pin lib_pin_name] eq "CLK"} {
            lappend sinks $pin
        }
    }
    return $sinks
}

if {$mode eq "shift"} {
    set block   [ord::get_db_block]
    set cfg_mux NULL
    foreach iterm [[[[$block findInst u_cfg_clk_divider.u_clock_buffer] findITerm Y] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            set cfg_mux [$iterm getInst]
        }
    }
    set mux_cell  [get_cells [$cfg_mux getName]]
    set cfg_pins  [tree_sinks [get_nets -of_objects [get_pins -of_objects $mux_cell -filter "lib_pin_name == Y"]]]
    set core_pins {}
    foreach pin [register_clock_pins test_clk] {
        if {[lsearch -exact $cfg_pins $pin] < 0} {
            lappend core_pins $pin
        }
    }
    lassign [$cfg_mux getLocation] mux_x mux_y
    set location [list [ord::dbu_to_microns $mux_x] [ord::dbu_to_microns $mux_y]]
    set delay_cell BUFx4_ASAP7_75t_[dict get $kit_vt_tags [lindex $kit_vts 0]]
    set port_pins [partition_clock_pins test_clk]
    if {![llength $port_pins]} {
        stage_fail "no partition clock pin is reached from test_clk"
    }
    for {set round 1} {$round <= 12} {incr round} {
        set cfg_mean  [mean_arrival $cfg_pins]
        set core_mean [mean_arrival $core_pins]
        set port_sum 0.0
        set port_count 0
        foreach pin $port_pins {
            set pin_name [get_property $pin lib_pin_name]
            set weight [expr {$pin_name eq "core_clk" ? [lindex $port_registers 0] : [lindex $port_registers 1]}]
            set port_sum [expr {$port_sum + $weight * ([arrival $pin] + [port_tree_mean $pin_name])}]
            incr port_count $weight
        }
        set port_mean [expr {$port_sum / $port_count}]
        set target [expr {max($core_mean, $port_mean)}]
        puts [format "round %d: cfg_clk registers %.1f ps, core_clk registers %.1f ps (%d and %d), partition registers %.1f ps (%d pins)" \
                  $round $cfg_mean $core_mean [llength $cfg_pins] [llength $core_pins] $port_mean [llength $port_pins]]
        set steps [expr {int(ceil(($target - $cfg_mean) / 40.0))}]
        if {$steps < 1} break
        for {set step 0} {$step < $steps} {incr step} {
            set test_input [get_pins -of_objects $mux_cell -filter "lib_pin_name == B1"]
            insert_buffer -net [get_full_name [get_nets -of_objects $test_input]] -load_pins $test_input \
                -buffer_cell $delay_cell -location $location -buffer_name cfg_test_delay
        }
        estimate_parasitics -placement
    }
    detailed_placement
    estimate_parasitics -placement
}

# ============================================================================
# Repair
# ============================================================================

report_worst_slack -min -digits 1
report_checks -path_delay min -group_path_count 3 -format end -digits 1

set hold_margin 10
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 30 -allow_setup_violations
detailed_placement -max_displacement {2000 400}
optimize_mirroring

if {[catch {check_placement -verbose} message]} {
    stage_fail "placement: $message"
}
estimate_parasitics -placement
report_checks -path_delay min -group_path_count 3 -format end -digits 1
report_checks -path_delay max -group_path_count 3 -format end -digits 1
global_connect
stage_verdict hold_$mode
write_db $build/$output
