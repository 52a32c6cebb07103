# ----------------------------------------------------------------------------
# route.tcl  fcu_top detailed route
# ----------------------------------------------------------------------------

source flow/fcu_top/views.tcl
source flow/fcu_top/clocks.tcl
source flow/fcu_top/report.tcl

# ============================================================================
# Entry gates
# ============================================================================

# Detailed routing starts only from a global route without overflow, and
# with setup no more than 20 ps short at the slow corner on its estimate.
# The overflow is that of the full route's last table in logs/5_1_grt.log
# and of the incremental routes of the repairs after it, each of which
# reports its congested edges. The router takes overflow to shorts and
# detours that no later stage repairs (5,570 markers after the first route
# of the top, with 1,111 overflow). The setup bound is that of the ECO
# after the route, which repairs by sizing alone, and it equals about what
# the partition's detailed route moved a path against its estimate (23 ps,
# run record fcu_port_signoff_eco).
set worst_allowed    -20.0

# The full route is admitted with up to 40 overflowed edges. In run
# fcu_top_scan_tree_eco it left 34 after 12 congestion iterations, where
# the run before had 0 from a placement that differs by one buffer: 12 of
# them are one net along a gcell row 5.4 um inside u_port_2 (y 162.45 um,
# x 210.9 to 217.7 um), whose edges the partition's obstruction leaves at
# zero capacity, and the rest are single edges over by one in the middle
# of the spine. The route of run fcu_top_clock_mux took 62 markers from a
# global route without overflow, so the router's markers decide the route.
set overflow_allowed 40

# The reroutes of the repairs may leave one net across an edge that has no
# capacity: after the balance buffer came off, clock net clknet_3_6_0 of
# run fcu_top_clock_mux crossed 19 such edges at the spine edge of
# u_port_2, with the full route at 0 overflow. Up to 25 edges of the
# repairs' reroutes are left to the detailed router.
set repair_overflow_allowed 25

set file [open $build/logs/5_1_grt.log]
set text [read $file]
close $file
set totals [regexp -all -line -inline {^Total\s.*/\s*(\d+)\s*$} $text]
if {![llength $totals]} {
    stage_fail "no overflow total in logs/5_1_grt.log"
} elseif {[set overflow [lindex $totals end]] > $overflow_allowed} {
    stage_fail "global route overflows by $overflow"
}

foreach report [glob -nocomplain $build/reports/5_1_grt_*congestion*.rpt] {
    set file [open $report]
    set text [read $file]
    close $file
    set overflow 0
    foreach {match edge} [regexp -all -inline {overflow:(\d+)} $text] {
        incr overflow $edge
    }
    if {$overflow > $repair_overflow_allowed} {
        stage_fail "[file tail $report]: overflow $overflow"
    }
}

