// ----------------------------------------------------------------------------
// cell_stage.sv  One cell bus pipeline stage
// ----------------------------------------------------------------------------

module cell_stage (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [319:0] cell_in,
  output logic [319:0] cell_out
);

  logic         valid_q;
  logic [318:0] payload_q;
  logic         payload_clk;

  // The valid flop is clocked every cycle. Gating it as well would repeat the
  // last cell in every idle cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
    end else begin
      valid_q <= cell_in[319];
    end
  end

  clock_gate u_payload_gate (
    .clk       (clk),
    .enable    (cell_in[319]),
    .scan_en   (scan_en),
    .gated_clk (payload_clk)
  );

  always_ff @(posedge payload_clk) begin
    payload_q <= cell_in[318:0];
  end

  assign cell_out = {valid_q, payload_q};

endmodule
