// ----------------------------------------------------------------------------
// clock_divider.sv  Divide-by-2 clock generator
// ----------------------------------------------------------------------------

module clock_divider (
  input  logic clk,
  output logic clk_divided
);

  logic divided_q;

  // No reset, so the divided clock keeps running through a core reset. The
  // if form lets a four-state simulation leave X at the first edge.
  always_ff @(posedge clk) begin
    if (divided_q)
      divided_q <= 1'b0;
    else
      divided_q <= 1'b1;
  end

  assign clk_divided = divided_q;

endmodule
