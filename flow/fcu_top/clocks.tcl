# ----------------------------------------------------------------------------
# clocks.tcl  fcu_top clock sinks, latencies and taps
# ----------------------------------------------------------------------------

# Own tree latency of the partition from its clock pins at the slow corner,
# in ps (pin pattern, least, most), as its view's clock-tree arcs give it
# for a rising edge. A fixed figure from the partition's tree stage (200 to
# 250 ps at core_clk, on placement estimates) stood 90 ps above its routed
# view (121 to 149 ps), and the top's registers were balanced that much
# late against the partitions that the top's timing sees.
proc view_tree_latency {library pin_name} {
    set file [open $library]
    set text [read $file]
    close $file
    set start [string first "pin(\"$pin_name\")" $text]
    if {$start < 0} {
        error "no pin $pin_name in $library"
    }
    set end [string first "pin(" $text [expr {$start + 4}]]
    set group [string range $text $start [expr {$end < 0 ? "end" : $end - 1}]]
    set latency {}
    foreach arc {min_clock_tree_path max_clock_tree_path} {
        if {![regexp "timing_type : ${arc};\[^\"\]*\"(\[-0-9.\]+)\"" $group -> value]} {
            error "no $arc rise arc at $pin_name in $library"
        }
        lappend latency $value
    }
    return $latency
}

set port_library $::env(PORT_VIEWS)/fcu_port_slow.lib
set port_tree [list [list core_clk {*}[view_tree_latency $port_library core_clk]] \
                    [list rx_lane_clk_* {*}[view_tree_latency $port_library rx_lane_clk_0]]]
puts "partition tree latency at SS from its view: $port_tree"

# The middle of the view's arcs is neither the mean of the partition's
# registers nor derated, while flat timing and the command's port budgets
# count from the mean of every register, derated. On run fcu_derated_views
# the top's registers, balanced to that middle, stood 57 ps before the
# hierarchy's mean in flat timing. The top therefore balances to the mean
# arrival of the partition's registers from each clock pin, at SS with the
# derates, on the extraction of its slow view (flow/fcu_port/tree_mean.tcl).
source flow/fcu_top/tree_means.tcl
set port_tree_means [read_port_tree_means $::env(PORT_TREE_FILE)]
puts "partition registers' mean arrival from the pin at SS, derated: $port_tree_means"

proc port_tree_mean {pin_name} {
    global port_tree_means
    dict for {pattern mean} $port_tree_means {
        if {[string match $pattern $pin_name]} {
            return $mean
        }
    }
    error "no partition tree mean for pin $pin_name"
}

# The platform estimates clock wires at 51 ohm/um. The tree runs on M4 to
# M7, so it is estimated as M5 (19 ohm/um).
proc tree_parasitics {} {
    kit_parasitics
    set_wire_rc -clock -layer M5
}

# Clock pins of the top's own registers on one clock
proc register_clock_pins {clock} {
    set pins {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        set master [[[sta::sta_to_db_pin $pin] getInst] getMaster]
        if {![$master isBlock]} {
            lappend pins $pin
        }
    }
    return $pins
}

proc arrival {pin {check max}} {
    return [get_property $pin arrival_${check}_rise]
}

# The register clock pin nearest to an SRAM pin gives the leaf net that the
# SRAM joins.
proc nearest_leaf_net {iterm clock} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        set box [[$iterm getInst] getBBox]
        set x [$box xMin]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set best {}
    set best_distance inf
    foreach pin [register_clock_pins $clock] {
        set leaf [sta::sta_to_db_pin $pin]
        lassign [[$leaf getInst] getLocation] leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$distance < $best_distance} {
            set best_distance $distance
            set best $leaf
        }
    }
    return [$best getNet]
}

# Partition clock pins behind a clock port, through the tree's buffers and
# the clock multiplexers
proc partition_clock_pins {port_name} {
    set block [ord::get_db_block]
    set nets [list [[$block findBTerm $port_name] getNet]]
    set pins {}
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            # A multiplexer's test input carries a clock in mode shift alone
            if {$port_name ne "test_clk" && [$master getName] ne "fcu_port"
                && [string match AO22* [$master getName]] && [[$iterm getMTerm] getName] eq "B1"} {
                continue
            }
            if {[$master isBlock]} {
                if {[$master getName] eq "fcu_port"} {
                    lappend pins [sta_pin $iterm]
                }
            } elseif {[$inst findITerm CLK] eq "NULL"} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend nets [$output getNet]
                    }
                }
            }
        }
    }
    return $pins
}

proc sta_pin {iterm} {
    return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc mean_arrival {pins {shift 0.0}} {
    lassign [spread [lmap pin $pins {arrival $pin}]] count low high mean
    return [expr {$mean + $shift}]
}

# ============================================================================
# Latency table
# ============================================================================

proc spread {values} {
    set low  [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
    return [list [llength $values] $low $high $mean]
}

# Latency at the slow corner: the top's own registers, the partition pins
# and the partitions' registers (pin plus their own tree). Every figure
# counts from the clock's source port, so cfg_clk includes its divider.
proc report_tree_latencies {file} {
    set report [open $file w]
    set line "%-20s %-26s %6s %8s %8s %8s %8s"
    puts $report [format $line clock sinks count min_ps max_ps mean_ps skew_ps]
    foreach clock [all_clocks] {
        set name [get_name $clock]
        set rows {}
        set pins [register_clock_pins $clock]
        if {[llength $pins]} {
            lappend rows [list "top registers" [lmap pin $pins {arrival $pin}]]
        }
        set port_pins {}
        foreach source [get_property $clock sources] {
            if {[llength [get_ports -quiet [get_name $source]]]} {
                lappend port_pins {*}[partition_clock_pins [get_name $source]]
            }
        }
        if {[llength $port_pins]} {
            set pin_arrivals [lmap pin $port_pins {arrival $pin}]
            set own [port_tree_mean [get_property [lindex $port_pins 0] lib_pin_name]]
            lappend rows [list "partition pins" $pin_arrivals]
            lappend rows [list "partition registers" [lmap value $pin_arrivals {expr {$value + $own}}]]
        }
        if {$name eq "cfg_clk_out"} {
            set port_net [[[ord::get_db_block] findBTerm cfg_clk_out] getNet]
            set driver [get_pins -of_objects [get_nets [$port_net getName]] -filter "direction == output"]
            lappend rows [list "port cfg_clk_out" [list [arrival $driver]]]
        }
        foreach row $rows {
            lassign $row sinks values
            lassign [spread $values] count low high mean
            puts $report [format "%-20s %-26s %6d %8.1f %8.1f %8.1f %8.1f" $name $sinks $count $low $high $mean [expr {$high - $low}]]
        }
    }
    close $report
    puts [exec cat $file]
}
