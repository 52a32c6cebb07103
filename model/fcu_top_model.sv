// ----------------------------------------------------------------------------
// fcu_top_model.sv  State tables, merge rule and registers of fcu_top
// ----------------------------------------------------------------------------
package fcu_top_model_pkg;

  import fcu_model_pkg::*;

  // ==========================================================================
  // Sizes and register map
  // ==========================================================================
  localparam int          LINKS            = 16;
  localparam int          BANKS            = 8;
  localparam int          BLOCKS           = 128;
  localparam int          GROUPS           = 16;
  localparam int          PROFILES         = 8;
  localparam int          SWEEP_CYCLES     = 256;

  localparam logic [11:0] REG_CTRL         = 12'h000;
  localparam logic [11:0] REG_LINK_ENABLE  = 12'h004;
  localparam logic [11:0] REG_DOWNSTREAM   = 12'h008;
  localparam logic [11:0] REG_TOKEN        = 12'h00C;
  localparam logic [11:0] REG_THRESHOLD    = 12'h010;
  localparam logic [11:0] REG_LINK_UP      = 12'h020;
  localparam logic [11:0] REG_STALLED      = 12'h024;
  localparam logic [11:0] REG_IRQ_STATUS   = 12'h028;
  localparam logic [11:0] REG_IRQ_ENABLE   = 12'h02C;
  localparam logic [11:0] REG_LINK_MASK    = 12'h030;
  localparam logic [11:0] REG_COUNTERS     = 12'h040;
  localparam logic [11:0] REG_MEM_CTRL     = 12'h100;
  localparam logic [11:0] REG_MEM_WDATA_LO = 12'h104;
  localparam logic [11:0] REG_MEM_WDATA_HI = 12'h108;
  localparam logic [11:0] REG_MEM_RDATA_LO = 12'h10C;
  localparam logic [11:0] REG_MEM_RDATA_HI = 12'h110;

  localparam logic [1:0]  RESP_OKAY        = 2'd0;
  localparam logic [1:0]  RESP_SLVERR      = 2'd2;

  localparam int          MEMORY_LOCAL     = 8;
  localparam int          MEMORY_MERGE     = 9;

  // Profile fields of a local-state word; the flags are the other bits
  localparam logic [63:0] PROFILE_MASK     = 64'h7777_7777_7777_7777;

  // ==========================================================================
  // Top reference model
  // ==========================================================================
  // Holds the tables as the interface defines them. The bench calls the event
  // functions in the order that it sees the transfers, asks merge() or pick()
  // for the broadcast that the sweep should produce, and take() when the
  // broadcast is seen. Timing is left to the bench.
  class fcu_top_model;

    // tables
    logic [31:0] reach [BANKS][256];
    logic [63:0] local_state [BLOCKS];
    logic [31:0] result [BLOCKS];
    logic [31:0] sent [BLOCKS];
    bit          resend_mark [BLOCKS];
    logic [15:0] mask;

    // registers
    bit          sweep_enable;
    logic [15:0] link_enable;
    logic [15:0] downstream;
    logic [7:0]  token_interval;
    logic [15:0] threshold [PROFILES];
    logic [15:0] link_up;
    logic [15:0] link_stalled;
    logic [15:0] irq_status;
    logic [15:0] irq_enable;
    logic [7:0]  counters [LINKS][3];
    logic [31:0] mem_ctrl;
    logic [31:0] mem_wdata_lo;
    logic [31:0] mem_wdata_hi;
    logic [31:0] mem_rdata_lo;
    logic [31:0] mem_rdata_hi;

    // set by a CTRL write of clear_counters, for the bench to act on
    bit          clear_requested;

    function new();
      foreach (reach[bank, address])
        reach[bank][address] = 32'd0;
      core_reset();
    endfunction

    // ------------------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------------------
    // The reach banks keep their contents, and every link clears its own words
    // with its zero pass before the mask lets the merge read them.
    function void core_reset();
      foreach (local_state[block]) begin
        local_state[block] = 64'd0;
        result[block]      = 32'd0;
        sent[block]        = 32'd0;
        resend_mark[block] = 1'b0;
      end
      mask            = 16'd0;
      sweep_enable    = 1'b1;
      link_enable     = 16'd0;
      downstream      = 16'd0;
      token_interval  = 8'd39;
      foreach (threshold[profile])
        threshold[profile] = 16'hFFFF;
      link_up         = 16'd0;
      link_stalled    = 16'd0;
      irq_status      = 16'd0;
      irq_enable      = 16'd0;
      foreach (counters[link, which])
        counters[link][which] = 8'd0;
      mem_ctrl        = 32'd0;
      mem_wdata_lo    = 32'd0;
      mem_wdata_hi    = 32'd0;
      mem_rdata_lo    = 32'd0;
      mem_rdata_hi    = 32'd0;
      clear_requested = 1'b0;
    endfunction

    // ------------------------------------------------------------------------
    // Updates and link events
    // ------------------------------------------------------------------------
    function int bank_of(int block);
      return block / 16;
    endfunction

    function int address_of(int block, int link);
      return (block % 16) * 16 + link;
    endfunction

    // data is {block[6:0], state[31:0]} as on upd_data_L
    function void update(int link, logic [38:0] data);
      reach[bank_of(data[38:32])][address_of(data[38:32], link)] = data[31:0];
    endfunction

    function void link_down(int link);
      mask[link] = 1'b0;
    endfunction

    // Zero pass, then the mask bit, then every block marked
    function void link_event_up(int link);
      for (int block = 0; block < BLOCKS; block++)
        reach[bank_of(block)][address_of(block, link)] = 32'd0;
      mask[link] = 1'b1;
      mark_all();
    endfunction

    function void link_event(int link, logic [1:0] code);
      case (code)
        EVENT_DOWN:   link_down(link);
        EVENT_UP:     link_event_up(link);
        EVENT_RESEND: mark_all();
        default:      ;
      endcase
    endfunction

    function void mark_all();
      foreach (resend_mark[block])
        resend_mark[block] = 1'b1;
    endfunction

    // ------------------------------------------------------------------------
    // Depth reports
    // ------------------------------------------------------------------------
    function bit [2:0] profile_of(logic [10:0] group);
      return local_state[group[10:4]][4 * group[3:0] +: 3];
    endfunction

    function bit flag_of(logic [10:0] group);
      return local_state[group[10:4]][4 * group[3:0] + 3];
    endfunction

    function void depth_report(logic [10:0] group, logic [15:0] value);
      local_state[group[10:4]][4 * group[3:0] + 3] = value > threshold[profile_of(group)];
    endfunction

    // ------------------------------------------------------------------------
    // Merge and broadcast
    // ------------------------------------------------------------------------
    // Result in the message's state layout: group i at bits 2i+1 (reachable)
    // and 2i (congested)
    function logic [31:0] merge(int block);
      logic [15:0] counted;
      logic [31:0] state;
      logic [31:0] merged;
      bit          reachable;
      bit          all_congested;
      counted = mask & downstream;
      for (int group = 0; group < GROUPS; group++) begin
        reachable     = 1'b0;
        all_congested = 1'b1;
        for (int link = 0; link < LINKS; link++) begin
          state = reach[bank_of(block)][address_of(block, link)];
          if (counted[link] && state[2 * group + 1]) begin
            reachable     = 1'b1;
            all_congested = all_congested & state[2 * group];
          end
        end
        merged[2 * group + 1] = reachable;
        merged[2 * group]     = local_state[block][4 * group + 3] | (reachable & all_congested);
      end
      return merged;
    endfunction

    function bit offered(int block);
      result[block] = merge(block);
      return result[block] != sent[block] || resend_mark[block];
    endfunction

    // Block that the sweep's step k offers: the lowest-numbered of 16b+k, or -1
    function int pick(int step);
      for (int bank = 0; bank < BANKS; bank++)
        if (offered(16 * bank + step))
          return 16 * bank + step;
      return -1;
    endfunction

    // The broadcast takes the block; returns bc_data
    function logic [38:0] take(int block);
      result[block]      = merge(block);
      sent[block]        = result[block];
      resend_mark[block] = 1'b0;
      return {7'(block), sent[block]};
    endfunction

    // Whether a seen broadcast {block, state} is the block's current result
    function bit broadcast_matches(logic [38:0] data);
      return merge(data[38:32]) == data[31:0];
    endfunction

    function bit converged();
      for (int block = 0; block < BLOCKS; block++)
        if (offered(block))
          return 1'b0;
      return 1'b1;
    endfunction

    // Merge-state word: group i at 4i+3 reachable, 4i+2 congested, 4i+1 and
    // 4i the sent copy
    function logic [63:0] merge_word(int block);
      logic [63:0] word;
      for (int group = 0; group < GROUPS; group++)
        word[4 * group +: 4] = {result[block][2 * group +: 2], sent[block][2 * group +: 2]};
      return word;
    endfunction

    function void set_merge_word(int block, logic [63:0] word);
      for (int group = 0; group < GROUPS; group++) begin
        result[block][2 * group +: 2] = word[4 * group + 2 +: 2];
        sent[block][2 * group +: 2]   = word[4 * group +: 2];
      end
    endfunction

    // ------------------------------------------------------------------------
    // Status from the partitions
    // ------------------------------------------------------------------------
    // IRQ_STATUS bit L is set on the rise of link L's stall
    function void set_stalled(int link, bit stalled);
      if (stalled && !link_stalled[link])
        irq_status[link] = 1'b1;
      link_stalled[link] = stalled;
    endfunction

    function void set_link_up(int link, bit up);
      link_up[link] = up;
    endfunction

    function void set_counters(int link, logic [7:0] crc_errors, logic [7:0] link_downs, logic [7:0] overflows);
      counters[link] = '{crc_errors, link_downs, overflows};
    endfunction

    function bit irq();
      return (irq_status & irq_enable) != 16'd0;
    endfunction

    // ------------------------------------------------------------------------
    // Registers
    // ------------------------------------------------------------------------
    function bit listed(logic [11:0] address);
      logic [11:0] word_address;
      word_address = {address[11:2], 2'b00};
      return word_address <= REG_LINK_MASK
          || (word_address >= REG_COUNTERS && word_address < REG_COUNTERS + 4 * LINKS)
          || (word_address >= REG_MEM_CTRL && word_address <= REG_MEM_RDATA_HI);
    endfunction

    function void read(logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
      logic [11:0] word_address;
      int          link;
      word_address = {address[11:2], 2'b00};
      data         = 32'd0;
      response     = listed(address) ? RESP_OKAY : RESP_SLVERR;
      if (word_address >= REG_COUNTERS && word_address < REG_COUNTERS + 4 * LINKS) begin
        link = (word_address - REG_COUNTERS) / 4;
        data = {8'd0, counters[link][COUNT_OVERFLOW], counters[link][COUNT_DOWN], counters[link][COUNT_CRC]};
        return;
      end
      case (word_address)
        REG_CTRL:           data = {31'd0, sweep_enable};
        REG_LINK_ENABLE:    data = {16'd0, link_enable};
        REG_DOWNSTREAM:     data = {16'd0, downstream};
        REG_TOKEN:          data = {24'd0, token_interval};
        REG_THRESHOLD:      data = {threshold[1], threshold[0]};
        REG_THRESHOLD + 4:  data = {threshold[3], threshold[2]};
        REG_THRESHOLD + 8:  data = {threshold[5], threshold[4]};
        REG_THRESHOLD + 12: data = {threshold[7], threshold[6]};
        REG_LINK_UP:        data = {16'd0, link_up};
        REG_STALLED:        data = {16'd0, link_stalled};
        REG_IRQ_STATUS:     data = {16'd0, irq_status};
        REG_IRQ_ENABLE:     data = {16'd0, irq_enable};
        REG_LINK_MASK:      data = {16'd0, mask};
        REG_MEM_CTRL:       data = mem_ctrl;
        REG_MEM_WDATA_LO:   data = mem_wdata_lo;
        REG_MEM_WDATA_HI:   data = mem_wdata_hi;
        REG_MEM_RDATA_LO:   data = mem_rdata_lo;
        REG_MEM_RDATA_HI:   data = mem_rdata_hi;
        default:            data = 32'd0;
      endcase
    endfunction

    function void write(logic [11:0] address, logic [31:0] data, output logic [1:0] response);
      logic [11:0] word_address;
      word_address = {address[11:2], 2'b00};
      response     = listed(address) ? RESP_OKAY : RESP_SLVERR;
      case (word_address)
        REG_CTRL: begin
          sweep_enable = data[0];
          if (data[1])
            mark_all();
          if (data[2]) begin
            foreach (counters[link, which])
              counters[link][which] = 8'd0;
            clear_requested = 1'b1;
          end
        end
        REG_LINK_ENABLE:    link_enable = data[15:0];
        REG_DOWNSTREAM:     downstream = data[15:0];
        REG_TOKEN:          token_interval = data[7:0] < 8'd39 ? 8'd39 : data[7:0];
        REG_THRESHOLD:      {threshold[1], threshold[0]} = data;
        REG_THRESHOLD + 4:  {threshold[3], threshold[2]} = data;
        REG_THRESHOLD + 8:  {threshold[5], threshold[4]} = data;
        REG_THRESHOLD + 12: {threshold[7], threshold[6]} = data;
        REG_IRQ_STATUS:     irq_status = irq_status & ~data[15:0];
        REG_IRQ_ENABLE:     irq_enable = data[15:0];
        REG_MEM_CTRL: begin
          mem_ctrl = data;
          if (!memory_access(data))
            response = RESP_SLVERR;
        end
        REG_MEM_WDATA_LO:   mem_wdata_lo = data;
        REG_MEM_WDATA_HI:   mem_wdata_hi = data;
        default:            ;
      endcase
    endfunction

    // Indirect access started by a MEM_CTRL write; 0 for a memory above 9
    function bit memory_access(logic [31:0] control);
      int          memory;
      int          address;
      bit          write_access;
      logic [63:0] word;
      memory       = control[11:8];
      address      = control[7:0];
      write_access = control[16];
      word         = {mem_wdata_hi, mem_wdata_lo};
      if (memory > MEMORY_MERGE)
        return 1'b0;
      if (memory < BANKS) begin
        if (write_access)
          reach[memory][address] = word[31:0];
        else
          {mem_rdata_hi, mem_rdata_lo} = {32'd0, reach[memory][address]};
      end
      else if (memory == MEMORY_LOCAL) begin
        if (write_access)
          local_state[address % BLOCKS] = (word & PROFILE_MASK) | (local_state[address % BLOCKS] & ~PROFILE_MASK);
        else
          {mem_rdata_hi, mem_rdata_lo} = local_state[address % BLOCKS];
      end
      else begin
        if (write_access)
          set_merge_word(address % BLOCKS, word);
        else
          {mem_rdata_hi, mem_rdata_lo} = merge_word(address % BLOCKS);
      end
      return 1'b1;
    endfunction
  endclass

endpackage
