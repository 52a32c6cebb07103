# ----------------------------------------------------------------------------
# views.tcl  fcu_port abstract LEF and Liberty for one corner
# ----------------------------------------------------------------------------

source flow/common/kit.tcl
source flow/fcu_port/settings.tcl

# One corner a session, because with several loaded every view gets the
# slow corner's clock-to-output. The SDC leaves out its driving cells here,
# since write_timing_model would count them into every arc.
set corner $::env(VIEW_CORNER)
set ::env(FCU_VIEWS) 1

read_kit $corner
read_db $build/$::env(VIEW_DB)
read_sdc $func_sdc
kit_parasitics
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

file mkdir $build/views
write_timing_model -library_name ${design}_$corner -cell_name $design $build/views/${design}_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $build/views/$design.lef
}
