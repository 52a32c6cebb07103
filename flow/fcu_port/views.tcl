# ----------------------------------------------------------------------------
# views.tcl  fcu_port abstract LEF and Liberty for one corner
# ----------------------------------------------------------------------------

source flow/common/kit.tcl
source flow/fcu_port/settings.tcl
source flow/fcu_port/backend.tcl

# One corner a session, because with several loaded every view gets the
# slow corner's clock-to-output. The SDC leaves out its driving cells here,
# since write_timing_model would count them into every arc.
set corner $::env(VIEW_CORNER)
set stage  [file rootname $::env(VIEW_DB)]
set ::env(FCU_VIEWS) 1

read_kit $corner
read_db $build/$::env(VIEW_DB)

# From a routed database the views carry the trees' real latency and the
# extracted wires.
set routed [expr {[string index $stage 0] >= 5 && $stage ne "5_1_grt"}]
set ::clock_tree_built [expr {[string index $stage 0] >= 4}]
read_sdc $func_sdc
kit_parasitics
set_routing_layers -signal $signal_layers -clock $clock_layers
if {$routed} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
} else {
    estimate_parasitics -placement
}

file mkdir $build/views
write_timing_model -library_name ${design}_$corner -cell_name $design $build/views/${design}_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $build/views/$design.lef
}
