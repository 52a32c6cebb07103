# ----------------------------------------------------------------------------
# flat_timing.tcl  flat timing of fcu_top with its partitions
# ----------------------------------------------------------------------------

# Exit 1 for timing that fails, 2 for a session or report that cannot be made.
proc stop {text} {
    puts "flat_timing: ERROR $text"
    exit 2
}

# filter_names OBJECTS PATTERN: the objects whose full name matches, since
# partition names hold an escaped divider that get_cells patterns miss
proc filter_names {objects pattern} {
    set found {}
    foreach object $objects {
        if {[string match $pattern [get_full_name $object]]} {
            lappend found $object
        }
    }
    return $found
}

proc data_pins {cells} {
    set pins {}
    foreach cell $cells {
        lappend pins {*}[get_pins -of_objects $cell -filter "lib_pin_name == D"]
    }
    return $pins
}

# Next state of a Liberty cell, read from the first of the files that has
# it. The scan flops' check in mode shift evaluates it.
proc liberty_next_state {files master} {
    foreach file $files {
        set stream [open $file rb]
        set text [read $stream]
        close $stream
        if {[string match *.gz $file]} {
            set text [zlib gunzip $text]
        }
        set start [string first "cell ($master)" $text]
        if {$start < 0} {
            continue
        }
        set end [string first "\n  cell (" $text [expr {$start + 1}]]
        set body [string range $text $start [expr {$end < 0 ? "end" : $end}]]
        if {[regexp {next_state\s*:\s*"([^"]+)"} $body -> expression]} {
            return $expression
        }
        stop "no next_state for $master in $file"
    }
    stop "no Liberty cell $master"
}

# Value of a Liberty expression over variables given as a dict of 0 and 1
proc liberty_value {expression values} {
    set tcl [string map {* && + ||} $expression]
    dict for {name value} $values {
        set tcl [regsub -all "\\m$name\\M" $tcl $value]
    }
    if {[regexp {[A-Za-z]} $tcl]} {
        stop "unknown name in next state $expression"
    }
    return [expr $tcl]
}

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    if {$default eq ""} {
        stop "$name is not set"
    }
    return $default
}

set mode   [setting FLAT_MODE func]
set corner [setting FLAT_CORNER slow]
set check  [setting FLAT_CHECK [expr {$corner eq "slow" ? "setup" : "hold"}]]
set clocks [setting FLAT_CLOCKS propagated]
if {$mode ni {func shift} || $corner ni {slow fast} || $check ni {setup hold} || $clocks ni {propagated ideal}} {
    stop "FLAT_MODE func|shift, FLAT_CORNER slow|fast, FLAT_CHECK setup|hold, FLAT_CLOCKS propagated|ideal"
}
set port_netlist [setting FLAT_PORT_NETLIST ""]
set top_netlist  [setting FLAT_TOP_NETLIST ""]
set port_spef    [setting FLAT_PORT_SPEF none]
set top_spef     [setting FLAT_TOP_SPEF none]
set reports      [setting FLAT_REPORTS build/flat/${mode}_${corner}_$check]
set ::env(FLOW_HOME) [setting FLOW_HOME /opt/orfs/flow]
set ::env(FCU_VT)    [setting FCU_VT "LVT RVT SLVT"]

foreach file [list $port_netlist $top_netlist $port_spef $top_spef] {
    if {$file ne "none" && ![file isfile $file]} {
        stop "missing $file"
    }
}
file mkdir $reports

# ============================================================================
# Libraries and netlists
# ============================================================================

source flow/common/kit.tcl

# Timing groups on output pins of the kit's Liberty
suppress_msg 1212

# The partition is read as its netlist, so no fcu_port view is loaded. The
# fakeram views are typical only and serve both corners.
foreach lib [concat [kit_libraries $corner] \
                 $kit_dir/lib/NLDM/fakeram7_256x32.lib $kit_dir/lib/NLDM/fakeram7_128x64.lib] {
    if {![file isfile $lib]} {
        stop "missing $lib"
    }
    read_liberty $lib
}

