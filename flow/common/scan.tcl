# ----------------------------------------------------------------------------
# scan.tcl  swap flops for their ASAP7 scan twins
# ----------------------------------------------------------------------------

# scan_replace crashes on ASAP7, and dbInst swapMaster refuses a master with
# more pins, so each flop is rebuilt under its own name with the twin master.
# SDFHx1 to x3 keep the pins of DFFHQNx1 to x3 (CLK, D, QN) and add SE and SI.
# SE goes to the scan enable port. SI stays open until the chains are stitched.
proc swap_scan_flops {enable_port} {
    set db    [ord::get_db]
    set block [ord::get_db_block]
    set enable [[$block findBTerm $enable_port] getNet]
    if {$enable eq "NULL"} {
        set enable [odb::dbNet_create $block $enable_port]
        [$block findBTerm $enable_port] connect $enable
    }

    set swapped 0
    foreach inst [$block getInsts] {
        set master_name [[$inst getMaster] getName]
        if {![regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} $master_name -> drive vt]} continue
        set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]

        set name   [$inst getName]
        set module [$inst getModule]
        set group  [$inst getGroup]
        set nets {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set nets [[$iterm getMTerm] getName] $net
            }
        }

        odb::dbInst_destroy $inst
        set scan [odb::dbInst_create $block $twin $name]
        if {$module ne "NULL" && $module ne [$block getTopModule]} {
            $module addInst $scan
        }
        if {$group ne "NULL"} {
            $group addInst $scan
        }
        dict for {pin net} $nets {
            [$scan findITerm $pin] connect $net
        }
        [$scan findITerm SE] connect $enable
        incr swapped
    }
    return $swapped
}
