// ----------------------------------------------------------------------------
// msg_builder.sv  Transmit message holder and builder
// ----------------------------------------------------------------------------

module msg_builder
  import fcu_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        enable,
  input  logic        stalled,
  input  logic        request_set,
  input  logic        token,
  output logic        taken,

  // -- Broadcast in ----------------------------------------------------------
  input  logic        bc_valid,
  output logic        bc_ready,
  input  logic [38:0] bc_data,

  // -- Link transmit ---------------------------------------------------------
  output logic        tx_valid,
  input  logic        tx_ready,
  output logic [63:0] tx_data,

  // -- Stall monitor ---------------------------------------------------------
  output logic        tx_waiting,
  output logic        tx_taken
);

  logic        bc_ready_q;
  logic        request_pending_q;
  logic        tx_valid_q;
  logic [63:0] tx_data_q;
  logic        waiting_q;
  logic        taken_q;

  logic        hold_valid_q;
  logic [6:0]  hold_block_q;
  logic [31:0] hold_state_q;
  logic        crc_valid_q;
  logic [15:0] crc_plain_q;
  logic        low_match_q;
  logic        ready_valid_q;
  logic        spare_q;
  logic [15:0] crc_final_q;

  logic        discard;
  logic        accept;
  logic        hold_load;
  logic        load;
  logic        load_request;
  logic        load_block;
  logic        spare_needed;

  // A stalled or disabled link keeps taking broadcast blocks and drops them,
  // so it never holds the broadcast back.
  assign discard      = stalled | ~enable;
  assign accept       = bc_valid & bc_ready_q;
  assign hold_load    = accept & ~discard;

  assign taken        = tx_valid_q & tx_ready;
  assign load         = ~tx_valid_q & token & enable & (request_pending_q | ready_valid_q);
  assign load_request = load & request_pending_q;
  assign load_block   = load & ~request_pending_q;

  // -- Broadcast ready -------------------------------------------------------

  // Once high, ready stays high until a handshake. The holder is empty
  // whenever ready is high outside a discard period.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bc_ready_q <= 1'b0;
    end else begin
      bc_ready_q <= discard | (~accept & (bc_ready_q | ~hold_valid_q));
    end
  end

  // -- Block holder ----------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_valid_q <= 1'b0;
    end else if (hold_load) begin
      hold_valid_q <= 1'b1;
    end else if (load_block || discard) begin
      hold_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (hold_load) begin
      hold_block_q <= bc_data[38:32];
      hold_state_q <= bc_data[31:0];
    end
  end

  // -- CRC stages ------------------------------------------------------------

  // Stage one computes the CRC with the spare bit clear. Stage two sets the
  // spare bit when lane 1 would otherwise read as the alignment word.
  always_ff @(posedge clk) begin
    if (!rst_n || hold_load || load_block || discard) begin
      crc_valid_q   <= 1'b0;
      ready_valid_q <= 1'b0;
    end else begin
      crc_valid_q   <= hold_valid_q;
      ready_valid_q <= crc_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    crc_plain_q <= crc16_48({MSG_BLOCK_UPDATE, hold_block_q, 1'b0, hold_state_q});
    low_match_q <= (hold_state_q[15:0] == ALIGN_WORD[31:16]);
  end

  assign spare_needed = low_match_q & (crc_plain_q == ALIGN_WORD[15:0]);

  always_ff @(posedge clk) begin
    spare_q     <= spare_needed;
    crc_final_q <= spare_needed ? crc_plain_q ^ CRC_SPARE_DELTA : crc_plain_q;
  end

  // -- Re-send request -------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n || load_request) begin
      request_pending_q <= 1'b0;
    end else if (request_set) begin
      request_pending_q <= 1'b1;
    end
  end

  // -- Transmit offer --------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tx_valid_q <= 1'b0;
    end else if (tx_valid_q) begin
      tx_valid_q <= ~tx_ready;
    end else begin
      tx_valid_q <= load;
    end
  end

  always_ff @(posedge clk) begin
    if (load_request) begin
      tx_data_q <= RESEND_MESSAGE;
    end else if (load_block) begin
      tx_data_q <= {MSG_BLOCK_UPDATE, hold_block_q, spare_q, hold_state_q, crc_final_q};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      waiting_q <= 1'b0;
      taken_q   <= 1'b0;
    end else begin
      waiting_q <= tx_valid_q & ~tx_ready;
      taken_q   <= taken;
    end
  end

  assign bc_ready   = bc_ready_q;
  assign tx_valid   = tx_valid_q;
  assign tx_data    = tx_data_q;
  assign tx_waiting = waiting_q;
  assign tx_taken   = taken_q;

endmodule
