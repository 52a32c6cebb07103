# ----------------------------------------------------------------------------
# final.tcl  fcu_top fill, final database, DEF and netlist
# ----------------------------------------------------------------------------

source flow/fcu_top/views.tcl

read_top_views
read_db $build/5_9_flat_hold.odb

# Every gap in the rows is filled, so that the wells and rails run on.
set fill_masters {}
foreach vt $kit_vts {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fill_masters ${cell}_ASAP7_75t_[dict get $kit_vt_tags $vt]
    }
}
filler_placement $fill_masters
if {[catch {check_placement -verbose} message]} {
    stage_fail "placement: $message"
}
global_connect
check_supplies $supply_nets

stage_verdict final
write_db $build/6_final.odb
write_def $build/6_final.def

# Taps and fill have no function, so the netlist leaves them out.
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $build/6_final.v
