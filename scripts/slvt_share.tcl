# ----------------------------------------------------------------------------
# slvt_share.tcl  SLVT share of a level's standard cells
# ----------------------------------------------------------------------------

if {[info exists argv] && [llength $argv] > 0} {
    lassign $argv name input limit
} else {
    foreach setting {SLVT_NAME SLVT_INPUT} {
        if {![info exists ::env($setting)]} {
            puts "usage: tclsh scripts/slvt_share.tcl NAME NETLIST \[LIMIT_PCT\]"
            puts "   or: SLVT_NAME=NAME SLVT_INPUT=FILE.odb|NETLIST \[SLVT_LIMIT=PCT\] openroad -exit scripts/slvt_share.tcl"
            exit 2
        }
    }
    set name  $::env(SLVT_NAME)
    set input $::env(SLVT_INPUT)
    set limit [expr {[info exists ::env(SLVT_LIMIT)] ? $::env(SLVT_LIMIT) : ""}]
}
if {$limit eq ""} {
    set limit 35
}

proc stop {text} {
    global name
    puts "slvt_share $name: FAIL $text"
    exit 1
}

if {![file isfile $input]} {
    stop "missing $input"
}

set total    0
set slvt     0
set macros   0
set physical 0

# ============================================================================
# Placed database
# ============================================================================

# Only the CORE classes are logic. SPACER (fill, decap), WELLTAP and every
# BLOCK or PAD master are left out.
proc count_database {path} {
    global total slvt macros physical

    if {[info commands read_db] eq ""} {
        stop "a database needs openroad"
    }
    read_db $path
    if {[info exists ::env(SLVT_EDIT)]} {
        source $::env(SLVT_EDIT)
    }

    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        set type   [$master getType]
        if {$type in {CORE CORE_TIEHIGH CORE_TIELOW}} {
            incr total
            if {[string match *_SL [$master getName]]} {
                incr slvt
            }
        } elseif {[$master isBlock] || [$master isPad]} {
            incr macros
        } else {
            incr physical
        }
    }
}

# ============================================================================
# Netlist
# ============================================================================

# Instances are counted through the hierarchy, so a module placed twice
# counts twice. A cell that is neither a kit cell nor a module of the file
# is a macro or a hardened partition.
proc count_netlist {path top} {
    global total slvt macros physical modules
    set stream [open $path]
    set text [read $stream]
    close $stream

    regsub -all {\(\*.*?\*\)} $text { } text
    regsub -all {/\*.*?\*/} $text { } text
    regsub -all {//[^\n]*} $text { } text

    set keywords {input output inout wire reg logic assign parameter localparam
                  defparam supply0 supply1 tri integer genvar}
    set identifier {\\\S+|[A-Za-z_][A-Za-z0-9_$]*}
    set modules {}
    set module  ""
    foreach statement [split $text ";"] {
        regsub {^\s*endmodule\M} $statement {} statement
        if {[regexp "^\\s*module\\s+($identifier)" $statement -> module]} {
            dict set modules $module {}
            continue
        }
        if {$module eq ""} {
            continue
        }
        if {[regexp "^\\s*($identifier)\\s+(?:#\\s*\\(.*\\)\\s*)?(?:$identifier)\\s*\\(" \
                 $statement -> master]
            && $master ni $keywords} {
            dict update modules $module cells {
                dict incr cells $master
            }
        }
    }

    if {![dict exists $modules $top]} {
        stop "no module $top in $path"
    }
    foreach {master count} [expand $top] {
        if {![regexp {^(.+)_ASAP7_75t_(R|L|SL)$} $master -> base vt]} {
            incr macros $count
        } elseif {[regexp {^(TAPCELL|FILLER|DECAP)} $base]} {
            incr physical $count
        } else {
            incr total $count
            if {$vt eq "SL"} {
                incr slvt $count
            }
        }
    }
}

# expand MODULE: leaf cell counts of one instance of MODULE, as a dict
proc expand {module} {
    global modules expanded
    if {[info exists expanded($module)]} {
        return $expanded($module)
    }
    set leaves {}
    dict for {master count} [dict get $modules $module] {
        if {[dict exists $modules $master]} {
            dict for {leaf inner} [expand $master] {
                dict incr leaves $leaf [expr {$count * $inner}]
            }
        } else {
            dict incr leaves $master $count
        }
    }
    set expanded($module) $leaves
    return $leaves
}

# ============================================================================
# Share
# ============================================================================

if {[file extension $input] eq ".odb"} {
    count_database $input
} else {
    count_netlist $input $name
}

if {$total == 0} {
    stop "no standard cell in $input"
}

set percent [expr {100.0 * $slvt / $total}]
puts "slvt_share $name: $macros macro or partition and $physical physical-only instances left out"
puts [format "slvt_share %s: %d of %d cells, %.1f%% (limit %s%%)" $name $slvt $total $percent $limit]
if {100.0 * $slvt > $limit * $total} {
    puts "slvt_share $name: FAIL share above the limit"
    exit 1
}
exit 0
