// ----------------------------------------------------------------------------
// reg_file.sv  Register file and indirect memory access
// ----------------------------------------------------------------------------

module reg_file (
  input  logic        clk,
  input  logic        rst_n,

  // Request from the register port, launched on cfg_clk
  input  logic        request_valid,
  input  logic        request_write,
  input  logic [9:0]  request_address,
  input  logic [31:0] request_write_data,
  output logic        ack,
  output logic        response_error,
  output logic [31:0] response_data,
  output logic        core_ready,

  // Configuration
  output logic        sweep_enable,
  output logic        resend_all,
  output logic        clear_counters,
  output logic [15:0] link_enable,
  output logic [15:0] link_downstream,
  output logic [7:0]  token_interval,
  output logic [15:0] threshold [8],

  // Status
  input  logic [15:0] sts_link_up,
  input  logic [15:0] sts_stalled,
  input  logic [7:0]  sts_crc_errors [16],
  input  logic [7:0]  sts_link_downs [16],
  input  logic [7:0]  sts_overflows [16],
  input  logic [15:0] up_mask,
  output logic        irq,

  // Indirect memory access
  output logic        access_write,
  output logic [7:0]  access_address,
  output logic [63:0] access_write_data,
  output logic [7:0]  bank_request,
  input  logic [7:0]  bank_accept,
  input  logic [7:0]  bank_done,
  input  logic [31:0] bank_data [8],
  output logic        local_request,
  input  logic        local_accept,
  input  logic        local_done,
  input  logic [63:0] local_data,
  output logic        merge_request,
  input  logic        merge_accept,
  input  logic        merge_done,
  input  logic [63:0] merge_data
);

  // Word addresses, byte address bits 11:2
  localparam logic [9:0] ADDR_CTRL            = 10'h000;
  localparam logic [9:0] ADDR_LINK_ENABLE     = 10'h001;
  localparam logic [9:0] ADDR_LINK_DOWNSTREAM = 10'h002;
  localparam logic [9:0] ADDR_TOKEN_INTERVAL  = 10'h003;
  localparam logic [9:0] ADDR_THRESHOLD_01    = 10'h004;
  localparam logic [9:0] ADDR_THRESHOLD_23    = 10'h005;
  localparam logic [9:0] ADDR_THRESHOLD_45    = 10'h006;
  localparam logic [9:0] ADDR_THRESHOLD_67    = 10'h007;
  localparam logic [9:0] ADDR_LINK_UP         = 10'h008;
  localparam logic [9:0] ADDR_LINK_STALLED    = 10'h009;
  localparam logic [9:0] ADDR_IRQ_STATUS      = 10'h00A;
  localparam logic [9:0] ADDR_IRQ_ENABLE      = 10'h00B;
  localparam logic [9:0] ADDR_LINK_MASK       = 10'h00C;
  localparam logic [5:0] ADDR_LINK_COUNTERS   = 6'h01;
  localparam logic [9:0] ADDR_MEM_CTRL        = 10'h040;
  localparam logic [9:0] ADDR_MEM_WDATA_LO    = 10'h041;
  localparam logic [9:0] ADDR_MEM_WDATA_HI    = 10'h042;
  localparam logic [9:0] ADDR_MEM_RDATA_LO    = 10'h043;
  localparam logic [9:0] ADDR_MEM_RDATA_HI    = 10'h044;

  localparam logic [7:0] TOKEN_INTERVAL_MIN   = 8'd39;

  // Memory numbers of MEM_CTRL
  localparam logic [3:0] MEMORY_LOCAL         = 4'd8;
  localparam logic [3:0] MEMORY_MERGE         = 4'd9;

  // Request capture
  logic        request_valid_q;
  logic        served_q;
  logic        request_write_q;
  logic [9:0]  request_address_q;
  logic [31:0] request_write_data_q;

  // Response
  logic        ack_q;
  logic        response_error_q;
  logic [31:0] response_data_q;
  logic        core_ready_q;
  logic        memory_busy_q;
  logic        memory_dropped_q;

  // Registers
  logic        sweep_enable_q;
  logic        resend_all_q;
  logic        clear_counters_q;
  logic [15:0] link_enable_q;
  logic [15:0] link_downstream_q;
  logic [7:0]  token_interval_q;
  logic [15:0] threshold_q [8];
  logic [15:0] irq_status_q;
  logic [15:0] irq_enable_q;
  logic        irq_q;
  logic [7:0]  mem_address_q;
  logic [3:0]  mem_select_q;
  logic        mem_write_q;
  logic [31:0] mem_wdata_lo_q;
  logic [31:0] mem_wdata_hi_q;
  logic [31:0] mem_rdata_lo_q;
  logic [31:0] mem_rdata_hi_q;

  // Status capture
  logic [15:0] link_up_q;
  logic [15:0] stalled_q;
  logic [15:0] stalled_previous_q;
  logic [7:0]  crc_errors_q [16];
  logic [7:0]  link_downs_q [16];
  logic [7:0]  overflows_q [16];

  // Memory requests
  logic [7:0]  bank_request_q;
  logic        local_request_q;
  logic        merge_request_q;

  logic        start;
  logic        write_start;
  logic        listed;
  logic [31:0] read_value;
  logic        memory_start;
  logic        memory_done;
  logic        memory_dropped;
  logic [15:0] stall_rise;
  logic [15:0] irq_clear;

  // -- Request ---------------------------------------------------------------

  always_ff @(posedge clk) begin
    request_valid_q      <= request_valid;
    request_write_q      <= request_write;
    request_address_q    <= request_address;
    request_write_data_q <= request_write_data;
  end

  // The register port holds its request until it sees the ack. A request
  // that is up while the core is in reset is answered by the port itself,
  // so it counts as served here and is not executed after the reset.
  always_ff @(posedge clk) begin
    if (!rst_n)
      served_q <= request_valid_q;
    else if (start)
      served_q <= 1'b1;
    else if (!request_valid_q)
      served_q <= 1'b0;
  end

  assign start       = core_ready_q & request_valid_q & ~served_q & ~memory_busy_q;
  assign write_start = start & request_write_q;

  assign memory_start = write_start
                      & (request_address_q == ADDR_MEM_CTRL)
                      & (request_write_data_q[11:8] <= MEMORY_MERGE);

  assign memory_done  = memory_busy_q & ((bank_done != 8'd0) | local_done | merge_done);

  // A cfg_rst_n alone drops the request of a running access, which still
  // ends but is not answered. Its completion must not answer a later
  // request that waits for it.
  assign memory_dropped = memory_dropped_q | ~request_valid_q;

  // -- Read and decode -------------------------------------------------------

  always_comb begin
    listed     = 1'b1;
    read_value = 32'd0;
    case (request_address_q)
      ADDR_CTRL:            read_value = {31'd0, sweep_enable_q};
      ADDR_LINK_ENABLE:     read_value = {16'd0, link_enable_q};
      ADDR_LINK_DOWNSTREAM: read_value = {16'd0, link_downstream_q};
      ADDR_TOKEN_INTERVAL:  read_value = {24'd0, token_interval_q};
      ADDR_THRESHOLD_01:    read_value = {threshold_q[1], threshold_q[0]};
      ADDR_THRESHOLD_23:    read_value = {threshold_q[3], threshold_q[2]};
      ADDR_THRESHOLD_45:    read_value = {threshold_q[5], threshold_q[4]};
      ADDR_THRESHOLD_67:    read_value = {threshold_q[7], threshold_q[6]};
      ADDR_LINK_UP:         read_value = {16'd0, link_up_q};
      ADDR_LINK_STALLED:    read_value = {16'd0, stalled_q};
      ADDR_IRQ_STATUS:      read_value = {16'd0, irq_status_q};
      ADDR_IRQ_ENABLE:      read_value = {16'd0, irq_enable_q};
      ADDR_LINK_MASK:       read_value = {16'd0, up_mask};
      ADDR_MEM_CTRL:        read_value = {15'd0, mem_write_q, 4'd0, mem_select_q, mem_address_q};
      ADDR_MEM_WDATA_LO:    read_value = mem_wdata_lo_q;
      ADDR_MEM_WDATA_HI:    read_value = mem_wdata_hi_q;
      ADDR_MEM_RDATA_LO:    read_value = mem_rdata_lo_q;
      ADDR_MEM_RDATA_HI:    read_value = mem_rdata_hi_q;
      default: begin
        if (request_address_q[9:4] == ADDR_LINK_COUNTERS) begin
          read_value = {8'd0,
                        overflows_q[request_address_q[3:0]],
                        link_downs_q[request_address_q[3:0]],
                        crc_errors_q[request_address_q[3:0]]};
        end else begin
          listed = 1'b0;
        end
      end
    endcase
  end

  // -- Response --------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_ready_q     <= 1'b0;
      ack_q            <= 1'b0;
      response_error_q <= 1'b0;
      response_data_q  <= 32'd0;
      memory_busy_q    <= 1'b0;
      memory_dropped_q <= 1'b0;
    end else begin
      core_ready_q <= 1'b1;
      if (start && !memory_start) begin
        ack_q            <= 1'b1;
        response_error_q <= ~listed
                          | (request_write_q & (request_address_q == ADDR_MEM_CTRL));
        response_data_q  <= request_write_q ? 32'd0 : read_value;
      end else if (memory_done && !memory_dropped) begin
        ack_q            <= 1'b1;
        response_error_q <= 1'b0;
        response_data_q  <= 32'd0;
      end else if (!request_valid_q) begin
        ack_q <= 1'b0;
      end
      if (memory_start)
        memory_busy_q <= 1'b1;
      else if (memory_done)
        memory_busy_q <= 1'b0;
      if (memory_start)
        memory_dropped_q <= 1'b0;
      else if (memory_busy_q && !request_valid_q)
        memory_dropped_q <= 1'b1;
    end
  end

  assign ack            = ack_q;
  assign response_error = response_error_q;
  assign response_data  = response_data_q;
  assign core_ready     = core_ready_q;

  // -- Configuration registers -----------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_enable_q    <= 1'b1;
      resend_all_q      <= 1'b0;
      clear_counters_q  <= 1'b0;
      link_enable_q     <= 16'd0;
      link_downstream_q <= 16'd0;
      token_interval_q  <= TOKEN_INTERVAL_MIN;
      irq_enable_q      <= 16'd0;
      mem_address_q     <= 8'd0;
      mem_select_q      <= 4'd0;
      mem_write_q       <= 1'b0;
      mem_wdata_lo_q    <= 32'd0;
      mem_wdata_hi_q    <= 32'd0;
      for (int p = 0; p < 8; p++)
        threshold_q[p] <= 16'hFFFF;
    end else begin
      resend_all_q     <= 1'b0;
      clear_counters_q <= 1'b0;
      if (write_start) begin
        case (request_address_q)
          ADDR_CTRL: begin
            sweep_enable_q   <= request_write_data_q[0];
            resend_all_q     <= request_write_data_q[1];
            clear_counters_q <= request_write_data_q[2];
          end
          ADDR_LINK_ENABLE:     link_enable_q     <= request_write_data_q[15:0];
          ADDR_LINK_DOWNSTREAM: link_downstream_q <= request_write_data_q[15:0];
          ADDR_TOKEN_INTERVAL: begin
            if (request_write_data_q[7:0] < TOKEN_INTERVAL_MIN)
              token_interval_q <= TOKEN_INTERVAL_MIN;
            else
              token_interval_q <= request_write_data_q[7:0];
          end
          ADDR_THRESHOLD_01: begin
            threshold_q[0] <= request_write_data_q[15:0];
            threshold_q[1] <= request_write_data_q[31:16];
          end
          ADDR_THRESHOLD_23: begin
            threshold_q[2] <= request_write_data_q[15:0];
            threshold_q[3] <= request_write_data_q[31:16];
          end
          ADDR_THRESHOLD_45: begin
            threshold_q[4] <= request_write_data_q[15:0];
            threshold_q[5] <= request_write_data_q[31:16];
          end
          ADDR_THRESHOLD_67: begin
            threshold_q[6] <= request_write_data_q[15:0];
            threshold_q[7] <= request_write_data_q[31:16];
          end
          ADDR_IRQ_ENABLE:      irq_enable_q      <= request_write_data_q[15:0];
          ADDR_MEM_CTRL: begin
            mem_address_q <= request_write_data_q[7:0];
            mem_select_q  <= request_write_data_q[11:8];
            mem_write_q   <= request_write_data_q[16];
          end
          ADDR_MEM_WDATA_LO:    mem_wdata_lo_q    <= request_write_data_q;
          ADDR_MEM_WDATA_HI:    mem_wdata_hi_q    <= request_write_data_q;
          default: begin
          end
        endcase
      end
    end
  end

  assign sweep_enable    = sweep_enable_q;
  assign resend_all      = resend_all_q;
  assign clear_counters  = clear_counters_q;
  assign link_enable     = link_enable_q;
  assign link_downstream = link_downstream_q;
  assign token_interval  = token_interval_q;
  assign threshold       = threshold_q;

  // -- Status and interrupt --------------------------------------------------

  always_ff @(posedge clk) begin
    link_up_q <= sts_link_up;
    stalled_q <= sts_stalled;
    for (int i = 0; i < 16; i++) begin
      crc_errors_q[i] <= sts_crc_errors[i];
      link_downs_q[i] <= sts_link_downs[i];
      overflows_q[i]  <= sts_overflows[i];
    end
  end

  assign stall_rise = stalled_q & ~stalled_previous_q;
  assign irq_clear  = (write_start && request_address_q == ADDR_IRQ_STATUS)
                    ? request_write_data_q[15:0] : 16'd0;

  // A stall that starts in the cycle of a clearing write stays set.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stalled_previous_q <= 16'd0;
      irq_status_q       <= 16'd0;
      irq_q              <= 1'b0;
    end else begin
      stalled_previous_q <= stalled_q;
      irq_status_q       <= (irq_status_q & ~irq_clear) | stall_rise;
      irq_q              <= ((irq_status_q & irq_enable_q) != 16'd0);
    end
  end

  assign irq = irq_q;

  // -- Indirect memory access ------------------------------------------------

  // A request stays up until its memory accepts it. Banks, local and merge
  // state each return the word with their done strobe.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_request_q  <= 8'd0;
      local_request_q <= 1'b0;
      merge_request_q <= 1'b0;
      mem_rdata_lo_q  <= 32'd0;
      mem_rdata_hi_q  <= 32'd0;
    end else begin
      bank_request_q  <= bank_request_q & ~bank_accept;
      local_request_q <= local_request_q & ~local_accept;
      merge_request_q <= merge_request_q & ~merge_accept;
      if (memory_start) begin
        case (request_write_data_q[11:8])
          MEMORY_LOCAL: local_request_q <= 1'b1;
          MEMORY_MERGE: merge_request_q <= 1'b1;
          default:      bank_request_q  <= 8'd1 << request_write_data_q[10:8];
        endcase
      end
      if (memory_done && !mem_write_q) begin
        case (mem_select_q)
          MEMORY_LOCAL: begin
            mem_rdata_lo_q <= local_data[31:0];
            mem_rdata_hi_q <= local_data[63:32];
          end
          MEMORY_MERGE: begin
            mem_rdata_lo_q <= merge_data[31:0];
            mem_rdata_hi_q <= merge_data[63:32];
          end
          default: begin
            mem_rdata_lo_q <= bank_data[mem_select_q[2:0]];
            mem_rdata_hi_q <= 32'd0;
          end
        endcase
      end
    end
  end

  assign bank_request      = bank_request_q;
  assign local_request     = local_request_q;
  assign merge_request     = merge_request_q;
  assign access_write      = mem_write_q;
  assign access_address    = mem_address_q;
  assign access_write_data = {mem_wdata_hi_q, mem_wdata_lo_q};

endmodule
