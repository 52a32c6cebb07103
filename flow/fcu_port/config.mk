# ----------------------------------------------------------------------------
# config.mk  ORFS synthesis settings for fcu_port
# ----------------------------------------------------------------------------

export DESIGN_NAME        = fcu_port
export DESIGN_NICKNAME    = fcu_port
export PLATFORM           = asap7

# ============================================================================
# Sources and constraints
# ============================================================================

export VERILOG_FILES      = $(PORT_RTL)
export SYNTH_HDL_FRONTEND = slang
export VERILOG_TOP_PARAMS = EB_DEPTH $(EB_DEPTH)
export SDC_FILE           = $(PROJECT)/constraints/fcu_port_func.sdc

# ============================================================================
# Mapping
# ============================================================================

# LVT comes first, so flops and tie cells are LVT and ABC may still pick RVT
# gates off the critical paths. SLVT is left out to keep its share at zero.
export ASAP7_USE_VT           = LVT RVT
export CORNER                 = WC
export ABC_CLOCK_PERIOD_IN_PS = 1000

# The stock adder map (FAx1, HAxp5) is slow at this clock, so Yosys maps the
# adders and counters as plain gates.
export ADDER_MAP_FILE         =

# Every module is kept, so that the cells carry their unit's instance path
# and the floorplan can put each unit in its band.
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

export NUM_CORES              = $(THREADS)
