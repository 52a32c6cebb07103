// ----------------------------------------------------------------------------
// link_deskew.sv  Lane pairing and alignment search
// ----------------------------------------------------------------------------

module link_deskew (
  input  logic        clk,
  input  logic        rst_n,

  // -- Lanes from the elastic buffers ----------------------------------------
  input  logic        lane0_valid,
  input  logic [32:0] lane0_word,
  input  logic        lane1_valid,
  input  logic [32:0] lane1_word,

  // -- Control ---------------------------------------------------------------
  input  logic        hold,
  input  logic        resync,

  // -- Messages --------------------------------------------------------------
  output logic        aligned,
  output logic        msg_valid,
  output logic [63:0] msg_data
);

  localparam int STORE_DEPTH = 5;

  logic        aligned_q;
  logic        msg_valid_q;
  logic [63:0] msg_data_q;

  logic        head0_valid;
  logic        head1_valid;
  logic [32:0] head0_word;
  logic [32:0] head1_word;
  logic        head0_align;
  logic        head1_align;
  logic        take0;
  logic        take1;
  logic        overflow0;
  logic        overflow1;
  logic        expire;
  logic        down_q;
  logic        flush;

  // -- Lane stores -----------------------------------------------------------

  deskew_store #(
    .DEPTH (STORE_DEPTH),
    .WIDTH (33)
  ) u_store0 (
    .clk        (clk),
    .rst_n      (rst_n),
    .flush      (flush),
    .in_valid   (lane0_valid),
    .in_word    (lane0_word),
    .take       (take0),
    .head_valid (head0_valid),
    .head_word  (head0_word),
    .overflow   (overflow0)
  );

  deskew_store #(
    .DEPTH (STORE_DEPTH),
    .WIDTH (33)
  ) u_store1 (
    .clk        (clk),
    .rst_n      (rst_n),
    .flush      (flush),
    .in_valid   (lane1_valid),
    .in_word    (lane1_word),
    .take       (take1),
    .head_valid (head1_valid),
    .head_word  (head1_word),
    .overflow   (overflow1)
  );

  // -- Head decisions --------------------------------------------------------

  logic pair;
  logic both_align;
  logic one_align;
  logic found;

  assign head0_align = head0_word[32];
  assign head1_align = head1_word[32];

  assign pair        = head0_valid & head1_valid;
  assign both_align  = pair & head0_align & head1_align;
  assign one_align   = pair & (head0_align ^ head1_align);
  assign found       = ~aligned_q & both_align;

  // While searching, a lane drops every head that is not the alignment word
  // and keeps an alignment word until the other lane shows one too.
  assign take0 = aligned_q ? pair : (head0_valid & (~head0_align | found | expire));
  assign take1 = aligned_q ? pair : (head1_valid & (~head1_align | found | expire));

  // -- Lone alignment word ---------------------------------------------------

  // An alignment word whose partner has not shown within 8 cycles is dropped.
  // Its partner was flushed or lost, and pairing it with the next one would
  // align the lanes a whole alignment period apart. 3 words of skew and the
  // two crossings part the copies of one slot by at most 6 cycles.

  logic       lone_align;
  logic [2:0] wait_q;

  assign lone_align = ~aligned_q & ((head0_valid & head0_align) ^ (head1_valid & head1_align));

  // Taken straight from the count to keep it off the head path. A full count
  // with no lone word left means both lanes show the alignment word, and
  // both heads are taken anyway.
  assign expire = &wait_q;

  always_ff @(posedge clk) begin
    if (!rst_n || flush || !lone_align || expire) begin
      wait_q <= 3'd0;
    end else begin
      wait_q <= wait_q + 3'd1;
    end
  end

  // -- Down flush ------------------------------------------------------------

  // Every cause of a down empties both stores. The flush follows one cycle
  // later so that the pairing decision never feeds the stores' clear in the
  // same cycle. A full store loses only its newest word, so the heads still
  // pair correctly meanwhile.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      down_q <= 1'b0;
    end else begin
      down_q <= overflow0 | overflow1 | resync | (aligned_q & one_align);
    end
  end

  assign flush = hold | down_q;

  // -- Alignment state -------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n || flush || resync) begin
      aligned_q <= 1'b0;
    end else if (found) begin
      aligned_q <= 1'b1;
    end else if (aligned_q && one_align) begin
      aligned_q <= 1'b0;
    end
  end

  // -- Message register ------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      msg_valid_q <= 1'b0;
    end else begin
      msg_valid_q <= aligned_q & pair & ~head0_align & ~head1_align & ~flush & ~resync;
    end
  end

  always_ff @(posedge clk) begin
    if (pair) begin
      msg_data_q <= {head0_word[31:0], head1_word[31:0]};
    end
  end

  assign aligned   = aligned_q;
  assign msg_valid = msg_valid_q;
  assign msg_data  = msg_data_q;

endmodule
