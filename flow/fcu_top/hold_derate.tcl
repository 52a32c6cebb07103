# ----------------------------------------------------------------------------
# hold_derate.tcl  extra hold margin for the partition and SRAM paths
# ----------------------------------------------------------------------------

# In run fcu_top_scan_tree_eco hold read +10.0 ps at FF on the global
# route's estimate and -11.0 ps on the command's extraction of the route
# database, on 91 endpoints. All of them were paths launched by a
# partition: its outputs into the ingress skid registers and u_reg_file,
# one gate after the partition pin. A margin of 25 ps on every endpoint
# would have reached 4,299 endpoints at FF on that estimate (2,938 at
# 20 ps, 1,084 at 15 ps), so the extra margin goes to those paths alone:
# while hold is repaired, the partitions' arcs take an early derate of
# 0.80 in place of the constraints' 0.95, about 20 ps of their 131 ps
# clock-to-output at FF. The derate never reaches a report or a view.
set partition_early_derate 0.80
set constraint_early_derate 0.95

proc partition_hold_derate {on} {
    global partition_early_derate constraint_early_derate
    set derate [expr {$on ? $partition_early_derate : $constraint_early_derate}]
    set partitions [get_cells -quiet u_port_*]
    if {![llength $partitions]} {
        stage_fail "hold derate: no partition instance"
        return
    }
    set_timing_derate -early -cell_delay $derate $partitions
}

# In run fcu_top_turn_hold hold read +10.5 ps at FF on the global route's
# estimate from u_reg_file.mem_wdata_lo_q[25] to wd_in[25] of the bank 2
# SRAM, and -2.0 ps on the command's extraction. The SRAM's clock branch
# came out 6.4 ps later than estimated, on a spine clock net laid on M2 and
# M3, and the data path 4.6 ps faster. Over all 492 SRAM input pins the
# extraction read hold up to 17.1 ps below the estimate (median 1.4 ps,
# 99th percentile 10.7 ps), the worst at bank 2. While hold is repaired,
# the SRAMs' clock pins therefore carry a hold uncertainty of 16 ps, 8 ps
# over the 8 ps that both modes' constraints give every clock, so that the
# paths into the SRAMs keep 18 ps in hand. A pin's uncertainty replaces its
# clock's, and is removed again after the repair.
set sram_hold_uncertainty 16

proc sram_hold_margin {on} {
    global sram_hold_uncertainty bank_master state_master
    set pins {}
    foreach master [list $bank_master $state_master] {
        foreach inst [macro_instances $master] {
            lappend pins [get_pins "[$inst getName]/clk"]
        }
    }
    if {[llength $pins] != 10} {
        stage_fail "SRAM hold margin: [llength $pins] SRAM clock pins, 10 expected"
        return
    }
    if {$on} {
        set_clock_uncertainty -hold $sram_hold_uncertainty $pins
    } else {
        unset_clock_uncertainty -hold $pins
    }
}
