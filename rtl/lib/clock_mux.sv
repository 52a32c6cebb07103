// ----------------------------------------------------------------------------
// clock_mux.sv  Functional or test clock select
// ----------------------------------------------------------------------------

module clock_mux (
  input  logic func_clk,
  input  logic test_clk,
  input  logic select_test,
  output logic clk_out
);

  assign clk_out = select_test ? test_clk : func_clk;

endmodule
