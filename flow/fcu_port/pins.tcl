# ----------------------------------------------------------------------------
# pins.tcl  fcu_port pins by interface edge
# ----------------------------------------------------------------------------

source flow/common/kit.tcl
source flow/fcu_port/settings.tcl

read_kit slow
read_db $build/2_3_pdn.odb

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set die   [$block getDieArea]

proc ports_matching {patterns} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set name [$bterm getName]
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                lappend names $name
                break
            }
        }
    }
    return [lsort -dictionary $names]
}

# ============================================================================
# Cell bus, west and east
# ============================================================================

# Free track positions on a layer, every step-th track, whose pin keeps the
# layer's spacing to every supply strap on that layer. The spacing is the
# one that the strap's width asks for (72 nm on M6 beside a 288 nm strap),
# not the track pitch: pins one track pitch from a strap lay 51 and 69 nm
# from it, and each was a router marker at the top (run record
# fcu_top_turn_hold, section 4).
proc free_tracks {layer_name step} {
    global block tech die cell_pin_length
    set layer [$tech findLayer $layer_name]
    set grid  [$block findTrackGrid $layer]
    set pitch [lindex [$grid getGridPatternY 0] 2]
    set half  [expr {[$layer getWidth] / 2}]
    set run   [ord::microns_to_dbu $cell_pin_length]
    set straps {}
    foreach net_name {VDD VSS} {
        foreach swire [[$block findNet $net_name] getSWires] {
            foreach box [$swire getWires] {
                if {[$box getTechLayer] eq $layer} {
                    set keep [expr {[$layer getSpacing [expr {[$box yMax] - [$box yMin]}] $run] + $half}]
                    lappend straps [list [expr {[$box yMin] - $keep}] [expr {[$box yMax] + $keep}]]
                }
            }
        }
    }
    set free {}
    set index 0
    foreach y [$grid getGridY] {
        if {$index % $step == 0 && $y > [$die yMin] + $pitch && $y < [$die yMax] - $pitch} {
            set clear 1
            foreach strap $straps {
                if {$y > [lindex $strap 0] && $y < [lindex $strap 1]} {
                    set clear 0
                    break
                }
            }
            if {$clear} {
                lappend free $y
            }
        }
        incr index
    }
    return $free
}

# The slots nearest mid height, count of them, in ascending order
proc middle_slots {slots count} {
    global die
    set middle [expr {([$die yMin] + [$die yMax]) / 2}]
    set first 0
    while {$first < [llength $slots] && [lindex $slots $first] < $middle} {
        incr first
    }
    set first [expr {$first - $count / 2}]
    if {$first < 0 || $first + $count > [llength $slots]} {
        error "no room for $count pins at mid height"
    }
    return [lrange $slots $first [expr {$first + $count - 1}]]
}

set bits [llength [ports_matching {cell_in*}]]
set slots {}
foreach layer $cell_layers {
    dict set slots $layer [middle_slots [free_tracks $layer $cell_track_step] [expr {$bits / [llength $cell_layers]}]]
}

# Bit i of cell_in and cell_out share one height, so the bus runs straight
# from one partition into the next, and the rotated south row keeps the
# same bit on the outer side through the turn.
for {set bit 0} {$bit < $bits} {incr bit} {
    set layer [lindex $cell_layers [expr {$bit % [llength $cell_layers]}]]
    set y [ord::dbu_to_microns [lindex [dict get $slots $layer] [expr {$bit / [llength $cell_layers]}]]]
    set width [ord::dbu_to_microns [[$tech findLayer $layer] getWidth]]
    place_pin -pin_name "cell_in\[$bit\]" -layer $layer -location [list 0 $y] \
        -pin_size [list $cell_pin_length $width] -force_to_die_boundary
    place_pin -pin_name "cell_out\[$bit\]" -layer $layer -location [list [ord::dbu_to_microns [$die xMax]] $y] \
        -pin_size [list $cell_pin_length $width] -force_to_die_boundary
}

# ============================================================================
# Outer edge, north
# ============================================================================

# The edge is cut in six equal segments, west to east: lane 0, lane 1, the
# transmit port of link 0, lane 2, lane 3, the transmit port of link 1. Each
# group keeps its index order.
set die_width [ord::dbu_to_microns [$die xMax]]
set segment   [expr {$die_width / 6}]
set outer_groups [list \
    [concat [ports_matching {rx_lane_clk_0 rx_lane_rst_n_0 rx_lane_valid_0}] [ports_matching {rx_lane_data_0*}]] \
    [concat [ports_matching {rx_lane_clk_1 rx_lane_rst_n_1 rx_lane_valid_1}] [ports_matching {rx_lane_data_1*}]] \
    [concat [ports_matching {tx_valid_0 tx_ready_0}] [ports_matching {tx_data_0*}]] \
    [concat [ports_matching {rx_lane_clk_2 rx_lane_rst_n_2 rx_lane_valid_2}] [ports_matching {rx_lane_data_2*}]] \
    [concat [ports_matching {rx_lane_clk_3 rx_lane_rst_n_3 rx_lane_valid_3}] [ports_matching {rx_lane_data_3*}]] \
    [concat [ports_matching {tx_valid_1 tx_ready_1}] [ports_matching {tx_data_1*}]]]
set index 0
foreach group $outer_groups {
    set region top:[expr {$index * $segment}]-[expr {($index + 1) * $segment}]
    set_io_pin_constraint -region $region -group -order -pin_names $group
    incr index
}

# ============================================================================
# Spine edge, south
# ============================================================================

# Each link's own ports take the outer thirds, on its side, and the common
# broadcast data, configuration, status, clocks and test ports the middle.
set third [expr {$die_width / 3}]
foreach link {0 1} {
    set region [expr {$link == 0 ? "bottom:0-$third" : "bottom:[expr {2 * $third}]-$die_width"}]
    set_io_pin_constraint -region $region -group -order -pin_names [concat \
        [ports_matching [list upd_valid_$link upd_ready_$link]] [ports_matching upd_data_${link}*] \
        [ports_matching [list hpq_valid_$link hpq_ready_$link]] [ports_matching hpq_data_${link}*] \
        [ports_matching [list bc_valid_$link bc_ready_$link]] \
        [ports_matching [list sts_crc_errors_${link}* sts_link_downs_${link}* sts_overflows_${link}*]]]
}
set_io_pin_constraint -region bottom:$third-[expr {2 * $third}] -group -order -pin_names [concat \
    [ports_matching bc_data*] [ports_matching cfg_*] [ports_matching {sts_link_up* sts_stalled*}] \
    [ports_matching {core_rst_n core_clk scan_mode scan_en}] [ports_matching {scan_in* scan_out*}]]

# Four tracks between pins spread each group over most of its segment.
place_pins -hor_layers [lindex $cell_layers 0] -ver_layers $edge_layers -min_distance 4 -min_distance_in_tracks

write_db $build/2_4_pins.odb
