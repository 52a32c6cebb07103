# ----------------------------------------------------------------------------
# taps.tcl  fcu_top well taps and end caps
# ----------------------------------------------------------------------------

source flow/fcu_top/views.tcl

read_top_views
read_db $build/2_3_pins.odb

# Rows under every macro and its halo are cut first. The kit's tap doubles as
# the end cap, so each short row beside a macro still ends on a tap.
set tap TAPCELL_ASAP7_75t_[dict get $kit_vt_tags [lindex $kit_vts 0]]
tapcell -distance $tap_distance -tapcell_master $tap -endcap_master $tap \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

stage_verdict taps
write_db $build/2_4_taps.odb
