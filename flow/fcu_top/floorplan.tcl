# ----------------------------------------------------------------------------
# floorplan.tcl  fcu_top outline, rows and tracks
# ----------------------------------------------------------------------------

source flow/fcu_top/views.tcl

read_top_views
read_verilog $build/1_synth.v
link_design $design
read_sdc_strict $func_sdc

# ============================================================================
# Outline
# ============================================================================

# The die follows the partition's own outline: two rows of four partitions
# with the spine between them, and the cell bus column at the east end.
set port [[ord::get_db] findMaster $port_master]
set port_width  [ord::dbu_to_microns [$port getWidth]]
set port_height [ord::dbu_to_microns [$port getHeight]]

proc snap {value step} {
    return [expr {ceil($value / $step - 1e-6) * $step}]
}
set port_pitch [snap [expr {$port_width + $channel}] $site_width]
set port_rows  [snap $port_height $row_height]

set die_width  [expr {$west_margin + 3 * $port_pitch + [snap $port_width $site_width] + $column}]
set die_height [expr {2 * $edge_margin + 2 * $port_rows + $spine_height}]
puts [format "partition %.3f x %.3f um, die %.3f x %.3f um" $port_width $port_height $die_width $die_height]

# The core stands in from the die by a few rows, so that the outermost rails
# lie wholly inside it and take their vias.
initialize_floorplan \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin \
                     [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]] \
    -site asap7sc7p5t
source $kit_dir/openRoad/make_tracks.tcl

# ============================================================================
# Routing layers
# ============================================================================

set_routing_layers -signal $signal_layers -clock $clock_layers

check_constrained $exempt_ports
stage_verdict floorplan
write_db $build/2_1_floorplan.odb
