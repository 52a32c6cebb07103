# ----------------------------------------------------------------------------
# checks.tcl  stage gates for partition and top
# ----------------------------------------------------------------------------

# Every gate prints its findings and adds to stage_failures, so that a stage
# reports all of them before it exits.
set stage_failures {}

proc stage_fail {text} {
    global stage_failures
    puts "FAIL: $text"
    lappend stage_failures $text
}

proc stage_verdict {stage} {
    global stage_failures
    if {[llength $stage_failures]} {
        puts "$stage: [llength $stage_failures] failed gates"
        exit 1
    }
    puts "$stage: all gates passed"
}

# ============================================================================
# Constraints
# ============================================================================

# OpenSTA only warns about a name that matches nothing and then drops the
# command, so the warnings are caught here and turned into failures.
proc read_sdc_strict {file} {
    tee -variable text [list read_sdc $file]
    foreach line [split $text "\n"] {
        if {[regexp {WARNING STA-\d+} $line] && [regexp {not found|matches nothing|no valid objects|no objects|empty} $line]} {
            stage_fail "constraint matches nothing: $line"
        }
    }
}

# Ports named in exempt may lack a port delay (asynchronous inputs bounded by
# set_max_delay, the other mode's clock, unstitched scan ports). Scan inputs
# with no driver are left out of the unconstrained endpoints until the chains
# are stitched.
proc check_constrained {exempt} {
    set errors [sta::check_timing_cmd 1 1 1 1 1 1 1]
    foreach error $errors {
        set title [lindex $error 0]
        set found {}
        set skipped 0
        foreach object [lrange $error 1 end] {
            set name [string map {\\ ""} $object]
            set free 0
            foreach pattern $exempt {
                if {[string match $pattern $name]} {
                    set free 1
                }
            }
            if {!$free && [string match */SI $name]} {
                set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
                set free [expr {$pin ne "" && [get_nets -quiet -of_objects $pin] in {"" NULL}}]
            }
            if {$free} {
                incr skipped
            } else {
                lappend found $name
            }
        }
        if {[llength $found]} {
            stage_fail "[string trim $title] ([llength $found]): [lrange $found 0 9]"
        }
        if {$skipped} {
            puts "note: $skipped exempt in: [string trim $title]"
        }
    }
}

# ============================================================================
# Macros
# ============================================================================

proc check_macros {} {
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set grid [[[ord::get_db] getTech] getManufacturingGrid]
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend macros $inst
        }
    }
    foreach inst $macros {
        set name [$inst getName]
        if {![$inst isPlaced]} {
            stage_fail "macro $name is not placed"
            continue
        }
        set box [$inst getBBox]
        if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
            stage_fail "macro $name lies outside the die"
        }
        lassign [$inst getLocation] x y
        if {$x % $grid || $y % $grid} {
            stage_fail "macro $name is off the manufacturing grid"
        }
        foreach other $macros {
            if {![$other isPlaced] || [string compare [$other getName] $name] <= 0} continue
            set next [$other getBBox]
            if {[$box xMin] < [$next xMax] && [$next xMin] < [$box xMax] && [$box yMin] < [$next yMax] && [$next yMin] < [$box yMax]} {
                stage_fail "macro $name overlaps [$other getName]"
            }
        }
    }
    puts "macros: [llength $macros]"
}

# ============================================================================
# Supplies
# ============================================================================

proc check_supplies {nets} {
    set block [ord::get_db_block]
    set open 0
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ne "POWER" && $type ne "GROUND"} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || ![$net isSpecial]} {
                if {$open < 10} {
                    stage_fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
                }
                incr open
            }
        }
    }
    if {$open >= 10} {
        stage_fail "$open supply pins are not connected in all"
    }
    foreach name $nets {
        set net [$block findNet $name]
        if {$net eq "NULL" || [llength [$net getSWires]] == 0} {
            stage_fail "supply net $name has no grid"
            continue
        }
        if {[catch {check_power_grid -net $name} message]} {
            stage_fail "supply net $name: $message"
        }
    }
}
