# ----------------------------------------------------------------------------
# views_table_bad.tcl  bad case: a view's check table off its own path
# ----------------------------------------------------------------------------
# Sourced by flow/fcu_port/views.tcl (VIEW_EDIT) after write_timing_model.
# It adds 1 ps to the first setup table of tx_ready_0, so that the arc
# measured without derate no longer gives the table's value and the
# derated input checks must stop.
set library $views/${design}_$corner.lib
set file [open $library]
set text [read $file]
close $file
if {![regexp -indices {pin\("tx_ready_0"\).*?setup_rising;\s*rise_constraint\(scalar\) \{\s*values\("([^"]+)"\)} $text -> value]} {
    error "views_table_bad: no setup table at tx_ready_0"
}
lassign $value first last
set text [string replace $text $first $last [format %.5f [expr {[string range $text $first $last] + 1.0}]]]
set file [open $library w]
puts -nonewline $file $text
close $file
