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

# Markers that the iterations leave: their own nets are routed anew. In run
# fcu_derated_views the iterations took the markers from 18 to 4, all one
# end-of-line spacing between two nets on M2 in the west margin (x 5.55 um,
# y 207.27 um), which ten more iterations of the next stage left as they
# were. Routing anew every net whose guides met those markers grown by
# 1 um (345 nets, the cell bus among them) left 301 markers after four
# iterations, so only the nets that the router's report names for each
# marker are routed anew. The iterations' result is written first and is
# kept unless the new route has fewer markers and no net without wire.
proc marker_nets {report} {
    set names {}
    set file [open $report]
    foreach line [split [read $file] "\n"] {
        if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
            foreach source $sources {
                if {[regexp {^net:(.+)$} $source -> name]} {
                    dict set names $name 1
                }
            }
        }
    }
    close $file
    return [dict keys $names]
}

set rerouted 0
if {$stage && $after && $after < $before && $unrouted_after <= $unrouted_before} {
    global_connect
    write_db $output
    set names [marker_nets $build/reports/${step}_drc.rpt]
    set nets {}
    foreach name $names {
        set net [$block findNet $name]
        if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} {
            puts "marker net $name: not a routed signal net, left"
            continue
        }
        lappend nets $net
    }
    puts "markers left: $after; their nets, routed anew: [llength $nets] ([join $names { }])"
    if {[llength $nets]} {
        set before_reroute $after
        grt::set_allow_congestion 1
        global_route -start_incremental
        foreach net $nets {
            odb::dbWire_destroy [$net getWire]
        }
        global_route -end_incremental -allow_congestion
        set started [clock seconds]
        detailed_route -output_drc $build/reports/${step}_reroute_drc.rpt -droute_end_iter $iterations -verbose 1
        set rerouted_markers [marker_count $block]
        set rerouted_unrouted [unrouted $block]
        puts "markers after their nets were routed anew: $rerouted_markers, $before_reroute before\
              ([expr {[clock seconds] - $started}] s); signal nets without wire: $rerouted_unrouted"
        if {$rerouted_markers < $before_reroute && $rerouted_unrouted <= $unrouted_before} {
            set after $rerouted_markers
            set rerouted 1
        } else {
            puts "marker repair: the new route is kept out; the iterations' result stands"
            puts "marker repair: markers fell from $before to $after"
            exit
        }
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
