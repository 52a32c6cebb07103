# ----------------------------------------------------------------------------
# check_floorplan.tcl  floorplan, pin and scan rules of both levels
# ----------------------------------------------------------------------------

read_db $::env(CHECK_DB)
set block  [ord::get_db_block]
set design [$block getName]
if {$design ni {fcu_port fcu_top}} {
    puts "check_floorplan: no rules for design $design"
    exit 1
}
source flow/$design/settings.tcl
if {[info exists ::env(CHECK_SETTINGS)]} {
    source $::env(CHECK_SETTINGS)
}
if {[info exists ::env(CHECK_EDIT)]} {
    source $::env(CHECK_EDIT)
}

set tech  [[ord::get_db] getTech]
set die   [$block getDieArea]
set core  [$block getCoreArea]
set failures 0

proc fail {text} {
    global failures
    puts "FAIL: $text"
    incr failures
}

proc finish {} {
    global failures
    if {$failures} {
        puts "check_floorplan: $failures rules failed"
        exit 1
    }
    puts "check_floorplan: all rules met"
    exit 0
}

proc um {dbu} {
    return [ord::dbu_to_microns $dbu]
}

proc near {a b} {
    return [expr {abs($a - $b) < 0.001}]
}

proc layer_number {name} {
    return [[[ord::get_db] getTech] findLayer $name]
}

# ============================================================================
# Top: partition rows
# ============================================================================

# Channels, the west margin and the east column are held to the top's
# channel limit. North row u_port_0 to u_port_3 at R0, south row u_port_4 to
# u_port_7 at R180.
if {$design eq "fcu_top"} {
    set target_channel 12.0

    foreach name {west_margin channel column} {
        if {[set $name] > $target_channel} {
            fail "flow setting $name is [set $name] um, over $target_channel"
        }
    }

    set rows {north {} south {}}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $port_master} continue
        if {![regexp {u_port_(\d+)$} [$inst getName] -> index] || $index > 7} {
            fail "partition [$inst getName] has no slot"
            continue
        }
        set row         [expr {$index < 4 ? "north" : "south"}]
        set orientation [expr {$index < 4 ? "R0" : "R180"}]
        if {[$inst getOrient] ne $orientation} {
            fail "[$inst getName] is placed [$inst getOrient], not $orientation"
        }
        dict lappend rows $row $inst
    }

    dict for {row insts} $rows {
        if {[llength $insts] != 4} {
            fail "the $row row holds [llength $insts] partitions, not 4"
            continue
        }
        set spans [lsort -integer -index 0 [lmap inst $insts {
            set box [$inst getBBox]
            list [$box xMin] [$box xMax] [$inst getName]
        }]]
        set gaps [list "west margin" [expr {[lindex $spans 0 0] - [$die xMin]}]]
        for {set i 1} {$i < 4} {incr i} {
            lappend gaps "channel [lindex $spans $i-1 2] to [lindex $spans $i 2]" \
                [expr {[lindex $spans $i 0] - [lindex $spans $i-1 1]}]
        }
        lappend gaps "east column" [expr {[$die xMax] - [lindex $spans end 1]}]
        foreach {name width} $gaps {
            puts [format "%s row, %-30s %7.3f um" $row $name [um $width]]
            if {[um $width] > $target_channel + 1e-6} {
                fail "$row row: $name is [um $width] um wide, over $target_channel"
            }
        }
    }
}

# ============================================================================
# Top: partition pins on tracks
# ============================================================================

# Every signal pin of every partition must lie on a track of the top's grid
# for its layer, in both rows. A pin off the grid is reached only with a jog,
# which shorts at the pins' pitch.
proc on_track {layer box} {
    set grid [[ord::get_db_block] findTrackGrid $layer]
    if {$grid eq "NULL"} {
        return 0
    }
    if {[$layer getDirection] eq "HORIZONTAL"} {
        set twice [expr {[$box yMin] + [$box yMax]}]
        set patterns [$grid getNumGridPatternsY]
        set axis Y
    } else {
        set twice [expr {[$box xMin] + [$box xMax]}]
        set patterns [$grid getNumGridPatternsX]
        set axis X
    }
    for {set i 0} {$i < $patterns} {incr i} {
        lassign [$grid getGridPattern$axis $i] origin count step
        set offset [expr {$twice - 2 * $origin}]
        if {$offset >= 0 && $offset % (2 * $step) == 0 && $offset / (2 * $step) < $count} {
            return 1
        }
    }
    return 0
}

if {$design eq "fcu_top"} {
    dict for {row insts} $rows {
        foreach inst $insts {
            set checked {}
            set off {}
            foreach iterm [$inst getITerms] {
                if {[$iterm getSigType] in {POWER GROUND}} continue
                foreach geometry [$iterm getGeometries] {
                    lassign $geometry layer box
                    if {[$layer getType] ne "ROUTING"} continue
                    dict incr checked [$layer getName]
                    if {![on_track $layer $box]} {
                        dict incr off [$layer getName]
                    }
                }
            }
            puts "[$inst getName] [$inst getOrient] pins checked: $checked"
            dict for {name count} $off {
                fail "[$inst getName] ($row row) has $count of [dict get $checked $name] pins off the $name tracks"
            }
        }
    }
    finish
}

