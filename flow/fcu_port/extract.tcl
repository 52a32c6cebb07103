# ----------------------------------------------------------------------------
# extract.tcl  fcu_port parasitics of the routed database
# ----------------------------------------------------------------------------

source flow/common/kit.tcl
source flow/fcu_port/settings.tcl

read_kit slow
read_db $build/5_2_route.odb
set_routing_layers -signal $signal_layers -clock $clock_layers
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $build/5_2_route.spef
