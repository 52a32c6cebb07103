# ----------------------------------------------------------------------------
# marker_repair.tcl  fcu_top more router iterations on a routed database
# ----------------------------------------------------------------------------

# The detailed router runs again on the routed database REPAIR_INPUT, with
# no net edited, for REPAIR_ITERATIONS iterations, and the result goes to
# REPAIR_OUTPUT. The route of the top
# stops after 12 iterations; on the clean run's route, a later route of
# three moved clock nets went from 75 markers to 18 in ten iterations,
# the fall coming in its "stubborn tiles" iterations, most of it in the
# bank 3 cluster that the route had left.
# On the clean run's route this alone took the markers from 75 to 27 in
# five iterations (48 minutes on 6 threads), the fall again in the fifth,
# a "stubborn tiles" iteration; setup and hold on the new extraction moved
# by 0.2 ps at most (run record fcu_top_skew_probe).
#
# As a probe (make top-marker-probe) it fails when the markers do not fall
# or a net loses its wire. As the flow's stage (REPAIR_STAGE=1) it then
# passes the input on unchanged instead, and says so; a database with no
# marker passes on without a route.

source flow/fcu_top/views.tcl

set input      $::env(REPAIR_INPUT)
set output     $::env(REPAIR_OUTPUT)
set iterations $::env(REPAIR_ITERATIONS)
set step       [file rootname [file tail $output]]

read_db $input
set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $clock_layers

proc marker_count {block} {
    set category [$block findMarkerCategory DRC]
    return [expr {$category eq "NULL" ? 0 : [$category getMarkerCount]}]
}

proc unrouted {block} {
    set count 0
    foreach net [$block getNets] {
        if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] > 1} {
            incr count
        }
    }
    return $count
}

set stage [expr {[info exists ::env(REPAIR_STAGE)] && $::env(REPAIR_STAGE)}]
set before [marker_count $block]
set unrouted_before [unrouted $block]
puts "markers before: $before; signal nets without wire: $unrouted_before"
if {$stage && !$before} {
    puts "no router marker: the input passes on"
    exec cp --dereference $input $output
    exit
}

set started [clock seconds]
detailed_route -output_drc $build/reports/${step}_drc.rpt -droute_end_iter $iterations -verbose 1
set after [marker_count $block]
set unrouted_after [unrouted $block]
puts "markers after: $after ([expr {[clock seconds] - $started}] s); signal nets without wire: $unrouted_after"

# Markers that the iterations leave are routed anew with their neighbours.
# In run fcu_derated_views the iterations took the markers from 18 to 4,
# all at one end-of-line spacing between two nets on M2 in the west margin
# (x 5.55 um, y 207.27 um), and ten more iterations of the next stage left
# them as they were. The wires of every signal net whose route guides meet
# a marker's box grown by 1 um are removed, the incremental global route
# guides those nets again, and the detailed router lays them anew.
proc marker_boxes {block grow} {
    set boxes {}
    set category [$block findMarkerCategory DRC]
    if {$category eq "NULL"} {
        return {}
    }
    foreach sub [$category getMarkerCategories] {
        foreach marker [$sub getMarkers] {
            set box [$marker getBBox]
            lappend boxes [list [expr {[$box xMin] - $grow}] [expr {[$box yMin] - $grow}] \
                               [expr {[$box xMax] + $grow}] [expr {[$box yMax] + $grow}]]
        }
    }
    return $boxes
}

proc nets_through {block windows} {
    set chosen {}
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
        foreach guide [$net getGuides] {
            set box [$guide getBox]
            foreach window $windows {
                lassign $window wx1 wy1 wx2 wy2
                if {[$box xMax] >= $wx1 && [$box xMin] <= $wx2 && [$box yMax] >= $wy1 && [$box yMin] <= $wy2} {
                    dict set chosen [$net getName] $net
                    break
                }
            }
            if {[dict exists $chosen [$net getName]]} break
        }
    }
    return $chosen
}

if {$stage && $after} {
    set windows [marker_boxes $block [ord::microns_to_dbu 1.0]]
    set chosen [nets_through $block $windows]
    puts "markers left: $after; signal nets through them, routed anew: [dict size $chosen] ([join [dict keys $chosen] { }])"
    if {[dict size $chosen]} {
        set before_reroute $after
        grt::set_allow_congestion 1
        global_route -start_incremental
        dict for {name net} $chosen {
            odb::dbWire_destroy [$net getWire]
        }
        global_route -end_incremental -allow_congestion
        set started [clock seconds]
        detailed_route -output_drc $build/reports/${step}_drc.rpt -droute_end_iter $iterations -verbose 1
        set after [marker_count $block]
        set unrouted_after [unrouted $block]
        puts "markers after the nets were routed anew: $after, $before_reroute before\
              ([expr {[clock seconds] - $started}] s); signal nets without wire: $unrouted_after"
    }
}
set worse [expr {$after >= $before || $unrouted_after > $unrouted_before}]
if {$stage && $worse} {
    puts "marker repair: the markers did not fall or a net lost its wire; the input passes on"
    exec cp --dereference $input $output
    exit
}
global_connect
write_db $output
if {$worse} {
    puts "FAIL: the markers did not fall, or a net lost its wire"
    exit 1
}
puts "marker repair: markers fell from $before to $after"
