# ----------------------------------------------------------------------------
# eco.tcl  fcu_port shift-mode hold and scan_mode slew on routed wires
# ----------------------------------------------------------------------------

source flow/common/kit.tcl
source flow/common/checks.tcl
source flow/common/regions.tcl
source flow/fcu_port/settings.tcl
source flow/fcu_port/backend.tcl
source flow/fcu_port/legalize.tcl

read_kit {slow fast}
read_db $build/5_2_route.odb
set ::clock_tree_built 1
read_sdc_strict $shift_sdc
kit_parasitics
kit_dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
}

# The repairs work on placement estimates, because the resizer cannot build
# its trees from the global routes of a detailed-routed database (RSZ-0074).
global_route -start_incremental
estimate_parasitics -placement

# ============================================================================
# Edits
# ============================================================================

# In mode shift every register runs on test_clk, so a path between a lane
# tree and the core tree sees the 100 ps between their insertions as skew.
# Mode func has no hold check there, so only this mode repairs it.
repair_timing -hold -hold_margin $hold_margin -allow_setup_violations

# scan_mode is held by case analysis in both modes, so repair never saw its
# net, which runs from the spine pin to every clock multiplexer and reset
# synchronizer. Each lane's loads and the core's get a buffer at their
# centre, and one more beside the pin drives those buffers.
proc load_centre {pins} {
    set x 0.0
    set y 0.0
    foreach pin $pins {
        lassign [[[sta::sta_to_db_pin $pin] getInst] getLocation] pin_x pin_y
        set x [expr {$x + $pin_x}]
        set y [expr {$y + $pin_y}]
    }
    return [list [ord::dbu_to_microns [expr {round($x / [llength $pins])}]] \
                 [ord::dbu_to_microns [expr {round($y / [llength $pins])}]]]
}

set scan_mode_net [get_nets [[[$block findBTerm scan_mode] getNet] getName]]
set groups {}
foreach pin [get_pins -of_objects $scan_mode_net -filter "direction == input"] {
    set group core
    regexp {^g_lane\[(\d)\]} [get_full_name $pin] -> group
    dict lappend groups $group $pin
}
dict for {group pins} $groups {
    insert_buffer -net $scan_mode_net -load_pins $pins -buffer_cell $scan_mode_buffer \
        -location [load_centre $pins] -buffer_name scan_mode_$group
}
set port_location [[$block findBTerm scan_mode] getBBox]
insert_buffer -net $scan_mode_net -buffer_cell $scan_mode_root -buffer_name scan_mode_root \
    -location [list [ord::dbu_to_microns [$port_location xMin]] [ord::dbu_to_microns [$port_location yMin]]]

# ============================================================================
# Placement of the new cells
# ============================================================================

# Only new and resized cells may move. Every net on them is routed again.
set touched {}
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]} {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] $net
        }
    }
}
puts "new or resized cells touch [dict size $touched] nets"
legalize 5_3_eco
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental

# ============================================================================
# Routing
# ============================================================================

detailed_route \
    -output_drc $build/reports/5_3_eco_drc.rpt \
    -droute_end_iter $route_iterations \
    -verbose 1

set markers 0
set category [$block findMarkerCategory DRC]
if {$category ne "NULL"} {
    set markers [$category getMarkerCount]
}
puts "router markers: $markers"
if {$markers} {
    stage_fail "$markers routing markers remain"
}

global_connect
check_placement -verbose
if {[llength $stage_failures]} {
    write_db $build/5_3_eco_failed.odb
}
stage_verdict eco
write_db $build/5_3_eco.odb
