// ----------------------------------------------------------------------------
// xbar_ingress.sv  Crossbar stage 1, per-link skid buffer
// ----------------------------------------------------------------------------

module xbar_ingress (
  input  logic        clk,
  input  logic        rst_n,

  // Partition update port
  input  logic        upd_valid,
  output logic        upd_ready,
  input  logic [38:0] upd_data,

  // Link state
  input  logic        up_mask,
  input  logic        event_waiting,
  input  logic        flush,

  // Head toward the bank arbiters
  output logic [7:0]  bank_request,
  output logic [35:0] head_data,
  input  logic        pop
);

  logic        head_valid_q;
  logic [7:0]  head_bank_q;
  logic [35:0] head_q;
  logic        skid_valid_q;
  logic [38:0] skid_q;
  logic        ready_q;

  logic        push;
  logic        head_from_input;
  logic        head_from_skid;
  logic        skid_load;

  assign push = upd_valid & ready_q;

  // -- Head and skid registers -----------------------------------------------

  // The head is a register of its own, so the bank arbiters see a registered
  // request. A push goes to the head when it is free or leaving, else to the
  // skid register, which refills the head when the head leaves.
  assign head_from_skid  = pop & skid_valid_q;
  assign head_from_input = push & (~head_valid_q | (pop & ~skid_valid_q));
  assign skid_load       = push & ~head_from_input;

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      head_valid_q <= 1'b0;
      skid_valid_q <= 1'b0;
    end else begin
      head_valid_q <= head_from_input | head_from_skid | (head_valid_q & ~pop);
      skid_valid_q <= skid_load | (skid_valid_q & ~pop);
    end
  end

  always_ff @(posedge clk) begin
    if (head_from_skid) begin
      head_q      <= skid_q[35:0];
      head_bank_q <= 8'd1 << skid_q[38:36];
    end else if (head_from_input) begin
      head_q      <= upd_data[35:0];
      head_bank_q <= 8'd1 << upd_data[38:36];
    end
  end

  always_ff @(posedge clk) begin
    if (skid_load)
      skid_q <= upd_data;
  end

  // -- Ready -----------------------------------------------------------------

  // Ready is a register, so it must leave room for a push in the cycle it is
  // high. It ignores a pop in the same cycle, which costs nothing at one
  // message per token interval. A waiting link event closes it as well,
  // because updates queued behind that event must not land before it.
  always_ff @(posedge clk) begin
    if (!rst_n)
      ready_q <= 1'b0;
    else
      ready_q <= up_mask & ~event_waiting & ~flush & ~skid_valid_q & ~(head_valid_q & push);
  end

  assign upd_ready = ready_q;

  // -- Requests --------------------------------------------------------------

  assign bank_request = (head_valid_q & ~flush) ? head_bank_q : 8'd0;
  assign head_data    = head_q;

endmodule
