# ----------------------------------------------------------------------------
# port_slew.tcl  fcu_top slew limit at the partition inputs
# ----------------------------------------------------------------------------

# The partition's views give its input pins no slew limit, so neither the
# flow's repair nor the command's electrical check sees the edge that the
# top's wires deliver there. Their setup and hold arcs are scalars, taken
# with a sharp edge at the pin. On run fcu_access_reset the command's
# extraction at SS gave 216 partition inputs a slew over the kit's 320 ps
# limit, which the partition's first cells see in flat timing (896 ps at
# u_port_3/bc_data[20]), and 386 ps at u_port_3/bc_valid_1, whose path
# missed setup by 7.0 ps in flat timing and passed with 62.9 ps on the
# view.
#
# This session reads a copy of the slow view in which every data input
# carries the kit's limit, and repairs the design on the extracted wires of
# its input, with the 30% slew margin of the global route's repair. Only
# the new and resized cells move, and their nets are routed
# again. The route's markers stay in the database for the marker repair
# that follows (marker_repair.tcl): a first version of this stage left two
# at the edge of bank 2. PORT_SLEW_INPUT is the routed database, with its
# parasitics beside it (extract.tcl), and PORT_SLEW_OUTPUT the result.

source flow/fcu_top/views.tcl
source flow/fcu_top/clocks.tcl
source flow/fcu_top/report.tcl
source flow/fcu_top/vt_swaps.tcl

set input  $::env(PORT_SLEW_INPUT)
set output $::env(PORT_SLEW_OUTPUT)
set step   [file rootname $output]

set port_limit 320.0

# The repair aims 40% under the limit. At 30% (run fcu_port_slew) five of
# its repeaters came to 403 ps on the flow's extraction.
set slew_margin 40

proc iterm_centre {iterm} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
                 [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# ============================================================================
# Views with the limit
# ============================================================================

set limited_views $build/${step}_views
file mkdir $limited_views
file copy -force $port_views/fcu_port.lef $limited_views/fcu_port.lef
set file [open $port_views/fcu_port_slow.lib]
set lines [split [read $file] "\n"]
close $file
set limited {}
set pin ""
set count 0
foreach line $lines {
    lappend limited $line
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> name]} {
        set pin $name
    } elseif {$pin ne "" && [regexp {^(\s*)direction : input;} $line -> indent]} {
        if {![string match *clk* $pin]} {
            lappend limited "${indent}max_transition : $port_limit;"
            incr count
        }
        set pin ""
    } else {
        set pin ""
    }
}
if {!$count} {
    stage_fail "no input pin in $port_views/fcu_port_slow.lib"
    stage_verdict port_slew
}
set file [open $limited_views/fcu_port_slow.lib w]
puts -nonewline $file [join $limited "\n"]
close $file
puts "slow view: $count input pins limited to $port_limit ps"
set port_views $limited_views

read_top_views
read_db $build/$input
set ::clock_tree_built 1
read_spef $build/[file rootname $input].spef
read_sdc_strict $func_sdc
tree_parasitics
set_routing_layers -signal $signal_layers -clock $clock_layers
kit_dont_use

set block [ord::get_db_block]
set report [open $build/reports/${step}.rpt w]

proc ps {seconds} {
    return [expr {1e12 * [sta::time_ui_sta $seconds]}]
}

