// ----------------------------------------------------------------------------
// broadcast.sv  Block holder and broadcast to every link
// ----------------------------------------------------------------------------

module broadcast (
  input  logic        clk,
  input  logic        rst_n,

  // Block from the merge
  input  logic        load,
  input  logic [38:0] load_data,
  output logic        holder_full,

  // Partition broadcast ports
  input  logic [15:0] bc_ready,
  output logic        bc_valid,
  output logic [38:0] bc_data
);

  logic [15:0] ready_q;
  logic        full_q;
  logic [38:0] holder_q;
  logic        valid_q;

  // The captured ready lags by a cycle. That is safe because a ready, once
  // high, stays high until its handshake, and the holder is empty in the
  // cycle after a broadcast, when the captured copy is still stale.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 16'd0;
      full_q  <= 1'b0;
      valid_q <= 1'b0;
    end else begin
      ready_q <= bc_ready;
      valid_q <= full_q & ~valid_q & (ready_q == 16'hFFFF);
      if (valid_q)
        full_q <= 1'b0;
      else if (load)
        full_q <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      holder_q <= 39'd0;
    else if (load)
      holder_q <= load_data;
  end

  assign holder_full = full_q;
  assign bc_valid    = valid_q;
  assign bc_data     = holder_q;

endmodule
