# ----------------------------------------------------------------------------
# scan.tcl  fcu_top scan flop swap
# ----------------------------------------------------------------------------

source flow/fcu_top/views.tcl
source flow/common/scan.tcl

read_top_views
read_db $build/2_5_pdn.odb

set swapped [swap_scan_flops scan_en]
global_connect
puts "scan flops: $swapped"

# Plain flops left over
# Only the reset synchronizers' clear stages may stay, since no scan flop of
# the kit has a clear pin.
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] || ![[$inst getMaster] isSequential] || [string match SDFH* $master]} continue
    if {![string match DFFASRHQN* $master] || ![string match *_reset_sync.* [$inst getName]]} {
        stage_fail "[$inst getName] ($master) has no scan twin"
    }
}

stage_verdict scan
write_db $build/2_6_scan.odb
