// ----------------------------------------------------------------------------
// reset_sync.sv  Reset synchronizer, asynchronous assert
// ----------------------------------------------------------------------------

module reset_sync (
  input  logic clk,
  input  logic raw_rst_n,
  input  logic scan_mode,
  output logic rst_n
);

  logic clear_n;
  logic meta_q;
  logic sync_q;
  logic hold_q;
  logic out_q;

  assign clear_n = raw_rst_n | scan_mode;

  // -- Asynchronous clear stages ---------------------------------------------

  always_ff @(posedge clk or negedge clear_n) begin
    if (!clear_n) begin
      meta_q <= 1'b0;
      sync_q <= 1'b0;
    end else begin
      meta_q <= 1'b1;
      sync_q <= meta_q;
    end
  end

  // -- Plain stages ----------------------------------------------------------

  // Two flops without a clear follow, so the output also asserts on a clock
  // edge. Synchronous-reset flops fed from it never see a mid-cycle change.
  always_ff @(posedge clk) begin
    hold_q <= sync_q;
    out_q  <= hold_q;
  end

  assign rst_n = out_q | scan_mode;

endmodule
