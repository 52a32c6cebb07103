# ----------------------------------------------------------------------------
# cluster_reroute.tcl  fcu_top probe: route a cluster of router markers again
# ----------------------------------------------------------------------------

# Probe, not a stage of the flow. On the routed database CLUSTER_INPUT, the
# wires of every signal net whose route guides meet a window around the
# router's markers are removed, the incremental global route guides them
# again and the detailed router lays them with CLUSTER_ITERATIONS
# iterations. The window is each marker's box grown by CLUSTER_GROW um,
# for the markers inside CLUSTER_AREA (x1 y1 x2 y2 in um). The result is
# written to CLUSTER_OUTPUT with the router's report beside it; the
# probe fails when the markers inside the area do not fall, or any net
# outside the window loses its wire.

source flow/fcu_top/views.tcl

set input      $::env(CLUSTER_INPUT)
set output     $::env(CLUSTER_OUTPUT)
set area       $::env(CLUSTER_AREA)
set iterations $::env(CLUSTER_ITERATIONS)
set step       [file rootname [file tail $output]]

read_db $input
set block [ord::get_db_block]
set grow  [ord::microns_to_dbu $::env(CLUSTER_GROW)]
set_routing_layers -signal $signal_layers -clock $clock_layers

lassign [lmap value $area {ord::microns_to_dbu $value}] area_x1 area_y1 area_x2 area_y2

proc markers_in {block x1 y1 x2 y2} {
    set boxes {}
    set category [$block findMarkerCategory DRC]
    if {$category eq "NULL"} {
        return {}
    }
    foreach sub [$category getMarkerCategories] {
        foreach marker [$sub getMarkers] {
            set box [$marker getBBox]
            if {[$box xMax] >= $x1 && [$box xMin] <= $x2 && [$box yMax] >= $y1 && [$box yMin] <= $y2} {
                lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    return $boxes
}

proc marker_total {block} {
    set category [$block findMarkerCategory DRC]
    return [expr {$category eq "NULL" ? 0 : [$category getMarkerCount]}]
}

set windows {}
foreach box [markers_in $block $area_x1 $area_y1 $area_x2 $area_y2] {
    lassign $box x1 y1 x2 y2
    lappend windows [list [expr {$x1 - $grow}] [expr {$y1 - $grow}] [expr {$x2 + $grow}] [expr {$y2 + $grow}]]
}
set markers_before [llength $windows]
set total_before   [marker_total $block]
puts "markers in the area: $markers_before of $total_before"
if {!$markers_before} {
    puts "FAIL: no marker in the area"
    exit 1
}

# Signal nets whose route guides meet a window. The guides are the global
# route's boxes that the detailed route kept, a gcell wide.
proc wire_boxes {net} {
    set boxes {}
    if {[$net getWire] eq "NULL"} {
        return {}
    }
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    return $boxes
}

set chosen {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    foreach shape [wire_boxes $net] {
        lassign $shape sx1 sy1 sx2 sy2
        foreach window $windows {
            lassign $window wx1 wy1 wx2 wy2
            if {$sx2 >= $wx1 && $sx1 <= $wx2 && $sy2 >= $wy1 && $sy1 <= $wy2} {
                dict set chosen [$net getName] $net
                break
            }
        }
        if {[dict exists $chosen [$net getName]]} break
    }
}
set clock_nets 0
dict for {name net} $chosen {
    if {[$net getSigType] eq "CLOCK"} {
        incr clock_nets
    }
}
puts "nets through the windows: [dict size $chosen] ($clock_nets clock nets)"

grt::set_allow_congestion 1
global_route -start_incremental
dict for {name net} $chosen {
    odb::dbWire_destroy [$net getWire]
}
global_route -end_incremental -allow_congestion

set started [clock seconds]
detailed_route -output_drc $build/reports/${step}_drc.rpt -droute_end_iter $iterations -verbose 1
set after_area [llength [markers_in $block $area_x1 $area_y1 $area_x2 $area_y2]]
set after_total [marker_total $block]
puts "markers in the area: $markers_before before, $after_area after; in all: $total_before before,\
      $after_total after ([expr {[clock seconds] - $started}] s)"

set lost 0
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] > 1} {
        incr lost
    }
}
puts "signal nets without wire: $lost"
write_db $output
if {$after_area >= $markers_before || $after_total >= $total_before || $lost} {
    puts "FAIL: the cluster's markers did not fall"
    exit 1
}
puts "cluster reroute: markers fell"
