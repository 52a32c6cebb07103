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

  // The generated clock is defined on this buffer's output, because the
  // clock tree builder fails on a clock created on the flop's own output.
  BUFx4_ASAP7_75t_R u_clock_buffer (
    .A (divided_q),
    .Y (clk_divided)
  );

endmodule
