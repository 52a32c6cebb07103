# ----------------------------------------------------------------------------
# eco.tcl  fcu_port shift-mode hold repair on routed wires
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

# scan_mode has its buffers from the scan stage (buffer_scan_mode).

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
