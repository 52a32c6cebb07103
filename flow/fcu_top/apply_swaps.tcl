# ----------------------------------------------------------------------------
# apply_swaps.tcl  fcu_top threshold voltage swaps on a routed database
# ----------------------------------------------------------------------------

# Applies the swaps that eco.tcl listed, a Tcl list of one instance and its
# new master a line, to the ECO's input database, in a session that loads
# no global route, so that every wire stays. A swap that changes a cell's
# layout (its name without the flavor suffix), an unknown instance or
# master, or a wire lost in the session fails the stage.

source flow/common/checks.tcl

read_db $::env(SWAP_INPUT)
set block [ord::get_db_block]
set db    [ord::get_db]

proc footprint {master} {
    return [regsub {_ASAP7_75t_(L|R|SL)$} $master ""]
}

proc unrouted_nets {block} {
    set count 0
    foreach net [$block getNets] {
        if {![$net isSpecial] && [$net getWire] eq "NULL"} {
            incr count
        }
    }
    return $count
}

set unrouted_before [unrouted_nets $block]
set file [open $::env(SWAP_LIST)]
set swaps 0
foreach line [split [read $file] "\n"] {
    if {[string trim $line] eq ""} continue
    if {[catch {llength $line} count] || $count != 2} {
        stage_fail "swap list: unparsed line '$line'"
        continue
    }
    lassign $line name master_name
    set inst   [$block findInst $name]
    set master [$db findMaster $master_name]
    if {$inst eq "NULL" || $master eq "NULL"} {
        stage_fail "swap list: no instance $name or master $master_name"
        continue
    }
    set old [[$inst getMaster] getName]
    if {[footprint $old] ne [footprint $master_name]} {
        stage_fail "swap of $name from $old to $master_name changes its layout"
        continue
    }
    if {![$inst swapMaster $master]} {
        stage_fail "swap of $name from $old to $master_name refused"
        continue
    }
    incr swaps
}
close $file
set unrouted_after [unrouted_nets $block]
puts "threshold voltage swaps applied: $swaps; nets without wire $unrouted_before before, $unrouted_after after"
if {$unrouted_after != $unrouted_before} {
    stage_fail "[expr {$unrouted_after - $unrouted_before}] nets lost their wires in the swaps"
}
stage_verdict $::env(SWAP_STAGE)_swaps
write_db $::env(SWAP_OUTPUT)
