// ----------------------------------------------------------------------------
// event_queue.sv  Two-entry link event queue
// ----------------------------------------------------------------------------

module event_queue
  import fcu_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic       post,
  input  logic [1:0] post_code,
  output logic       room,
  output logic       resend_covered,
  output logic       out_valid,
  output logic [1:0] out_code,
  input  logic       out_ready
);

  logic       head_valid_q;
  logic [1:0] head_code_q;
  logic       tail_valid_q;
  logic [1:0] tail_code_q;
  logic       pop;
  logic       replace;

  assign pop            = head_valid_q & out_ready;
  assign room           = ~tail_valid_q;

  // Codes 2 (link up) and 3 (re-send) both make the top mark every block.
  assign resend_covered = (head_valid_q & head_code_q[1]) | (tail_valid_q & tail_code_q[1]);

  // A link-down that meets a full queue overwrites the newest entry, so it is
  // never lost.
  assign replace        = post & tail_valid_q & ~pop;

  // -- Head entry ------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid_q <= 1'b0;
      head_code_q  <= 2'd0;
    end else if (!head_valid_q || pop) begin
      if (tail_valid_q) begin
        head_valid_q <= 1'b1;
        head_code_q  <= tail_code_q;
      end else begin
        head_valid_q <= post;
        head_code_q  <= post_code;
      end
    end
  end

  // -- Tail entry ------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tail_valid_q <= 1'b0;
      tail_code_q  <= 2'd0;
    end else if (replace) begin
      tail_code_q  <= post_code;
    end else if (tail_valid_q && pop) begin
      tail_valid_q <= post;
      tail_code_q  <= post_code;
    end else if (head_valid_q && !pop && post) begin
      tail_valid_q <= 1'b1;
      tail_code_q  <= post_code;
    end
  end

  // -- Checks ----------------------------------------------------------------

  always @(posedge clk) begin
    if (rst_n && replace) begin
      full_post_is_down : assert (post_code == EVENT_LINK_DOWN);
    end
  end

  assign out_valid = head_valid_q;
  assign out_code  = head_code_q;

endmodule
