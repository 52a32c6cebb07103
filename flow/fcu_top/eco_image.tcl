# ----------------------------------------------------------------------------
# eco_image.tcl  fcu_top cells that the stages after a database added or resized
# ----------------------------------------------------------------------------

# Two sessions. With IMAGE_LIST_OUT set, the session reads IMAGE_BEFORE and
# writes each cell's name and master to that file. Otherwise it reads
# IMAGE_DB, highlights every cell that the list does not hold, or holds
# with another master, and saves the whole die to IMAGE_FILE with the
# signal layers up to M7.

source flow/fcu_top/settings.tcl

if {[info exists ::env(IMAGE_LIST_OUT)]} {
    read_db $build/$::env(IMAGE_BEFORE)
    set file [open $::env(IMAGE_LIST_OUT) w]
    foreach inst [[ord::get_db_block] getInsts] {
        puts $file "[$inst getName] [[$inst getMaster] getName]"
    }
    close $file
    exit
}

set file [open $::env(IMAGE_LIST)]
set before {}
foreach line [split [read $file] "\n"] {
    if {[regexp {^(\S+) (\S+)$} $line -> name master]} {
        dict set before $name $master
    } elseif {[string trim $line] ne ""} {
        error "eco image: line not understood: '$line'"
    }
}
close $file
if {![dict size $before]} {
    error "eco image: empty list $::env(IMAGE_LIST)"
}

read_db $build/$::env(IMAGE_DB)
set block [ord::get_db_block]
set new {}
set resized {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[$inst getMaster] eq "NULL" || [[$inst getMaster] getType] ne "CORE"} continue
    if {![dict exists $before $name]} {
        lappend new $inst
    } elseif {[dict get $before $name] ne $master} {
        lappend resized $inst
    }
}
puts "eco image: [llength $new] cells new, [llength $resized] resized since $::env(IMAGE_BEFORE)"

gui::clear_highlights -1
gui::set_display_controls "*" visible false
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
    gui::set_display_controls "Layers/$layer" visible true
}
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Scale bar" visible true
# New cells in the first highlight colour, resized ones in the second
foreach {cells group} [list $new 0 $resized 1] {
    foreach inst $cells {
        select -name [string map {[ \\[ ] \\] * \\* ? \\?} [$inst getName]] -type Inst -highlight $group
    }
}
set die [$block getDieArea]
save_image -area [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]] \
    -resolution 0.2 $::env(IMAGE_FILE)
