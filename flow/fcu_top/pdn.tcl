# ----------------------------------------------------------------------------
# pdn.tcl  fcu_top supply mesh over partitions and SRAMs
# ----------------------------------------------------------------------------

source flow/fcu_top/views.tcl

read_top_views
read_db $build/2_4_taps.odb

# ============================================================================
# Supply nets
# ============================================================================

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# ============================================================================
# Core grid
# ============================================================================

# Rails on M1 and M2 and the spine straps on M5 and M6 as in the partition,
# then upright M7 straps and the M8 and M9 mesh. The M9 straps are the top's
# supply pins.
# M8 runs at half the M9 pitch. At 15 um the SRAM row's current ran up to
# 7.5 um along M7 to the next M8 strap, and the static drop reached 3.1%
# there. No signal is routed above M7, so the extra straps take no tracks.
define_pdn_grid -name core -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch 5.4  -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -pitch 10.8 -offset 2.7  -extend_to_boundary
add_pdn_stripe -grid core -layer M8 -width 1.600 -pitch 7.5  -offset 3.75 -extend_to_boundary
add_pdn_stripe -grid core -layer M9 -width 1.600 -pitch 15.0 -offset 3.75 -extend_to_boundary

# The cut pitches keep pdngen's via arrays inside the deck's V6 and V8
# spacing, which its default arrays break above M6.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ============================================================================
# Partitions
# ============================================================================

# A partition brings its supply out as M6 straps. The core grid's M7 straps
# run on over it and drop their vias onto them.
define_pdn_grid -name partitions -macro -cells $port_master -halo {0 0 0 0}
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078

# ============================================================================
# SRAMs
# ============================================================================

# The SRAM supply pins are M4 rails across the macro. Dense M5 straps over
# each macro pick them up, since the row draws most of the top's own power.
# M7 straps every 2.16 um over the macro take it on to M8 in place of the
# core's 10.8 um straps, which pdngen removes over the macro and its halo.
# They lie inside the macro outline, clear of the pin channels. At 0.288 um
# they leave more than half of the M7 tracks over each SRAM to signals (the
# routed spine used at most 22% there), and the drop is the same as with
# 0.544 um straps, since the worst point then lies in the west margin.
define_pdn_grid -name srams -macro -cells [list $bank_master $state_master] \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_stripe -grid srams -layer M5 -width 0.120 -spacing 0.072 -pitch 1.08 -offset 0.300
add_pdn_stripe -grid srams -layer M7 -width 0.288 -spacing 0.792 -pitch 2.16 -offset 1.08
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M6}
add_pdn_connect -grid srams -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid srams -layers {M7 M8}

pdngen

# ============================================================================
# Straps out of the cell bus's way
# ============================================================================

# Outside the partitions only tap cells stand under the cell bus, which
# draw from the M1 and M2 rails and the M5 straps. Two kinds of strap are
# taken out there with their vias and their shapes in the supply pins:
#   - M7 over the east column, where the 320 upright nets of the bus turn
#     need the layer. A global route with two extra iterations fell from
#     7,955 to 6,937 overflow without them (run record fcu_top_route).
#   - M6 across the bus band in the west margin, the channels and the
#     column. The bus runs straight there on the M4 and M6 tracks of the
#     partition pins, and the global route overflowed M6 exactly at the
#     strap rows, every 5.4 um across the band.
set block [ord::get_db_block]
set core  [$block getCoreArea]

