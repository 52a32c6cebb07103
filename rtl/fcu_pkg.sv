// ----------------------------------------------------------------------------
// fcu_pkg.sv  Cringle-FCU message codes and CRC-16
// ----------------------------------------------------------------------------

package fcu_pkg;

  // -- Lane words ------------------------------------------------------------

  localparam logic [31:0] ALIGN_WORD       = 32'hB5A5_4A5B;

  // -- Message types ---------------------------------------------------------

  localparam logic [7:0]  MSG_BLOCK_UPDATE = 8'h01;
  localparam logic [7:0]  MSG_RESEND       = 8'h02;

  // -- Link events on hpq_data -----------------------------------------------

  localparam logic [1:0]  EVENT_LINK_DOWN  = 2'd1;
  localparam logic [1:0]  EVENT_LINK_UP    = 2'd2;
  localparam logic [1:0]  EVENT_RESEND     = 2'd3;

  // -- CRC-16 over message bits 63:16 ----------------------------------------

  // Polynomial 0x1021, initial value 0xFFFF, bit 47 first, no reflection,
  // no final XOR
  function automatic logic [15:0] crc16_48(input logic [47:0] data);
    logic [15:0] crc;
    logic        feedback;
    crc = 16'hFFFF;
    for (int i = 47; i >= 0; i--) begin
      feedback = crc[15] ^ data[i];
      crc = {crc[14:0], 1'b0} ^ ({16{feedback}} & 16'h1021);
    end
    return crc;
  endfunction

  // -- Derived constants -----------------------------------------------------

  // The CRC is affine in its data, so setting the spare bit (bit 32 of the
  // CRC input) always flips the same CRC bits.
  localparam logic [15:0] CRC_SPARE_DELTA  = crc16_48(48'h0001_0000_0000) ^ crc16_48(48'h0);

  localparam logic [63:0] RESEND_MESSAGE   = {MSG_RESEND, 40'h0, crc16_48({MSG_RESEND, 40'h0})};

endpackage
