# ----------------------------------------------------------------------------
# scan_mode.tcl  fcu_top buffering and repair of the scan_mode net
# ----------------------------------------------------------------------------

# buffer_ports skips an input under case analysis, and repair_design
# repairs no net that a port drives, so the scan_mode net went unbuffered to
# its 79 loads (the 34 clock multiplexers' selects, the partitions' pins
# and the reset bypasses), at 2.8 ns of slew at sign-off (run record
# fcu_top_clock_mux). It gets its port buffer here, once, and the
# electrical repairs that follow build its tree with its case analysis
# lifted (free_scan_mode), since repair_design skips a held net too.
proc buffer_scan_mode {} {
    global kit_vt_tags kit_vts
    set block [ord::get_db_block]
    foreach iterm [[$block findNet scan_mode] getITerms] {
        if {[string match scan_mode_buffer* [[$iterm getInst] getName]]} {
            return
        }
    }
    set cell BUFx4_ASAP7_75t_[dict get $kit_vt_tags [lindex $kit_vts 0]]
    # Beside the port, inside the core: at the port's own place on the die
    # edge the buffer's legalization in the global route's session stopped
    # with a floating-point exception.
    set port [$block findBTerm scan_mode]
    set box  [$port getBBox]
    set core [$block getCoreArea]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set inset [ord::microns_to_dbu 1.0]
    set x [expr {min(max($x, [$core xMin] + $inset), [$core xMax] - $inset)}]
    set y [expr {min(max($y, [$core yMin] + $inset), [$core yMax] - $inset)}]
    set x [ord::dbu_to_microns $x]
    set y [ord::dbu_to_microns $y]
    insert_buffer -net scan_mode -buffer_cell $cell -buffer_name scan_mode_buffer \
        -location [list $x $y]
    puts "scan_mode port buffer $cell at $x $y um"
}

# scan_mode is held by case analysis in both modes, so that each clock
# multiplexer passes one clock. The electrical repairs free it and hold it
# again after them.
proc free_scan_mode {} {
    unset_case_analysis [get_ports scan_mode]
}

proc hold_scan_mode {mode} {
    set_case_analysis [expr {$mode eq "shift" ? 1 : 0}] [get_ports scan_mode]
}
