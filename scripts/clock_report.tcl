# ----------------------------------------------------------------------------
# clock_report.tcl  flat clock insertion and skew per clock
# ----------------------------------------------------------------------------

set ::flat_session_only 1
source [file join [file dirname [info script]] flat_timing.tcl]

if {$mode ne "func"} {
    stop "the clock targets are for mode func"
}
if {$clocks ne "propagated"} {
    stop "the clock report needs propagated clocks"
}

# Targets in ps: insertion, skew (- for none)
set targets {
    core_clk        {600 100}
    cfg_clk         {420 -}
    rx_lane_clk_*   {350 80}
}

# rising_arrivals PIN: for each clock whose rising edge reaches PIN, its
# latest arrival in ps from that edge at the source. The pin properties
# arrival_max_* crash OpenSTA 3.1 in a hierarchical session, so the vertex's
# paths are read.
proc rising_arrivals {pin} {
    set latest {}
    set paths [[lindex [$pin vertices] 0] path_iterator rise max]
    while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ \S+ \S+ (\S+) \^ \(clock (?:prop|ideal)\)} [$path tag] -> name]} {
            continue
        }
        set arrival [$path arrival]
        if {![dict exists $latest $name] || $arrival > [dict get $latest $name]} {
            dict set latest $name $arrival
        }
    }
    $paths finish
    set found {}
    dict for {name arrival} $latest {
        dict set found $name [sta::time_sta_ui [expr {$arrival - [[sta::find_clock $name] time rise]}]]
    }
    return $found
}

proc rise_arrival {pin clock} {
    set arrivals [rising_arrivals $pin]
    if {![dict exists $arrivals $clock]} {
        stop "no rising edge of $clock at [get_full_name $pin]"
    }
    return [dict get $arrivals $clock]
}

# ============================================================================
# Partition entry
# ============================================================================

# The partition's own part of a tree is measured from the first cells on the
# clock pin's net inside the partition, because a hierarchical pin has no
# arrival of its own.
proc entry_arrival {pin_name clock} {
    set arrivals {}
    foreach pin [get_pins -quiet -of_objects [get_nets -quiet $pin_name] -filter "direction == input"] {
        if {[get_property $pin is_hierarchical]} {
            continue
        }
        lappend arrivals [rise_arrival $pin $clock]
    }
    if {![llength $arrivals]} {
        stop "no cell on $pin_name"
    }
    return [tcl::mathfunc::min {*}$arrivals]
}

# The vertex paths are read only after a timing update
find_timing_paths -path_delay max -group_path_count 1

set entries {}
foreach partition $partitions {
    regexp {(\d+)$} $partition -> index
    dict set entries core_clk $partition [entry_arrival $partition/core_clk core_clk]
    foreach lane {0 1 2 3} {
        set lane_clock rx_lane_clk_[expr {4 * $index + $lane}]
        dict set entries $lane_clock $partition [entry_arrival $partition/rx_lane_clk_$lane $lane_clock]
    }
}

# ============================================================================
# Insertion and skew
# ============================================================================

# Registers that generate a clock (the cfg_clk divider) are found back from
# each generated clock's source through single-input cells.
proc generator_clock_pins {} {
    set register_pins [all_registers -edge_triggered -clock_pins]
    set found {}
    foreach clock [all_clocks] {
        if {![get_property $clock is_generated]} continue
        foreach source [get_property $clock sources] {
            set pin $source
            for {set depth 0} {$depth < 8} {incr depth} {
                if {[catch {get_cells -of_objects $pin} cell] || ![llength $cell]} break
                set clock_pin {}
                foreach cell_pin [get_pins -of_objects $cell] {
                    if {[lsearch -exact $register_pins $cell_pin] >= 0} {
                        set clock_pin $cell_pin
                    }
                }
                if {[llength $clock_pin]} {
                    lappend found [get_full_name $clock_pin]
                    break
                }
                set inputs [get_pins -of_objects $cell -filter "direction == input"]
                if {[llength $inputs] != 1} break
                set driver [get_pins -quiet -of_objects [get_nets -of_objects $inputs] -filter "direction == output"]
                if {[llength $driver] != 1} break
                set pin $driver
            }
        }
    }
    return $found
}
set generator_pins [generator_clock_pins]
if {![llength $generator_pins]} {
    stop "no register found behind the generated clocks"
}