# Partition inputs over the limit, worst first
proc port_slews {limit} {
    set found {}
    foreach pin [get_pins u_port_*/*] {
        if {[get_property $pin direction] ne "input" || [string match *clk* [get_full_name $pin]]} continue
        set slew [get_property $pin slew_max]
        if {$slew > $limit} {
            lappend found [list [get_full_name $pin] $slew]
        }
    }
    return [lsort -real -decreasing -index 1 $found]
}

set over [port_slews $port_limit]
set line [format "before: %d partition inputs over %.0f ps, setup %.1f ps, hold %.1f ps" \
              [llength $over] $port_limit [slack_ps max] [slack_ps min]]
puts $line
puts $report $line
foreach entry [lrange $over 0 19] {
    puts $report [format "  %-40s %7.1f ps" {*}$entry]
}
if {![llength $over]} {
    puts $report "no edit"
    close $report
    stage_verdict port_slew
    file copy -force $build/$input $build/$output
    exit
}

proc unrouted_nets {block} {
    set count 0
    foreach net [$block getNets] {
        if {![$net isSpecial] && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1
            && [$net getWire] eq "NULL"} {
            incr count
        }
    }
    return $count
}
set unrouted_before [unrouted_nets $block]

# ============================================================================
# Repair
# ============================================================================

set cells_before {}
foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Only the nets into the partitions are repaired: every other net is held.
# Repaired whole, the design lost 160 ps of setup in flat timing at SS,
# where a wire buffer left a NAND2x1 in bank 5's write path driving 33 fF
# at a 438 ps slew, and 41 top pins went over their limit.
set port_nets {}
foreach pin [get_pins u_port_*/*] {
    if {[get_property $pin direction] eq "input" && ![string match *clk* [get_full_name $pin]]} {
        set net [get_nets -quiet -of_objects $pin]
        if {[llength $net]} {
            dict set port_nets [[sta::sta_to_db_net $net] getName] 1
        }
    }
}
grt::set_allow_congestion 1
global_route -start_incremental

# The partitions' scan inputs are bounded at 600 ps from the top's ports,
# which lie on the left edge, 180 to 330 um from the far pins. On run
# fcu_port_slew the repair's own buffering of those nets left
# u_port_3/scan_in[0] 67.3 ps over its bound (491.4 ps before). A scan
# input net over the limit instead gets evenly spaced strong repeaters on
# the straight line from its driver to the partition pin, as many as keep
# each stretch within 150 um, and is then held.
set repeater_cell BUFx16f_ASAP7_75t_R
set repeater_pitch 150.0
set repeaters {}
foreach entry $over {
    set name [lindex $entry 0]
    if {![string match {u_port_*/scan_in*} $name]} continue
    set pin [get_pins -quiet $name]
    if {![llength $pin]} {
        stage_fail "$name: pin not found"
        continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    set net [$iterm getNet]
    set driver ""
    foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
            set driver $other
        }
    }
    if {$driver eq ""} {
        stage_fail "$name: no driving cell"
        continue
    }
    lassign [iterm_centre $driver] x0 y0
    lassign [iterm_centre $iterm] x1 y1
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    set count [expr {max(1, int(ceil($length / $repeater_pitch)) - 1)}]
    # From the pin back to the driver, each repeater ahead of the last
    set load $pin
    for {set k $count} {$k >= 1} {incr k -1} {
        set f [expr {double($k) / ($count + 1)}]
        set x [expr {$x0 + $f * ($x1 - $x0)}]
        set y [expr {$y0 + $f * ($y1 - $y0)}]
        set name_base "port_slew_scan_[llength $repeaters]"
        set buffer [sta::sta_to_db_inst [insert_buffer -buffer_cell $repeater_cell -load_pins $load \
            -location [list $x $y] -buffer_name $name_base -net_name ${name_base}_net]]
        lappend repeaters $buffer
        set load [sta_pin [$buffer findITerm A]]
    }
    set line [format "%s: %d repeaters on %.0f um from %s" $name $count $length \
                  [[$driver getInst] getName]]
    puts $line
    puts $report $line
}
set scan_nets {}
foreach inst $repeaters {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set scan_nets [$net getName] 1
        }
    }
}

set held {}
foreach net [$block getNets] {
    set free [expr {[dict exists $port_nets [$net getName]] && ![dict exists $scan_nets [$net getName]]}]
    if {![$net isSpecial] && !$free && ![$net isDoNotTouch]} {
        $net setDoNotTouch 1
        lappend held $net
    }
}
puts "[dict size $port_nets] nets into the partitions, [llength $held] nets held"

est::set_parasitics_src placement

# scan_mode and scan_en are constants in mode func, and the repair passes
# over a constant net. Both reach every partition, and scan_mode came to
# 794 ps at u_port_3 (run fcu_port_slew), so their case analysis is lifted
# while the repair runs.
unset_case_analysis [get_ports {scan_mode scan_en}]
repair_design -slew_margin $slew_margin -cap_margin 20 -verbose
set_case_analysis 0 [get_ports {scan_mode scan_en}]
foreach net $held {
    $net setDoNotTouch 0
}

# Only the new and resized cells move: every other cell is locked while
# they are legalized.
set moved {}
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name]
        || [lindex [dict get $cells_before $name] 0] ne [[$inst getMaster] getName]} {
        lappend moved $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
if {[catch {check_placement -verbose} message]} {
    stage_fail "placement: $message"
}

# Every net of a new, resized or moved cell loses its wire, and the
# incremental route lays it again.
set cut {}
foreach inst $moved {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set cut [$net getName] $net
        }
    }
}
dict for {name net} $cut {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental -allow_congestion
global_connect

estimate_parasitics -global_routing
set over_after [port_slews $port_limit]
set line [format "after: %d cells new or resized, %d nets routed again; %d partition inputs over %.0f ps on the global route, setup %.1f ps, hold %.1f ps" \
              [llength $moved] [dict size $cut] [llength $over_after] $port_limit [slack_ps max] [slack_ps min]]
puts $line
puts $report $line
foreach entry [lrange $over_after 0 19] {
    puts $report [format "  %-40s %7.1f ps" {*}$entry]
}
flush $report
report_checks -path_delay max -group_path_count 5 -format end -digits 1
report_checks -path_delay min -group_path_count 5 -format end -digits 1

detailed_route -output_drc $build/reports/${step}_drc.rpt -droute_end_iter 10 -verbose 1
set category [$block findMarkerCategory DRC]
set markers [expr {$category eq "NULL" ? 0 : [$category getMarkerCount]}]
set unrouted [unrouted_nets $block]
set line "router markers: $markers; signal nets without wire: $unrouted ($unrouted_before before)"
puts $line
puts $report $line
if {$unrouted > $unrouted_before} {
    stage_fail "[expr {$unrouted - $unrouted_before}] more signal nets without wire"
}
close $report
check_antennas -report_file $build/reports/${step}_antenna.rpt
global_connect
stage_verdict port_slew
write_db $build/$output
