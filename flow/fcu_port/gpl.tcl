# ----------------------------------------------------------------------------
# gpl.tcl  fcu_port timing-driven global placement
# ----------------------------------------------------------------------------

source flow/common/kit.tcl
source flow/common/checks.tcl
source flow/fcu_port/settings.tcl

read_kit slow
read_db $build/2_5_scan.odb
read_sdc_strict $func_sdc
kit_parasitics
kit_dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers 0.25

# Timing-driven placement only reweights nets here. Its repair buffers would
# belong to no band and start inside a fence, where the placer cannot move
# them out, so none is kept.
global_placement -timing_driven -routability_driven -keep_resize_below_overflow 0 \
    -density $place_density

global_connect
stage_verdict gpl
write_db $build/3_1_gpl.odb
