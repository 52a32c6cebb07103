# ----------------------------------------------------------------------------
# regions.tcl  give new cells to the fence they sit in
# ----------------------------------------------------------------------------

# Repair, tie, clock and hold cells join no group when they are made, and
# the legalizer would push every one that lands in a fence out of it. Each
# is given to the fence it sits in, before every legalization.
proc join_regions {} {
    set block [ord::get_db_block]
    set joined 0
    foreach inst [$block getInsts] {
        if {[$inst getGroup] ne "NULL" || [$inst isFixed]} continue
        lassign [$inst getLocation] x y
        foreach region [$block getRegions] {
            foreach box [$region getBoundaries] {
                if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
                    [lindex [$region getGroups] 0] addInst $inst
                    incr joined
                }
            }
        }
    }
    puts "cells joined to a fence: $joined"
}
