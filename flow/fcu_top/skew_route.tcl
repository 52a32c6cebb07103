# ----------------------------------------------------------------------------
# skew_route.tcl  fcu_top clock tree edits of skew.tcl on a routed database
# ----------------------------------------------------------------------------

# Applies the edits that skew.tcl listed to the routed database: pin
# moves within the clock tree ("move" instance, pin, old net, new net) and
# threshold voltage swaps ("hold" for one that serves a move, "swap" for
# one that stands alone; instance, old master, new master), one Tcl list a
# line. It routes the changed clock nets alone. An unparsed line, an
# unknown net, instance or master, a pin that is not on the listed old
# net, or a swap that changes a cell's layout fails the stage. A route
# that adds router markers, or loses a wire, drops the moves and the swaps
# that served them (below).

source flow/fcu_top/views.tcl

read_db $::env(MOVE_INPUT)
set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $clock_layers

proc wire_signature {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return {0 {}}
    }
    set data {}
    for {set index 0} {$index < [$wire count]} {incr index} {
        lappend data [$wire getOpcode $index] [$wire getData $index]
    }
    return [list [$wire getLength] $data]
}

proc marker_count {block} {
    set category [$block findMarkerCategory DRC]
    return [expr {$category eq "NULL" ? 0 : [$category getMarkerCount]}]
}

set before_wires {}
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        dict set before_wires [$net getName] [wire_signature $net]
    }
}
set markers_before [marker_count $block]

set moves {}
set swaps {}
set lines {}
set file [open $::env(MOVE_LIST)]
foreach line [split [read $file] "\n"] {
    if {[string trim $line] eq ""} continue
    if {[catch {llength $line} count] || [lindex $line 0] ni {move hold swap}
        || $count != ([lindex $line 0] eq "move" ? 5 : 4)} {
        stage_fail "edit list: unparsed line '$line'"
        continue
    }
    lappend lines $line
    if {[lindex $line 0] eq "move"} {
        lappend moves [lrange $line 1 end]
    } else {
        lappend swaps [lrange $line 1 end]
    }
}
close $file
if {[llength $stage_failures]} {
    stage_verdict $::env(MOVE_STAGE)_route
}

# With no edit the database passes on unchanged.
if {![llength $moves] && ![llength $swaps]} {
    puts "no clock pin moves: no edit"
    stage_verdict $::env(MOVE_STAGE)_route
    # The input is copied as a file, even where it is a link.
    exec cp --dereference $::env(MOVE_INPUT) $::env(MOVE_OUTPUT)
    exit
}

# Threshold voltage swaps keep the cell's layout and every wire. They are
# made ahead of the incremental global route, whose end removes the wires
# of every net on a cell whose master changed.
proc footprint {master} {
    return [regsub {_ASAP7_75t_(L|R|SL)$} $master ""]
}
foreach swap $swaps {
    lassign $swap name old_master new_master
    set inst   [$block findInst $name]
    set master [[ord::get_db] findMaster $new_master]
    if {$inst eq "NULL" || $master eq "NULL" || [[$inst getMaster] getName] ne $old_master} {
        stage_fail "edit list: no instance $name of $old_master, or no master $new_master"
        continue
    }
    if {[footprint $old_master] ne [footprint $new_master] || ![$inst swapMaster $master]} {
        stage_fail "swap of $name from $old_master to $new_master refused or changes its layout"
        continue
    }
    puts "swapped: $name from $old_master to $new_master"
}
if {[llength $stage_failures]} {
    stage_verdict $::env(MOVE_STAGE)_route
}

# Swaps alone keep every wire: nothing is routed.
if {![llength $moves]} {
    puts "no clock pin moves: [llength $swaps] threshold voltage swaps, no route"
    global_connect
    stage_verdict $::env(MOVE_STAGE)_route
    write_db $::env(MOVE_OUTPUT)
    exit
}

grt::set_allow_congestion 1
global_route -start_incremental

set touched {}
foreach move $moves {
    lassign $move inst_name pin_name old_name new_name
    set inst    [$block findInst $inst_name]
    set old_net [$block findNet $old_name]
    set new_net [$block findNet $new_name]
    if {$inst eq "NULL" || $old_net eq "NULL" || $new_net eq "NULL"} {
        stage_fail "edit list: no instance $inst_name or net $old_name or $new_name"
        continue
    }
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne $old_name} {
        stage_fail "edit list: pin $pin_name of $inst_name is not on $old_name"
        continue
    }
    $iterm disconnect
    $iterm connect $new_net
    dict set touched $old_name $old_net
    dict set touched $new_name $new_net
    puts "moved: $inst_name/$pin_name from $old_name to $new_name"
}
if {[llength $stage_failures]} {
    stage_verdict $::env(MOVE_STAGE)_route
}

dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental -allow_congestion

# The router's first iterations route only the nets without wires; the
# later ones repair markers and may move the wires of neighbours within
# reach of one. A pin without an access point (DRT-1231) has its net's
# wire removed and the route is run again, as in the ECO stage.
proc access_pins {log_file} {
    if {![file exists $log_file]} {
        return {}
    }
    set file [open $log_file]
    set text [read $file]
    close $file
    set pins {}
    foreach {match pin} [regexp -all -inline {Pin (\S+) does not have access point} $text] {
        lappend pins $pin
    }
    return [lsort -unique $pins]
}
set log_file  $build/logs/[file rootname [file tail $::env(MOVE_OUTPUT)]].log
set seen_pins [access_pins $log_file]
set route_iterations 10
for {set attempt 1} {$attempt <= 4} {incr attempt} {
    if {![catch {detailed_route -output_drc $build/reports/[file rootname [file tail $::env(MOVE_OUTPUT)]]_drc.rpt \
                     -droute_end_iter $route_iterations -verbose 1} message]} {
        break
    }
    puts "detailed route attempt $attempt: $message"
    set pins {}
    foreach pin [access_pins $log_file] {
        if {$pin ni $seen_pins} {
            lappend pins $pin
        }
    }
    lappend seen_pins {*}$pins
    if {![llength $pins] || $attempt == 4} {
        error $message
    }
    foreach pin $pins {
        set slash [string last / $pin]
        set pin_inst [$block findInst [string map {\\ ""} [string range $pin 0 [expr {$slash - 1}]]]]
        if {$pin_inst eq "NULL"} {
            error "no instance for $pin"
        }
        set pin_iterm [$pin_inst findITerm [string range $pin [expr {$slash + 1}] end]]
        if {$pin_iterm eq "NULL" || [$pin_iterm getNet] eq "NULL"} {
            error "no net on $pin"
        }
        set net [$pin_iterm getNet]
        puts "pin without access point: $pin, net [$net getName] is routed again"
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        dict set touched [$net getName] $net
    }
}

set markers [marker_count $block]
puts "router markers: $markers (routed database $markers_before)"
set worse {}
if {$markers > $markers_before} {
    lappend worse "$markers routing markers, $markers_before before the moves"
}

set kept 0
set moved 0
set lost 0
foreach net [$block getNets] {
    set name [$net getName]
    if {[$net isSpecial] || [dict exists $touched $name] || ![dict exists $before_wires $name]} continue
    lassign [dict get $before_wires $name] length data
    lassign [wire_signature $net] new_length new_data
    if {$data eq $new_data} {
        incr kept
    } elseif {$new_length == 0} {
        incr lost
        puts "wire lost: $name"
    } else {
        incr moved
    }
}
puts "untouched nets: $kept wires kept, $moved laid again, $lost lost"
if {$lost} {
    lappend worse "$lost untouched nets lost their wires"
}
dict for {name net} $touched {
    if {[$net getWire] eq "NULL"} {
        lappend worse "moved net $name has no wire after the route"
    }
}

# A route that leaves the database worse is dropped with its moves and the
# swaps that served them: the swaps that stand alone are applied to the
# input by a session of its own, and the routed result is kept beside the
# output for reading.
if {[llength $worse]} {
    set rejected [file rootname $::env(MOVE_OUTPUT)]_rejected.odb
    write_db $rejected
    foreach reason $worse {
        puts "moves dropped: $reason; the route is kept as [file tail $rejected]"
    }
    set kept_list [file rootname $::env(MOVE_LIST)]_swaps.txt
    set file [open $kept_list w]
    foreach line $lines {
        if {[lindex $line 0] eq "swap"} {
            puts $file $line
        }
    }
    close $file
    set ::env(MOVE_LIST) $kept_list
    if {[catch {exec openroad -no_init -exit -threads 1 flow/fcu_top/skew_route.tcl >@ stdout 2>@ stderr}]} {
        puts "$::env(MOVE_STAGE)_route: swaps not applied"
        exit 1
    }
    exit
}
global_connect
stage_verdict $::env(MOVE_STAGE)_route
write_db $::env(MOVE_OUTPUT)