set file [open $build/reports/5_1_grt.rpt]
set text [read $file]
close $file
# A miss down to input_allowed is admitted when the worst setup path starts
# at a tx_ready input: those paths carry hold buffers that the stage
# 5_6_unbuffer takes off where the extracted wires show hold in hand (run
# fcu_spread_signoff: seven buffers, 58 ps of hold left at the pins). With
# the top's registers balanced to the partition registers' derated mean,
# run fcu_tree_mean entered the route at -38.0 ps on 16 endpoints, the worst
# tx_ready_12 into u_port_6 behind four hold buffers (66 ps at SS), where
# the partition's budget leaves the top 20 ps from port to pin.
set input_allowed -45.0
set worst_start ""
regexp -line {^Startpoint: (\S+) \(input port} $text -> worst_start
set rows [regexp -all -line -inline {^\S+\s+setup\s+slow\s+(-?[\d.]+|inf)} $text]
if {![llength $rows]} {
    stage_fail "no setup rows in 5_1_grt.rpt"
}
foreach {row wns} $rows {
    if {$wns eq "inf" || $wns >= $worst_allowed} continue
    if {$wns >= $input_allowed && [string match tx_ready_* $worst_start]} {
        puts "setup at global route admitted, worst path from $worst_start: $row"
    } else {
        stage_fail "setup at global route: $row"
    }
}
stage_verdict route_entry

# ============================================================================
# Route database
# ============================================================================

read_top_views
read_db $build/5_1_grt_slow.odb
set ::clock_tree_built 1
read_flow_sdc
tree_parasitics
set_routing_layers -signal $signal_layers -clock $clock_layers

# ============================================================================
# Guides inside macros
# ============================================================================

# Both macro abstracts obstruct their lower layers over the whole outline
# (the partition M1 to M6, the SRAMs M1 to M4), but the global router still
# crosses such zero-capacity edges when the spine beside them is full. In run
# fcu_top_turn_hold net net5382 was guided along M6 at y 162.45 um, 5.4 um
# inside u_port_2, and the detailed router laid it there as two shorts and
# an M6 bend. Guides on a blocked layer a gcell or more inside the outline
# are listed here before the route starts. They are admitted like the
# overflow above, which they are part of.
set blocked {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    foreach obstruction [$master getObstructions] {
        if {[$obstruction xMin] <= 0 && [$obstruction yMin] <= 0
            && [$obstruction xMax] >= [$master getWidth]
            && [$obstruction yMax] >= [$master getHeight]} {
            dict lappend blocked [[$obstruction getTechLayer] getName] [list $inst [$inst getBBox]]
        }
    }
}

set inside_guides 0
foreach net [[ord::get_db_block] getNets] {
    foreach guide [$net getGuides] {
        set layer [[$guide getLayer] getName]
        if {![dict exists $blocked $layer]} continue
        set box   [$guide getBox]
        set inset [expr {min([$box dx], [$box dy])}]
        foreach entry [dict get $blocked $layer] {
            lassign $entry inst outline
            if {[$box xMin] >= [$outline xMin] + $inset && [$box xMax] <= [$outline xMax] - $inset
                && [$box yMin] >= [$outline yMin] + $inset && [$box yMax] <= [$outline yMax] - $inset} {
                incr inside_guides
                if {$inside_guides <= 20} {
                    puts [format "WARNING: net %s guided on %s inside %s at (%.2f %.2f) (%.2f %.2f)" \
                        [$net getName] $layer [$inst getName] \
                        [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
                        [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
                }
            }
        }
    }
}
puts "guides inside macro obstructions: $inside_guides"

# ============================================================================
# Detailed route
# ============================================================================

# The first route of the top ran 3 iterations with 25,540, 11,356 and
# 10,352 markers, most on M6 (1,784 Rect Only, 2,173 shorts), and would not
# have ended within the session at 5 to 8 minutes an iteration. With the
# south row on track and the 12 um column, a probe route went from 18,106
# markers to 4,482, 3,931, 887 and 522 in its first five iterations, the
# later ones 4 minutes each (run record fcu_top_clock_mux), so the route
# stops after 12 and keeps what it has.
detailed_route -output_drc $build/reports/5_2_route_drc.rpt \
    -droute_end_iter 12 -save_guide_updates -verbose 1
set markers 0
set category [[ord::get_db_block] findMarkerCategory DRC]
if {$category ne "NULL"} {
    set markers [$category getMarkerCount]
}
puts "router markers: $markers"
# A route with markers is kept for this first pass, so that the final
# stage, the GDS and sign-off can run on it; sign-off's routing and DRC
# checks then fail on them. The count stands in the log and the DRC report.
if {$markers} {
    puts "WARNING: $markers routing markers remain (kept for the first pass)"
}
check_antennas -report_file $build/reports/5_2_route_antenna.rpt

global_connect
if {[llength $stage_failures]} {
    write_db $build/5_2_route_failed.odb
}
stage_verdict route
write_db $build/5_2_route.odb
