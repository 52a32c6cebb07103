// ----------------------------------------------------------------------------
// local_state.sv  Local-state port, depth reports and initialisation
// ----------------------------------------------------------------------------

module local_state (
  input  logic        clk,
  input  logic        rst_n,

  // Depth reports
  input  logic        bm_depth_valid,
  output logic        bm_depth_ready,
  input  logic [10:0] bm_depth_group,
  input  logic [15:0] bm_depth_value,
  input  logic [15:0] threshold [8],

  // Sweep reads in slots 2 and 3
  input  logic        sweep_request,
  input  logic [6:0]  sweep_address,
  output logic        sweep_grant,
  output logic [63:0] sweep_data,

  // Register access in slots 0 and 1
  input  logic        access_request,
  input  logic        access_write,
  input  logic [6:0]  access_address,
  input  logic [63:0] access_write_data,
  output logic        access_accept,
  output logic        access_done,
  output logic [63:0] read_data,

  // Initialisation of the local and merge state
  output logic        init_active,
  output logic [6:0]  init_address
);

  // Flag bits 4i+3, profile bits 4i+2:4i
  localparam logic [63:0] FLAG_BITS = {16{4'b1000}};

  logic        init_active_q;
  logic [6:0]  init_count_q;
  logic [1:0]  slot_q;
  logic        ready_q;
  logic        frame_access_q;
  logic        report_valid_q;
  logic [6:0]  report_block_q;
  logic [15:0] report_group_q;
  logic [15:0] report_value_q;
  logic [7:0]  over_q;
  logic        done_q;
  logic [63:0] word_q;

  logic        claim;
  logic        taken;
  logic [2:0]  profile;
  logic        flag;
  logic [63:0] report_word;
  logic [63:0] access_word;

  logic        ram_enable;
  logic        ram_write;
  logic [6:0]  ram_address;
  logic [63:0] ram_write_data;
  logic [63:0] ram_read_data;

  // -- Initialisation --------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init_active_q <= 1'b1;
      init_count_q  <= 7'd0;
    end else if (init_active_q) begin
      init_count_q <= init_count_q + 7'd1;
      if (init_count_q == 7'd127)
        init_active_q <= 1'b0;
    end
  end

  assign init_active  = init_active_q;
  assign init_address = init_count_q;

  // -- Frame -----------------------------------------------------------------

  // Slot 0 reads for a report or a register access, slot 1 writes it back,
  // slots 2 and 3 serve the sweep. A register access pending in slot 2 takes
  // the next frame, and then no report is offered in slot 3.
  always_ff @(posedge clk) begin
    if (!rst_n || init_active_q)
      slot_q <= 2'd0;
    else
      slot_q <= slot_q + 2'd1;
  end

  assign claim         = ~init_active_q & (slot_q == 2'd2) & access_request;
  assign access_accept = claim;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q        <= 1'b0;
      frame_access_q <= 1'b0;
    end else begin
      ready_q <= ~init_active_q & (slot_q == 2'd2) & ~access_request;
      if (claim)
        frame_access_q <= 1'b1;
      else if (slot_q == 2'd1)
        frame_access_q <= 1'b0;
    end
  end

  // The reset pin closes the port at once, ahead of the synchronized reset.
  assign bm_depth_ready = ready_q;

  // -- Report capture --------------------------------------------------------

  assign taken = bm_depth_valid & bm_depth_ready;

  always_ff @(posedge clk) begin
    if (!rst_n)
      report_valid_q <= 1'b0;
    else if (taken)
      report_valid_q <= 1'b1;
    else if (slot_q == 2'd1)
      report_valid_q <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (taken) begin
      report_block_q <= bm_depth_group[10:4];
      report_group_q <= 16'd1 << bm_depth_group[3:0];
      report_value_q <= bm_depth_value;
    end
  end

  // The eight compares run during the slot 0 read, so slot 1 only has to
  // pick one of them with the profile that the read returns.
  always_ff @(posedge clk) begin
    for (int p = 0; p < 8; p++)
      over_q[p] <= (report_value_q > threshold[p]);
  end

  // -- Write-back words ------------------------------------------------------

  always_comb begin
    profile = 3'd0;
    for (int g = 0; g < 16; g++)
      profile = profile | ({3{report_group_q[g]}} & ram_read_data[4*g +: 3]);
  end

  assign flag = over_q[profile];

  always_comb begin
    report_word = ram_read_data;
    for (int g = 0; g < 16; g++) begin
      if (report_group_q[g])
        report_word[4*g+3] = flag;
    end
  end

  // A register write replaces the profiles and keeps every flag.
  assign access_word = (ram_read_data & FLAG_BITS) | (access_write_data & ~FLAG_BITS);

  // -- Port control ----------------------------------------------------------

  assign sweep_grant = ~init_active_q & slot_q[1] & sweep_request;

  always_comb begin
    ram_enable     = 1'b0;
    ram_write      = 1'b0;
    ram_address    = sweep_address;
    ram_write_data = access_word;
    if (init_active_q) begin
      ram_enable     = 1'b1;
      ram_write      = 1'b1;
      ram_address    = init_count_q;
      ram_write_data = 64'd0;
    end else if (slot_q == 2'd0) begin
      ram_enable     = frame_access_q | report_valid_q;
      ram_address    = frame_access_q ? access_address : report_block_q;
    end else if (slot_q == 2'd1) begin
      ram_enable     = (frame_access_q & access_write) | report_valid_q;
      ram_write      = ram_enable;
      ram_address    = frame_access_q ? access_address : report_block_q;
      ram_write_data = frame_access_q ? access_word : report_word;
    end else begin
      ram_enable     = sweep_grant;
    end
  end

  sram_128x64 u_local_state (
    .clk          (clk),
    .chip_enable  (ram_enable),
    .write_enable (ram_write),
    .address      (ram_address),
    .write_data   (ram_write_data),
    .read_data    (ram_read_data)
  );

  assign sweep_data = ram_read_data;

  // -- Register read ---------------------------------------------------------

  always_ff @(posedge clk) begin
    word_q <= ram_read_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      done_q <= 1'b0;
    else
      done_q <= frame_access_q & (slot_q == 2'd1);
  end

  assign access_done = done_q;
  assign read_data   = word_q;

endmodule
