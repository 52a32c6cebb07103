# ----------------------------------------------------------------------------
# derated_checks.tcl  a timing model's input checks with the session's derates
# ----------------------------------------------------------------------------

# write_timing_model writes each input's setup and hold arc from delays
# without derate, and a level that reads the model derates no check arc,
# where flat timing derates the path inside: late data and early capture
# clock for setup, the reverse for hold. derated_input_checks measures each
# check table twice, with the session's derates and without, and moves the
# table by the difference. The measurement without derate must give the
# table's own value, so that the move is known to be taken on the model's
# own path. The session's derates are unset afterwards. The file is kept
# out of flow/common, whose files every stage of both levels depends on.

# The input check tables of a Liberty file, in order: pin, clock, check,
# data edge
proc input_check_tables {lines} {
    set pin ""
    set related ""
    set type ""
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
        } elseif {[regexp {^\s*(rise|fall)_constraint\(} $line -> edge]} {
            if {![regexp {^(setup|hold)_rising$} $type -> check]} {
                error "$pin: a constraint table under timing type '$type'"
            }
            lappend tables [list $pin $related $check $edge]
        }
    }
    return $tables
}

# A table's arc measured on the paths from the input to the registers of
# the clock, in ps: data path plus library check less capture clock
# (setup), or capture clock plus library check less data path (hold), the
# largest over the endpoints, as write_timing_model takes it. The data path
# starts at the port's own arrival, which leaves out the latency of the
# register that the port delays take as reference. The endpoint with the
# least slack is not always the one with the largest arc, since the port
# delays' reference register shares part of each capture clock's path and
# the slack gets that common part back: on the partition of run
# fcu_tree_mean the fast view's core_rst_n setup table held -34.14 ps, the
# arc to g_lane[0].u_read_reset_sync, while the path with the least slack,
# into g_lane[1]'s, gave -35.84 ps.
proc input_check_arc {pin clock check edge} {
    global check_path_limit
    set delay [expr {$check eq "setup" ? "max" : "min"}]
    set ends [find_timing_paths -${edge}_from [get_ports $pin] -to [get_clocks $clock] \
                  -path_delay $delay -group_path_count $check_path_limit -endpoint_path_count 1]
    if {![llength $ends]} {
        error "no $check path from a $edge edge at $pin to $clock"
    }
    if {[llength $ends] >= $check_path_limit} {
        error "$pin $clock $check $edge: $check_path_limit endpoints or more, some not searched"
    }
    set largest -1e30
    foreach end $ends {
        set data    [expr {([$end data_arrival_time] - [[[$end path] start_path] arrival]) * 1e12}]
        set margin  [expr {[$end margin] * 1e12}]
        set capture [expr {[$end target_clk_delay] * 1e12}]
        set arc [expr {$check eq "setup" ? $data + $margin - $capture : $capture + $margin - $data}]
        set largest [expr {max($largest, $arc)}]
    }
    return $largest
}
set check_path_limit 5000

proc derated_input_checks {library} {
    set file [open $library]
    set lines [split [read $file] "\n"]
    close $file

    set tables [input_check_tables $lines]
    if {![llength $tables]} {
        error "$library holds no input check table"
    }
    set derated {}
    foreach table $tables {
        dict set derated $table [input_check_arc {*}$table]
    }
    unset_timing_derate
    set moves {}
    foreach table $tables {
        dict set moves $table [expr {[dict get $derated $table] - [input_check_arc {*}$table]}]
    }

    set pin ""
    set related ""
    set type ""
    set edge ""
    set out {}
    set worst 0.0
    foreach line $lines {
        if {[regexp {^\s*pin\("([^"]+)"\)} $line -> name]} {
            set pin $name
            set related ""
            set type ""
        } elseif {[regexp {^\s*related_pin : "([^"]+)";} $line -> name]} {
            set related $name
        } elseif {[regexp {^\s*timing_type : ([a-z_]+);} $line -> name]} {
            set type $name
        } elseif {[regexp {^\s*(rise|fall)_constraint\(} $line -> name]} {
            set edge $name
        } elseif {$edge ne "" && [regexp {^(\s*values\(")([^"]+)("\);.*)$} $line -> head values tail]} {
            set check [lindex [split $type _] 0]
            set table [list $pin $related $check $edge]
            set move [dict get $moves $table]
            set plain [expr {[dict get $derated $table] - $move}]
            set value [string trim [lindex [split $values ,] 0]]
            set off [expr {abs($plain - $value)}]
            if {[llength [split $values ,]] != 1 || $off > 0.1} {
                error "$table: the arc measured without derate is [format %.2f $plain] ps, the table holds $values"
            }
            set worst [expr {max($worst, $off)}]
            set line "$head[format %.5f [expr {$value + $move}]]$tail"
            set edge ""
        }
        lappend out $line
    }
    set file [open $library w]
    puts -nonewline $file [join $out "\n"]
    close $file

    foreach check {setup hold} {
        set values {}
        dict for {table move} $moves {
            if {[lindex $table 2] eq $check} {
                lappend values $move
            }
        }
        puts [format "derated input checks: %d %s tables moved up by %.1f to %.1f ps, mean %.1f ps" \
                  [llength $values] $check [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] \
                  [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]]
    }
    puts [format "derated input checks: the tables and the measurement without derate agree within %.3f ps" $worst]
}
