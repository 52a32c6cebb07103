// ----------------------------------------------------------------------------
// link_events.sv  Link event arbiter, up-link mask and zero pass
// ----------------------------------------------------------------------------

module link_events (
  input  logic        clk,
  input  logic        rst_n,

  // Partition event ports
  input  logic [15:0] hpq_valid,
  output logic [15:0] hpq_ready,
  input  logic [1:0]  hpq_data [16],

  // Up-link mask and crossbar control
  output logic [15:0] up_mask,
  output logic [15:0] event_waiting,
  output logic [15:0] flush,
  output logic        mark_all,

  // Zero pass toward every bank
  output logic        zero_active,
  output logic [7:0]  zero_address
);

  localparam logic [1:0] EVENT_LINK_DOWN = 2'd1;
  localparam logic [1:0] EVENT_LINK_UP   = 2'd2;
  localparam logic [1:0] EVENT_RESEND    = 2'd3;

  logic [15:0] valid_seen_q;
  logic [15:0] held_q;
  logic [1:0]  held_code_q [16];
  logic [15:0] ready_q;
  logic [3:0]  pointer_q;
  logic [15:0] mask_q;
  logic [15:0] flush_q;
  logic        mark_q;
  logic        zero_active_q;
  logic [3:0]  zero_block_q;
  logic [3:0]  zero_link_q;

  logic [15:0] taken;
  logic [15:0] after_pointer;
  logic [15:0] held_after;
  logic [15:0] pick;
  logic [3:0]  pick_index;
  logic [1:0]  pick_code;
  logic        serve;
  logic        zero_last;

  // -- Capture ---------------------------------------------------------------

  // One event per link is held here. Ready is a register and rises again
  // only in the cycle after the held event has been served.
  assign taken = hpq_valid & ready_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_seen_q <= 16'd0;
      held_q       <= 16'd0;
      ready_q      <= 16'd0;
    end else begin
      valid_seen_q <= hpq_valid;
      held_q       <= (held_q & ~pick) | taken;
      ready_q      <= ~((held_q & ~pick) | taken);
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 16; i++) begin
      if (taken[i])
        held_code_q[i] <= hpq_data[i];
    end
  end

  assign hpq_ready     = ready_q;
  assign event_waiting = valid_seen_q | held_q;

  // -- Round robin -----------------------------------------------------------

  always_comb begin
    for (int i = 0; i < 16; i++)
      after_pointer[i] = (4'(i) > pointer_q);
  end

  // No event is served while a zero pass runs
  assign serve      = ~zero_active_q & (held_q != 16'd0);
  assign held_after = held_q & after_pointer;

  always_comb begin
    pick = 16'd0;
    if (serve) begin
      if (held_after != 16'd0)
        pick = held_after & (~held_after + 16'd1);
      else
        pick = held_q & (~held_q + 16'd1);
    end
  end

  always_comb begin
    pick_index = 4'd0;
    pick_code  = 2'd0;
    for (int i = 0; i < 16; i++) begin
      pick_index = pick_index | ({4{pick[i]}} & 4'(i));
      pick_code  = pick_code | ({2{pick[i]}} & held_code_q[i]);
    end
  end

  // -- Actions ---------------------------------------------------------------

  // A link-up also clears the mask and flushes first, so that a repeated
  // up never lets a queued update land during its zero pass.
  assign zero_last = zero_active_q & (zero_block_q == 4'd15);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pointer_q     <= 4'd15;
      mask_q        <= 16'd0;
      flush_q       <= 16'd0;
      mark_q        <= 1'b0;
      zero_active_q <= 1'b0;
      zero_block_q  <= 4'd0;
      zero_link_q   <= 4'd0;
    end else begin
      flush_q <= 16'd0;
      mark_q  <= 1'b0;

      if (serve) begin
        pointer_q <= pick_index;
        case (pick_code)
          EVENT_LINK_DOWN: begin
            mask_q  <= mask_q & ~pick;
            flush_q <= pick;
          end
          EVENT_LINK_UP: begin
            mask_q        <= mask_q & ~pick;
            flush_q       <= pick;
            zero_active_q <= 1'b1;
            zero_block_q  <= 4'd0;
            zero_link_q   <= pick_index;
          end
          EVENT_RESEND: begin
            mark_q <= 1'b1;
          end
          default: begin
          end
        endcase
      end

      if (zero_active_q)
        zero_block_q <= zero_block_q + 4'd1;

      if (zero_last) begin
        zero_active_q       <= 1'b0;
        mask_q[zero_link_q] <= 1'b1;
        mark_q              <= 1'b1;
      end
    end
  end

  assign up_mask      = mask_q;
  assign flush        = flush_q;
  assign mark_all     = mark_q;
  assign zero_active  = zero_active_q;
  assign zero_address = {zero_block_q, zero_link_q};

endmodule
