// ----------------------------------------------------------------------------
// crc16_check.sv  Received message CRC and type check
// ----------------------------------------------------------------------------

module crc16_check
  import fcu_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        msg_valid,
  input  logic [63:0] msg_data,
  output logic        chk_valid,
  output logic        chk_good,
  output logic        chk_resend,
  output logic [38:0] chk_update
);

  // -- Stage 1: CRC and type decode ------------------------------------------

  logic        valid1_q;
  logic [15:0] crc1_q;
  logic [15:0] received1_q;
  logic        is_update1_q;
  logic        is_resend1_q;
  logic [38:0] update1_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid1_q <= 1'b0;
    end else begin
      valid1_q <= msg_valid;
    end
  end

  // Bit 48 enters the CRC but is dropped from the update.
  always_ff @(posedge clk) begin
    crc1_q       <= crc16_48(msg_data[63:16]);
    received1_q  <= msg_data[15:0];
    is_update1_q <= (msg_data[63:56] == MSG_BLOCK_UPDATE);
    is_resend1_q <= (msg_data[63:56] == MSG_RESEND);
    update1_q    <= {msg_data[55:49], msg_data[47:16]};
  end

  // -- Stage 2: compare ------------------------------------------------------

  logic        valid2_q;
  logic        good2_q;
  logic        resend2_q;
  logic [38:0] update2_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid2_q <= 1'b0;
    end else begin
      valid2_q <= valid1_q;
    end
  end

  always_ff @(posedge clk) begin
    good2_q   <= (crc1_q == received1_q) & (is_update1_q | is_resend1_q);
    resend2_q <= is_resend1_q;
    update2_q <= update1_q;
  end

  assign chk_valid  = valid2_q;
  assign chk_good   = good2_q;
  assign chk_resend = resend2_q;
  assign chk_update = update2_q;

endmodule
