// ----------------------------------------------------------------------------
// deskew_store.sv  Per-lane word store of the deskew
// ----------------------------------------------------------------------------

module deskew_store #(
  parameter int DEPTH = 5,
  parameter int WIDTH = 33
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             flush,
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_word,
  input  logic             take,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_word,
  output logic             overflow
);

  logic [WIDTH-1:0] entry_q [DEPTH];
  logic [DEPTH-1:0] filled_q;
  logic             take_stored;
  logic             take_incoming;
  logic             store;
  logic             grow;
  logic             shrink;

  // -- Head ------------------------------------------------------------------

  // An empty store offers the incoming word, so a word can pair in the cycle
  // it arrives.
  assign head_valid    = filled_q[0] | in_valid;
  assign head_word     = filled_q[0] ? entry_q[0] : in_word;
  assign take_stored   = take & filled_q[0];
  assign take_incoming = take & ~filled_q[0];

  assign overflow      = in_valid & filled_q[DEPTH-1] & ~take_stored;
  assign store         = in_valid & ~take_incoming;

  // -- Shift store -----------------------------------------------------------

  // Entries fill from 0 upward, so filled_q is a thermometer code. Taking the
  // head shifts every entry down by one, and a stored word lands on the first
  // free entry after the shift. A word that finds the store full and no head
  // taken finds no free entry and is lost.
  assign grow          = store & ~take_stored;
  assign shrink        = take_stored & ~store;

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic upper_filled;
    logic lower_filled;
    logic write_here;

    if (i == DEPTH - 1) begin : g_top
      assign upper_filled = 1'b0;
    end else begin : g_inner
      assign upper_filled = filled_q[i+1];
    end

    if (i == 0) begin : g_bottom
      assign lower_filled = 1'b1;
    end else begin : g_upper
      assign lower_filled = filled_q[i-1];
    end

    assign write_here = store & (take_stored ? (filled_q[i] & ~upper_filled) : (~filled_q[i] & lower_filled));

    always_ff @(posedge clk) begin
      if (!rst_n || flush) begin
        filled_q[i] <= 1'b0;
      end else if (grow) begin
        filled_q[i] <= lower_filled;
      end else if (shrink) begin
        filled_q[i] <= upper_filled;
      end
    end

    if (i == DEPTH - 1) begin : g_top_word
      always_ff @(posedge clk) begin
        if (write_here) begin
          entry_q[i] <= in_word;
        end
      end
    end else begin : g_inner_word
      always_ff @(posedge clk) begin
        if (write_here) begin
          entry_q[i] <= in_word;
        end else if (take_stored) begin
          entry_q[i] <= entry_q[i+1];
        end
      end
    end
  end

endmodule
