# ----------------------------------------------------------------------------
# fcu_top.toml  sign-off configuration of the top
# ----------------------------------------------------------------------------

# The supply is fed at bump points on the M9 straps, on a 30 um grid and a
# 15 um grid over the SRAM row, made by scripts/power_sources.tcl.
include = ["signoff/fcu_top.limits.toml", "signoff/fcu_top.sources.toml"]
design  = "designs/fcu_top.json"

# The constraint audit of mode func at SS ran past the tool's 60 minute
# time-out once other runs shared the machine, so every time-out is
# tripled.
patience = 3

# The partition's views are read from here. Point it elsewhere with
# -D port_views=DIR to judge the top against another build of fcu_port.
[vars]
port_views = "build/fcu_port/views"

[files]
synth = "build/fcu_top/1_synth.v"
odb   = "build/fcu_top/6_final.odb"
gds   = "build/fcu_top/6_final.gds"

# ============================================================================
# Modes
# ============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/fcu_top_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/fcu_top_shift.sdc"]

# ============================================================================
# Port budgets beyond the specification's
# ============================================================================

# The interrupt is a register-port output and keeps that port's budget.
[[timing.port]]
name      = "cfg_irq"
modes     = ["func"]
output_ns = [0.0, 1.0]

# Scan ports carry no data in mode func.
[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["func"]
input_ns  = [0.0, 0.2]
output_ns = [0.0, 0.2]

# In mode shift the tester drives and samples every port on test_clk.
[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]

# ============================================================================
# Macros
# ============================================================================

[[macro]]
name = "fcu_port"
lef  = "$port_views/fcu_port.lef"
gds  = "build/fcu_port/6_final.gds"

[macro.lib]
slow    = "$port_views/fcu_port_slow.lib"
typical = "$port_views/fcu_port_typical.lib"
fast    = "$port_views/fcu_port_fast.lib"

[[macro]]
name  = "fakeram7_256x32"
model = ["model/sram/fakeram7_256x32.sv"]

[[macro]]
name  = "fakeram7_128x64"
model = ["model/sram/fakeram7_128x64.sv"]

# ============================================================================
# Crossings
# ============================================================================

[[crossing]]
scheme = "other"
from   = ["core_rst_n", "rx_lane_rst_n_*"]
to     = ["u_port_*.core_rst_n", "u_port_*.rx_lane_rst_n_*"]
modes  = ["func"]
reason = "raw resets into the partitions' reset pins, behind which each partition has its own reset synchronizers, checked by the partition's run"

[[crossing]]
scheme = "other"
from   = ["scan_in", "u_port_*.scan_out"]
to     = ["u_port_*.scan_in"]
modes  = ["func"]
reason = "scan paths into each partition's first chain register, a lane register, which in mode func never samples its scan input since scan_en is held low"

[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "cfg_rst_n"]
modes  = ["func"]
reason = "raw resets from outside, asynchronous to every clock, each into the reset synchronizer of its domain here"

# ============================================================================
# Inserted logic
# ============================================================================

[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the flops are swapped for scan flops and chained after synthesis"

# The top's layout joins each partition's four chains in series, so scan_in[1]
# to [3] of a partition take the scan_out of its chain before, where the RTL
# and the synthesised netlist give them the top's scan_in. Each reaches only
# the SI pin of its chain's first register, so they are held at 0 here.
[[inserted]]
hold   = { "u_port_*/scan_in[1]" = 0, "u_port_*/scan_in[2]" = 0, "u_port_*/scan_in[3]" = 0 }
stage  = "layout"
reason = "each partition's chains are joined in series after synthesis, and a partition reads its scan inputs only with scan_en high"

# ============================================================================
# Mutants
# ============================================================================

# The partition has its own testbench, whose mutant run covers its modules
# at the partition's bars. At the top it is simulated as written, with all
# the modules inside it, so that the top's draw falls on the top's own logic.
[[mutants.keep]]
module = "fcu_port"
reason = "partition, judged by its own testbench and mutant run"

# ============================================================================
# Ports left constant or unread by the specification
# ============================================================================

[[allow]]
what   = "constant_output"
names  = ["s_axil_bresp[0]", "s_axil_rresp[0]"]
reason = "the register port answers OKAY (0) or SLVERR (2) only, so bit 0 of each response is always 0 (Cringle-FCU interface, 4.1 Ports)"

[[allow]]
what   = "unread_input"
names  = ["s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_araddr[0]", "s_axil_araddr[1]",
          "s_axil_wstrb[0]", "s_axil_wstrb[1]", "s_axil_wstrb[2]", "s_axil_wstrb[3]"]
reason = "the register port takes byte addresses with bits 1:0 ignored and writes whole words, so the low address bits and the write strobes are not read (Cringle-FCU interface, 4.1 Ports)"
