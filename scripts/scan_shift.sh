#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# scan_shift.sh  Shift patterns through every fcu_port scan chain
# ----------------------------------------------------------------------------
set -uo pipefail

cd "$(dirname "$0")/.."

netlist=${1:-}
if [ -z "$netlist" ]; then
    echo "usage: scripts/scan_shift.sh NETLIST" >&2
    exit 2
fi

fail() {
    echo "scan_shift: FAIL $*"
    exit 1
}

[ -f "$netlist" ] || fail "missing $netlist"
out=build/scan_shift/$(basename "$netlist" .v)
rm -rf "$out"
mkdir -p "$out"

# ============================================================================
# Cell models
# ============================================================================

# The kit ships Verilog for RVT only, so renamed copies stand in for the LVT
# cells, beside the primitives that both share. Every register output gets 10 ps of delay, because the models have
# none and a register deeper in the clock tree would otherwise take its
# neighbour's new value in the same shift.
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
kit_models=("$kit"/asap7sc7p5t_*_RVT_*.v)
[ -f "${kit_models[0]}" ] || fail "no cell models in $kit"
register_delay='s/^\(\s*\)buf (\(QN\?\), /\1buf #0.01 (\2, /'
{
    echo '`timescale 1ns/1ps'
    cat "${kit_models[@]}" | sed -e "$register_delay"
} >"$out/cells_R.v"
{
    echo '`timescale 1ns/1ps'
    sed -n '/^module /,/^endmodule/p' "${kit_models[@]}" | sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_L/g" -e "$register_delay"
} >"$out/cells_L.v"

# ============================================================================
# Testbench
# ============================================================================

# Expected chain lengths come from the netlist: every scan register sits on
# exactly one chain.
registers=$(grep -cE '^\s*SDFH' "$netlist")
[ "$registers" -gt 0 ] || fail "no scan registers in $netlist"

cat >"$out/scan_shift_tb.sv" <<EOF
\`timescale 1ns/1ps
module scan_shift_tb;
  localparam int CHAINS = 4;
  localparam int CYCLES = 3000;
  localparam int REGISTERS = $registers;

  logic       test_clk = 1'b0;
  logic [3:0] scan_in = '0;
  wire  [3:0] scan_out;
  logic       pattern [CHAINS][CYCLES];
  logic       observed [CHAINS][CYCLES];
  int         total = 0;
  int         failures = 0;

  fcu_port dut (
    .test_clk        (test_clk),
    .scan_mode       (1'b1),
    .scan_en         (1'b1),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .core_clk        (1'b0),
    .core_rst_n      (1'b1),
    .rx_lane_clk_0   (1'b0),
    .rx_lane_clk_1   (1'b0),
    .rx_lane_clk_2   (1'b0),
    .rx_lane_clk_3   (1'b0),
    .rx_lane_rst_n_0 (1'b1),
    .rx_lane_rst_n_1 (1'b1),
    .rx_lane_rst_n_2 (1'b1),
    .rx_lane_rst_n_3 (1'b1),
    .rx_lane_valid_0 (1'b0),
    .rx_lane_valid_1 (1'b0),
    .rx_lane_valid_2 (1'b0),
    .rx_lane_valid_3 (1'b0),
    .rx_lane_data_0  ('0),
    .rx_lane_data_1  ('0),
    .rx_lane_data_2  ('0),
    .rx_lane_data_3  ('0),
    .tx_ready_0      (1'b0),
    .tx_ready_1      (1'b0),
    .cell_in         ('0),
    .upd_ready_0     (1'b0),
    .upd_ready_1     (1'b0),
    .hpq_ready_0     (1'b0),
    .hpq_ready_1     (1'b0),
    .bc_valid_0      (1'b0),
    .bc_valid_1      (1'b0),
    .bc_data         ('0),
    .cfg_link_enable ('0),
    .cfg_token_interval ('0),
    .cfg_clear_counters (1'b0)
  );

  always #5 test_clk = ~test_clk;

  // Each chain gets its own pseudo-random pattern, driven after the falling
  // edge and observed just before the rising edge.
  initial begin
    logic [31:0] lfsr [CHAINS];
    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr[chain] = 32'h1234_5678 ^ (chain * 32'h0101_0101);
    end
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge test_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        lfsr[chain] = {lfsr[chain][30:0], lfsr[chain][31] ^ lfsr[chain][21] ^ lfsr[chain][1] ^ lfsr[chain][0]};
        pattern[chain][cycle] = lfsr[chain][0];
        scan_in[chain] = lfsr[chain][0];
      end
      #4;
      for (int chain = 0; chain < CHAINS; chain++) begin
        observed[chain][cycle] = scan_out[chain];
      end
    end

    // A chain of length L that inverts an odd number of times shows the
    // pattern of L cycles before, inverted. No length may fit a broken chain.
    for (int chain = 0; chain < CHAINS; chain++) begin
      int length;
      bit inverted;
      length = -1;
      inverted = 0;
      for (int candidate = 1; candidate < CYCLES - 200 && length < 0; candidate++) begin
        for (int polarity = 0; polarity < 2 && length < 0; polarity++) begin
          bit match;
          match = 1;
          for (int cycle = candidate; cycle < CYCLES && match; cycle++) begin
            if (observed[chain][cycle] !== (pattern[chain][cycle - candidate] ^ polarity[0]))
              match = 0;
          end
          if (match) begin
            length = candidate;
            inverted = polarity[0];
          end
        end
      end
      if (length < 0) begin
        \$display("chain %0d broken", chain);
        failures++;
      end else begin
        \$display("chain %0d length %0d%s", chain, length, inverted ? " inverted" : "");
        total += length;
      end
    end
    if (failures == 0 && total != REGISTERS) begin
      \$display("chains hold %0d of %0d scan registers", total, REGISTERS);
      failures++;
    end
    \$display("RESULT %s", failures == 0 ? "PASS" : "FAIL");
    \$finish;
  end
endmodule
EOF

# ============================================================================
# Compile and run
# ============================================================================

timeout "${SCAN_SHIFT_COMPILE_SECONDS:-900}" \
    iverilog -g2012 -s scan_shift_tb -o "$out/sim.vvp" \
    "$out/cells_R.v" "$out/cells_L.v" "$netlist" "$out/scan_shift_tb.sv" >"$out/compile.log" 2>&1
status=$?
[ "$status" -eq 124 ] && fail "compile timeout, see $out/compile.log"
[ "$status" -eq 0 ] || fail "compile error, see $out/compile.log"

timeout "${SCAN_SHIFT_RUN_SECONDS:-1800}" vvp -n "$out/sim.vvp" >"$out/sim.log" 2>&1
status=$?
[ "$status" -eq 124 ] && fail "simulation timeout, see $out/sim.log"

grep '^chain' "$out/sim.log"
verdict=$(grep -m 1 '^RESULT ' "$out/sim.log")
case "$verdict" in
    "RESULT PASS") echo "scan_shift: PASS, $registers registers" ;;
    "RESULT FAIL") fail "see $out/sim.log" ;;
    *) fail "no verdict (vvp exit $status), see $out/sim.log" ;;
esac
