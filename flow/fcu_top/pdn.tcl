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
define_pdn_grid -name core -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch 5.4  -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -pitch 10.8 -offset 2.7  -extend_to_boundary
add_pdn_stripe -grid core -layer M8 -width 1.600 -pitch 15.0 -offset 3.75 -extend_to_boundary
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
define_pdn_grid -name srams -macro -cells [list $bank_master $state_master] \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_stripe -grid srams -layer M5 -width 0.120 -spacing 0.072 -pitch 1.08 -offset 0.300
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M6}

pdngen

# ============================================================================
# Cell bus column
# ============================================================================

# The column east of the partitions holds only tap cells, which draw from
# the M1 and M2 rails and the M5 and M6 straps that run on from the core.
# Its M7 straps are taken out with their vias, since the 320 upright nets of
# the bus turn need M7 there: a global route with two extra iterations fell
# from 7,955 to 6,937 overflow without them (run record fcu_top_route).
set block  [ord::get_db_block]
set east   0
foreach inst [macro_instances $port_master] {
    set east [expr {max($east, [[$inst getBBox] xMax])}]
}
proc via_layers {box} {
    set via [$box getTechVia]
    if {$via eq "NULL"} {
        set via [$box getBlockVia]
    }
    return [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
}
set doomed {}
foreach name $supply_nets {
    foreach swire [[$block findNet $name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box xMin] < $east} {
                continue
            }
            if {[$box isVia]} {
                set layers [via_layers $box]
            } else {
                set layers [list [[$box getTechLayer] getName]]
            }
            if {"M7" in $layers} {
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
# The straps' ends at the die edge are shapes of the supply pins, which
# hold many shapes each: such a pin is made again without them.
foreach name $supply_nets {
    foreach bterm [[$block findNet $name] getBTerms] {
        foreach bpin [$bterm getBPins] {
            set keep {}
            set drop 0
            foreach box [$bpin getBoxes] {
                set layer [$box getTechLayer]
                if {[$box xMin] >= $east && [$layer getName] eq "M7"} {
                    incr drop
                } else {
                    lappend keep [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
            }
            if {!$drop} {
                continue
            }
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
puts "column: $removed M7 strap shapes and vias removed east of [ord::dbu_to_microns $east] um"
if {!$removed} {
    stage_fail "no M7 strap found over the cell bus column"
}

check_supplies $supply_nets
stage_verdict pdn
write_db $build/2_5_pdn.odb