# ============================================================================
# Targets
# ============================================================================

# The targets are fixed here and the flow's settings are held to them.
set target_utilization 0.54
set target_top_layer   M6

if {![near $start_utilization $target_utilization]} {
    fail "flow settings start at $start_utilization utilization, not $target_utilization"
}
foreach {name value} [list top_layer $top_layer strap_layer $strap_layer signal_layers [lindex [split $signal_layers -] end]] {
    if {$value ne $target_top_layer} {
        fail "flow setting $name is $value, not $target_top_layer"
    }
}

# ============================================================================
# Outline and utilization
# ============================================================================

if {![near [um [$core dx]] $core_width] || ![near [um [$core dy]] $core_height]} {
    fail "core is [um [$core dx]] x [um [$core dy]] um, not $core_width x $core_height"
}
if {![near [um [$core xMin]] $core_margin_x] || ![near [um [$core yMin]] $core_margin_y] ||
    ![near [um [$die dx]] [expr {$core_width + 2 * $core_margin_x}]] ||
    ![near [um [$die dy]] [expr {$core_height + 2 * $core_margin_y}]]} {
    fail "die and core margins differ from the settings"
}
foreach {name step} [list core_width $site_width core_height $row_height core_margin_x $site_width core_margin_y $row_height] {
    set value [set $name]
    if {abs($value / $step - round($value / $step)) > 1e-6} {
        fail "$name of $value um is off the $step um grid"
    }
}

set property [odb::dbDoubleProperty_find $block starting_utilization]
if {$property eq "NULL"} {
    fail "the database holds no starting utilization"
} else {
    set start [$property getValue]
    puts [format "starting utilization %.1f%%" [expr {100 * $start}]]
    if {abs($start - $target_utilization) > 0.015} {
        fail [format "starting utilization %.1f%% is off the target" [expr {100 * $start}]]
    }
}

# ============================================================================
# Keep-outs and bands
# ============================================================================

# No cell in the ring between core and die edge, and every unit in its band.
# Buffers, inverters and ties that the repair adds at the top level are
# judged by where they were legalized, not by name.
proc band_box {x_low x_high y_low y_high} {
    global core core_margin_x core_margin_y
    return [list [ord::microns_to_dbu [expr {$core_margin_x + $x_low}]] \
                 [ord::microns_to_dbu [expr {$core_margin_x + $x_high}]] \
                 [ord::microns_to_dbu [expr {$core_margin_y + $y_low}]] \
                 [ord::microns_to_dbu [expr {$core_margin_y + $y_high}]]]
}
set bands [list \
    lane    $lane_units    [band_box 0 $core_width $bus_band_top $core_height] \
    spine   $spine_units   [band_box 0 $core_width 0 $spine_band_top] \
    stage_1 $stage_1_units [band_box 0 $stage_width $spine_band_top $bus_band_top] \
    stage_2 $stage_2_units [band_box [expr {$core_width - $stage_width}] $core_width $spine_band_top $bus_band_top]]
set outside 0
set misplaced {}
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
        incr outside
    }
    foreach {band units limits} $bands {
        lassign $limits x_low x_high y_low y_high
        if {[in_units [$inst getName] $units] && ![regexp {^(TAP|BUF|INV|TIE)} [[$inst getMaster] getName]]} {
            if {[$box xMin] < $x_low || [$box xMax] > $x_high || [$box yMin] < $y_low || [$box yMax] > $y_high} {
                dict incr misplaced $band
            }
        }
    }
}
if {$outside} {
    fail "$outside cells lie in the keep-out ring outside the core"
}
dict for {band count} $misplaced {
    fail "$count cells of the $band units lie outside their band"
}

# ============================================================================
# Pins
# ============================================================================

proc pin_box {bterm} {
    set pins [$bterm getBPins]
    if {![llength $pins]} {
        return {}
    }
    foreach box [[lindex $pins 0] getBoxes] {
        if {[$box getTechLayer] ne "NULL"} {
            return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [[$box getTechLayer] getName]]
        }
    }
    return {}
}

