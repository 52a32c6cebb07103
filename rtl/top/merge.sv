// ----------------------------------------------------------------------------
// merge.sv  Merge state, sent copies and re-send marks
// ----------------------------------------------------------------------------

module merge (
  input  logic        clk,
  input  logic        rst_n,

  // Group result from the sweep
  input  logic        result_valid,
  input  logic [3:0]  result_group,
  input  logic [31:0] result [8],

  // Re-send marks
  input  logic        mark_all,

  // Broadcast holder
  input  logic        holder_full,
  output logic        take,
  output logic [38:0] take_data,

  // Initialisation after core reset
  input  logic        init_active,
  input  logic [6:0]  init_address,

  // Register access
  input  logic        access_request,
  input  logic        access_write,
  input  logic [6:0]  access_address,
  input  logic [63:0] access_write_data,
  output logic        access_accept,
  output logic        access_done,
  output logic [63:0] read_data
);

  logic         phase_q;
  logic         engine_active_q;
  logic [2:0]   engine_block_q;
  logic         group_open_q;
  logic         s1_valid_q;
  logic [6:0]   s1_block_q;
  logic [31:0]  s1_result_q;
  logic         s1_mark_q;
  logic         s2_valid_q;
  logic [63:0]  word_q;
  logic         write_valid_q;
  logic [6:0]   write_address_q;
  logic [63:0]  write_data_q;
  logic [127:0] mark_q;
  logic         done_delay_q;
  logic         done_q;

  logic         issue;
  logic [2:0]   issue_block;
  logic [3:0]   issue_group;
  logic [6:0]   issue_address;
  logic [31:0]  sent;
  logic [31:0]  current;
  logic         changed;
  logic         offer;
  logic         take_now;
  logic [31:0]  sent_next;
  logic [63:0]  word_next;
  logic         write_needed;
  logic         engine_write;
  logic         access_go;

  logic         ram_enable;
  logic         ram_write;
  logic [6:0]   ram_address;
  logic [63:0]  ram_write_data;
  logic [63:0]  ram_read_data;

  // -- Engine ----------------------------------------------------------------

  // One block every two cycles: reads in even cycles, write-backs in odd
  // ones. Eight blocks take 16 cycles, the least time between two results,
  // and block 7 reads the result register in the last cycle before the next
  // result may replace it.
  always_ff @(posedge clk) begin
    if (!rst_n)
      phase_q <= 1'b0;
    else
      phase_q <= ~phase_q;
  end

  assign issue       = ~phase_q & (engine_active_q | result_valid);
  assign issue_block = engine_active_q ? engine_block_q : 3'd0;
  assign issue_group = result_group;

  // The block number is 16b+k, which is also its merge-state address.
  assign issue_address = {issue_block, issue_group};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      engine_active_q <= 1'b0;
      engine_block_q  <= 3'd0;
    end else if (issue) begin
      engine_active_q <= (issue_block != 3'd7);
      engine_block_q  <= issue_block + 3'd1;
    end else if (result_valid) begin
      engine_active_q <= 1'b1;
      engine_block_q  <= 3'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      s1_valid_q <= 1'b0;
    else
      s1_valid_q <= issue;
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      s1_block_q     <= issue_address;
      s1_result_q    <= result[issue_block];
      s1_mark_q      <= mark_q[issue_address];
    end
  end

  // Stage 2 has the merge word in word_q. Stage 1 registers stay put
  // through it, because the next issue is two cycles after this one.
  always_ff @(posedge clk) begin
    if (!rst_n)
      s2_valid_q <= 1'b0;
    else
      s2_valid_q <= s1_valid_q;
  end

  always_ff @(posedge clk) begin
    word_q <= ram_read_data;
  end

  // -- Decision --------------------------------------------------------------

  always_comb begin
    for (int g = 0; g < 16; g++) begin
      current[2*g+1] = word_q[4*g+3];
      current[2*g]   = word_q[4*g+2];
      sent[2*g+1]    = word_q[4*g+1];
      sent[2*g]      = word_q[4*g];
    end
  end

  assign changed      = (s1_result_q != sent);
  assign offer        = s2_valid_q & (changed | s1_mark_q);
  assign take_now     = offer & group_open_q & ~holder_full;
  assign sent_next    = take_now ? s1_result_q : sent;
  assign write_needed = s2_valid_q & ((s1_result_q != current) | (take_now & changed));

  always_comb begin
    for (int g = 0; g < 16; g++) begin
      word_next[4*g+3] = s1_result_q[2*g+1];
      word_next[4*g+2] = s1_result_q[2*g];
      word_next[4*g+1] = sent_next[2*g+1];
      word_next[4*g]   = sent_next[2*g];
    end
  end

  // Only the lowest offered block of a group may be taken, and only if the
  // holder was empty when the group started. The first offer closes the group.
  always_ff @(posedge clk) begin
    if (!rst_n)
      group_open_q <= 1'b0;
    else if (issue && issue_block == 3'd0)
      group_open_q <= ~holder_full;
    else if (offer)
      group_open_q <= 1'b0;
  end

  assign take      = take_now;
  assign take_data = {s1_block_q, s1_result_q};

  always_ff @(posedge clk) begin
    if (!rst_n)
      write_valid_q <= 1'b0;
    else
      write_valid_q <= write_needed;
  end

  always_ff @(posedge clk) begin
    if (write_needed) begin
      write_address_q <= s1_block_q;
      write_data_q    <= word_next;
    end
  end

  // -- Re-send marks ---------------------------------------------------------

  // Marking all blocks wins over the clear of a block taken in the same cycle.
  always_ff @(posedge clk) begin
    if (!rst_n)
      mark_q <= '0;
    else if (mark_all)
      mark_q <= '1;
    else if (take_now)
      mark_q[s1_block_q] <= 1'b0;
  end

  // -- Port control ----------------------------------------------------------

  assign engine_write  = write_valid_q;
  assign access_go     = access_request & ~init_active & ~issue & ~engine_write;
  assign access_accept = access_go;

  always_comb begin
    ram_enable     = init_active | issue | engine_write | access_go;
    ram_write      = init_active | engine_write | (access_go & access_write);
    ram_address    = access_address;
    ram_write_data = access_write_data;
    if (init_active) begin
      ram_address    = init_address;
      ram_write_data = 64'd0;
    end else if (issue) begin
      ram_address    = issue_address;
    end else if (engine_write) begin
      ram_address    = write_address_q;
      ram_write_data = write_data_q;
    end
  end

  sram_128x64 u_merge_state (
    .clk          (clk),
    .chip_enable  (ram_enable),
    .write_enable (ram_write),
    .address      (ram_address),
    .write_data   (ram_write_data),
    .read_data    (ram_read_data)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_delay_q <= 1'b0;
      done_q       <= 1'b0;
    end else begin
      done_delay_q <= access_go;
      done_q       <= done_delay_q;
    end
  end

  assign access_done = done_q;
  assign read_data   = word_q;

endmodule
