# ----------------------------------------------------------------------------
# views.tcl  fcu_port abstract LEF and Liberty for one corner
# ----------------------------------------------------------------------------

source flow/common/kit.tcl
source flow/fcu_port/settings.tcl
source flow/fcu_port/backend.tcl
source flow/fcu_port/derated_checks.tcl

# One corner a session, because with several loaded every view gets the
# slow corner's clock-to-output. The SDC leaves out its driving cells here,
# since write_timing_model would count them into every arc.
set corner $::env(VIEW_CORNER)
set stage  [file rootname $::env(VIEW_DB)]
set ::env(FCU_VIEWS) 1

# The views go to build/fcu_port/views, or to VIEW_DIR for the bad case,
# whose VIEW_EDIT script alters the model before its checks are moved.
set views [expr {[info exists ::env(VIEW_DIR)] ? $::env(VIEW_DIR) : "$build/views"}]

read_kit $corner
read_db $build/$::env(VIEW_DB)

# From a routed database the views carry the trees' real latency and the
# extracted wires. The extraction is written out and read back, since the
# timer does not see it otherwise: views written straight after
# extract_parasitics had no wire at all (0.52 fF on tx_ready_1, the buffer
# pin alone), and their arcs were up to 52 ps short of the same netlist
# timed on the command's extraction. The SPEF is read ahead of the SDC,
# whose port delays take their reference from the clock arrivals.
set routed [expr {[string index $stage 0] >= 5 && $stage ne "5_1_grt"}]
set ::clock_tree_built [expr {[string index $stage 0] >= 4}]
kit_parasitics
set_routing_layers -signal $signal_layers -clock $clock_layers
file mkdir $views
if {$routed} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
    write_spef $views/${design}_$corner.spef
    read_spef $views/${design}_$corner.spef
    read_sdc $func_sdc
} else {
    read_sdc $func_sdc
    estimate_parasitics -placement
}

# The top's tree reaches the clock pins with 29 to 45 ps of slew at SS and
# 24 to 39 ps at FF (command's extraction, run fcu_top_turn_hold), where
# the views had assumed an ideal edge. The partition's own tree was then
# about 19 ps later at FF in flat timing than in its view.
set_input_transition 40 [get_ports {core_clk rx_lane_clk_*}]
write_timing_model -library_name ${design}_$corner -cell_name $design $views/${design}_$corner.lib

# ============================================================================
# Derated input checks in every view
# ============================================================================

# On run fcu_spread_signoff the slow view's setup arc at tx_ready_0 read
# 105.2 ps, and flat timing the same path 127.1 ps (data 270.0 ps at 1.05,
# library setup 18.5 ps, capture clock 161.4 ps at 0.95): write_timing_model
# leaves the derates out of every check arc, and the 21.9 ps that the top's
# sign-off did not see were the flat miss at the tx_ready inputs. The
# checks are moved by flow/fcu_port/derated_checks.tcl.

if {[info exists ::env(VIEW_EDIT)]} {
    source $::env(VIEW_EDIT)
}
derated_input_checks $views/${design}_$corner.lib

# ============================================================================
# Early clock-to-output arcs in the fast view
# ============================================================================

# A Liberty arc holds one delay, and write_timing_model gives every
# clock-to-output arc the late arrival. The same path's early arrival is
# shorter, because the kit's pins have a smaller early capacitance all
# along the clock tree and the data path: at FF, upd_data_1[21] is reached
# 166.8 ps after the clock pin early and 173.4 ps late, both without
# derate. The top derates the arc early for hold, where flat timing derates
# the early path, so the fast view read hold 10 to 17 ps better than flat
# timing (run record fcu_top_views_probe). The fast view serves the top's
# hold checks, so each of its clock-to-output arcs is moved down by that
# output's late minus early arrival, edge by edge, measured here without
# derate as write_timing_model writes them. The slow view keeps the late
# arcs for setup.
# Late or early arrival at an output from a clock, or "" where the path has
# no such check: a scan output has no hold check in mode func, and its
# early arrival is then not searched at all.
proc output_arrival {clock port edge check} {
    set ends [find_timing_paths -from [get_clocks $clock] -${edge}_to $port -path_delay $check -group_path_count 1]
    if {![llength $ends]} {
        return ""
    }
    set end [lindex $ends 0]
    set start [get_property $end startpoint]
    if {[llength [get_ports -quiet [get_full_name $start]]]} {
        error "[get_full_name $port] is reached from input [get_full_name $start]"
    }
    return [expr {[[$end path] arrival] * 1e12}]
}

