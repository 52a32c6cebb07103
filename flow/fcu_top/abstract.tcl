# ----------------------------------------------------------------------------
# abstract.tcl  fcu_top abstract LEF and Liberty for one corner
# ----------------------------------------------------------------------------

source flow/fcu_top/views.tcl
source flow/fcu_port/derated_checks.tcl

# One corner a session, because with several loaded every view gets the
# slow corner's clock-to-output. The SDC leaves out its driving cells here,
# since write_timing_model would count them into every arc.
set corner $::env(VIEW_CORNER)
set ::env(FCU_VIEWS) 1

# The extraction is written out and read back ahead of the SDC, since the
# timer does not see it otherwise.
read_top_views
read_db $build/6_final.odb
set ::clock_tree_built 1
set_routing_layers -signal $signal_layers -clock $clock_layers
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
file mkdir $build/views
write_spef $build/views/${design}_$corner.spef
read_spef $build/views/${design}_$corner.spef
read_sdc $func_sdc
write_timing_model -library_name ${design}_$corner -cell_name $design $build/views/${design}_$corner.lib

# write_timing_model leaves the derates out of every input check arc, as
# in the partition's views. On run fcu_spread_signoff's top the slow view's
# 5,793 check tables moved by +3.1 to +35.7 ps (setup) and +5.6 to +36.4 ps
# (hold); the measurement took 16 minutes a corner.
derated_input_checks $build/views/${design}_$corner.lib

if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $build/views/$design.lef
}
