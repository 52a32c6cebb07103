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

# ============================================================================
# Markers at a macro edge
# ============================================================================

# A net that runs on the first track along a macro edge and changes layer
# there puts the via's enclosure on the next layer inside the spacing of the
# macro's obstruction. In run fcu_access_reset the route left one such
# marker above bank 3 (M3, net4147 on the first M2 track above the SRAM),
# and fifteen more iterations only moved the via along the track. Markers
# of the input that all lie at a macro edge are therefore repaired first,
# in place of the iterations: a second route in one session kept the via
# where it was, with the blockage in place. Such a
# track is blocked for the whole edge while the net is routed anew, where no
# other net has a wire on it, and the blockage is removed afterwards. A
# route that meets the blockage also meets the macro's spacing without it.
# The blockage reaches 0.2 um past both corners, since a blockage that ended
# at the corner moved the via there (M3 corner spacing and a short at its
# end, in a probe on the same database). A marker counts at an edge where
# it lies within a track pitch of it, inside or out: the first version of
# stage 5_7_slew left a short between the macro of bank 2 and the M4
# enclosure of a via on the first M5 track along its east edge, which
# reached 12 nm into the macro.
proc edge_markers {report block} {
    set found {}
    set names {}
    set file [open $report]
    foreach line [split [read $file] "\n"] {
        if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
            set names [split [string trim $sources]]
        } elseif {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $line \
                       -> x1 y1 x2 y2 layer]} {
            set net ""
            set inst ""
            foreach source $names {
                regexp {^net:(.+)$} $source -> net
                regexp {^inst:(.+)$} $source -> inst
            }
            set macro [expr {$inst eq "" ? "NULL" : [$block findInst $inst]}]
            if {$net ne "" && $macro ne "NULL" && [[$macro getMaster] isBlock]} {
                lappend found [list $net $macro $layer \
                                   [lmap value [list $x1 $y1 $x2 $y2] {ord::microns_to_dbu $value}]]
            }
            set names {}
        }
    }
    close $file
    return $found
}

# Straight segments of a net's wire: layer, x1, y1, x2, y2
proc wire_segments {net} {
    set segments {}
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return $segments
    }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set previous {}
    while {[set op [$decoder next]] != 12} {
        if {$op in {0 1 2}} {
            set previous {}
        }
        if {$op in {4 5}} {
            set layer [[$decoder getLayer] getName]
            set point [$decoder getPoint]
            if {[llength $previous] && [lindex $previous 0] eq $layer} {
                lappend segments [list $layer {*}[lrange $previous 1 2] {*}$point]
            }
            set previous [list $layer {*}$point]
        }
    }
    return $segments
}

# The first track outside the macro edge that the marker touches, on each
# layer where the net runs along that edge: layer and blockage rectangle
proc edge_tracks {net macro marker} {
    set tech [[ord::get_db] getTech]
    set box [$macro getBBox]
    lassign $marker mx1 my1 mx2 my2
    set reach [ord::microns_to_dbu 0.2]
    set tracks {}
    foreach segment [wire_segments $net] {
        lassign $segment layer x1 y1 x2 y2
        set tech_layer [$tech findLayer $layer]
        set pitch [$tech_layer getPitch]
        set half [expr {[$tech_layer getWidth] / 2}]
        if {$y1 == $y2 && max($x1, $x2) > [$box xMin] && min($x1, $x2) < [$box xMax]} {
            if {$my2 >= [$box yMax] - 1 && $my1 <= [$box yMax] + $pitch && $y1 > [$box yMax] && $y1 - [$box yMax] <= $pitch} {
                dict set tracks "$layer $y1" [list $layer [expr {[$box xMin] - $reach}] [$box yMax] \
                                                       [expr {[$box xMax] + $reach}] [expr {$y1 + $half}] h $y1]
            } elseif {$my1 <= [$box yMin] + 1 && $my2 >= [$box yMin] - $pitch && $y1 < [$box yMin] && [$box yMin] - $y1 <= $pitch} {
                dict set tracks "$layer $y1" [list $layer [expr {[$box xMin] - $reach}] [expr {$y1 - $half}] \
                                                       [expr {[$box xMax] + $reach}] [$box yMin] h $y1]
            }
        }
        if {$x1 == $x2 && max($y1, $y2) > [$box yMin] && min($y1, $y2) < [$box yMax]} {
            if {$mx2 >= [$box xMax] - 1 && $mx1 <= [$box xMax] + $pitch && $x1 > [$box xMax] && $x1 - [$box xMax] <= $pitch} {
                dict set tracks "$layer $x1" [list $layer [$box xMax] [expr {[$box yMin] - $reach}] \
                                                       [expr {$x1 + $half}] [expr {[$box yMax] + $reach}] v $x1]
            } elseif {$mx1 <= [$box xMin] + 1 && $mx2 >= [$box xMin] - $pitch && $x1 < [$box xMin] && [$box xMin] - $x1 <= $pitch} {
                dict set tracks "$layer $x1" [list $layer [expr {$x1 - $half}] [expr {[$box yMin] - $reach}] \
                                                       [$box xMin] [expr {[$box yMax] + $reach}] v $x1]
            }
        }
    }
    return [dict values $tracks]
}

