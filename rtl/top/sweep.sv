// ----------------------------------------------------------------------------
// sweep.sv  Bank sweep, link accumulation and group result
// ----------------------------------------------------------------------------

module sweep (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        enable,
  input  logic        init_done,
  input  logic [15:0] counted,

  // Reach banks, all eight in step
  input  logic [7:0]  bank_busy,
  output logic        bank_read,
  output logic [7:0]  bank_address,
  input  logic [31:0] bank_data [8],

  // Local-state reads in frame slots 2 and 3
  output logic        local_request,
  output logic [6:0]  local_address,
  input  logic        local_grant,
  input  logic [63:0] local_data,

  // Result of blocks 16b+k, b 0 to 7
  output logic        result_valid,
  output logic [3:0]  result_group,
  output logic [31:0] result [8]
);

  logic [3:0]  group_q;
  logic [3:0]  link_q;
  logic        s1_valid_q;
  logic        s1_first_q;
  logic        s1_last_q;
  logic        s1_counted_q;
  logic [3:0]  s1_group_q;
  logic        s2_valid_q;
  logic        s2_first_q;
  logic        s2_last_q;
  logic        s2_counted_q;
  logic [3:0]  s2_group_q;
  logic [15:0] any_reach_q [8];
  logic [15:0] all_congested_q [8];
  logic [31:0] result_q [8];
  logic [3:0]  result_group_q;
  logic        result_valid_q;

  logic [3:0]  reader_group_q;
  logic [2:0]  reader_block_q;
  logic        arrival_valid_q;
  logic        arrival_parity_q;
  logic [2:0]  arrival_block_q;
  logic        arrival_last_q;
  logic [1:0]  buffer_full_q;
  logic [15:0] flag_q [2][8];

  logic        stopped;
  logic        fire;
  logic [15:0] reach [8];
  logic [15:0] uncongested [8];
  logic [15:0] any_reach_next [8];
  logic [15:0] all_congested_next [8];

  // -- Address and hold ------------------------------------------------------

  // The sweep stops only between blocks. The last read of a group waits for
  // that group's local flags, which in practice are read well ahead.
  assign stopped = (link_q == 4'd0) & ~enable;
  assign fire    = init_done
                 & (bank_busy == 8'd0)
                 & ~stopped
                 & ((link_q != 4'd15) | buffer_full_q[group_q[0]]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      group_q <= 4'd0;
      link_q  <= 4'd0;
    end else if (fire) begin
      {group_q, link_q} <= {group_q, link_q} + 8'd1;
    end
  end

  assign bank_read    = fire;
  assign bank_address = {group_q, link_q};

  // -- Read pipeline ---------------------------------------------------------

  // Stage 1 is the SRAM read, stage 2 the capture register in each bank.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid_q <= 1'b0;
      s2_valid_q <= 1'b0;
    end else begin
      s1_valid_q <= fire;
      s2_valid_q <= s1_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    s1_first_q   <= (link_q == 4'd0);
    s1_last_q    <= (link_q == 4'd15);
    s1_counted_q <= counted[link_q];
    s1_group_q   <= group_q;
    s2_first_q   <= s1_first_q;
    s2_last_q    <= s1_last_q;
    s2_counted_q <= s1_counted_q;
    s2_group_q   <= s1_group_q;
  end

  // -- Accumulation ----------------------------------------------------------

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      for (int g = 0; g < 16; g++) begin
        reach[b][g]       = bank_data[b][2*g+1] & s2_counted_q;
        uncongested[b][g] = reach[b][g] & ~bank_data[b][2*g];
      end
      any_reach_next[b]     = (s2_first_q ? 16'h0000 : any_reach_q[b]) | reach[b];
      all_congested_next[b] = (s2_first_q ? 16'hFFFF : all_congested_q[b]) & ~uncongested[b];
    end
  end

  always_ff @(posedge clk) begin
    if (s2_valid_q) begin
      for (int b = 0; b < 8; b++) begin
        any_reach_q[b]     <= any_reach_next[b];
        all_congested_q[b] <= all_congested_next[b];
      end
    end
  end

  // -- Result ----------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (s2_valid_q && s2_last_q) begin
      result_group_q <= s2_group_q;
      for (int b = 0; b < 8; b++) begin
        for (int g = 0; g < 16; g++) begin
          result_q[b][2*g+1] <= any_reach_next[b][g];
          result_q[b][2*g]   <= flag_q[s2_group_q[0]][b][g]
                              | (any_reach_next[b][g] & all_congested_next[b][g]);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      result_valid_q <= 1'b0;
    else
      result_valid_q <= s2_valid_q & s2_last_q;
  end

  assign result_valid = result_valid_q;
  assign result_group = result_group_q;
  assign result       = result_q;

  // -- Local flag reader -----------------------------------------------------

  // Two flag buffers, one for even and one for odd groups, let the reader
  // fetch the next group while the current one is still accumulating. A
  // stopped sweep drops what was read ahead and starts again at its group.
  assign local_request = init_done & ~stopped & ~buffer_full_q[reader_group_q[0]];
  assign local_address = {reader_block_q, reader_group_q};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reader_group_q  <= 4'd0;
      reader_block_q  <= 3'd0;
      arrival_valid_q <= 1'b0;
      buffer_full_q   <= 2'b00;
    end else if (stopped) begin
      reader_group_q  <= group_q;
      reader_block_q  <= 3'd0;
      arrival_valid_q <= 1'b0;
      buffer_full_q   <= 2'b00;
    end else begin
      arrival_valid_q <= local_grant;
      if (local_grant) begin
        reader_block_q <= reader_block_q + 3'd1;
        if (reader_block_q == 3'd7)
          reader_group_q <= reader_group_q + 4'd1;
      end
      if (arrival_valid_q && arrival_last_q)
        buffer_full_q[arrival_parity_q] <= 1'b1;
      if (s2_valid_q && s2_last_q)
        buffer_full_q[s2_group_q[0]] <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    arrival_parity_q <= reader_group_q[0];
    arrival_block_q  <= reader_block_q;
    arrival_last_q   <= (reader_block_q == 3'd7);
  end

  always_ff @(posedge clk) begin
    if (arrival_valid_q && !stopped) begin
      for (int g = 0; g < 16; g++)
        flag_q[arrival_parity_q][arrival_block_q][g] <= local_data[4*g+3];
    end
  end

endmodule
