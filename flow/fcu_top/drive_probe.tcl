# ----------------------------------------------------------------------------
# drive_probe.tcl  broadcast valid drivers sized up in flat timing
# ----------------------------------------------------------------------------

# A probe, not a stage: read by scripts/flat_timing.tcl as FLAT_EDIT
# (make flat-drive-probe). The two top cells ahead of u_port_3/bc_valid_1
# take the strongest cell of their kind, on the extracted wires as routed.
foreach {inst cell} {place4828 BUFx16f_ASAP7_75t_R _26402_ INVx11_ASAP7_75t_R} {
    puts "drive probe: $inst [get_property [get_cells $inst] ref_name] -> $cell"
    replace_cell [get_cells $inst] $cell
}
