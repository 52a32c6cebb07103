#!/usr/bin/env tclsh
# ----------------------------------------------------------------------------
# ideal_views.tcl  partition Liberty without clock-tree arcs
# ----------------------------------------------------------------------------

lassign $argv source target

set file [open $source]
set text [read $file]
close $file

# Every timing group of type min_ or max_clock_tree_path is dropped, with
# its closing brace found by counting braces.
set kept ""
set dropped 0
set start 0
while {[regexp -indices -start $start {timing\s*\(\s*\)\s*\{} $text group]} {
    lassign $group open body
    set depth 1
    set end $body
    while {$depth > 0} {
        incr end
        switch -- [string index $text $end] {
            "\{" { incr depth }
            "\}" { incr depth -1 }
        }
    }
    append kept [string range $text $start [expr {$open - 1}]]
    set timing [string range $text $open $end]
    if {[regexp {timing_type\s*:\s*(min|max)_clock_tree_path} $timing]} {
        incr dropped
    } else {
        append kept $timing
    }
    set start [expr {$end + 1}]
}
append kept [string range $text $start end]

if {!$dropped} {
    puts "no clock-tree arc in $source"
}
set file [open $target w]
puts -nonewline $file $kept
close $file
puts "$target: $dropped clock-tree arcs left out"