# A track is blocked only where no other net has a wire on it
proc track_free {block net track} {
    lassign $track layer x1 y1 x2 y2 direction position
    foreach other [$block getNets] {
        if {$other eq $net || [$other getWire] eq "NULL"} continue
        foreach segment [wire_segments $other] {
            lassign $segment other_layer sx1 sy1 sx2 sy2
            if {$other_layer ne $layer} continue
            if {$direction eq "h" && $sy1 == $position && $sy2 == $position
                && max($sx1, $sx2) >= $x1 && min($sx1, $sx2) <= $x2} {
                return 0
            }
            if {$direction eq "v" && $sx1 == $position && $sx2 == $position
                && max($sy1, $sy2) >= $y1 && min($sy1, $sy2) <= $y2} {
                return 0
            }
        }
    }
    return 1
}

# Where other nets use the edge track elsewhere, only the net's own span
# of it is blocked, 0.2 um longer at each end. After the first version of
# stage 5_7_slew the first M5 track along bank 2's east edge carried other
# nets, and its marker stayed through five iterations.
proc net_track_span {net track} {
    lassign $track layer x1 y1 x2 y2 direction position
    set reach [ord::microns_to_dbu 0.2]
    set low {}
    set high {}
    foreach segment [wire_segments $net] {
        lassign $segment segment_layer sx1 sy1 sx2 sy2
        if {$segment_layer ne $layer} continue
        if {$direction eq "v" && $sx1 == $position && $sx2 == $position} {
            lappend low [expr {min($sy1, $sy2) - $reach}]
            lappend high [expr {max($sy1, $sy2) + $reach}]
        } elseif {$direction eq "h" && $sy1 == $position && $sy2 == $position} {
            lappend low [expr {min($sx1, $sx2) - $reach}]
            lappend high [expr {max($sx1, $sx2) + $reach}]
        }
    }
    if {![llength $low]} {
        return $track
    }
    if {$direction eq "v"} {
        return [list $layer $x1 [tcl::mathfunc::min {*}$low] $x2 [tcl::mathfunc::max {*}$high] $direction $position]
    }
    return [list $layer [tcl::mathfunc::min {*}$low] $y1 [tcl::mathfunc::max {*}$high] $y2 $direction $position]
}

[$block findMarkerCategory DRC] writeTR $build/reports/${step}_input_drc.rpt
set edges [edge_markers $build/reports/${step}_input_drc.rpt $block]
if {$stage && [llength $edges] == $before} {
    set tech [[ord::get_db] getTech]
    set blockages {}
    set nets {}
    foreach edge $edges {
        lassign $edge name macro layer marker
        set net [$block findNet $name]
        foreach track [edge_tracks $net $macro $marker] {
            if {![track_free $block $net $track]} {
                set track [net_track_span $net $track]
                if {![track_free $block $net $track]} {
                    puts "edge marker $name: [lindex $track 0] track at [lindex $track 6] has other wires, left open"
                    continue
                }
            }
            lassign $track track_layer x1 y1 x2 y2
            lappend blockages [odb::dbObstruction_create $block [$tech findLayer $track_layer] $x1 $y1 $x2 $y2]
            puts "edge marker $name at [$macro getName] on $layer: $track_layer track at\
                  [ord::dbu_to_microns [lindex $track 6]] um blocked along the edge"
        }
        lappend nets $net
    }
    if {[llength $blockages]} {
        foreach net [lsort -unique $nets] {
            odb::dbWire_destroy [$net getWire]
        }
        grt::set_allow_congestion 1
        global_route -start_incremental
        global_route -end_incremental -allow_congestion
        set started [clock seconds]
        detailed_route -output_drc $build/reports/${step}_edge_drc.rpt -droute_end_iter $iterations -verbose 1
        foreach blockage $blockages {
            odb::dbObstruction_destroy $blockage
        }
        set edge_markers [marker_count $block]
        set edge_unrouted [unrouted $block]
        puts "markers after the edge nets were routed anew: $edge_markers, $before before\
              ([expr {[clock seconds] - $started}] s); signal nets without wire: $edge_unrouted"
        if {$edge_markers < $before && $edge_unrouted <= $unrouted_before} {
            global_connect
            write_db $output
            puts "marker repair: markers fell from $before to $edge_markers"
        } else {
            puts "marker repair: the edge route is kept out; the input passes on"
            exec cp --dereference $input $output
        }
        exit
    }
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
