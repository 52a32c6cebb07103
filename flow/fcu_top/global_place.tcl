# ----------------------------------------------------------------------------
# global_place.tcl  fcu_top global placement and scan chains
# ----------------------------------------------------------------------------

source flow/fcu_top/views.tcl
source flow/fcu_top/regions.tcl
source flow/fcu_top/turn.tcl

read_top_views
read_db $build/2_6_scan.odb
read_flow_sdc
kit_parasitics
kit_dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]

# ============================================================================
# Global placement
# ============================================================================

# Routability mode is left off. Its cell inflation made the placer diverge
# and revert at an overflow of 0.19, and the spine's cells fill only a small
# part of the free core anyway.
if {![llength $crossbar_fences]} {
    global_placement -timing_driven -density $place_density
} else {
    fence_crossbar $crossbar_fences
    if {[llength $stage_failures]} {
        stage_verdict global_place
    }

    # The small fences need a slower density step. At the default of 1.05 the
    # stage 1 fence of u_port_5 diverged near an overflow of 0.14, and the
    # placer's fallback was a snapshot at a top-level overflow of 0.7, so a
    # divergence stops the stage instead.
    global_placement -timing_driven -density $place_density \
        -max_phi_coef 1.03 -disable_revert_if_diverge
    drop_fences
}
center_turn_buffers
if {[llength $stage_failures]} {
    stage_verdict global_place
}

# ============================================================================
# Scan chains
# ============================================================================

# Chain k runs from scan_in[k] through the four chains of u_port_k in turn,
# then through an eighth of the top's own scan flops, to scan_out[k]. The
# top's flops are shared out by place: four columns west to east, each split
# into a north half for the partition above and a south half for the one
# below, and each share is threaded in bands of 5 um that turn at each end.
proc net_of {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set block [ord::get_db_block]
        set net [odb::dbNet_create $block "scan_[[$iterm getInst] getName]_[[$iterm getMTerm] getName]"]
        $iterm connect $net
    }
    return $net
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc threaded {flops} {
    set band [ord::microns_to_dbu 5.0]
    set keyed {}
    foreach flop $flops {
        lassign [centre $flop] x y
        set row [expr {$y / $band}]
        lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $flop]
    }
    return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}]
}

set flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        lassign [centre $inst] x y
        lappend flops [list $x $y $inst]
    }
}
set flops [lsort -integer -index 0 $flops]
set share [expr {([llength $flops] + 7) / 8}]
set chains {}
for {set column 0} {$column < 4} {incr column} {
    set members [lsort -integer -decreasing -index 1 [lrange $flops [expr {2 * $column * $share}] [expr {2 * ($column + 1) * $share - 1}]]]
    dict set chains $column [threaded [lmap entry [lrange $members 0 [expr {$share - 1}]] {lindex $entry 2}]]
    dict set chains [expr {7 - $column}] [threaded [lmap entry [lrange $members $share end] {lindex $entry 2}]]
}

# Each chain ends on one of the flops that scan.tcl marked as cleared by
# reset: the one nearest to its scan_out pin, taken out of whichever share
# holds it. scan_out is then known once reset has acted.
proc is_chain_end {inst} {
    set mark [odb::dbBoolProperty_find $inst scan_chain_end]
    return [expr {$mark ne "NULL" && [$mark getValue]}]
}

set ends {}
foreach entry $flops {
    if {[is_chain_end [lindex $entry 2]]} {
        lappend ends [lindex $entry 2]
    }
}
for {set chain 0} {$chain < 8} {incr chain} {
    set box [[lindex [[$block findBTerm "scan_out\[$chain\]"] getBPins] 0] getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set keyed {}
    foreach flop $ends {
        lassign [centre $flop] x y
        lappend keyed [list [expr {abs($x - $pin_x) + abs($y - $pin_y)}] $flop]
    }
    if {![llength $keyed]} {
        stage_fail "no flop cleared by reset is left to end chain $chain"
        continue
    }
    set last [lindex [lsort -integer -index 0 $keyed] 0 1]
    set ends [lsearch -all -inline -exact -not $ends $last]
    dict for {other members} $chains {
        dict set chains $other [lsearch -all -inline -exact -not $members $last]
    }
    dict lappend chains $chain $last
    puts "chain $chain ends on [$last getName]"
}

for {set chain 0} {$chain < 8} {incr chain} {
    set port [$block findInst u_port_$chain]
    set net  [[$block findBTerm "scan_in\[$chain\]"] getNet]
    for {set bit 0} {$bit < 4} {incr bit} {
        set scan_in [$port findITerm "scan_in\[$bit\]"]
        $scan_in disconnect
        $scan_in connect $net
        set net [net_of [$port findITerm "scan_out\[$bit\]"]]
    }
    foreach flop [dict get $chains $chain] {
        [$flop findITerm SI] connect $net
        set net [net_of [$flop findITerm QN]]
    }

    # The RTL ties scan_out low until now. The tie goes if nothing else uses it.
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set tie_net  [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect $net
    if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1 && [llength [$tie_net getBTerms]] == 0} {
        odb::dbInst_destroy [[lindex [$tie_net getITerms] 0] getInst]
        odb::dbNet_destroy $tie_net
    }
    puts "chain $chain: 4 partition chains and [llength [dict get $chains $chain]] flops"
}

foreach flop [lmap entry $flops {lindex $entry 2}] {
    if {[[$flop findITerm SI] getNet] eq "NULL"} {
        stage_fail "scan flop [$flop getName] is in no chain"
    }
}

# ============================================================================
# Ties and port buffers
# ============================================================================

# Each constant gets a tie cell beside its load, and every port a buffer at
# its pin.
set tie_vt [dict get $kit_vt_tags [lindex $kit_vts 0]]
repair_tie_fanout [get_lib_pins */TIELOx1_ASAP7_75t_$tie_vt/L]
repair_tie_fanout [get_lib_pins */TIEHIx1_ASAP7_75t_$tie_vt/H]
buffer_ports -inputs -outputs

stage_verdict global_place
write_db $build/3_1_global.odb
