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
