// ----------------------------------------------------------------------------
// xbar_bank.sv  Crossbar stage 2 and reach bank port
// ----------------------------------------------------------------------------

module xbar_bank (
  input  logic        clk,
  input  logic        rst_n,

  // Crossbar stage 1 heads
  input  logic [15:0] request,
  input  logic [35:0] head_data [16],
  output logic [15:0] grant,
  input  logic [15:0] flush,

  // Zero pass
  input  logic        zero_active,
  input  logic [7:0]  zero_address,

  // Register access
  input  logic        access_request,
  input  logic        access_write,
  input  logic [7:0]  access_address,
  input  logic [31:0] access_write_data,
  output logic        access_accept,
  output logic        access_done,

  // Sweep
  output logic        busy,
  input  logic        sweep_read,
  input  logic [7:0]  sweep_address,
  output logic [31:0] read_data
);

  logic [3:0]  pointer_q;
  logic        write_valid_q;
  logic [15:0] write_link_q;
  logic [7:0]  write_address_q;
  logic [31:0] write_data_q;
  logic        done_delay_q;
  logic        done_q;
  logic [31:0] read_data_q;

  logic [15:0] after_pointer;
  logic [15:0] request_after;
  logic [15:0] pick;
  logic [3:0]  pick_index;
  logic [35:0] pick_data;
  logic        flush_hit;
  logic        write_fire;
  logic        slot_free;
  logic        access_go;

  logic        ram_enable;
  logic        ram_write;
  logic [7:0]  ram_address;
  logic [31:0] ram_write_data;
  logic [31:0] ram_read_data;

  // -- Round-robin arbiter ---------------------------------------------------

  always_comb begin
    for (int i = 0; i < 16; i++)
      after_pointer[i] = (4'(i) > pointer_q);
  end

  assign request_after = request & after_pointer;

  // Lowest set bit, first among the links after the last grant
  assign pick = (request_after != 16'd0) ? (request_after & (~request_after + 16'd1))
                                         : (request & (~request + 16'd1));

  assign grant = slot_free ? pick : 16'd0;

  always_comb begin
    pick_index = 4'd0;
    pick_data  = 36'd0;
    for (int i = 0; i < 16; i++) begin
      pick_index = pick_index | ({4{pick[i]}} & 4'(i));
      pick_data  = pick_data | ({36{pick[i]}} & head_data[i]);
    end
  end

  // -- Write register --------------------------------------------------------

  // A link-down flush drops the word of that link that is already here.
  assign flush_hit  = ((flush & write_link_q) != 16'd0);
  assign write_fire = write_valid_q & ~zero_active & ~flush_hit;
  assign slot_free  = ~write_valid_q | write_fire | flush_hit;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid_q <= 1'b0;
      pointer_q     <= 4'd15;
    end else if (slot_free) begin
      write_valid_q <= (request != 16'd0);
      if (request != 16'd0)
        pointer_q <= pick_index;
    end
  end

  always_ff @(posedge clk) begin
    if (slot_free && request != 16'd0) begin
      write_link_q    <= pick;
      write_address_q <= {pick_data[35:32], pick_index};
      write_data_q    <= pick_data[31:0];
    end
  end

  // -- Port control ----------------------------------------------------------

  // Zero pass first, then updates, then register access. The sweep reads
  // only in a cycle in which no bank is busy. Busy is taken from registers
  // alone to keep the sweep's hold decision short. It differs from the port
  // use only when a flush drops the held word, and then it holds the sweep
  // for one idle cycle.
  assign access_go     = access_request & ~zero_active & ~write_fire;
  assign access_accept = access_go;
  assign busy          = zero_active | write_valid_q | access_request;

  always_comb begin
    ram_enable     = zero_active | write_fire | access_go | sweep_read;
    ram_write      = zero_active | write_fire | (access_go & access_write);
    ram_address    = sweep_address;
    ram_write_data = access_write_data;
    if (zero_active) begin
      ram_address    = zero_address;
      ram_write_data = 32'd0;
    end else if (write_fire) begin
      ram_address    = write_address_q;
      ram_write_data = write_data_q;
    end else if (access_go) begin
      ram_address    = access_address;
    end
  end

  sram_256x32 u_bank (
    .clk          (clk),
    .chip_enable  (ram_enable),
    .write_enable (ram_write),
    .address      (ram_address),
    .write_data   (ram_write_data),
    .read_data    (ram_read_data)
  );

  // -- Read capture ----------------------------------------------------------

  always_ff @(posedge clk) begin
    read_data_q <= ram_read_data;
  end

  assign read_data = read_data_q;

  // Register access ends when its read word sits in the capture register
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

endmodule
