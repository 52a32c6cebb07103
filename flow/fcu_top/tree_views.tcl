#!/usr/bin/env tclsh
# ----------------------------------------------------------------------------
# tree_views.tcl  partition Liberty with its own tree latency
# ----------------------------------------------------------------------------

# Usage: tree_views.tcl SOURCE TARGET {PIN MIN MAX} ...
#
# A view written before the partition's own tree has arcs timed from ideal
# registers. Each arc related to a listed clock pin is moved by the mean of
# MIN and MAX, as a view written after the tree would have it, and the pin's
# clock-tree arcs are set to MIN and MAX.
lassign $argv source target
set latencies [lrange $argv 2 end]

proc latency_of {pin} {
    global latencies
    foreach entry $latencies {
        lassign $entry pattern low high
        if {[string match $pattern $pin]} {
            return [list $low $high]
        }
    }
    return {}
}

# Every number in the values() of the named tables, moved by shift or set
proc move_tables {group tables shift {value ""}} {
    set moved ""
    set start 0
    set table_pattern "([join $tables |])\\s*\\(\[^)\]*\\)\\s*\\{\[^\}\]*\\}"
    while {[regexp -indices -start $start $table_pattern $group table]} {
        lassign $table first last
        append moved [string range $group $start [expr {$first - 1}]]
        set body [string range $group $first $last]
        regexp -indices {values\s*\(([^)]*)\)} $body -> numbers
        lassign $numbers from to
        set text [string range $body $from $to]
        set rows {}
        foreach row [regexp -all -inline {"[^"]*"} $text] {
            set row [string trim $row \"]
            set items {}
            foreach item [split $row ,] {
                if {$value ne ""} {
                    lappend items [format %.5f $value]
                } else {
                    lappend items [format %.5f [expr {[string trim $item] + $shift}]]
                }
            }
            lappend rows "\"[join $items {, }]\""
        }
        append moved [string range $body 0 [expr {$from - 1}]] [join $rows ", "] [string range $body [expr {$to + 1}] end]
        set start [expr {$last + 1}]
    }
    append moved [string range $group $start end]
    return $moved
}

set file [open $source]
set text [read $file]
close $file

set kept ""
set changed 0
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
    regexp {timing_type\s*:\s*(\w+)} $timing -> type

    # Clock-tree arcs sit in the clock pin itself, other arcs name it.
    if {[string match *_clock_tree_path $type]} {
        set head [string range $text [string last "pin(" $text $open] $open]
        regexp {pin\(\s*"?([^")]+)"?\s*\)} $head -> clock_pin
    } elseif {![regexp {related_pin\s*:\s*"?([^";]+)"?\s*;} $timing -> clock_pin]} {
        set clock_pin ""
    }
    set latency [latency_of $clock_pin]
    if {[llength $latency]} {
        lassign $latency low high
        set mean [expr {($low + $high) / 2.0}]
        switch -glob -- $type {
            min_clock_tree_path { set timing [move_tables $timing {cell_rise cell_fall} 0 $low] }
            max_clock_tree_path { set timing [move_tables $timing {cell_rise cell_fall} 0 $high] }
            setup_* - recovery_* { set timing [move_tables $timing {rise_constraint fall_constraint} [expr {-$mean}]] }
            hold_* - removal_*   { set timing [move_tables $timing {rise_constraint fall_constraint} $mean] }
            rising_edge - falling_edge { set timing [move_tables $timing {cell_rise cell_fall} $mean] }
        }
        incr changed
    }
    append kept $timing
    set start [expr {$end + 1}]
}
append kept [string range $text $start end]

if {!$changed} {
    puts stderr "no arc of a listed clock pin in $source"
    exit 1
}
set file [open $target w]
puts -nonewline $file $kept
close $file
puts "$target: $changed arcs moved to the partition's own tree latency"
