// ----------------------------------------------------------------------------
// elastic_buffer.sv  Gray-pointer lane to core FIFO
// ----------------------------------------------------------------------------

module elastic_buffer #(
  parameter int EB_DEPTH = 8,
  parameter int WIDTH    = 33
) (
  // -- Write side (lane clock) -----------------------------------------------
  input  logic             wr_clk,
  input  logic             wr_rst_n,
  input  logic             wr_valid,
  input  logic [WIDTH-1:0] wr_word,

  // -- Read side (core clock) ------------------------------------------------
  input  logic             rd_clk,
  input  logic             rd_rst_n,
  output logic             rd_running,
  output logic             rd_valid,
  output logic [WIDTH-1:0] rd_word,
  output logic             rd_overflow
);

  localparam int ADDR_BITS = $clog2(EB_DEPTH);
  localparam int PTR_BITS  = ADDR_BITS + 1;

  logic [WIDTH-1:0]    memory [EB_DEPTH];
  logic [PTR_BITS-1:0] wr_gray_q;
  logic [PTR_BITS-1:0] rd_gray_q;

  // -- Write side ------------------------------------------------------------

  logic                rd_out_of_reset;
  logic                wr_running;
  logic [PTR_BITS-1:0] wr_bin_q;
  logic [PTR_BITS-1:0] wr_bin_next;
  logic [PTR_BITS-1:0] rd_gray_sync;
  logic                full;
  logic                write;
  logic                wr_running_q;
  logic                overflow_toggle_q;

  sync_bit u_rd_reset_sync (
    .clk (wr_clk),
    .d   (rd_rst_n),
    .q   (rd_out_of_reset)
  );

  for (genvar b = 0; b < PTR_BITS; b++) begin : g_rd_gray_sync
    sync_bit u_sync (
      .clk (wr_clk),
      .d   (rd_gray_q[b]),
      .q   (rd_gray_sync[b])
    );
  end

  assign wr_running  = wr_rst_n & rd_out_of_reset;
  assign full        = (wr_gray_q == {~rd_gray_sync[PTR_BITS-1:PTR_BITS-2], rd_gray_sync[PTR_BITS-3:0]});
  assign write       = wr_valid & wr_running & ~full;
  assign wr_bin_next = wr_bin_q + 1'b1;

  always_ff @(posedge wr_clk) begin
    if (!wr_rst_n) begin
      wr_bin_q  <= '0;
      wr_gray_q <= '0;
    end else if (write) begin
      wr_bin_q  <= wr_bin_next;
      wr_gray_q <= wr_bin_next ^ (wr_bin_next >> 1);
    end
  end

  always_ff @(posedge wr_clk) begin
    if (write) begin
      memory[wr_bin_q[ADDR_BITS-1:0]] <= wr_word;
    end
  end

  // Registered so that the core side synchronizes a flop and never the gate
  // in front of it
  always_ff @(posedge wr_clk) begin
    wr_running_q <= wr_running;
  end

  // A word that finds the buffer full is dropped. The toggle carries the
  // event to the core side, where each change counts once.
  always_ff @(posedge wr_clk) begin
    if (!wr_rst_n) begin
      overflow_toggle_q <= 1'b0;
    end else if (wr_valid & wr_running & full) begin
      overflow_toggle_q <= ~overflow_toggle_q;
    end
  end

  // -- Read side -------------------------------------------------------------

  logic                wr_accepting;
  logic [PTR_BITS-1:0] rd_bin_q;
  logic [PTR_BITS-1:0] rd_bin_next;
  logic [PTR_BITS-1:0] wr_gray_sync;
  logic                empty;
  logic                read;
  logic                valid_q;
  logic [WIDTH-1:0]    word_q;

  sync_bit u_wr_running_sync (
    .clk (rd_clk),
    .d   (wr_running_q),
    .q   (wr_accepting)
  );

  for (genvar b = 0; b < PTR_BITS; b++) begin : g_wr_gray_sync
    sync_bit u_sync (
      .clk (rd_clk),
      .d   (wr_gray_q[b]),
      .q   (wr_gray_sync[b])
    );
  end

  // Running is reported only once the write side accepts words as well,
  // because the link restarts its alignment search on it.
  assign rd_running  = rd_rst_n & wr_accepting;
  assign empty       = (rd_gray_q == wr_gray_sync);
  assign read        = rd_running & ~empty;
  assign rd_bin_next = rd_bin_q + 1'b1;

  always_ff @(posedge rd_clk) begin
    if (!rd_rst_n) begin
      rd_bin_q  <= '0;
      rd_gray_q <= '0;
    end else if (read) begin
      rd_bin_q  <= rd_bin_next;
      rd_gray_q <= rd_bin_next ^ (rd_bin_next >> 1);
    end
  end

  always_ff @(posedge rd_clk) begin
    if (!rd_rst_n) begin
      valid_q <= 1'b0;
    end else begin
      valid_q <= read;
    end
  end

  always_ff @(posedge rd_clk) begin
    if (read) begin
      word_q <= memory[rd_bin_q[ADDR_BITS-1:0]];
    end
  end

  assign rd_valid = valid_q;
  assign rd_word  = word_q;

  // -- Overflow report -------------------------------------------------------

  logic overflow_sync;
  logic overflow_seen_q;
  logic overflow_q;

  sync_bit u_overflow_sync (
    .clk (rd_clk),
    .d   (overflow_toggle_q),
    .q   (overflow_sync)
  );

  // The toggle returns to 0 when the write side resets. That change reaches
  // the core side only after the read side is in reset, which masks it.
  always_ff @(posedge rd_clk) begin
    overflow_seen_q <= overflow_sync;
  end

  always_ff @(posedge rd_clk) begin
    if (!rd_rst_n) begin
      overflow_q <= 1'b0;
    end else begin
      overflow_q <= rd_running & (overflow_sync ^ overflow_seen_q);
    end
  end

  assign rd_overflow = overflow_q;

endmodule
