// ----------------------------------------------------------------------------
// sync_bit.sv  Two-flop bit synchronizer
// ----------------------------------------------------------------------------

module sync_bit (
  input  logic clk,
  input  logic d,
  output logic q
);

  logic meta_q;
  logic sync_q;

  always_ff @(posedge clk) begin
    meta_q <= d;
    sync_q <= meta_q;
  end

  assign q = sync_q;

endmodule
