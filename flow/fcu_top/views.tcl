# ----------------------------------------------------------------------------
# views.tcl  fcu_top libraries, partition views and SRAM views
# ----------------------------------------------------------------------------

source flow/common/kit.tcl
source flow/common/checks.tcl
source flow/fcu_top/settings.tcl

# The fakeram views are typical only, so the same file serves every corner
# and the constraints derate it.
proc read_top_views {} {
    global corners kit_dir port_views bank_master state_master
    read_kit $corners
    foreach master [list $bank_master $state_master] {
        read_lef $kit_dir/lef/$master.lef
    }
    read_lef $port_views/fcu_port.lef
    foreach corner $corners {
        foreach master [list $bank_master $state_master] {
            read_liberty -corner $corner $kit_dir/lib/NLDM/$master.lib
        }
        read_liberty -corner $corner $port_views/fcu_port_$corner.lib
    }
}

proc macro_instances {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found $inst
        }
    }
    return $found
}

# The func SDC for the flow's own stages. scan_en is held low there by case
# analysis, so buffering and repair would skip its net, which reaches every
# scan flop. The flow frees it, so that its net is buffered and hold on the
# scan inputs is repaired against the func clocks.
proc read_flow_sdc {} {
    global func_sdc
    read_sdc_strict $func_sdc
    unset_case_analysis [get_ports scan_en]
}
