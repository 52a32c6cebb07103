# ----------------------------------------------------------------------------
# slvt_swap.tcl  placed database moved to 40% SLVT
# ----------------------------------------------------------------------------

# Applied in memory to a placed database by SLVT_EDIT. Two of every five
# logic cells are swapped to their SLVT twin, so the share check must fail.

set db [ord::get_db]
if {[$db findMaster INVx1_ASAP7_75t_SL] eq "NULL"} {
    set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
    read_lef -library $flow_home/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef
}

set index 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE"} {
        continue
    }
    if {$index % 5 < 2} {
        $inst swapMaster [$db findMaster [regsub {_(R|L)$} [$master getName] _SL]]
    }
    incr index
}
