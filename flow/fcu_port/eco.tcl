# ----------------------------------------------------------------------------
# eco.tcl  fcu_port hold, slew and capacitance repair on routed wires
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

proc unrouted_net_count {block} {
    set count 0
    foreach net [$block getNets] {
        if {![$net isSpecial] && [$net getWire] eq "NULL"} {
            incr count
        }
    }
    return $count
}

set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
}

# Hold is judged on wires extracted from the routed database, since the
# estimates that the earlier stages repaired against read up to 12 ps
# better than sign-off. The extraction runs in a session of its own
# (extract.tcl): with it in this session, the detailed router below laid
# new wires for every net over the old ones.
read_spef $build/5_2_route.spef

# ============================================================================
# Edits
# ============================================================================

# Hold in mode shift, the only check that the routed partition missed
# (2 endpoints at FF, -2.5 ps, from upd_ready_0).
# The detailed route below moves every net, not only the touched ones (a
# port path moved by 23 ps in run fcu_port_signoff_eco, and the route once
# stayed at 19 markers for 60 iterations), so the database is edited only
# when hold misses on the extracted wires.
report_worst_slack -min -digits 1
set worst_hold [sta::worst_slack -min]
set slew_misses [sta::max_slew_violation_count]
set cap_misses [sta::max_capacitance_violation_count]
puts "on extracted wires: $slew_misses slew and $cap_misses capacitance violations"
# Sign-off's own extraction and port references read up to 5.4 ps less hold
# than this session (hold in mode shift at FF: +5.3 ps here, -0.0001 ns
# there, on cell_in[317]), so hold keeps 8 ps here. Only that endpoint was
# under 8 ps, 2 under 10 ps and 514 under 15 ps. With a floor of 10 ps the
# repair added 10 buffers and the route of the touched nets stopped at 54
# markers, so the repair aims just above the floor.
set hold_floor 8.0

# A slew miss alone is first met by moving its driver one flavour faster,
# which keeps the cell's layout and every wire, so that nothing is routed
# again. A route of two touched nets once started from a pin without an
# access point (DRT-1231), removed the wires of every net on that cell,
# the scan enable's among them, and stopped at 16 markers after 64
# iterations, for one pin 3.1 ps over its limit. A swap is kept only with
# 10 ps of hold slack through the cell and the worst hold still at the
# floor (vt_swaps.tcl).
if {$slew_misses && !$cap_misses && $worst_hold >= $hold_floor} {
    source flow/fcu_top/vt_swaps.tcl
    set unrouted_before [unrouted_net_count $block]
    set report [open $build/reports/5_3_eco_swaps.txt w]
    set slew_swaps [slew_vt_swaps 10.0 $report]
    close $report
    set worst_hold [sta::worst_slack -min]
    set slew_misses [sta::max_slew_violation_count]
    set unrouted_after [unrouted_net_count $block]
    puts [format "threshold voltage swaps for slew: %d; then hold %.1f ps, %d slew violations, nets without wire %d before and %d after" \
              $slew_swaps $worst_hold $slew_misses $unrouted_before $unrouted_after]
    if {$unrouted_after != $unrouted_before} {
        stage_fail "threshold voltage swaps lost the wires of [expr {$unrouted_after - $unrouted_before}] nets"
    }
}
if {$worst_hold >= $hold_floor && $slew_misses == 0 && $cap_misses == 0} {
    puts [format "hold met on extracted wires (%.1f ps), no slew or capacitance miss: no routing edit" $worst_hold]
    global_connect
    stage_verdict eco
    write_db $build/5_3_eco.odb
    exit
}
global_route -start_incremental
if {$slew_misses || $cap_misses} {
    repair_design -slew_margin 10 -cap_margin 10
}
if {$worst_hold < $hold_floor} {
    repair_timing -hold -hold_margin [expr {$hold_floor + 1}] -allow_setup_violations
}
report_worst_slack -min -digits 1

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

# The router can stop on a pin without an access point on a net that the
# edits did not touch (DRT-1231). The wires of every net on that pin's cell
# are removed and the route is run again.
for {set attempt 1} {$attempt <= 4} {incr attempt} {
    if {![catch {detailed_route -output_drc $build/reports/5_3_eco_drc.rpt \
                     -droute_end_iter $route_iterations -verbose 1} message]} {
        break
    }
    puts "detailed route attempt $attempt: $message"
    set log [open $build/logs/5_3_eco.log]
    set text [read $log]
    close $log
    set pins [regexp -all -inline {Pin (\S+) does not have access point} $text]
    if {![llength $pins] || $attempt == 4} {
        error $message
    }
    foreach {match pin} $pins {
        set inst_name [string range $pin 0 [expr {[string last / $pin] - 1}]]
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL"} {
            set inst [$block findInst [string map {\\ ""} $inst_name]]
        }
        if {$inst eq "NULL"} {
            error "no instance for $pin"
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
    }
}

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
