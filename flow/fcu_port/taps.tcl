# ----------------------------------------------------------------------------
# taps.tcl  fcu_port well taps and end caps
# ----------------------------------------------------------------------------

source flow/common/kit.tcl
source flow/fcu_port/settings.tcl

read_kit slow
read_db $build/2_1_floorplan.odb

# The kit's tap doubles as the end cap. At 25 um the farthest cell is 12.5 um
# from a tap, well inside the 30 um rule.
set tap TAPCELL_ASAP7_75t_[dict get $kit_vt_tags [lindex $kit_vts 0]]
tapcell -distance $tap_distance -tapcell_master $tap -endcap_master $tap

write_db $build/2_2_taps.odb
