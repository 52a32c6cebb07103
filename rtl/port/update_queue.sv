// ----------------------------------------------------------------------------
// update_queue.sv  Block update queue toward the top
// ----------------------------------------------------------------------------

module update_queue #(
  parameter int WIDTH = 39
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             flush,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  output logic             full,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic             out_ready
);

  // The output register is the eighth entry, so the queue holds 8 updates.
  localparam int STORE_DEPTH = 7;

  logic [WIDTH-1:0] store_q [STORE_DEPTH];
  logic [2:0]       wr_ptr_q;
  logic [2:0]       rd_ptr_q;
  logic [2:0]       count_q;
  logic             out_valid_q;
  logic [WIDTH-1:0] out_data_q;

  logic             pop;
  logic             accept;
  logic             store_empty;
  logic             to_output;
  logic             to_store;
  logic             from_store;
  logic [2:0]       wr_ptr_next;
  logic [2:0]       rd_ptr_next;

  assign pop         = out_valid_q & out_ready;
  assign full        = out_valid_q & (count_q == 3'(STORE_DEPTH));
  assign accept      = push & ~full;
  assign store_empty = (count_q == 3'd0);

  // -- Routing ---------------------------------------------------------------

  assign from_store  = pop & ~store_empty;
  assign to_output   = accept & store_empty & (~out_valid_q | pop);
  assign to_store    = accept & ~to_output;

  assign wr_ptr_next = (wr_ptr_q == 3'(STORE_DEPTH - 1)) ? 3'd0 : wr_ptr_q + 3'd1;
  assign rd_ptr_next = (rd_ptr_q == 3'(STORE_DEPTH - 1)) ? 3'd0 : rd_ptr_q + 3'd1;

  // -- Store -----------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      wr_ptr_q <= 3'd0;
      rd_ptr_q <= 3'd0;
      count_q  <= 3'd0;
    end else begin
      if (to_store) begin
        wr_ptr_q <= wr_ptr_next;
      end
      if (from_store) begin
        rd_ptr_q <= rd_ptr_next;
      end
      if (to_store && !from_store) begin
        count_q <= count_q + 3'd1;
      end else if (from_store && !to_store) begin
        count_q <= count_q - 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (to_store) begin
      store_q[wr_ptr_q] <= push_data;
    end
  end

  // -- Output register -------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      out_valid_q <= 1'b0;
    end else if (from_store || to_output) begin
      out_valid_q <= 1'b1;
    end else if (pop) begin
      out_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (from_store) begin
      out_data_q <= store_q[rd_ptr_q];
    end else if (to_output) begin
      out_data_q <= push_data;
    end
  end

  assign out_valid = out_valid_q;
  assign out_data  = out_data_q;

endmodule