if {[catch {read_verilog $port_netlist} message] || [catch {read_verilog $top_netlist} message]} {
    stop $message
}
if {![link_design fcu_top]} {
    stop "fcu_top does not link"
}

# Unlinked cells
# OpenSTA links a missing master as a black box with a warning. Only the
# physical cells without a Liberty view may stay that way.
set physical {TAPCELL_* FILLER* DECAP*}
set unlinked {}
foreach cell [get_cells -hierarchical *] {
    if {[get_property $cell is_hierarchical] || [get_property $cell liberty_cell] ne "NULL"} {
        continue
    }
    set master [get_property $cell ref_name]
    set allowed 0
    foreach pattern $physical {
        if {[string match $pattern $master]} {
            set allowed 1
        }
    }
    if {!$allowed} {
        lappend unlinked "[get_full_name $cell] ($master)"
    }
}
if {[llength $unlinked]} {
    puts [join [lrange $unlinked 0 19] "\n"]
    stop "[llength $unlinked] unlinked cells"
}

set partitions {}
foreach cell [get_cells *] {
    if {[get_property $cell ref_name] eq "fcu_port"} {
        lappend partitions [get_full_name $cell]
    }
}
set partitions [lsort -dictionary $partitions]
if {$partitions ne {u_port_0 u_port_1 u_port_2 u_port_3 u_port_4 u_port_5 u_port_6 u_port_7}} {
    stop "partition instances are {$partitions}, not u_port_0 to u_port_7"
}

# ============================================================================
# Parasitics
# ============================================================================

# The SPEFs are read before the constraints, so that the mean clock arrival
# taken in the SDC already sees the wires.
if {$top_spef ne "none"} {
    read_spef $top_spef
}
if {$port_spef ne "none"} {
    foreach partition $partitions {
        read_spef -path $partition $port_spef
    }
}

# Unannotated nets
# Drivers of dangling nets (tree dummy loads, unused outputs) carry no
# parasitics and are left out, and so are the ports. Any other driver
# without them, or one whose name cannot be found again, is a mismatch
# between a netlist and its SPEF. The report prints most leaf names with a
# bare divider, which is escaped again here before the lookup.
proc driver_pin {name} {
    set name [string map {[ \\[ ] \\] \\/ /} $name]
    if {[regexp {^(u_port_\d+)/(.+)/([^/]+)$} $name -> partition instance port]} {
        return [get_pins -quiet "$partition/[string map {/ \\/} $instance]/$port"]
    }
    regexp {^(.+)/([^/]+)$} $name -> instance port
    return [get_pins -quiet "[string map {/ \\/} $instance]/$port"]
}

