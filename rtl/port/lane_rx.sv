// ----------------------------------------------------------------------------
// lane_rx.sv  Lane input register
// ----------------------------------------------------------------------------

module lane_rx
  import fcu_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rx_valid,
  input  logic [31:0] rx_data,
  output logic        word_valid,
  output logic        word_align,
  output logic [31:0] word_data
);

  logic        valid_q;
  logic        align_q;
  logic [31:0] data_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
    end else begin
      valid_q <= rx_valid;
    end
  end

  // The alignment compare sits ahead of the register so that the core side
  // never decodes a 32-bit word.
  always_ff @(posedge clk) begin
    align_q <= (rx_data == ALIGN_WORD);
    data_q  <= rx_data;
  end

  assign word_valid = valid_q;
  assign word_align = align_q;
  assign word_data  = data_q;

endmodule
