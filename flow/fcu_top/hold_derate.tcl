# ----------------------------------------------------------------------------
# hold_derate.tcl  extra hold margin on the paths that the partitions launch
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
