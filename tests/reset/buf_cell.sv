// ----------------------------------------------------------------------------
// buf_cell.sv  Icarus stand-in for the kit clock buffer
// ----------------------------------------------------------------------------

module BUFx4_ASAP7_75t_R (
  input  logic A,
  output logic Y
);

  assign Y = A;

endmodule
