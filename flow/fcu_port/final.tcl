# ----------------------------------------------------------------------------
# final.tcl  fcu_port fill, final database, DEF and netlist
# ----------------------------------------------------------------------------

source flow/common/kit.tcl
source flow/common/checks.tcl
source flow/fcu_port/settings.tcl
source flow/fcu_port/backend.tcl

read_kit slow
read_db $build/5_3_eco.odb

# Every gap in the rows is filled, so that the wells and rails run on
set fill_masters {}
foreach vt $kit_vts {
    foreach cell $fill_cells {
        lappend fill_masters ${cell}_ASAP7_75t_[dict get $kit_vt_tags $vt]
    }
}
filler_placement $fill_masters
check_placement -verbose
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
