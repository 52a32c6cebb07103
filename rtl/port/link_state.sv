// ----------------------------------------------------------------------------
// link_state.sv  Link up/down, events, counters, stall
// ----------------------------------------------------------------------------

module link_state
  import fcu_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,

  // -- Configuration ---------------------------------------------------------
  input  logic       enable,
  input  logic [7:0] interval,
  input  logic       clear_counters,

  // -- Receive path ----------------------------------------------------------
  input  logic [1:0] lane_running,
  input  logic [1:0] lane_overflow,
  input  logic       aligned,
  output logic       search_hold,
  input  logic       chk_valid,
  input  logic       chk_good,
  input  logic       chk_resend,

  // -- Queues ----------------------------------------------------------------
  input  logic       queue_full,
  output logic       queue_push,
  output logic       queue_flush,
  input  logic       event_room,
  input  logic       event_covered,
  output logic       event_post,
  output logic [1:0] event_code,

  // -- Transmit path ---------------------------------------------------------
  input  logic       tx_waiting,
  input  logic       tx_taken,
  output logic       request_set,
  output logic       stalled,

  // -- Status ----------------------------------------------------------------
  output logic       link_up,
  output logic [7:0] crc_errors,
  output logic [7:0] link_downs,
  output logic [7:0] overflows
);

  // -- Up and down -----------------------------------------------------------

  logic live_q;
  logic up_q;
  logic rise;
  logic fall;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      live_q <= 1'b0;
      up_q   <= 1'b0;
    end else begin
      live_q <= aligned & enable & (&lane_running);
      up_q   <= live_q;
    end
  end

  assign rise = live_q & ~up_q;
  assign fall = up_q & ~live_q;

  // -- Search hold -----------------------------------------------------------

  // The hold outlasts the lanes' return by four cycles. The partner lane's
  // copy of the last slot that the reset lane dropped may still be crossing
  // then, and it must be flushed rather than paired. A longer hold would also
  // flush the first slot after the release window.
  localparam logic [2:0] SETTLE_CYCLES = 3'd4;

  logic       lanes_ready;
  logic [2:0] settle_q;

  assign lanes_ready = enable & (&lane_running);

  always_ff @(posedge clk) begin
    if (!rst_n || !lanes_ready) begin
      settle_q <= SETTLE_CYCLES;
    end else if (settle_q != 3'd0) begin
      settle_q <= settle_q - 3'd1;
    end
  end

  assign search_hold = ~lanes_ready | (settle_q != 3'd0);

  // -- Received messages -----------------------------------------------------

  logic handle;
  logic crc_error;
  logic resend_received;
  logic update;
  logic update_lost;

  assign handle          = chk_valid & up_q & live_q;
  assign crc_error       = handle & ~chk_good;
  assign resend_received = handle & chk_good & chk_resend;
  assign update          = handle & chk_good & ~chk_resend;
  assign update_lost     = update & queue_full;

  assign queue_push      = update;
  assign queue_flush     = fall;

  // -- Stall monitor ---------------------------------------------------------

  logic [9:0] wait_count_q;
  logic       stalled_q;
  logic       stall_end;

  // The count stops at the stall, which comes at 4 x 255 + 1 at the latest,
  // so 10 bits never wrap.
  always_ff @(posedge clk) begin
    if (!rst_n || !tx_waiting) begin
      wait_count_q <= 10'd0;
    end else if (!stalled_q) begin
      wait_count_q <= wait_count_q + 10'd1;
    end
  end

  // tx_waiting lags the port by one edge, so a count of 4 x interval here
  // means the message has waited more than 4 intervals.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stalled_q <= 1'b0;
    end else if (stalled_q && tx_taken) begin
      stalled_q <= 1'b0;
    end else if (tx_waiting && wait_count_q >= {interval, 2'b00}) begin
      stalled_q <= 1'b1;
    end
  end

  assign stall_end = stalled_q & tx_taken;

  // -- Event posting ---------------------------------------------------------

  logic up_pending_q;
  logic up_reported_q;
  logic resend_pending_q;
  logic post_down;
  logic post_up;
  logic post_resend;

  // A link-down is posted at once, but only for a link whose up event was
  // posted. Link-up waits for room. A re-send waits for room and is dropped
  // while a queued link-up or re-send covers it.
  assign post_down   = fall & up_reported_q;
  assign post_up     = ~fall & up_pending_q & event_room;
  assign post_resend = ~fall & ~post_up & resend_pending_q & event_room & ~event_covered;

  always_ff @(posedge clk) begin
    if (!rst_n || fall) begin
      up_pending_q  <= 1'b0;
      up_reported_q <= 1'b0;
    end else if (rise) begin
      up_pending_q  <= 1'b1;
    end else if (post_up) begin
      up_pending_q  <= 1'b0;
      up_reported_q <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      resend_pending_q <= 1'b0;
    end else if (crc_error || resend_received || stall_end) begin
      resend_pending_q <= 1'b1;
    end else if (post_resend || event_covered) begin
      resend_pending_q <= 1'b0;
    end
  end

  // The re-send request of a link-up goes out with its event, once the link
  // is reported up.
  assign request_set = post_up | crc_error | update_lost;

  assign event_post  = post_down | post_up | post_resend;
  assign event_code  = post_down ? EVENT_LINK_DOWN : (post_up ? EVENT_LINK_UP : EVENT_RESEND);

  // -- Counters --------------------------------------------------------------

  logic [7:0] crc_errors_q;
  logic [7:0] link_downs_q;
  logic [7:0] overflows_q;
  logic [1:0] overflow_events;
  logic [8:0] overflow_sum;

  assign overflow_events = {1'b0, lane_overflow[0]} + {1'b0, lane_overflow[1]} + {1'b0, update_lost};
  assign overflow_sum    = {1'b0, overflows_q} + {7'd0, overflow_events};

  always_ff @(posedge clk) begin
    if (!rst_n || clear_counters) begin
      crc_errors_q <= 8'd0;
      link_downs_q <= 8'd0;
      overflows_q  <= 8'd0;
    end else begin
      if (crc_error && crc_errors_q != 8'hFF) begin
        crc_errors_q <= crc_errors_q + 8'd1;
      end
      if (post_down && link_downs_q != 8'hFF) begin
        link_downs_q <= link_downs_q + 8'd1;
      end
      overflows_q <= overflow_sum[8] ? 8'hFF : overflow_sum[7:0];
    end
  end

  assign link_up    = up_reported_q;
  assign stalled    = stalled_q;
  assign crc_errors = crc_errors_q;
  assign link_downs = link_downs_q;
  assign overflows  = overflows_q;

endmodule
