# ----------------------------------------------------------------------------
# slew_report.tcl  pins over their slew limit from a timer report
# ----------------------------------------------------------------------------

# Reads the text of report_check_types -max_slew -violators. A line that is
# neither a heading, a timer warning nor a pin's slack stops the caller, so
# that a change of format can never pass as a clean report.
proc parse_slew_report {text} {
    set pins {}
    foreach line [split $text "\n"] {
        set line [string trim $line]
        if {$line eq "" || $line eq "max slew" || [regexp {^-+$} $line]
            || [regexp {^Pin\s+Limit\s+Slew\s+Slack$} $line] || [regexp {^\[WARNING STA-\d+\]} $line]} {
            continue
        }
        if {[regexp {^(\S+)\s+([0-9.e+-]+)\s+([0-9.e+-]+)\s+(-[0-9.e+-]+)\s+\(VIOLATED\)$} $line -> pin limit slew slack]
            && [string is double -strict $limit] && [string is double -strict $slew] && [string is double -strict $slack]} {
            lappend pins $pin
            continue
        }
        if {[regexp {^\S+\s+[0-9.e+-]+\s+[0-9.e+-]+\s+[0-9.e+-]+\s+\(MET\)$} $line]} {
            continue
        }
        error "slew report: line not understood: '$line'"
    }
    return [lsort -unique $pins]
}

# Run alone, it reads a saved report: tclsh slew_report.tcl FILE
if {[info exists argv0] && [file tail $argv0] eq [file tail [info script]]} {
    set file [open [lindex $argv 0]]
    set text [read $file]
    close $file
    if {[catch {parse_slew_report $text} pins]} {
        puts stderr $pins
        exit 1
    }
    puts "[llength $pins] pins over their slew limit"
}
