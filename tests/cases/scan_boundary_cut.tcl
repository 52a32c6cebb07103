# ----------------------------------------------------------------------------
# scan_boundary_cut.tcl  a boundary with no timed path in mode shift
# ----------------------------------------------------------------------------

# Sourced into a flat session of mode shift through FLAT_EDIT. One ingress
# register that u_port_0 feeds gets its SE held at 0, so its D check
# stays, and every path out of u_port_0 to the spine is cut. The boundary
# then has no timed path while it still reaches a live D pin, and
# flat_timing.tcl must stop on it.
set live [lindex [filter_names [get_cells -hierarchical *] {g_ingress\[0\].u_ingress.skid_q\[0\]*}] 0]
if {$live eq ""} {
    stop "scan_boundary_cut: no g_ingress\[0\] skid_q\[0\] register"
}
set_case_analysis 0 [get_pins -of_objects $live -filter "lib_pin_name == SE"]

set cut {}
foreach pattern {upd_valid_* upd_data_* hpq_valid_* hpq_data_* bc_ready_* sts_*} {
    lappend cut {*}[get_pins u_port_0/$pattern]
}
set_false_path -through $cut
