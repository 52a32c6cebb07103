# ----------------------------------------------------------------------------
# backend.tcl  fcu_port scan, clock tree and routing settings
# ----------------------------------------------------------------------------

# ============================================================================
# Scan
# ============================================================================

# Synchronizer stages whose output must reach only the next stage, so the
# chain runs straight from each into the stage it feeds.
set sync_inner_stages {*sync/meta_q* *reset_sync/hold_q*}
set lockup_latch      DLLx1_ASAP7_75t_L
set kit_buffer        BUFx2_ASAP7_75t_L
set stitch_band       2.16
set scan_mode_buffer  BUFx4_ASAP7_75t_L
set scan_mode_root    BUFx12_ASAP7_75t_L

# ============================================================================
# Clock trees
# ============================================================================

set clock_root_buffer      BUFx12_ASAP7_75t_L
set clock_buffers          {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_estimate_layer   M5

# Margins in ps, over the SDC's uncertainty
set setup_margin           10
set hold_margin            10

# ============================================================================
# Routing
# ============================================================================

set route_adjustments      {M2 0.50 M3 0.30 M4 0.40 M5 0.30 M6 0.40}
set route_iterations       64

# Fill, largest first
set fill_cells             {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5}
