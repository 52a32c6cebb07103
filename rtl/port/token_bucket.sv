// ----------------------------------------------------------------------------
// token_bucket.sv  Transmit spacing, one token deep
// ----------------------------------------------------------------------------

module token_bucket (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [7:0] interval,
  input  logic       taken,
  output logic       token
);

  // -- Threshold -------------------------------------------------------------

  // Counted from a handshake edge, the token rises at edge interval - 2, the
  // message is loaded at edge interval - 1 and taken at edge interval. The
  // interval is never below 39, so the subtraction cannot wrap.
  logic [7:0] threshold_q;

  always_ff @(posedge clk) begin
    threshold_q <= interval - 8'd3;
  end

  // -- Count since the last handshake ----------------------------------------

  logic [7:0] count_q;
  logic       token_q;

  always_ff @(posedge clk) begin
    if (!rst_n || taken) begin
      count_q <= 8'd0;
    end else if (count_q != 8'hFF) begin
      count_q <= count_q + 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      token_q <= 1'b1;
    end else if (taken) begin
      token_q <= 1'b0;
    end else if (count_q >= threshold_q) begin
      token_q <= 1'b1;
    end
  end

  assign token = token_q;

endmodule
