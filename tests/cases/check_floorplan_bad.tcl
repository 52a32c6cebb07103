# ----------------------------------------------------------------------------
# check_floorplan_bad.tcl  placed partition edited to break its rules
# ----------------------------------------------------------------------------

# Applied in memory to a placed database by CHECK_EDIT. The floorplan check
# must fail on the moved pin, the pin beside a supply strap, the plain flop,
# the cell in the keep-out ring and the supply strap on M7.

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]

# cell_in[0] moved to the north edge
set pin [lindex [[$block findBTerm {cell_in[0]}] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
set x [expr {[[$block getDieArea] xMax] / 2}]
set y [[$block getDieArea] yMax]
odb::dbBox_destroy $box
odb::dbBox_create $pin $layer $x [expr {$y - 480}] [expr {$x + 96}] $y

# Plain flop placed in the keep-out ring
set flop [odb::dbInst_create $block [[ord::get_db] findMaster DFFHQNx1_ASAP7_75t_L] bad_plain_flop]
$flop setLocation 0 0
$flop setPlacementStatus PLACED

# Supply strap on M7
set strap [odb::dbSWire_create [$block findNet VDD] ROUTED]
odb::dbSBox_create $strap [$tech findLayer M7] 0 4000 8000 4400 STRIPE

# cell_in[1] moved to 51 nm above an M6 supply strap, on the west edge
set pin [lindex [[$block findBTerm {cell_in[1]}] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$tech findLayer M6]
foreach swire [[$block findNet VDD] getSWires] {
    foreach strap [$swire getWires] {
        if {![$strap isVia] && [$strap getTechLayer] eq $layer} {
            set y [expr {[$strap yMax] + 51}]
            break
        }
    }
}
odb::dbBox_destroy $box
odb::dbBox_create $pin $layer 0 $y 240 [expr {$y + 32}]
