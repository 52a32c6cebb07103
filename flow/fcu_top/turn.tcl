# ----------------------------------------------------------------------------
# turn.tcl  fcu_top bus turn buffers at the middle of their upright runs
# ----------------------------------------------------------------------------

# Each net of the bus turn runs from a pin of u_port_3 on the north row's
# bus band down the east column to a pin of u_port_4 on the south row's
# band, about 150 um. Global placement puts its buffer at one end, beside
# the u_port_4 pin, so that the partition's output drives the whole run.
# In run fcu_top_scan_tree_eco the router laid such runs on M3 (5.3 kOhm
# and 36 fF on cell_bus[1502] in the command's extraction), and 105 turn
# buffer inputs missed the 320 ps slew limit, up to 517 ps, where the
# global route's estimate had read under 272 ps. The cluster of buffers
# in the north band also drew its supply through the column's M5 straps
# alone, 40 um from the nearest M6 strap, and the static drop there was
# 6.08% on VDD.
#
# The buffers go to the column at the spine's height, where the M6 straps
# run across the column from the spine's M7 straps. The middle of a turn
# net's two pins lies at 122 um for every net, since the rows are mirrored.
proc center_turn_buffers {} {
    global port_master
    set block [ord::get_db_block]
    set core  [$block getCoreArea]

    # The column lies east of every partition; the spine lies between the
    # rows.
    set east 0
    set spine_low 0
    set spine_high [$core yMax]
    set core_middle [expr {([$core yMin] + [$core yMax]) / 2}]
    foreach inst [macro_instances $port_master] {
        set box [$inst getBBox]
        set east [expr {max($east, [$box xMax])}]
        if {[$box yMax] < $core_middle} {
            set spine_low [expr {max($spine_low, [$box yMax])}]
        } else {
            set spine_high [expr {min($spine_high, [$box yMin])}]
        }
    }
    set margin [ord::microns_to_dbu 2.0]
    set x_low  [expr {$east + $margin}]
    set x_high [expr {[$core xMax] - $margin}]
    set middle [expr {($spine_low + $spine_high) / 2}]
    set spread [ord::microns_to_dbu 15.0]
    set y_low  [expr {max($spine_low + $margin, $middle - $spread)}]
    set y_high [expr {min($spine_high - $margin, $middle + $spread)}]
    if {$x_low >= $x_high || $y_low >= $y_high} {
        stage_fail "bus turn: no room in the column at the spine's height"
        return
    }

    # Buffers in the order of their pins' heights, six abreast across the
    # column and spread over 30 um about the spine's middle, so that their
    # 640 pins do not crowd one spot: all at the middle height, which the
    # mirrored rows give, the legalizer packed them within 8 um. The
    # longest half of a run is then about 100 um, against 150 um before.
    set keyed {}
    foreach inst [$block getInsts] {
        if {![string match turn_buffer_* [$inst getName]]} continue
        set ends {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND}} continue
            set net [$iterm getNet]
            if {$net eq "NULL"} continue
            foreach other [$net getITerms] {
                if {[$other getInst] eq $inst} continue
                if {[[[$other getInst] getMaster] isBlock]} {
                    lassign [$other getAvgXY] found x y
                    if {$found} {
                        lappend ends $y
                    }
                }
            }
        }
        if {[llength $ends] != 2} {
            stage_fail "bus turn: [$inst getName] has [llength $ends] partition pins, not 2"
            continue
        }
        lappend keyed [list [tcl::mathfunc::max {*}$ends] [$inst getName] $inst]
    }
    set abreast 6
    set count [llength $keyed]
    set levels [expr {max(1, ($count + $abreast - 1) / $abreast)}]
    set moved 0
    set heights {}
    foreach entry [lsort -integer -decreasing -index 0 [lsort -index 1 $keyed]] {
        set inst [lindex $entry 2]
        set level [expr {$moved / $abreast}]
        set lane  [expr {$moved % $abreast}]
        set y [expr {round($y_high - ($level + 0.5) * ($y_high - $y_low) / double($levels))}]
        set x [expr {round($x_low + ($lane + 0.5) * ($x_high - $x_low) / double($abreast))}]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        lappend heights $y
        incr moved
    }
    if {!$moved} {
        stage_fail "bus turn: no buffer found"
        return
    }
    puts [format "bus turn: %d buffers at heights %.1f to %.1f um, column from %.1f um" $moved \
              [ord::dbu_to_microns [tcl::mathfunc::min {*}$heights]] \
              [ord::dbu_to_microns [tcl::mathfunc::max {*}$heights]] [ord::dbu_to_microns $east]]
}