proc shape_layers {box} {
    if {![$box isVia]} {
        return [list [[$box getTechLayer] getName]]
    }
    set via [$box getTechVia]
    if {$via eq "NULL"} {
        set via [$box getBlockVia]
    }
    return [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
}

# Removes the strap wires on layer that lie within x_low to x_high and reach
# into y_low to y_high, the vias on that layer there, and the pin shapes
proc remove_straps {layer x_low y_low x_high y_high} {
    global supply_nets
    set block [ord::get_db_block]
    set doomed {}
    foreach name $supply_nets {
        foreach swire [[$block findNet $name] getSWires] {
            foreach box [$swire getWires] {
                if {$layer ni [shape_layers $box]} continue
                if {[$box yMax] < $y_low || [$box yMin] > $y_high} continue
                if {[$box isVia]} {
                    set inside [expr {[$box xMax] > $x_low && [$box xMin] < $x_high}]
                } else {
                    set inside [expr {[$box xMin] >= $x_low && [$box xMax] <= $x_high}]
                }
                if {$inside} {
                    lappend doomed $box
                }
            }
        }
    }
    # Collected first: destroying a shape while its wire's shapes are walked
    # skips the next one.
    foreach box $doomed {
        odb::dbSBox_destroy $box
    }
    set removed [llength $doomed]

    # A strap's end at the die edge is a shape of a supply pin, which holds
    # many shapes: such a pin is made again without it.
    foreach name $supply_nets {
        foreach bterm [[$block findNet $name] getBTerms] {
            foreach bpin [$bterm getBPins] {
                set keep {}
                set drop 0
                foreach box [$bpin getBoxes] {
                    if {[[$box getTechLayer] getName] eq $layer
                        && [$box xMin] >= $x_low && [$box xMax] <= $x_high
                        && [$box yMax] >= $y_low && [$box yMin] <= $y_high} {
                        incr drop
                    } else {
                        lappend keep [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                    }
                }
                if {!$drop} continue
                set status [$bpin getPlacementStatus]
                odb::dbBPin_destroy $bpin
                set bpin [odb::dbBPin_create $bterm]
                foreach shape $keep {
                    odb::dbBox_create $bpin {*}$shape
                }
                $bpin setPlacementStatus $status
                incr removed $drop
            }
        }
    }
    return $removed
}

# Partition rows, west to east, and each row's bus band: the span of its
# partitions' pins on horizontal layers, which are the cell bus pins
set rows {}
foreach inst [macro_instances $port_master] {
    set box [$inst getBBox]
    set key [$box yMin]
    set band_low  [$box yMax]
    set band_high [$box yMin]
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        foreach geometry [$iterm getGeometries] {
            lassign $geometry layer pin
            if {[$layer getDirection] ne "HORIZONTAL"} continue
            set band_low  [expr {min($band_low, [$pin yMin])}]
            set band_high [expr {max($band_high, [$pin yMax])}]
        }
    }
    dict lappend rows $key [list [$box xMin] [$box xMax] $band_low $band_high]
}

set strap_margin [ord::microns_to_dbu 0.5]
set removed_m6 0
dict for {key spans} $rows {
    set spans [lsort -integer -index 0 $spans]
    set band_low  [tcl::mathfunc::min {*}[lmap span $spans {lindex $span 2}]]
    set band_high [tcl::mathfunc::max {*}[lmap span $spans {lindex $span 3}]]
    set gap_low [$core xMin]
    foreach span [concat $spans [list [list [$core xMax] [$core xMax]]]] {
        set gap_high [lindex $span 0]
        incr removed_m6 [remove_straps M6 [expr {$gap_low - $strap_margin}] [expr {$band_low - $strap_margin}] \
                                          [expr {$gap_high + $strap_margin}] [expr {$band_high + $strap_margin}]]
        set gap_low [lindex $span 1]
    }
}
set die [$block getDieArea]
set east 0
foreach inst [macro_instances $port_master] {
    set east [expr {max($east, [[$inst getBBox] xMax])}]
}
set removed_m7 [remove_straps M7 $east [$die yMin] [$die xMax] [$die yMax]]
puts "bus band: $removed_m6 M6 strap shapes and vias removed outside the partitions"
puts "column: $removed_m7 M7 strap shapes and vias removed east of [ord::dbu_to_microns $east] um"
if {!$removed_m7} {
    stage_fail "no M7 strap found over the cell bus column"
}
if {!$removed_m6} {
    stage_fail "no M6 strap found across the bus band"
}

# ============================================================================
# Bus turn buffers
# ============================================================================

# The turn buffers of the floorplan stage are marked dont_touch once their
# supply pins are connected, since global_connect skips such an instance.
# The repair inside timing-driven placement would otherwise remove them.
set turn_buffers 0
foreach inst [$block getInsts] {
    if {[string match turn_buffer_* [$inst getName]]} {
        $inst setDoNotTouch 1
        incr turn_buffers
    }
}
puts "bus turn: $turn_buffers buffers kept"

check_supplies $supply_nets
stage_verdict pdn
write_db $build/2_5_pdn.odb
