# ----------------------------------------------------------------------------
# tree_mean.tcl  fcu_port registers' clock arrival from each clock pin
# ----------------------------------------------------------------------------

source flow/common/kit.tcl
source flow/fcu_port/settings.tcl

# The top balances its own registers against the partitions' registers,
# each counted as the partition pin's arrival plus the partition's own tree.
# Flat timing and the command's port budgets count from the register
# nearest the mean arrival of every register, derated. A view's clock tree
# arcs give the least and the most of the partition's tree without derate,
# and their middle is not the mean. This session gives the figure that the
# top balances to: the mean, least and most arrival of the partition's
# registers from each clock pin, at one corner (TREE_CORNER, slow unless
# named), with the derates of the constraints, on the extraction that the
# corner's view was written from, and with the 40 ps clock edge that the
# views assume at the pins. The fast corner's figures serve the top's hold
# on the port budgets, which flat timing counts from those registers.
#
# Output, one line a clock pin pattern: pattern, count, least, most and
# mean in ps, derated, then the view's least and most arcs for comparison.

set db     $::env(TREE_DB)
set spef   $::env(TREE_SPEF)
set output $::env(TREE_OUTPUT)
set corner [expr {[info exists ::env(TREE_CORNER)] ? $::env(TREE_CORNER) : "slow"}]

read_kit $corner
read_db $build/$db
set ::clock_tree_built 1
kit_parasitics
read_spef $spef
read_sdc $func_sdc
set_input_transition 40 [get_ports {core_clk rx_lane_clk_*}]

proc clock_registers {port} {
    set pins {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            if {[get_full_name $source] eq [get_full_name $port]} {
                lappend pins {*}[all_registers -clock $clock -clock_pins -edge_triggered]
            }
        }
    }
    return [lsort -unique $pins]
}

set file [open $output w]
puts $file [format "%-16s %6s %8s %8s %8s" pin count least_ps most_ps mean_ps]
set lines {}
foreach {pattern ports} [list core_clk [get_ports core_clk] rx_lane_clk_* [get_ports rx_lane_clk_*]] {
    set values {}
    # The constraints give the clocks no source latency, so a register's
    # arrival counts from its clock pin's edge.
    foreach port $ports {
        foreach pin [clock_registers $port] {
            set arrival [get_property $pin arrival_max_rise]
            if {$arrival eq "" || ![string is double -strict $arrival]} {
                error "no arrival at [get_full_name $pin]"
            }
            lappend values $arrival
        }
    }
    if {![llength $values]} {
        error "no register is clocked from $pattern"
    }
    set least [tcl::mathfunc::min {*}$values]
    set most  [tcl::mathfunc::max {*}$values]
    set mean  [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
    set line [format "%-16s %6d %8.1f %8.1f %8.1f" $pattern [llength $values] $least $most $mean]
    puts $file $line
    puts $line
}
close $file