set middle [expr {([$die yMin] + [$die yMax]) / 2}]
set window [expr {[$die dy] / 4}]
set wrong {}
set heights {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] eq "POWER" || [$bterm getSigType] eq "GROUND"} continue
    set box [pin_box $bterm]
    if {![llength $box]} {
        lappend wrong "$name unplaced"
        continue
    }
    lassign $box x1 y1 x2 y2 layer
    if {[string match cell_in* $name] || [string match cell_out* $name]} {
        set side [expr {[string match cell_in* $name] ? "west" : "east"}]
        set edge [expr {$side eq "west" ? $x1 == [$die xMin] : $x2 == [$die xMax]}]
        if {!$edge || $layer ni $cell_layers || abs(($y1 + $y2) / 2 - $middle) > $window} {
            lappend wrong "$name not on the $side edge at mid height on [join $cell_layers /]"
        }
        regexp {\[(\d+)\]} $name -> bit
        dict lappend heights $bit [expr {($y1 + $y2) / 2}]
        continue
    }
    set outer 0
    foreach pattern $outer_ports {
        if {[string match $pattern $name]} {
            set outer 1
        }
    }
    if {$outer && $y2 != [$die yMax]} {
        lappend wrong "$name not on the outer (north) edge"
    }
    if {!$outer && $y1 != [$die yMin]} {
        lappend wrong "$name not on the spine (south) edge"
    }
}
dict for {bit pair} $heights {
    if {[llength $pair] != 2 || [lindex $pair 0] != [lindex $pair 1]} {
        lappend wrong "cell bus bit $bit is not level across the partition"
    }
}
if {[llength $wrong]} {
    fail "[llength $wrong] pins break the pin plan, first: [lrange $wrong 0 4]"
}

# Every signal pin keeps its layer's spacing to each supply strap on that
# layer, the spacing that the wider of the two shapes asks for over their
# common run. The top's router flags a pin that does not, since its wire
# into the pin lies on the pin.
set straps {}
foreach name $supply_nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [$box getTechLayer] ne "NULL"} {
                lappend straps [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
}
set crowded {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [$box getTechLayer]
            if {$layer eq "NULL"} continue
            foreach strap $straps {
                lassign $strap on_layer x1 y1 x2 y2
                if {$on_layer ne $layer} continue
                set run_x [expr {min($x2, [$box xMax]) - max($x1, [$box xMin])}]
                set run_y [expr {min($y2, [$box yMax]) - max($y1, [$box yMin])}]
                set gap_x [expr {max($x1 - [$box xMax], [$box xMin] - $x2)}]
                set gap_y [expr {max($y1 - [$box yMax], [$box yMin] - $y2)}]
                if {$run_x > 0 && $gap_y >= 0} {
                    set width [expr {max($y2 - $y1, [$box yMax] - [$box yMin])}]
                    set gap $gap_y
                    set run $run_x
                } elseif {$run_y > 0 && $gap_x >= 0} {
                    set width [expr {max($x2 - $x1, [$box xMax] - [$box xMin])}]
                    set gap $gap_x
                    set run $run_y
                } else {
                    continue
                }
                set need [$layer getSpacing $width $run]
                if {$gap < $need} {
                    lappend crowded "[$bterm getName] [um $gap] um from a strap on [$layer getName] (at least [um $need])"
                }
            }
        }
    }
}
if {[llength $crowded]} {
    fail "[llength $crowded] pins lie too near a supply strap, first: [lrange $crowded 0 2]"
}

# ============================================================================
# Routing layers and supply
# ============================================================================

set top_level [[$tech findLayer $target_top_layer] getRoutingLevel]
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            set layer [$box getTechLayer]
            if {$layer ne "NULL" && [$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $top_level} {
                fail "[$net getName] has a supply wire on [$layer getName]"
                break
            }
        }
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        foreach shape [$wire getShapes] {
            set layer [$shape getTechLayer]
            if {$layer ne "NULL" && [$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $top_level} {
                fail "[$net getName] is routed on [$layer getName]"
                break
            }
        }
    }
}
foreach bterm [$block getBTerms] {
    set box [pin_box $bterm]
    if {[llength $box] && [[$tech findLayer [lindex $box 4]] getRoutingLevel] > $top_level} {
        fail "pin [$bterm getName] is on [lindex $box 4]"
    }
}

foreach name $supply_nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        fail "supply net $name is missing"
        continue
    }
    set pins 0
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[$box getTechLayer] eq "NULL"} continue
                if {[[$box getTechLayer] getName] ne $strap_layer} {
                    fail "supply pin of $name on [[$box getTechLayer] getName]"
                }
                incr pins
            }
        }
    }
    if {$pins == 0} {
        fail "supply net $name has no $strap_layer strap pins"
    }
    puts "supply $name: $pins strap pins on $strap_layer"
}

# ============================================================================
# Scan
# ============================================================================

# Every flop is a rising-edge scan flop, apart from the asynchronous-clear
# stages of the reset synchronizers, for which the kit has no scan twin.
set flops 0
set plain {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(DFF|SDF|DHL|DLL)} $master]} continue
    incr flops
    if {[string match SDFH* $master]} continue
    if {[string match DFFASRHQN* $master] && [string match $reset_sync_stages [$inst getName]]} continue
    lappend plain "[$inst getName] ($master)"
}
puts "flops: $flops, not scan: [llength $plain]"
if {[llength $plain]} {
    fail "[llength $plain] flops are not scan flops, first: [lrange $plain 0 2]"
}

finish