# The clock-to-output tables of a Liberty file, in order: pin, clock, edge
proc clock_output_tables {lines} {
    set pin ""
    set related ""
    set type ""
    set table ""
    set tables {}
    foreach line $lines {
        if {[regexp {^\s*pin\("([^"]+)"\)} $line -> name]} {
            set pin $name
            set related ""
            set type ""
        } elseif {[regexp {^\s*related_pin : "([^"]+)";} $line -> name]} {
            set related $name
        } elseif {[regexp {^\s*timing_type : ([a-z_]+);} $line -> name]} {
            set type $name
        } elseif {[regexp {^\s*([a-z_]+)\(template_\d+\)} $line -> name]} {
            set table $name
        } elseif {$type eq "rising_edge" && $table in {cell_rise cell_fall} && [regexp {^\s*values\(} $line]} {
            lappend tables [list $pin $related [expr {$table eq "cell_rise" ? "rise" : "fall"}]]
            set table ""
        }
    }
    return $tables
}

proc early_clock_arcs {library} {
    unset_timing_derate
    set file [open $library]
    set lines [split [read $file] "\n"]
    close $file

    # Late minus early arrival of each table's output and edge. An output
    # with no early path takes the largest of its clock and edge, which
    # moves its arc furthest toward a hold miss at the top.
    set deltas {}
    set largest {}
    set unmeasured {}
    foreach table [clock_output_tables $lines] {
        lassign $table pin clock edge
        set port  [get_ports $pin]
        set late  [output_arrival $clock $port $edge max]
        set early [output_arrival $clock $port $edge min]
        if {$late eq ""} {
            error "no late path from $clock to a $edge edge at $pin"
        }
        if {$early eq ""} {
            lappend unmeasured $table
            continue
        }
        set delta [expr {$late - $early}]
        if {$delta < 0.0} {
            error "$pin $edge: early arrival exceeds late by [format %.1f [expr {-$delta}]] ps"
        }
        dict set deltas $table $delta
        if {![dict exists $largest $clock $edge] || $delta > [dict get $largest $clock $edge]} {
            dict set largest $clock $edge $delta
        }
    }
    foreach table $unmeasured {
        lassign $table pin clock edge
        if {![dict exists $largest $clock $edge]} {
            error "no output of $clock has an early $edge path to stand for $pin"
        }
        dict set deltas $table [dict get $largest $clock $edge]
    }

    set pin ""
    set related ""
    set type ""
    set table ""
    set out {}
    foreach line $lines {
        if {[regexp {^\s*pin\("([^"]+)"\)} $line -> name]} {
            set pin $name
            set related ""
            set type ""
        } elseif {[regexp {^\s*related_pin : "([^"]+)";} $line -> name]} {
            set related $name
        } elseif {[regexp {^\s*timing_type : ([a-z_]+);} $line -> name]} {
            set type $name
        } elseif {[regexp {^\s*([a-z_]+)\(template_\d+\)} $line -> name]} {
            set table $name
        } elseif {$type eq "rising_edge" && $table in {cell_rise cell_fall}
                  && [regexp {^(\s*values\(")([^"]+)("\);.*)$} $line -> head values tail]} {
            set delta [dict get $deltas [list $pin $related [expr {$table eq "cell_rise" ? "rise" : "fall"}]]]
            set moved [lmap value [split $values ,] {format %.5f [expr {[string trim $value] - $delta}]}]
            set line "$head[join $moved ,]$tail"
            set table ""
        }
        lappend out $line
    }
    set file [open $library w]
    puts -nonewline $file [join $out "\n"]
    close $file

    set values [dict values $deltas]
    puts [format "fast view: %d clock-to-output tables moved down by %.1f to %.1f ps, mean %.1f ps" \
              [llength $values] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] \
              [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]]
    puts "fast view: [llength $unmeasured] tables with no early path took their clock's largest move:"
    foreach table $unmeasured {
        puts "  $table [format %.1f [dict get $deltas $table]] ps"
    }
}

if {$corner eq "fast"} {
    early_clock_arcs $views/${design}_$corner.lib
}
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/$design.lef
}
