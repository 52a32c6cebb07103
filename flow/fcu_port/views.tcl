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
# extracted wires. The extraction is written out and read back, since the
# timer does not see it otherwise: views written straight after
# extract_parasitics had no wire at all (0.52 fF on tx_ready_1, the buffer
# pin alone), and their arcs were up to 52 ps short of the same netlist
# timed on the command's extraction. The SPEF is read ahead of the SDC,
# whose port delays take their reference from the clock arrivals.
set routed [expr {[string index $stage 0] >= 5 && $stage ne "5_1_grt"}]
set ::clock_tree_built [expr {[string index $stage 0] >= 4}]
kit_parasitics
set_routing_layers -signal $signal_layers -clock $clock_layers
file mkdir $build/views
if {$routed} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
    write_spef $build/views/${design}_$corner.spef
    read_spef $build/views/${design}_$corner.spef
    read_sdc $func_sdc
} else {
    read_sdc $func_sdc
    estimate_parasitics -placement
}

# The top's tree reaches the clock pins with 29 to 45 ps of slew at SS and
# 24 to 39 ps at FF (command's extraction, run fcu_top_turn_hold), where
# the views had assumed an ideal edge. The partition's own tree was then
# about 19 ps later at FF in flat timing than in its view.
set_input_transition 40 [get_ports {core_clk rx_lane_clk_*}]
write_timing_model -library_name ${design}_$corner -cell_name $design $build/views/${design}_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $build/views/$design.lef
}
