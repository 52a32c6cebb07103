# ----------------------------------------------------------------------------
# tree_means.tcl  reader of the partition registers' mean clock arrivals
# ----------------------------------------------------------------------------

# The file is written by flow/fcu_port/tree_mean.tcl: a header line, then
# one line a clock pin pattern (pattern, count, least, most and mean in
# ps). A line that does not parse, or a pattern that is missing, stops the
# stage. Run with tclsh and a file name, it prints the means, which the
# make target top-tree-bad uses on a broken file.
proc read_port_tree_means {file_name} {
    set file [open $file_name]
    set lines [split [string trim [read $file]] "\n"]
    close $file
    set means {}
    foreach line [lrange $lines 1 end] {
        if {[llength $line] != 5 || ![string is double -strict [lindex $line 4]]} {
            error "$file_name: unparsed line '$line'"
        }
        lassign $line pattern count least most mean
        dict set means $pattern $mean
    }
    foreach pattern {core_clk rx_lane_clk_*} {
        if {![dict exists $means $pattern]} {
            error "$file_name: no line for $pattern"
        }
    }
    return $means
}

if {[info exists argv0] && [file tail $argv0] eq "tree_means.tcl"} {
    puts [read_port_tree_means [lindex $argv 0]]
}
