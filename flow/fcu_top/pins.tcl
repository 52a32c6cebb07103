# ----------------------------------------------------------------------------
# pins.tcl  fcu_top pins beside the partitions they serve
# ----------------------------------------------------------------------------

source flow/fcu_top/views.tcl

read_top_views
read_db $build/2_2_macros.odb

set block [ord::get_db_block]
set die   [$block getDieArea]
set die_width  [ord::dbu_to_microns [$die xMax]]
set die_height [ord::dbu_to_microns [$die yMax]]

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
# Lane and transmit ports
# ============================================================================

# Each partition's lane and transmit ports sit on the die edge beside its
# outer edge, north for u_port_0 to u_port_3 and south for the rotated
# u_port_4 to u_port_7. The pin placer then lines each one up with the
# partition pin that it feeds.
foreach inst [macro_instances $port_master] {
    regexp {u_port_(\d+)$} [$inst getName] -> index
    set box [$inst getBBox]
    set span "[ord::dbu_to_microns [$box xMin]]-[ord::dbu_to_microns [$box xMax]]"
    set edge [expr {$index < 4 ? "top" : "bottom"}]
    set patterns {}
    for {set lane [expr {4 * $index}]} {$lane < 4 * $index + 4} {incr lane} {
        lappend patterns rx_lane_clk_$lane rx_lane_rst_n_$lane rx_lane_valid_$lane "rx_lane_data_$lane\\\[*"
    }
    for {set link [expr {2 * $index}]} {$link < 2 * $index + 2} {incr link} {
        lappend patterns tx_valid_$link tx_ready_$link "tx_data_$link\\\[*"
    }
    set_io_pin_constraint -region $edge:$span -pin_names [ports_matching $patterns]
}

# ============================================================================
# Cell bus
# ============================================================================

# The bus enters beside u_port_0 at the north row and leaves beside u_port_7
# at the south row, both on the west edge. Each die pin lies on the layer
# and track of the partition pin that it serves, so that the port buffer
# sits on a straight wire across the west margin.
proc align_with_partition {port_name inst_name} {
    set block [ord::get_db_block]
    set iterm [[$block findInst $inst_name] findITerm $port_name]
    set shape {}
    foreach mpin [[$iterm getMTerm] getMPins] {
        foreach box [$mpin getGeometry] {
            set shape $box
        }
    }
    if {$shape eq {}} {
        stage_fail "$inst_name/$port_name has no pin shape"
        return
    }
    set layer [[$shape getTechLayer] getName]
    set box [$iterm getBBox]
    set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    set width [ord::dbu_to_microns [expr {[$box yMax] - [$box yMin]}]]
    place_pin -pin_name $port_name -layer $layer -location [list 0 $y] \
        -pin_size [list $::cell_pin_length $width] -force_to_die_boundary
}

set north [[$block findInst u_port_0] getBBox]
set south [[$block findInst u_port_7] getBBox]
set cell_pin_length 0.240
foreach name [ports_matching {cell_in*}] {
    align_with_partition $name u_port_0
}
foreach name [ports_matching {cell_out*}] {
    align_with_partition $name u_port_7
}

# ============================================================================
# Spine ports
# ============================================================================

# Register port, depth reports, clocks, resets and test ports enter at the
# west end of the spine, in this order from south to north.
set spine_low  [ord::dbu_to_microns [$south yMax]]
set spine_high [ord::dbu_to_microns [$north yMin]]
set_io_pin_constraint -region left:$spine_low-$spine_high -group -order -pin_names [concat \
    [ports_matching {scan_in* scan_out* scan_en scan_mode test_clk}] \
    [ports_matching {bm_depth_*}] \
    [ports_matching {core_rst_n core_clk cfg_clk_out cfg_rst_n cfg_irq}] \
    [ports_matching {s_axil_ar* s_axil_r*}] \
    [ports_matching {s_axil_aw* s_axil_w* s_axil_b*}]]

place_pins -hor_layers $side_layers -ver_layers $edge_layers

# Every port must have found its side.
foreach bterm [$block getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
        stage_fail "port [$bterm getName] is not placed"
    }
}

stage_verdict pins
write_db $build/2_3_pins.odb
