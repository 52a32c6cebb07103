# ----------------------------------------------------------------------------
# settings.tcl  fcu_top floorplan, macro, pin and grid settings
# ----------------------------------------------------------------------------

set design     fcu_top
set build      $::env(TOP_BUILD)
set port_views $::env(PORT_VIEWS)
set func_sdc   constraints/fcu_top_func.sdc
set shift_sdc  constraints/fcu_top_shift.sdc
# Both corners, or the one corner that FCU_CORNERS names for a stage that
# must time a divided clock with its own corner's latency
set corners    [expr {[info exists ::env(FCU_CORNERS)] ? $::env(FCU_CORNERS) : {slow fast}}]

# Ports and pins with no port delay or clocked path in mode func: the
# asynchronous resets and the partitions' reset pins, which set_max_delay
# bounds, the forwarded clock and the clock of mode shift.
set exempt_ports {core_rst_n cfg_rst_n rx_lane_rst_n_* u_port_*/core_rst_n u_port_*/rx_lane_rst_n_*
                  cfg_clk_out test_clk}

# ============================================================================
# Floorplan
# ============================================================================

# Distances in um, each a whole number of sites (0.054 um) across or of
# rows (0.27 um) up. The macro stage then moves each partition by less than
# a track period onto the top's tracks, and the channels, the west margin
# and the column stay within the 12 um allowed to a top channel. The west
# margin holds the port buffers of both cell bus ends, 320 beside each
# partition's bus pins: at 4.32 um their wires overflowed the global route
# by 42,241 (run record fcu_top_cts_grt). The east column carries the 320
# nets of the bus turn, each with one buffer.
set site_width    0.054
set row_height    0.270
set core_margin   1.080
set edge_margin   5.400
set west_margin   10.800
set channel       10.800
set column        11.988
set spine_height  70.200

# ============================================================================
# Macros
# ============================================================================

set port_master   fcu_port
set bank_master   fakeram7_256x32
set state_master  fakeram7_128x64
set local_pattern *local*
set merge_pattern *merge*

# The SRAMs face each other in pairs across a logic channel that holds both
# arbiters and the hold buffers of their pins. Pairs stand back to back,
# west to east, with the local and merge state nearest the depth report and
# register ports. A number is a reach bank.
# At a back gap of 6.048 um the row spanned x 89.7 to 274.8 um, and the
# bank and ingress logic crowded the bands above and below banks 2 to 4:
# the global route overflowed by 37 edges at x 176 to 218 um, and the
# detailed route left 73 markers at the top corners of banks 3 and 4. The
# gap is three times that now (row from x 65.5 to 299.0 um), so that the
# crowded logic can stand between the middle banks at full routing height.
set sram_pairs    {{local merge} {0 1} {2 3} {4 5} {6 7}}
set pin_channel   12.096
set back_gap      18.144
set macro_halo    1.080

# Macro pin layers to put on the top's tracks, most important first: the
# partitions' lane edge, then the two layers of the cell bus.
set track_layers  {M5 M4 M6}

# Spine units by colour in the layout picture: crossbar stage 1 green,
# banks with their arbiters yellow, sweep, merge and broadcast cyan, local
# state magenta, register port red
set image_units {
    {g_ingress*}
    {g_bank*}
    {u_sweep.* u_merge.* u_broadcast.* u_link_events.*}
    {u_local_state.*}
    {u_reg_file.* u_axil_slave.*}
}

# ============================================================================
# Pins
# ============================================================================

set edge_layers   {M5}
set side_layers   {M4 M6}

# ============================================================================
# Routing and supply
# ============================================================================

set signal_layers M2-M7
set clock_layers  M4-M7
set supply_nets   {VDD VSS}
set tap_distance  25
set place_density 0.60

# Registers behind each partition clock pin: core_clk, then each lane
# clock. Counted with all_registers on the partition's routed netlist
# under its func SDC (run fcu_clean_signoff); they weight the partitions'
# mean clock arrival in the shift hold stage.
set port_registers {3019 590}

# Fences for the crossbar stages: stage_1, stage_2, both or none. Stage 1
# beside its partition took core_clk at placement from +8.7 to -257.9 ps,
# because each bank's request, pick, grant and pop back to all 16 ingress
# stages is one cycle of logic that then spans the spine (run record
# fcu_top_stage_placement), so the stages are placed freely.
set crossbar_fences {}
