# ----------------------------------------------------------------------------
# fcu_port.toml  partition sign-off configuration
# ----------------------------------------------------------------------------

include = "signoff/fcu_port.limits.toml"
design  = "designs/fcu_port.json"

[files]
synth = "build/fcu_port/1_synth.v"
odb   = "build/fcu_port/6_final.odb"
gds   = "build/fcu_port/6_final.gds"

# ============================================================================
# Modes
# ============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/fcu_port_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/fcu_port_shift.sdc"]

# ============================================================================
# Port budgets
# ============================================================================

# Delays outside the partition, counted from the mean register arrival.
# The top drives every input from a register or straight from its own pin.

[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name      = "cell_*"
modes     = ["func"]
input_ns  = [0.0, 0.65]
output_ns = [0.0, 0.65]

[[timing.port]]
name      = "tx_*"
modes     = ["func"]
input_ns  = [0.0, 0.52]
output_ns = [0.0, 0.52]

[[timing.port]]
name      = "upd_*"
modes     = ["func"]
input_ns  = [0.0, 0.6]
output_ns = [0.0, 0.6]

[[timing.port]]
name      = "hpq_*"
modes     = ["func"]
input_ns  = [0.0, 0.6]
output_ns = [0.0, 0.6]

[[timing.port]]
name      = "bc_*"
modes     = ["func"]
input_ns  = [0.0, 0.6]
output_ns = [0.0, 0.6]

[[timing.port]]
name     = "cfg_*"
modes    = ["func"]
input_ns = [0.0, 0.6]

[[timing.port]]
name      = "sts_*"
modes     = ["func"]
output_ns = [0.0, 0.6]

# Lane data counts from the partition's own lane clock pin.
[[timing.port]]
name     = "rx_lane_valid_*"
modes    = ["func"]
input_ns = [0.0, 0.56]
against  = "pin"

[[timing.port]]
name     = "rx_lane_data_*"
modes    = ["func"]
input_ns = [0.0, 0.56]
against  = "pin"

# In shift every port is timed against test_clk with 40% of its period
# outside, which the tester meets with room to spare.
[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

# ============================================================================
# Crossings
# ============================================================================

[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "rx_lane_rst_n_*"]
modes  = ["func"]
reason = "raw resets from the top, asynchronous to every clock, each into its reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["g_lane*u_buffer/wr_gray_q*", "g_lane*u_buffer/rd_gray_q*"]
reason = "Gray pointers of the elastic buffers, one bit changing per word"

[[crossing]]
scheme = "synchroniser"
from   = ["g_lane*u_buffer/overflow_toggle_q*", "g_lane*u_buffer/wr_running_q*", "g_lane*u_read_reset_sync/out_q*"]
reason = "overflow toggle and the running state of each side of an elastic buffer, single bits held for many cycles"

[[crossing]]
scheme = "qualified"
from   = ["g_lane*u_buffer/memory*"]
reason = "elastic buffer words, read only after the synchronized write pointer shows them written"

# ============================================================================
# Scan
# ============================================================================

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "every flop is swapped for its scan twin after synthesis, and the four chains, their lockup latches and the port buffers are added in the layout"

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches where each chain passes from its lane clock tree to the core tree, read only by scan inputs"

[[allow]]
what   = "constant_output"
names  = ["tx_data_0[58]", "tx_data_0[59]", "tx_data_0[60]", "tx_data_0[61]", "tx_data_0[62]", "tx_data_0[63]",
          "tx_data_1[58]", "tx_data_1[59]", "tx_data_1[60]", "tx_data_1[61]", "tx_data_1[62]", "tx_data_1[63]"]
reason = "bits 63:58 are the top of the message type, which is 0x01 or 0x02 and so always zero there"
