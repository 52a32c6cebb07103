# ----------------------------------------------------------------------------
# legalize.tcl  fcu_port legalization of new cells in their bands
# ----------------------------------------------------------------------------

# Port buffers, hold buffers on port nets and clock buffers can be created at
# a pin outside the core, where they belong to no band. Such cells are
# pulled into the core first, then given to the band that they land in.
proc legalize {stage} {
    global build
    set block [ord::get_db_block]
    set core  [$block getCoreArea]
    set pulled 0
    foreach inst [$block getInsts] {
        if {[$inst getGroup] ne "NULL" || [$inst isFixed]} continue
        set master [$inst getMaster]
        lassign [$inst getLocation] x y
        set inside_x [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}]
        set inside_y [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
        if {$inside_x != $x || $inside_y != $y} {
            $inst setLocation $inside_x $inside_y
            incr pulled
        }
    }
    puts "cells pulled into the core: $pulled"
    join_regions
    if {[catch {detailed_placement} message]} {
        write_db $build/${stage}_failed.odb
        error "legalization failed, see $build/${stage}_failed.odb: $message"
    }
}