if {$top_spef ne "none" || $port_spef ne "none"} {
    set annotation $reports/annotation.rpt
    report_parasitic_annotation -report_unannotated > $annotation
    set stream [open $annotation]
    set missing {}
    foreach line [split [read $stream] "\n"] {
        set name [string trim $line]
        if {![string match */* $name]} {
            continue
        }
        set within_top [expr {![string match u_port_* $name]}]
        if {($within_top && $top_spef eq "none") || (!$within_top && $port_spef eq "none")} {
            continue
        }
        set driver [driver_pin $name]
        if {$driver eq ""} {
            lappend missing "$name (not found)"
            continue
        }
        set net [get_nets -quiet -of_objects $driver]
        if {$net ne "" && $net ne "NULL" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
            lappend missing $name
        }
    }
    close $stream
    if {[llength $missing]} {
        puts [join [lrange $missing 0 19] "\n"]
        stop "[llength $missing] loaded drivers without parasitics"
    }
}

# ============================================================================
# Constraints
# ============================================================================

# Lane clocks and core_clk have no common period. Every path between them
# is bounded by set_max_delay below, so the warning for each pair is noise.
suppress_msg 1010

# Hierarchical pins are no endpoints in a flat session. The top's bounds on
# the partitions' reset and scan input pins are therefore dropped here with
# this warning, and restated below together with the partition's own.
suppress_msg 1551

set ::clock_tree_built [expr {$clocks eq "propagated"}]
if {[catch {read_sdc constraints/fcu_top_$mode.sdc} message]} {
    stop $message
}
if {$clocks eq "propagated"} {
    set_propagated_clock [all_clocks]
}

# Partition crossings
# The top's SDC sees the partition through its Liberty view and leaves its
# inner crossings alone. They are restated here from the partition's own
# constraints, with the top's lane numbers.
if {$mode eq "func"} {
    foreach lane_clock [get_clocks rx_lane_clk_*] {
        set_max_delay 600 -ignore_clock_latency -from $lane_clock -to [get_clocks core_clk]
        set_max_delay 600 -ignore_clock_latency -from [get_clocks core_clk] -to $lane_clock
        set_false_path -hold -from $lane_clock -to [get_clocks core_clk]
        set_false_path -hold -from [get_clocks core_clk] -to $lane_clock
    }
    set pointers [get_cells -hierarchical *_gray_q*]
    set captures [get_cells -hierarchical *_gray_sync*meta_q*]
    foreach partition $partitions {
        foreach lane {0 1 2 3} {
            foreach side {wr rd} {
                set prefix "$partition/g_lane\\\[$lane\\\].u_buffer/"
                set from [filter_names $pointers "${prefix}${side}_gray_q*"]
                set to   [data_pins [filter_names $captures "${prefix}g_${side}_gray_sync*"]]
                if {![llength $from] || [llength $from] != [llength $to]} {
                    stop "$partition lane $lane: [llength $from] ${side}_gray_q flops, [llength $to] capture flops"
                }
                set_max_delay 600 -ignore_clock_latency -from $from -to $to
                set_false_path -hold -from $from -to $to
            }
        }
    }
}

# Raw resets and scan inputs into the partitions
# The top bounds these at 600 ps up to the partition pins and the partition
# at 600 ps on from its pins. A hierarchical pin is no endpoint here, so the
# path from the top port is bounded by the sum of the two, 1200 ps. Without
# this, one level's 600 ps would hold the whole path. The partition's shift
# constraints bound no reset pin, so mode shift keeps the figure of mode func.
set reset_pins {}
foreach partition $partitions {
    lappend reset_pins {*}[get_pins "$partition/core_rst_n $partition/rx_lane_rst_n_*"]
}
set_max_delay 1200 -ignore_clock_latency -from [get_ports {core_rst_n rx_lane_rst_n_*}] -through $reset_pins
if {$mode eq "func"} {
    set_max_delay 1200 -ignore_clock_latency -from [get_ports scan_in*] -through [get_pins u_port_*/scan_in*]
}

# Session edits for the bad-input cases under tests/cases
if {[info exists ::env(FLAT_EDIT)]} {
    if {![file isfile $::env(FLAT_EDIT)]} {
        stop "missing $::env(FLAT_EDIT)"
    }
    source $::env(FLAT_EDIT)
}

# ============================================================================
# Scan flops' unused data input in each mode
# ============================================================================

# The kit's scan flop is a multiplexer ahead of its register. Its Liberty
# gives the next state as (!D * !SE) + (!D * !SI) + (SE * !SI), which with
# SE at 1 is !SI alone, and with SE at 0 is !D alone. The SDC of mode
# shift holds scan_en at 1, and that of mode func holds it at 0, but the
# Liberty puts no condition on the setup and hold checks at D and SI, and
# the timer keeps both. In run fcu_clean_signoff every flat hold miss of
# mode shift (-29.3 ps at FF on 183 endpoints) was such a check at D, from
# a lane's read pointer into its synchronizer's first stage, and one of
# the 25 misses of mode func was a check at SI (u_port_5 scan_out[3] into
# g_ingress[11] skid_q[9], -1.2 ps).
#
# Each scan flop whose SE pin the timer's own constant propagation shows at
# the mode's value (1 in shift, 0 in func) loses its check arcs from CLK to
# the input that the value leaves unread (D in shift, SI in func); a scan
# flop whose SE is not at that value keeps them, and so does every other
# register. Each master's next state is read from its Liberty file here and
# evaluated with SE at the mode's value, so that a master whose dropped
# input still counts there stops the session. The check arcs are disabled,
# so that no path exception is added.
set scan_note ""
set held_data {}
if {$mode eq "shift"} {
    lassign {1 D SI} held_value dropped kept
} else {
    lassign {0 SI D} held_value dropped kept
}
set held {}
set free 0
set masters {}
foreach pin [get_pins -quiet -hierarchical */SE] {
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    if {![string match SDFH* $master]} {
        continue
    }
    if {[sta::pin_sim_logic_value $pin] eq $held_value} {
        lappend held $cell
        dict set masters $master 1
    } else {
        incr free
    }
}
if {![llength $held] && !$free} {
    stop "no scan flop found"
}
foreach master [dict keys $masters] {
    set expression [liberty_next_state [kit_libraries $corner] $master]
    foreach other {0 1} {
        set with_0 [liberty_value $expression [dict create $dropped 0 SE $held_value $kept $other]]
        set with_1 [liberty_value $expression [dict create $dropped 1 SE $held_value $kept $other]]
        if {$with_0 != $with_1} {
            stop "$master: $dropped still sets the next state with SE at $held_value ($expression)"
        }
    }
}
if {[llength $held]} {
    set_disable_timing -from CLK -to $dropped $held
}
foreach cell $held {
    foreach pin [get_pins -of_objects $cell -filter "lib_pin_name == $dropped"] {
        dict set held_data [get_full_name $pin] 1
    }
}
set scan_note [format "mode %s: the %s checks of %d scan flops with SE at %s are left out; %d scan flops keep theirs" \
                   $mode $dropped [llength $held] $held_value $free]
puts "flat_timing: $scan_note"

if {[info exists ::flat_session_only]} {
    return
}

# ============================================================================
# Slack by capture clock
# ============================================================================

# One search over all path groups, sorted by the capture clock. Paths under
# set_max_delay count with the clock of their endpoint. A search per group
# would repeat the walk over every endpoint for each clock.
set delay [expr {$check eq "setup" ? "max" : "min"}]
set failures 0

proc capture_clock {path} {
    set clock [get_property $path endpoint_clock]
    return [expr {$clock eq "" || $clock eq "NULL" ? "unclocked" : [get_name $clock]}]
}

set worst {}
foreach path [find_timing_paths -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
    set clock [capture_clock $path]
    set slack [get_property $path slack]
    if {![dict exists $worst $clock] || $slack < [dict get $worst $clock]} {
        dict set worst $clock $slack
    }
}
if {![dict size $worst]} {
    stop "no timed path"
}
set total {}
set failing {}
dict for {clock slack} $worst {
    dict set total $clock 0.0
    dict set failing $clock 0
}
foreach path [find_timing_paths -path_delay $delay -slack_max 0 -group_path_count 1000000 -endpoint_path_count 1] {
    set clock [capture_clock $path]
    set slack [get_property $path slack]
    if {![dict exists $total $clock]} {
        dict set total $clock 0.0
    }
    if {![dict exists $worst $clock] || $slack < [dict get $worst $clock]} {
        dict set worst $clock $slack
    }
    dict set total $clock [expr {[dict get $total $clock] + $slack}]
    dict incr failing $clock
}

set summary [open $reports/summary.rpt w]
puts $summary "flat $mode $corner $check, clocks $clocks"
if {$scan_note ne ""} {
    puts $summary $scan_note
}
puts $summary "port netlist $port_netlist, SPEF $port_spef"
puts $summary "top netlist  $top_netlist, SPEF $top_spef"
puts $summary ""
puts $summary [format "%-20s %10s %12s %9s" capture_clock wns_ps tns_ps failing]
foreach clock [lsort -dictionary [dict keys $worst]] {
    set worst_slack [dict get $worst $clock]
    if {$worst_slack < 0} {
        incr failures
    }
    puts $summary [format "%-20s %10.1f %12.1f %9d" $clock $worst_slack \
                       [dict get $total $clock] [dict get $failing $clock]]
}
puts $summary ""

# ============================================================================
# Partition boundaries
# ============================================================================

# Each row is the worst path through one boundary: the cell bus from the
# input ports, out of every partition and on to the output ports, and the
# spine pins of every partition in both directions. A cell bus hop is named
# by its driving side alone, because two -through lists on the hierarchical
# pins of one net never match.
set crossings {}
lappend crossings [list "cell bus in -> u_port_0" [list -through [get_pins u_port_0/cell_in*]]]
for {set index 0} {$index < 8} {incr index} {
    set next [expr {$index < 7 ? "u_port_[expr {$index + 1}]" : "out"}]
    lappend crossings [list "cell bus u_port_$index -> $next" [list -through [get_pins u_port_$index/cell_out*]]]
}

set spine_outputs {upd_valid_* upd_data_* hpq_valid_* hpq_data_* bc_ready_* sts_*}
set spine_inputs  {upd_ready_* hpq_ready_* bc_valid_* bc_data* cfg_*}
foreach partition $partitions {
    set outputs {}
    set inputs {}
    foreach pattern $spine_outputs {
        lappend outputs {*}[get_pins $partition/$pattern]
    }
    foreach pattern $spine_inputs {
        lappend inputs {*}[get_pins $partition/$pattern]
    }
    lappend crossings [list "spine out of $partition" [list -through $outputs]]
    lappend crossings [list "spine into $partition" [list -through $inputs]]
}

set paths_file $reports/crossings.rpt
file delete $paths_file
puts $summary [format "%-32s %10s  %s" crossing slack_ps "startpoint -> endpoint"]
foreach crossing $crossings {
    lassign $crossing title options
    set worst [find_timing_paths {*}$options -path_delay $delay -group_path_count 1]
    if {![llength $worst] && [dict size $held_data]} {
        # A boundary whose every endpoint is a scan flop's input left out
        # above has nothing to time in this mode. Any other endpoint fails.
        set endpoints [get_fanout -from [lindex $options 1] -endpoints_only -flat]
        set others {}
        foreach endpoint $endpoints {
            if {![dict exists $held_data [get_full_name $endpoint]]} {
                lappend others [get_full_name $endpoint]
            }
        }
        if {[llength $endpoints] && ![llength $others]} {
            puts $summary [format "%-32s %10s  %s" $title none "every endpoint is a scan flop's $dropped pin"]
            continue
        }
        stop "no timed path for $title, with [llength $endpoints] endpoints, [llength $others] of them no scan flop's $dropped pin"
    }
    if {![llength $worst]} {
        stop "no timed path for $title"
    }
    set path [lindex $worst 0]
    set slack [get_property $path slack]
    if {$slack < 0} {
        incr failures
    }
    puts $summary [format "%-32s %10.1f  %s -> %s" $title $slack \
                       [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    set stream [open $paths_file a]
    puts $stream "# $title\n"
    close $stream
    report_checks {*}$options -path_delay $delay -format full_clock_expanded -fields {slew cap fanout} \
        -digits 1 >> $paths_file
}

# ============================================================================
# Slew limits
# ============================================================================

# The partition's views give its input pins no slew limit, so neither
# level's sign-off sees the edge that the top's wires deliver to the
# partition's first cells. Here those cells carry their own Liberty limits,
# and every pin over its limit counts, at SS.
if {$corner eq "slow" && $check eq "setup"} {
    set slew_count [sta::max_slew_violation_count]
    puts $summary ""
    puts $summary [format "%-32s %10d" "pins over their slew limit" $slew_count]
    if {$slew_count} {
        incr failures
        report_check_types -max_slew -violators -digits 1 > $reports/slew.rpt
    }
}
close $summary

# ============================================================================
# Worst paths
# ============================================================================

report_checks -path_delay $delay -group_path_count 3 -endpoint_path_count 1 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $reports/paths.rpt

puts [read [open $reports/summary.rpt]]
if {$failures} {
    puts "flat_timing: FAIL $failures groups, crossings or slew counts that miss"
    exit 1
}
puts "flat_timing: PASS"
exit 0
