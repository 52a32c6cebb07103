# ----------------------------------------------------------------------------
# scan.tcl  fcu_port scan flop swap
# ----------------------------------------------------------------------------

source flow/common/kit.tcl
source flow/common/checks.tcl
source flow/common/scan.tcl
source flow/fcu_port/settings.tcl

read_kit slow
read_db $build/2_4_pins.odb

set swapped [swap_scan_flops scan_en]
global_connect
puts "scan flops: $swapped"

# Plain flops left over
# Only the reset synchronizers' asynchronous-clear flops may stay, since no
# scan flop of the kit has a clear pin.
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(DFF|DHL|DLL|SDFL)} $master] && ![string match DFFASRHQN* $master]} {
        stage_fail "[$inst getName] ($master) has no scan twin"
    }
}

stage_verdict scan
write_db $build/2_5_scan.odb