# Sinks by clock
# all_registers -clock follows the clock network through arcs that case
# analysis disables, so in mode func it also gives core_clk every lane
# register, through the test input of the lane clock multiplexers. Each
# register is therefore judged under the clocks whose rising edge reaches its
# clock pin, and one that no clock reaches fails the report.
set sinks {}
set unclocked {}
set register_pins [all_registers -edge_triggered -clock_pins]
foreach pin $register_pins {
    set arrivals [rising_arrivals $pin]
    if {![dict size $arrivals]} {
        lappend unclocked [get_full_name $pin]
        continue
    }
    dict for {clock latency} $arrivals {
        dict lappend sinks $clock [list $pin $latency]
    }
}

# Insertion is the late arrival of the rising edge at each edge-triggered
# register's clock pin, from the clock's port, derate included. Skew is the
# spread of that figure over all of the clock's registers at both levels,
# except a clock generator's register: it launches only the divided clock,
# whose own insertion counts it, and it exchanges no data with the other
# registers. It sits at the root to keep cfg_clk within 420 ps.
set rows {}
set generator_rows {}
set failed 0
set checked 0
set names {}
foreach clock [all_clocks] {
    lappend names [get_name $clock]
}
foreach clock [lsort -dictionary $names] {
    set target {}
    dict for {pattern values} $targets {
        if {[string match $pattern $clock]} {
            set target $values
        }
    }
    if {![dict exists $sinks $clock]} {
        if {[llength $target]} {
            stop "$clock reaches no register"
        }
        continue
    }

    set latencies {}
    set inner {}
    foreach sink [dict get $sinks $clock] {
        lassign $sink pin latency
        if {[lsearch -exact $generator_pins [get_full_name $pin]] >= 0} {
            lappend generator_rows [format "%-16s %s %.1f ps (clock generator, not in skew)" \
                                        $clock [get_full_name $pin] $latency]
            continue
        }
        lappend latencies $latency
        set partition [lindex [split [get_full_name $pin] /] 0]
        if {[dict exists $entries $clock $partition]} {
            lappend inner [expr {$latency - [dict get $entries $clock $partition]}]
        }
    }
    set least [tcl::mathfunc::min {*}$latencies]
    set most  [tcl::mathfunc::max {*}$latencies]
    set mean  [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
    set skew  [expr {$most - $least}]
    set inner_most [expr {[llength $inner] ? [format %.1f [tcl::mathfunc::max {*}$inner]] : "-"}]

    set verdict -
    lassign [concat $target - -] insertion_limit skew_limit
    if {[llength $target]} {
        incr checked
        set verdict PASS
        if {$most > $insertion_limit || ($skew_limit ne "-" && $skew > $skew_limit)} {
            set verdict FAIL
            incr failed
        }
    }
    lappend rows [format "%-16s %6d %8.1f %8.1f %8.1f %8.1f %10s %6s %6s  %s" \
                      $clock [llength $latencies] $least $mean $most $skew $inner_most \
                      $insertion_limit $skew_limit $verdict]
}

# ============================================================================
# Report
# ============================================================================

set report [open $reports/clocks.rpt w]
puts $report "clock insertion and skew, flat $mode $corner"
puts $report "port netlist $port_netlist, SPEF $port_spef"
puts $report "top netlist  $top_netlist, SPEF $top_spef"
puts $report ""
puts $report [format "%-16s %6s %8s %8s %8s %8s %10s %6s %6s  %s" \
                  clock sinks min_ps mean_ps max_ps skew_ps port_max_ps limit skew verdict]
puts $report [join $rows "\n"]
puts $report ""
puts $report "port_max_ps is the largest part of a latency inside a partition, from its clock pin."
puts $report ""
puts $report [join $generator_rows "\n"]
puts $report ""
puts $report "[llength $register_pins] register clock pins, [llength $unclocked] reached by no clock"
if {[llength $unclocked]} {
    puts $report [join [lrange [lsort -dictionary $unclocked] 0 19] "\n"]
}
close $report
puts [read [open $reports/clocks.rpt]]

if {[llength $unclocked]} {
    puts "clock_report: FAIL [llength $unclocked] register clock pins reached by no clock"
    exit 1
}

if {$checked < 34} {
    puts "clock_report: FAIL $checked clocks with targets found, 34 expected"
    exit 1
}
if {$failed} {
    puts "clock_report: FAIL $failed clocks over their targets"
    exit 1
}
puts "clock_report: PASS"
exit 0
