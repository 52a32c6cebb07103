// ----------------------------------------------------------------------------
// fcu_top_tb.sv  self-checking testbench of fcu_top
// ----------------------------------------------------------------------------
module fcu_top_tb;
  timeunit 1ps;
  timeprecision 1fs;

  import fcu_model_pkg::*;
  import fcu_top_model_pkg::*;
  import fcu_top_scoreboard_pkg::*;

  // ==========================================================================
  // Bench constants
  // ==========================================================================
  localparam int        ALIGN_EVERY         = 16;
  localparam int        MESSAGE_GAP         = 32;
  localparam int        CELL_LATENCY        = 16;
  localparam int        THRESHOLD_LOW       = 1000;
  localparam int        DEPTH_HIGH          = 2000;
  localparam int        ERROR_LIMIT         = 20;
  localparam int        BURST               = 6;
  localparam int        BANK1_FLOOD         = 8;
  localparam int        BANK0_FLOOD         = 8;
  localparam int        READ_DELAY          = 14;
  localparam int        BANK_BUSY_MIN       = 60;

  localparam int        AXI_TIMEOUT         = 2000;
  localparam int        TX_QUIET            = 400;
  localparam int        FIRST_MESSAGE_BLOCK = 127;
  localparam real       LANE_FAST_PS        = 1204.462;
  localparam real       LANE_NOMINAL_PS     = 1204.704;
  localparam real       LANE_SLOW_PS        = 1204.944;
  localparam real       TEST_PERIOD_PS      = 10000.0;

  localparam int        READY_ALWAYS        = 0;
  localparam int        READY_HELD          = 1;
  localparam int        READY_RANDOM        = 2;

  // ==========================================================================
  // Design under test
  // ==========================================================================
  logic                 core_clk                            = 1'b0;
  logic                 core_rst_n                          = 1'b1;
  logic                 cfg_rst_n                           = 1'b1;
  logic                 test_clk                            = 1'b0;
  logic                 scan_mode                           = 1'b0;
  logic                 scan_en                             = 1'b0;
  logic [7:0]           scan_in                             = '0;
  wire  [7:0]           scan_out;
  wire                  cfg_clk_out;
  wire                  cfg_irq;

  logic                 lane_clk          [LANES]           = '{default: '0};
  logic                 lane_rst_n        [LANES]           = '{default: '1};
  logic                 lane_valid        [LANES]           = '{default: '0};
  logic [31:0]          lane_data         [LANES]           = '{default: '0};
  wire                  tx_valid          [LINKS];
  logic                 tx_ready          [LINKS]           = '{default: '0};
  wire  [63:0]          tx_data           [LINKS];

  logic [319:0]         cell_in                             = '0;
  wire  [319:0]         cell_out;

  logic                 bm_depth_valid                      = 1'b0;
  wire                  bm_depth_ready;
  logic [10:0]          bm_depth_group                      = '0;
  logic [15:0]          bm_depth_value                      = '0;

  logic                 s_axil_awvalid                      = 1'b0;
  wire                  s_axil_awready;
  logic [11:0]          s_axil_awaddr                       = '0;
  logic                 s_axil_wvalid                       = 1'b0;
  wire                  s_axil_wready;
  logic [31:0]          s_axil_wdata                        = '0;
  logic [3:0]           s_axil_wstrb                        = '0;
  wire                  s_axil_bvalid;
  logic                 s_axil_bready                       = 1'b0;
  wire  [1:0]           s_axil_bresp;
  logic                 s_axil_arvalid                      = 1'b0;
  wire                  s_axil_arready;
  logic [11:0]          s_axil_araddr                       = '0;
  wire                  s_axil_rvalid;
  logic                 s_axil_rready                       = 1'b0;
  wire  [31:0]          s_axil_rdata;
  wire  [1:0]           s_axil_rresp;

`define FCU_TB_LANE(n) \
    .rx_lane_clk_``n   (lane_clk[n]), \
    .rx_lane_rst_n_``n (lane_rst_n[n]), \
    .rx_lane_valid_``n (lane_valid[n]), \
    .rx_lane_data_``n  (lane_data[n]),

`define FCU_TB_LINK(n) \
    .tx_valid_``n (tx_valid[n]), \
    .tx_ready_``n (tx_ready[n]), \
    .tx_data_``n  (tx_data[n]),

  fcu_top dut (
    `FCU_TB_LANE(0)
    `FCU_TB_LANE(1)
    `FCU_TB_LANE(2)
    `FCU_TB_LANE(3)
    `FCU_TB_LANE(4)
    `FCU_TB_LANE(5)
    `FCU_TB_LANE(6)
    `FCU_TB_LANE(7)
    `FCU_TB_LANE(8)
    `FCU_TB_LANE(9)
    `FCU_TB_LANE(10)
    `FCU_TB_LANE(11)
    `FCU_TB_LANE(12)
    `FCU_TB_LANE(13)
    `FCU_TB_LANE(14)
    `FCU_TB_LANE(15)
    `FCU_TB_LANE(16)
    `FCU_TB_LANE(17)
    `FCU_TB_LANE(18)
    `FCU_TB_LANE(19)
    `FCU_TB_LANE(20)
    `FCU_TB_LANE(21)
    `FCU_TB_LANE(22)
    `FCU_TB_LANE(23)
    `FCU_TB_LANE(24)
    `FCU_TB_LANE(25)
    `FCU_TB_LANE(26)
    `FCU_TB_LANE(27)
    `FCU_TB_LANE(28)
    `FCU_TB_LANE(29)
    `FCU_TB_LANE(30)
    `FCU_TB_LANE(31)
    `FCU_TB_LINK(0)
    `FCU_TB_LINK(1)
    `FCU_TB_LINK(2)
    `FCU_TB_LINK(3)
    `FCU_TB_LINK(4)
    `FCU_TB_LINK(5)
    `FCU_TB_LINK(6)
    `FCU_TB_LINK(7)
    `FCU_TB_LINK(8)
    `FCU_TB_LINK(9)
    `FCU_TB_LINK(10)
    `FCU_TB_LINK(11)
    `FCU_TB_LINK(12)
    `FCU_TB_LINK(13)
    `FCU_TB_LINK(14)
    `FCU_TB_LINK(15)
    .cell_in             (cell_in),
    .cell_out            (cell_out),
    .bm_depth_valid      (bm_depth_valid),
    .bm_depth_ready      (bm_depth_ready),
    .bm_depth_group      (bm_depth_group),
    .bm_depth_value      (bm_depth_value),
    .s_axil_awvalid      (s_axil_awvalid),
    .s_axil_awready      (s_axil_awready),
    .s_axil_awaddr       (s_axil_awaddr),
    .s_axil_wvalid       (s_axil_wvalid),
    .s_axil_wready       (s_axil_wready),
    .s_axil_wdata        (s_axil_wdata),
    .s_axil_wstrb        (s_axil_wstrb),
    .s_axil_bvalid       (s_axil_bvalid),
    .s_axil_bready       (s_axil_bready),
    .s_axil_bresp        (s_axil_bresp),
    .s_axil_arvalid      (s_axil_arvalid),
    .s_axil_arready      (s_axil_arready),
    .s_axil_araddr       (s_axil_araddr),
    .s_axil_rvalid       (s_axil_rvalid),
    .s_axil_rready       (s_axil_rready),
    .s_axil_rdata        (s_axil_rdata),
    .s_axil_rresp        (s_axil_rresp),
    .cfg_clk_out         (cfg_clk_out),
    .cfg_rst_n           (cfg_rst_n),
    .cfg_irq             (cfg_irq),
    .core_clk            (core_clk),
    .core_rst_n          (core_rst_n),
    .test_clk            (test_clk),
    .scan_mode           (scan_mode),
    .scan_en             (scan_en),
    .scan_in             (scan_in),
    .scan_out            (scan_out)
  );

`undef FCU_TB_LANE
`undef FCU_TB_LINK

  // ==========================================================================
  // Run state
  // ==========================================================================
  fcu_top_scoreboard    scoreboard                          = new();
  string                test_name;
  real                  period_ns                           = 0.0;
  real                  core_period                         = 0.0;
  real                  drive_skew                          = 0.0;
  int                   seed                                = 0;
  int unsigned          cycle                               = 0;
  int                   errors                              = 0;
  int unsigned          core_fall_cycle                     = 0;
  int unsigned          core_release_cycle                  = 0;

  function automatic void fail(string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
    if (errors >= ERROR_LIMIT) begin
      $display("BENCH FAIL %s: stopped after %0d errors", test_name, errors);
      $finish;
    end
  endfunction

  // Faults inside a reset window are reported once per window and kind.
  bit [7:0]             window_faults                       = '0;

  function automatic void window_fault(int kind, string message);
    if (!window_faults[kind])
      fail(message);
    window_faults[kind] = 1'b1;
  endfunction

  // The core logic is in reset from the third rising edge after core_rst_n
  // falls up to the fourth after it rises. The first reset starts at time 0,
  // and nothing is judged before it has acted.
  function automatic bit core_reset_acted();
    if (cycle < core_fall_cycle + 3)
      return 1'b0;
    return !core_rst_n || cycle <= core_release_cycle + 3;
  endfunction

  function automatic void note(string message);
    $display("cycle %6d  %s", cycle, message);
  endfunction

  function automatic int maximum(int a, int b);
    return a > b ? a : b;
  endfunction

  function automatic int minimum(int a, int b);
    return a < b ? a : b;
  endfunction

  // ==========================================================================
  // Clocks
  // ==========================================================================
  // Run capture stops the functional clocks low before it enters mode shift.
  bit                   core_clock_held                     = '0;
  bit                   lane_clocks_on                      = '0;
  int unsigned          test_cycle                          = 0;

  task automatic run_core_clock();
    forever begin
      #(core_period / 2.0);
      if (core_clk || !core_clock_held)
        core_clk = ~core_clk;
    end
  endtask

  // Every lane on the nominal period, for the reset of run capture
  task automatic run_lane_clocks();
    while (lane_clocks_on) begin
      #(LANE_NOMINAL_PS / 2.0);
      foreach (lane_clk[lane])
        lane_clk[lane] = 1'b1;
      #(LANE_NOMINAL_PS / 2.0);
      foreach (lane_clk[lane])
        lane_clk[lane] = 1'b0;
    end
  endtask

  task automatic run_test_clock();
    forever begin
      #(TEST_PERIOD_PS / 2.0);
      test_clk = ~test_clk;
    end
  endtask

  always @(posedge core_clk)
    cycle++;

  always @(posedge test_clk)
    test_cycle++;

  // Returns just after a rising core edge, where the bench drives inputs.
  task automatic core_wait(int cycles);
    repeat (cycles) @(posedge core_clk);
    #(drive_skew);
  endtask

  // The register master drives just after a cfg_clk_out edge and samples on
  // the core falling edge before the next one.
  task automatic cfg_drive_point();
    @(posedge cfg_clk_out);
    #(drive_skew);
  endtask

  task automatic cfg_sample_point();
    #(1.5 * core_period - drive_skew);
  endtask

  // ==========================================================================
  // Expected state
  // ==========================================================================
  // The top model follows every register write, report and neighbour table
  // change. Its mask holds the links that must be up once they have settled.
  int unsigned          token_change_cycle[$];
  int                   token_change_low  [$];
  int                   expect_crc        [LINKS]           = '{default: '0};
  int                   expect_downs      [LINKS]           = '{default: '0};

  function automatic void reset_configuration();
    scoreboard.model.core_reset();
    token_change_cycle.delete();
    token_change_low.delete();
    foreach (expect_crc[link]) begin
      expect_crc[link] = 0;
      expect_downs[link] = 0;
    end
  endfunction

  // A new interval reaches the links up to 4 cfg_clk cycles after its write,
  // so a spacing that spans a change is held to the lower of the two values.
  function automatic int token_floor(int unsigned previous);
    int floor;
    floor = scoreboard.model.token_interval;
    foreach (token_change_cycle[index])
      if (token_change_cycle[index] + 24 >= previous && token_change_low[index] < floor)
        floor = token_change_low[index];
    return floor;
  endfunction

  // ==========================================================================
  // Neighbour units
  // ==========================================================================
  bit                   nb_pending        [LINKS][BLOCKS]   = '{default: '{default: 1'b0}};
  int                   nb_queue          [LINKS][$];
  bit                   nb_request        [LINKS]           = '{default: '0};
  bit                   nb_quiet          [LINKS]           = '{default: '0};
  bit                   nb_align_now      [LINKS]           = '{default: '0};
  bit                   nb_moved_align    [LINKS]           = '{default: '0};
  bit                   nb_after_align    [LINKS]           = '{default: '0};
  bit                   nb_last_align     [LINKS]           = '{default: '0};
  int                   nb_slot           [LINKS]           = '{default: '0};
  int                   nb_since          [LINKS]           = '{default: '0};
  int                   nb_gap            [LINKS]           = '{default: '0};
  int                   nb_corrupt        [LINKS]           = '{default: '0};
  int                   nb_burst          [LINKS]           = '{default: '0};
  int                   nb_sent           [LINKS]           = '{default: '0};
  int                   nb_requests_in    [LINKS]           = '{default: '0};
  int unsigned          nb_last_send                        = 0;
  int                   nb_reach_percent  [LINKS]           = '{default: '0};
  bit                   nb_fixed          [LINKS][BLOCKS]   = '{default: '{default: 1'b0}};

  real                  lane_half         [LINKS]           = '{default: 0.0};
  real                  lane_start        [LANES]           = '{default: 0.0};
  int                   lead_lane         [LINKS]           = '{default: '0};
  int                   lag_words         [LINKS]           = '{default: '0};
  bit [32:0]            lag_queue         [LINKS][$];

  function automatic bit [31:0] random_state(int reach_percent);
    bit [31:0] state;
    for (int group = 0; group < GROUPS; group++) begin
      state[2*group+1] = $urandom_range(99) < reach_percent;
      state[2*group] = $urandom_range(1);
    end
    return state;
  endfunction

  function automatic void nb_enqueue(int link, int block);
    if (!nb_pending[link][block]) begin
      nb_pending[link][block] = 1'b1;
      nb_queue[link].push_back(block);
    end
  endfunction

  function automatic void nb_change(int link, int block, bit [31:0] state);
    scoreboard.set_neighbour(link, block, state);
    nb_enqueue(link, block);
  endfunction

  function automatic void nb_fill_tables();
    for (int link = 0; link < LINKS; link++) begin
      nb_reach_percent[link] = 10 + 3 * link;
      for (int block = 0; block < BLOCKS; block++)
        scoreboard.set_neighbour(link, block, random_state(nb_reach_percent[link]));
    end
  endfunction

  // A quiet neighbour starts with an alignment word and its first message in
  // the very next slot, the slot right after the word that brings the link up.
  function automatic void nb_start(int link);
    nb_since[link] = MESSAGE_GAP;
    nb_gap[link] = MESSAGE_GAP;
    nb_align_now[link] = 1'b1;
    nb_quiet[link] = 1'b0;
  endfunction

  // Far-end slot {valid, lane 0 word, lane 1 word}
  function automatic bit [64:0] next_slot(int link);
    bit        after_align;
    int        block;
    bit [63:0] message;
    if (nb_quiet[link])
      return {1'b0, $urandom, $urandom};
    nb_slot[link]++;
    nb_since[link]++;
    if (nb_align_now[link] || nb_slot[link] % ALIGN_EVERY == 0) begin
      nb_align_now[link] = 1'b0;
      nb_last_align[link] = 1'b1;
      return {1'b1, ALIGN_WORD, ALIGN_WORD};
    end
    after_align = nb_last_align[link];
    nb_last_align[link] = 1'b0;
    if (nb_moved_align[link] && nb_since[link] > 4) begin
      nb_moved_align[link] = 1'b0;
      return {1'b1, ALIGN_WORD, 32'h0000_1111};
    end
    if (nb_since[link] < nb_gap[link] || (nb_after_align[link] && !after_align))
      return {1'b0, $urandom, $urandom};
    if (nb_request[link]) begin
      nb_request[link] = 1'b0;
      message = build_resend();
    end else if (nb_queue[link].size() != 0) begin
      block = nb_queue[link].pop_front();
      nb_pending[link][block] = 1'b0;
      message = build_message(TYPE_UPDATE, 7'(block), scoreboard.neighbour_table[link][block]);
      case (nb_corrupt[link])
        0: ;
        1: message = corrupt(message, 0);
        2: message = fcu_top_scoreboard::bad_type(message);
        default: message = corrupt(message, 20);
      endcase
      if (nb_corrupt[link] != 0)
        expect_crc[link]++;
      nb_corrupt[link] = 0;
    end else begin
      return {1'b0, $urandom, $urandom};
    end
    nb_since[link] = 0;
    nb_gap[link] = MESSAGE_GAP + (nb_after_align[link] ? 0 : $urandom_range(7));
    if (nb_burst[link] > 0) begin
      nb_burst[link]--;
      nb_gap[link] = 1;
    end
    nb_sent[link]++;
    nb_last_send = cycle;
    return {1'b1, message};
  endfunction

  // Both lanes of a link come from one transmitter. The lagging lane replays
  // the leading lane's slots lag_words slots later, on a clock shifted by
  // less than one period.
  task automatic lane_driver(int lane);
    int        link;
    bit        lead;
    bit [64:0] slot;
    bit [32:0] word;
    link = lane / 2;
    lead = (lane % 2) == lead_lane[link];
    #(lane_start[lane]);
    forever begin
      lane_clk[lane] = 1'b1;
      #(lane_half[link]);
      lane_clk[lane] = 1'b0;
      if (lead) begin
        slot = next_slot(link);
        word = {slot[64], lane % 2 == 0 ? slot[63:32] : slot[31:0]};
        lag_queue[link].push_back({slot[64], lane % 2 == 0 ? slot[31:0] : slot[63:32]});
      end else if (lag_queue[link].size() != 0) begin
        word = lag_queue[link].pop_front();
      end else begin
        word = {1'b0, $urandom};
      end
      lane_valid[lane] = word[32];
      lane_data[lane] = word[31:0];
      #(lane_half[link]);
    end
  endtask

  // With extremes, even links run at the fast end of the tolerance and odd
  // links at the slow end, and every fourth link has exactly 3 words of skew.
  // Other skews are up to just under 3 words at a random phase.
  function automatic void configure_lanes(bit extremes);
    real period;
    real phase;
    real lag_phase;
    int  lead;
    for (int link = 0; link < LINKS; link++) begin
      if (extremes)
        period = link % 2 == 1 ? LANE_SLOW_PS : LANE_FAST_PS;
      else
        period = LANE_NOMINAL_PS;
      lane_half[link] = period / 2.0;
      lead = $urandom_range(1);
      lead_lane[link] = lead;
      phase = real'($urandom_range(1200)) + real'($urandom_range(999)) / 1000.0;
      if (extremes && link % 4 == 3) begin
        lag_words[link] = 3;
        lag_phase = 0.0;
      end else begin
        lag_words[link] = $urandom_range(2);
        lag_phase = real'($urandom_range(1200)) + real'($urandom_range(999)) / 1000.0;
      end
      lane_start[2*link + lead] = phase;
      lane_start[2*link + 1 - lead] = phase + lag_phase;
      repeat (lag_words[link])
        lag_queue[link].push_back(33'h0);
    end
  endfunction

  function automatic bit neighbours_idle();
    for (int link = 0; link < LINKS; link++)
      if (!nb_quiet[link] && (nb_queue[link].size() != 0 || nb_request[link]))
        return 1'b0;
    return 1'b1;
  endfunction

  bit                   traffic_changes                     = '0;

  // Table changes
  task automatic neighbour_traffic(bit [LINKS-1:0] links, int period, int depth);
    int        block;
    bit [31:0] state;
    while (traffic_changes) begin
      for (int link = 0; link < LINKS; link++) begin
        if (!links[link] || nb_queue[link].size() >= depth)
          continue;
        block = $urandom_range(BLOCKS - 1);
        state = random_state(nb_reach_percent[link]);
        if (!nb_fixed[link][block])
          nb_change(link, block, state);
      end
      core_wait(period);
    end
  endtask

  // ==========================================================================
  // Transmit monitor
  // ==========================================================================
  int                   ready_mode        [LINKS]           = '{default: '0};
  bit                   tx_holding        [LINKS]           = '{default: '0};
  bit [63:0]            tx_held           [LINKS]           = '{default: '0};
  bit                   tx_valid_before   [LINKS]           = '{default: '0};
  int unsigned          tx_offer_cycle    [LINKS]           = '{default: '0};
  int unsigned          tx_last           [LINKS]           = '{default: '0};
  int unsigned          tx_last_any                         = 0;
  int                   tx_block_count    [LINKS]           = '{default: '0};
  int                   spare_seen                          = 0;
  int                   spacing_log       [$];
  bit                   spacing_logging                     = '0;
  int                   probe_count       [BLOCKS]          = '{default: '0};
  int unsigned          probe_cycle       [BLOCKS]          = '{default: '0};
  bit [31:0]            probe_state       [BLOCKS]          = '{default: '0};

  // Every link takes every broadcast block, so the block messages of all
  // links that are enabled and never held not ready form one stream.
  bit [38:0]            stream            [$];
  int                   stream_base                         = 0;
  int                   stream_index      [LINKS]           = '{default: '0};
  bit [LINKS-1:0]       stream_member                       = '0;

  function automatic void stream_reset();
    stream.delete();
    stream_base = 0;
    foreach (stream_index[link])
      stream_index[link] = 0;
  endfunction

  function automatic void stream_check(int link, bit [38:0] item);
    int position;
    int lowest;
    if (!stream_member[link])
      return;
    position = stream_index[link] - stream_base;
    if (position < stream.size()) begin
      if (stream[position] != item)
        fail($sformatf("link %0d sent block %0d state %08h as broadcast %0d, other links sent block %0d state %08h",
                       link, item[38:32], item[31:0], stream_index[link], stream[position][38:32],
                       stream[position][31:0]));
    end else begin
      stream.push_back(item);
    end
    stream_index[link]++;
    lowest = stream_index[link];
    for (int other = 0; other < LINKS; other++)
      if (stream_member[other] && stream_index[other] < lowest)
        lowest = stream_index[other];
    while (stream_base < lowest && stream.size() != 0) begin
      void'(stream.pop_front());
      stream_base++;
    end
  endfunction

  function automatic void receive_message(int link, bit [63:0] message, int unsigned when);
    string     fault;
    int        block;
    bit [31:0] state;
    int        spacing;
    fault = transmit_fault(message);
    if (fault != "")
      fail($sformatf("link %0d transmitted %016h: %s", link, message, fault));
    if (tx_last[link] != 0) begin
      spacing = int'(when - tx_last[link]);
      if (spacing < token_floor(tx_last[link]))
        fail($sformatf("link %0d messages %0d cycles apart, token interval %0d", link, spacing,
                       token_floor(tx_last[link])));
      if (spacing_logging && link == 0)
        spacing_log.push_back(spacing);
    end
    tx_last[link] = when;
    tx_last_any = when;
    if (message[48])
      spare_seen++;
    if (message[63:56] == TYPE_RESEND) begin
      if (message[55:49] != 0)
        fail($sformatf("link %0d sent a re-send request for block %0d", link, message[55:49]));
      nb_requests_in[link]++;
      for (int entry = 0; entry < BLOCKS; entry++)
        nb_enqueue(link, entry);
      return;
    end
    block = message[55:49];
    state = message[47:16];
    scoreboard.neighbour_view[link][block] = state;
    tx_block_count[link]++;
    if (link == 0) begin
      probe_count[block]++;
      probe_cycle[block] = when;
      probe_state[block] = state;
    end
    stream_check(link, {7'(block), state});
  endfunction

  function automatic void monitor_transmit();
    for (int link = 0; link < LINKS; link++) begin
      if (core_reset_acted() && tx_valid[link])
        window_fault(0, $sformatf("tx_valid_%0d high while the core is in reset", link));
      if (!core_rst_n) begin
        tx_holding[link] = 1'b0;
        tx_valid_before[link] = 1'b0;
        continue;
      end
      if (tx_holding[link] && (!tx_valid[link] || tx_data[link] != tx_held[link]))
        fail($sformatf("link %0d withdrew or changed its message before the handshake", link));
      if (tx_valid[link] && !tx_valid_before[link])
        tx_offer_cycle[link] = cycle;
      tx_valid_before[link] = tx_valid[link];
      tx_holding[link] = tx_valid[link] && !tx_ready[link];
      tx_held[link] = tx_data[link];
      if (tx_valid[link] && tx_ready[link])
        receive_message(link, tx_data[link], cycle + 1);
    end
  endfunction

  function automatic void drive_transmit_ready();
    for (int link = 0; link < LINKS; link++) begin
      case (ready_mode[link])
        READY_HELD:   tx_ready[link] = 1'b0;
        READY_RANDOM: tx_ready[link] = $urandom_range(4) != 0;
        default:      tx_ready[link] = 1'b1;
      endcase
    end
  endfunction

  // ==========================================================================
  // Cell bus
  // ==========================================================================
  bit                   cells_on                            = '0;
  int unsigned          cells_dense_until                   = 0;
  bit [319:0]           cell_history      [32]              = '{default: '0};
  int                   cell_latency                        = 0;
  int                   cells_checked                       = 0;

  function automatic void drive_cells();
    bit [319:0] bus_word;
    for (int part = 0; part < 10; part++)
      bus_word[32*part +: 32] = $urandom;
    bus_word[319] = cells_on && ($urandom_range(3) != 0 || cycle < cells_dense_until);
    cell_in = bus_word;
    cell_history[cycle % 32] = bus_word;
  endfunction

  // The first cell carried after a core reset is the one sampled at the
  // fifth rising edge after release, which the bench drove in cycle r + 4.
  function automatic void monitor_cells();
    int         source_cycle;
    int         first_carried;
    bit [319:0] source;
    if (cycle < 3)
      return;
    if (core_reset_acted()) begin
      if (cell_out[319])
        window_fault(1, "cell_out valid while the core is in reset");
      return;
    end
    if (cell_latency < 0 && cell_out[319]) begin
      for (int back = 0; back < 32; back++) begin
        if (cell_history[(cycle - back) % 32] == cell_out) begin
          cell_latency = back;
          break;
        end
      end
    end
    source_cycle = int'(cycle) - CELL_LATENCY;
    first_carried = core_release_cycle + 4;
    source = cell_history[(cycle - CELL_LATENCY) % 32];
    if (cell_out[319]) begin
      if (source_cycle < first_carried)
        window_fault(5, $sformatf("cell_out carries a cell from cycle %0d, before the first cell after core reset",
                                  source_cycle));
      else if (cell_out != source)
        fail($sformatf("cell_out differs from cell_in %0d cycles before", CELL_LATENCY));
      else
        cells_checked++;
    end else if (source[319] && source_cycle >= first_carried) begin
      if (source_cycle < first_carried + 4)
        window_fault(6, $sformatf("the cell driven %0d cycles after core reset did not reach cell_out",
                                  source_cycle - int'(core_release_cycle)));
      else
        fail("a cell on cell_in did not reach cell_out");
    end
  endfunction

  // ==========================================================================
  // Depth reports
  // ==========================================================================
  typedef struct packed {
    bit [10:0] group;
    bit [15:0] value;
  } report_t;

  report_t              report_queue      [$];
  report_t              report_current                      = '0;
  bit                   report_taken                        = '0;
  int                   reports_taken                       = 0;
  int                   reports_block     [BLOCKS]          = '{default: '0};
  int unsigned          report_last_cycle                   = 0;
  int                   report_last_block                   = 0;
  int                   report_last_epoch                   = 0;
  int                   ready_last_cycle                    = 0;
  bit                   depth_strict                        = '0;
  int                   depth_pairs                         = 0;
  int                   depth_longest                       = 0;
  int                   local_epoch                         = 0;
  int                   local_active                        = 0;

  function automatic void report(int group, int value);
    report_queue.push_back({11'(group), 16'(value)});
  endfunction

  function automatic void report_first(int group, int value);
    report_queue.push_front({11'(group), 16'(value)});
  endfunction

  function automatic bit reports_idle();
    return report_queue.size() == 0 && !bm_depth_valid;
  endfunction

  // Successive reports to one word with no local-state register access
  // between them give the flag's report-to-readable time.
  function automatic void apply_report(int unsigned when);
    int block;
    block = report_current.group[10:4];
    scoreboard.model.depth_report(report_current.group, report_current.value);
    reports_taken++;
    reports_block[block]++;
    if (report_last_cycle != 0 && local_active == 0 && local_epoch == report_last_epoch) begin
      if (block == report_last_block) begin
        depth_pairs++;
        depth_longest = maximum(depth_longest, int'(when - report_last_cycle));
      end
      if (depth_strict && when - report_last_cycle != 4)
        fail($sformatf("reports with valid held high taken %0d cycles apart", when - report_last_cycle));
    end
    report_last_cycle = when;
    report_last_block = block;
    report_last_epoch = local_epoch;
  endfunction

  function automatic void monitor_reports();
    if (cycle < 3)
      return;
    if (core_reset_acted()) begin
      if (bm_depth_ready)
        window_fault(2, "bm_depth_ready high while the core is in reset");
      ready_last_cycle = -1;
      return;
    end
    if (bm_depth_ready) begin
      if (ready_last_cycle >= 0 && (int'(cycle) - ready_last_cycle) % 4 != 0)
        fail($sformatf("bm_depth_ready high %0d cycles after its last high cycle", int'(cycle) - ready_last_cycle));
      ready_last_cycle = cycle;
    end
    if (bm_depth_valid && bm_depth_ready) begin
      report_taken = 1'b1;
      apply_report(cycle + 1);
    end
  endfunction

  function automatic void drive_reports();
    if (report_taken) begin
      report_taken = 1'b0;
      bm_depth_valid = 1'b0;
    end
    if (!bm_depth_valid && report_queue.size() != 0) begin
      report_current = report_queue.pop_front();
      bm_depth_valid = 1'b1;
      bm_depth_group = report_current.group;
      bm_depth_value = report_current.value;
    end
  endfunction

  task automatic wait_reports();
    while (!reports_idle())
      core_wait(1);
  endtask

  // ==========================================================================
  // Core-domain monitors and drivers
  // ==========================================================================
  int unsigned          irq_rise_cycle                      = 0;
  bit                   irq_before                          = '0;

  always @(negedge core_clk) begin
    if (!scan_mode) begin
      monitor_transmit();
      monitor_cells();
      monitor_reports();
      if (!core_rst_n && cycle >= core_fall_cycle + 6 && (s_axil_awready || s_axil_wready || s_axil_arready))
        window_fault(3, "register port ready while the core is in reset");
      // Rises are counted only once the register port has been released,
      // because cfg_irq holds its power-on value until the slave's reset acts.
      if (cfg_irq && !irq_before && cfg_rst_n)
        irq_rise_cycle = cycle;
      irq_before = cfg_irq;
    end
  end

  always @(posedge core_clk) begin
    #(drive_skew);
    if (!scan_mode) begin
      drive_transmit_ready();
      drive_cells();
      drive_reports();
    end
  end

  // ==========================================================================
  // Register port master
  // ==========================================================================
  // One server process owns s_axil_*. Callers queue requests, and a memory
  // access is one request so that its register sequence is never split.
  localparam bit [2:0]  ACCESS_READ         = 3'd0;
  localparam bit [2:0]  ACCESS_WRITE        = 3'd1;
  localparam bit [2:0]  ACCESS_MEM_READ     = 3'd2;
  localparam bit [2:0]  ACCESS_MEM_WRITE    = 3'd3;
  localparam bit [2:0]  ACCESS_WRITE_READ   = 3'd4;

  typedef struct packed {
    bit [2:0]  kind;
    bit [11:0] address;
    bit [3:0]  memory;
    bit [7:0]  word;
    bit [63:0] data;
  } request_t;

  request_t             axi_requests      [$];
  int                   axi_issued                          = 0;
  int                   axi_served                          = 0;
  bit [63:0]            axi_result        [int];
  bit [1:0]             axi_response      [int];
  bit                   axi_paused                          = '0;
  bit                   axi_idle                            = '0;
  bit                   write_open                          = '0;
  bit                   read_open                           = '0;

  // Starts at a drive point and returns at one.
  task automatic axi_write_raw(bit [11:0] address, bit [31:0] data, output bit [1:0] response);
    bit aw_taken;
    bit w_taken;
    bit aw_now;
    bit w_now;
    bit done;
    int waited;
    s_axil_awvalid = 1'b1;
    s_axil_awaddr = address;
    s_axil_wvalid = 1'b1;
    s_axil_wdata = data;
    s_axil_wstrb = 4'hF;
    s_axil_bready = 1'b1;
    write_open = 1'b1;
    aw_taken = 1'b0;
    w_taken = 1'b0;
    done = 1'b0;
    waited = 0;
    response = 2'd3;
    while (!done) begin
      cfg_sample_point();
      aw_now = s_axil_awvalid && s_axil_awready;
      w_now = s_axil_wvalid && s_axil_wready;
      if (s_axil_bvalid) begin
        if (!aw_taken || !w_taken)
          fail($sformatf("write response to 0x%03h before address and data were taken", address));
        done = 1'b1;
        response = s_axil_bresp;
      end
      if (s_axil_awvalid && s_axil_wvalid && aw_now != w_now)
        fail($sformatf("write to 0x%03h took address and data in different cycles", address));
      aw_taken |= aw_now;
      w_taken |= w_now;
      cfg_drive_point();
      if (aw_taken)
        s_axil_awvalid = 1'b0;
      if (w_taken)
        s_axil_wvalid = 1'b0;
      waited++;
      if (!done && waited > AXI_TIMEOUT) begin
        fail($sformatf("write to 0x%03h not answered", address));
        s_axil_awvalid = 1'b0;
        s_axil_wvalid = 1'b0;
        done = 1'b1;
      end
    end
    s_axil_bready = 1'b0;
    write_open = 1'b0;
  endtask

  task automatic axi_read_raw(bit [11:0] address, output bit [31:0] data, output bit [1:0] response);
    bit ar_taken;
    bit done;
    int waited;
    s_axil_arvalid = 1'b1;
    s_axil_araddr = address;
    s_axil_rready = 1'b1;
    read_open = 1'b1;
    ar_taken = 1'b0;
    done = 1'b0;
    waited = 0;
    data = '0;
    response = 2'd3;
    while (!done) begin
      cfg_sample_point();
      if (s_axil_rvalid) begin
        if (!ar_taken)
          fail($sformatf("read data from 0x%03h before the address was taken", address));
        done = 1'b1;
        data = s_axil_rdata;
        response = s_axil_rresp;
      end
      ar_taken |= s_axil_arvalid && s_axil_arready;
      cfg_drive_point();
      if (ar_taken)
        s_axil_arvalid = 1'b0;
      waited++;
      if (!done && waited > AXI_TIMEOUT) begin
        fail($sformatf("read of 0x%03h not answered", address));
        s_axil_arvalid = 1'b0;
        done = 1'b1;
      end
    end
    s_axil_rready = 1'b0;
    read_open = 1'b0;
  endtask

  // Write and read together
  task automatic axi_write_read_raw(bit [11:0] address, bit [31:0] data, output bit [31:0] read_data,
                                    output bit [1:0] response);
    bit aw_taken;
    bit w_taken;
    bit ar_taken;
    bit write_done;
    bit read_done;
    s_axil_awvalid = 1'b1;
    s_axil_awaddr = address;
    s_axil_wvalid = 1'b1;
    s_axil_wdata = data;
    s_axil_wstrb = 4'hF;
    s_axil_bready = 1'b1;
    s_axil_arvalid = 1'b1;
    s_axil_araddr = address;
    s_axil_rready = 1'b1;
    write_open = 1'b1;
    read_open = 1'b1;
    write_done = 1'b0;
    read_done = 1'b0;
    response = 2'd3;
    read_data = '0;
    for (int waited = 0; waited < AXI_TIMEOUT && !(write_done && read_done); waited++) begin
      cfg_sample_point();
      aw_taken = s_axil_awvalid && s_axil_awready;
      w_taken = s_axil_wvalid && s_axil_wready;
      ar_taken = s_axil_arvalid && s_axil_arready;
      if (s_axil_bvalid && s_axil_bready) begin
        write_done = 1'b1;
        response = s_axil_bresp;
      end
      if (s_axil_rvalid && s_axil_rready) begin
        read_done = 1'b1;
        read_data = s_axil_rdata;
        if (!write_done)
          fail("read served ahead of a write that arrived with it");
      end
      cfg_drive_point();
      if (aw_taken)
        s_axil_awvalid = 1'b0;
      if (w_taken)
        s_axil_wvalid = 1'b0;
      if (ar_taken)
        s_axil_arvalid = 1'b0;
      if (write_done) begin
        s_axil_bready = 1'b0;
        write_open = 1'b0;
      end
      if (read_done) begin
        s_axil_rready = 1'b0;
        read_open = 1'b0;
      end
    end
    if (!(write_done && read_done))
      fail("write and read offered together not both answered");
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    s_axil_arvalid = 1'b0;
  endtask

  function automatic bit [31:0] mem_command(int memory, int address, bit write);
    return (32'(write) << 16) | (32'(memory) << 8) | 32'(address);
  endfunction

  // A report taken while a local-state access is open may meet it, so such
  // report pairs are left out of the flag timing.
  function automatic void local_access(int memory, bit open);
    if (memory != MEMORY_LOCAL)
      return;
    local_active += open ? 1 : -1;
    local_epoch++;
  endfunction

  task automatic axi_server();
    request_t  request;
    bit [31:0] data;
    bit [63:0] result;
    bit [1:0]  response;
    bit [1:0]  ignored;
    forever begin
      while (axi_paused || axi_requests.size() == 0) begin
        axi_idle = 1'b1;
        cfg_drive_point();
      end
      axi_idle = 1'b0;
      request = axi_requests.pop_front();
      result = '0;
      case (request.kind)
        ACCESS_READ: begin
          axi_read_raw(request.address, data, response);
          result = {32'h0, data};
        end
        ACCESS_WRITE: begin
          axi_write_raw(request.address, request.data[31:0], response);
        end
        ACCESS_WRITE_READ: begin
          axi_write_read_raw(request.address, request.data[31:0], data, response);
          result = {32'h0, data};
        end
        ACCESS_MEM_READ: begin
          local_access(request.memory, 1'b1);
          axi_write_raw(REG_MEM_CTRL, mem_command(request.memory, request.word, 1'b0), response);
          local_access(request.memory, 1'b0);
          axi_read_raw(REG_MEM_RDATA_LO, data, ignored);
          result[31:0] = data;
          axi_read_raw(REG_MEM_RDATA_HI, data, ignored);
          result[63:32] = data;
        end
        default: begin
          axi_write_raw(REG_MEM_WDATA_LO, request.data[31:0], ignored);
          axi_write_raw(REG_MEM_WDATA_HI, request.data[63:32], ignored);
          local_access(request.memory, 1'b1);
          axi_write_raw(REG_MEM_CTRL, mem_command(request.memory, request.word, 1'b1), response);
          local_access(request.memory, 1'b0);
        end
      endcase
      axi_result[axi_served] = result;
      axi_response[axi_served] = response;
      axi_served++;
    end
  endtask

  // Stray responses
  // The slave is in reset from the third cfg_clk edge after cfg_rst_n falls.
  task automatic axi_monitor();
    int edges_low;
    edges_low = 0;
    forever begin
      cfg_drive_point();
      edges_low = cfg_rst_n ? 0 : edges_low + 1;
      cfg_sample_point();
      if (s_axil_bvalid && !write_open)
        fail("write response with no write open");
      if (s_axil_rvalid && !read_open)
        fail("read data with no read open");
      if (edges_low >= 3 && (s_axil_awready || s_axil_wready || s_axil_arready))
        window_fault(4, "register port ready while the slave is in reset");
    end
  endtask

  // AMBA AXI reset rule, from the first cycle and in every later cfg_rst_n
  // pulse, traffic or not. The slave's own reset comes three cfg_clk edges
  // later, so only the raw reset can meet this.
  always @(negedge core_clk)
    if (!cfg_rst_n && (s_axil_bvalid !== 1'b0 || s_axil_rvalid !== 1'b0))
      window_fault(7, $sformatf("bvalid %b rvalid %b while cfg_rst_n is low", s_axil_bvalid, s_axil_rvalid));

  task automatic register_access(bit [2:0] kind, bit [11:0] address, int memory, int word, bit [63:0] data,
                                 output bit [63:0] result, output bit [1:0] response);
    int ticket;
    ticket = axi_issued++;
    axi_requests.push_back({kind, address, 4'(memory), 8'(word), data});
    while (axi_served <= ticket)
      @(posedge core_clk);
    result = axi_result[ticket];
    response = axi_response[ticket];
    axi_result.delete(ticket);
    axi_response.delete(ticket);
  endtask

  // Every access is repeated on the top model, whose response it must match.
  task automatic reg_write(bit [11:0] address, bit [31:0] data);
    bit [63:0]   result;
    bit [1:0]    response;
    logic [1:0]  expected;
    if (address[11:2] == REG_TOKEN[11:2]) begin
      token_change_cycle.push_back(cycle);
      token_change_low.push_back(maximum(MIN_TOKEN_INTERVAL, minimum(data[7:0], scoreboard.model.token_interval)));
    end
    register_access(ACCESS_WRITE, address, 0, 0, {32'h0, data}, result, response);
    scoreboard.model.write(address, data, expected);
    if (address[11:2] == REG_CTRL[11:2] && data[2])
      foreach (expect_crc[link]) begin
        expect_crc[link] = 0;
        expect_downs[link] = 0;
      end
    if (response !== expected)
      fail($sformatf("write of %08h to 0x%03h answered %0d, expected %0d", data, address, response, expected));
  endtask

  task automatic reg_read(bit [11:0] address, output bit [31:0] data);
    bit [63:0]   result;
    bit [1:0]    response;
    logic [31:0] model_data;
    logic [1:0]  expected;
    register_access(ACCESS_READ, address, 0, 0, 64'h0, result, response);
    data = result[31:0];
    scoreboard.model.read(address, model_data, expected);
    if (response !== expected)
      fail($sformatf("read of 0x%03h answered %0d, expected %0d", address, response, expected));
  endtask

  task automatic reg_expect(bit [11:0] address, bit [31:0] expected, string what);
    bit [31:0] data;
    reg_read(address, data);
    if (data != expected)
      fail($sformatf("%s: 0x%03h reads %08h, expected %08h", what, address, data, expected));
  endtask

  // Read-back against the model
  task automatic reg_check(bit [11:0] address, string what);
    logic [31:0] expected;
    logic [1:0]  response;
    scoreboard.model.read(address, expected, response);
    reg_expect(address, expected, what);
  endtask

  task automatic mem_read(int memory, int address, output bit [63:0] word, output logic [63:0] expected);
    bit [1:0]   response;
    logic [1:0] model_response;
    register_access(ACCESS_MEM_READ, 12'h0, memory, address, 64'h0, word, response);
    if (memory < MEMORY_LOCAL)
      word[63:32] = '0;
    scoreboard.model.write(REG_MEM_CTRL, mem_command(memory, address, 1'b0), model_response);
    expected = {scoreboard.model.mem_rdata_hi, scoreboard.model.mem_rdata_lo};
    if (response !== model_response)
      fail($sformatf("read of memory %0d word %0d answered %0d, expected %0d", memory, address, response,
                     model_response));
  endtask

  task automatic mem_write(int memory, int address, bit [63:0] word);
    bit [63:0]  result;
    bit [1:0]   response;
    logic [1:0] model_response;
    register_access(ACCESS_MEM_WRITE, 12'h0, memory, address, word, result, response);
    scoreboard.model.write(REG_MEM_WDATA_LO, word[31:0], model_response);
    scoreboard.model.write(REG_MEM_WDATA_HI, word[63:32], model_response);
    scoreboard.model.write(REG_MEM_CTRL, mem_command(memory, address, 1'b1), model_response);
    if (response !== model_response)
      fail($sformatf("write of memory %0d word %0d answered %0d, expected %0d", memory, address, response,
                     model_response));
  endtask

  // Allows the 4 cfg_clk cycles that a value needs to reach the core.
  task automatic config_write(bit [11:0] address, bit [31:0] data);
    reg_write(address, data);
    core_wait(10);
  endtask

  task automatic poll_register(bit [11:0] address, bit [31:0] expected, int limit, string what);
    bit [31:0]   data;
    int unsigned start;
    start = cycle;
    reg_read(address, data);
    while (data != expected && cycle - start <= limit) begin
      core_wait(8);
      reg_read(address, data);
    end
    if (data != expected)
      fail($sformatf("%s: 0x%03h still reads %08h after %0d cycles, expected %08h",
                     what, address, data, limit, expected));
  endtask

  // Background register reads. Reach banks are read only when banks is set,
  // since a bank access holds the sweep for a cycle.
  bit                   traffic_on                          = '0;
  int                   traffic_reads                       = 0;
  int                   traffic_avoid                       = 0;

  // A local-state word is compared only if no report to it was taken while
  // the read was under way.
  task automatic register_traffic(bit banks);
    int          reports;
    bit [31:0]   data;
    bit [63:0]   word;
    logic [63:0] expected;
    int          block;
    while (traffic_on) begin
      block = $urandom_range(BLOCKS - 1);
      if (block == traffic_avoid)
        block = (block + 1) % BLOCKS;
      case ($urandom_range(4))
        0: reg_read(REG_LINK_UP, data);
        1: reg_read(REG_COUNTERS + 12'(4 * $urandom_range(15)), data);
        2: mem_read(MEMORY_MERGE, block, word, expected);
        3: begin
          reports = reports_block[block];
          mem_read(MEMORY_LOCAL, block, word, expected);
          if (word !== expected && reports == reports_block[block])
            fail($sformatf("local state word %0d reads %016h, expected %016h", block, word, expected));
        end
        default: begin
          if (banks)
            mem_read($urandom_range(7), $urandom_range(255), word, expected);
          else
            reg_read(REG_LINK_MASK, data);
        end
      endcase
      traffic_reads++;
      core_wait($urandom_range(4));
    end
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================
  function automatic void reset_bench_side();
    reset_configuration();
    stream_reset();
    foreach (tx_last[link])
      tx_last[link] = 0;
    core_release_cycle = cycle;
    cell_latency = -1;
    ready_last_cycle = -1;
    report_last_cycle = 0;
  endfunction

  task automatic wait_cfg_edges(int edges, int limit);
    int seen;
    bit previous;
    seen = 0;
    previous = cfg_clk_out;
    for (int waited = 0; waited < limit && seen < edges; waited++) begin
      @(negedge core_clk);
      if (cfg_clk_out && !previous)
        seen++;
      previous = cfg_clk_out;
    end
    if (seen < edges)
      fail("cfg_clk_out does not toggle");
  endtask

  task automatic reset_all();
    core_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    core_fall_cycle = cycle;
    window_faults = '0;
    foreach (lane_rst_n[lane])
      lane_rst_n[lane] = 1'b0;
    core_wait(8);
    foreach (lane_rst_n[lane])
      lane_rst_n[lane] = 1'b1;
    core_rst_n = 1'b1;
    reset_bench_side();
    core_wait(8);
    cells_on = test_name != "shift";
    wait_cfg_edges(6, 40);
    @(posedge cfg_clk_out);
    #(drive_skew / 2.0);
    cfg_rst_n = 1'b1;
  endtask

  // ==========================================================================
  // Checks on the whole design
  // ==========================================================================
  // Settled means every neighbour idle and no message transmitted for
  // TX_QUIET cycles, more than a sweep, and every enabled link's neighbour
  // holding our table as the merge rule gives it.
  task automatic wait_converged(int limit, string what);
    int unsigned start;
    int          mismatches;
    int          sent;
    string       details;
    start = cycle;
    forever begin
      core_wait(32);
      if (neighbours_idle() && cycle - nb_last_send >= TX_QUIET && cycle - tx_last_any >= TX_QUIET
          && scoreboard.view_mismatches(scoreboard.model.link_enable, details) == 0)
        break;
      if (cycle - start > limit) begin
        mismatches = scoreboard.view_mismatches(scoreboard.model.link_enable, details);
        fail($sformatf("%s: not settled after %0d cycles, neighbours idle %0d, last message %0d cycles ago, %0d wrong blocks%s",
                       what, limit, neighbours_idle(), cycle - tx_last_any, mismatches, details));
        return;
      end
    end
    sent = 0;
    foreach (tx_block_count[link])
      sent -= tx_block_count[link];
    core_wait(200);
    foreach (tx_block_count[link])
      sent += tx_block_count[link];
    if (sent != 0)
      fail($sformatf("%s: %0d block messages sent after the tables settled", what, sent));
    note($sformatf("%s: settled after %0d cycles", what, cycle - start));
  endtask

  task automatic wait_transmit_quiet(int quiet, int limit);
    int unsigned start;
    start = cycle;
    while (cycle - tx_last_any < quiet && cycle - start <= limit)
      core_wait(16);
    if (cycle - tx_last_any < quiet)
      fail($sformatf("transmit still busy after %0d cycles", limit));
  endtask

  task automatic check_status(string what);
    bit [31:0] data;
    reg_expect(REG_LINK_UP, 32'(scoreboard.model.mask), {what, ", LINK_UP"});
    reg_expect(REG_LINK_MASK, 32'(scoreboard.model.mask), {what, ", LINK_MASK"});
    reg_expect(REG_STALLED, 32'h0, {what, ", LINK_STALLED"});
    for (int link = 0; link < LINKS; link++) begin
      reg_read(REG_COUNTERS + 12'(4 * link), data);
      if (data != {16'h0, 8'(expect_downs[link]), 8'(expect_crc[link])})
        fail($sformatf("%s: link %0d counters read %06h, expected no overflow, %0d link downs, %0d CRC errors",
                       what, link, data, expect_downs[link], expect_crc[link]));
    end
  endtask

  // Reach bank words of one link
  task automatic check_bank_words(int link, int first, int step, string what);
    bit [63:0]   word;
    logic [63:0] expected;
    for (int block = first; block < BLOCKS; block += step) begin
      mem_read(block / 16, 16 * (block % 16) + link, word, expected);
      if (word[31:0] !== scoreboard.neighbour_table[link][block])
        fail($sformatf("%s: bank %0d word {%0d, %0d} reads %08h, the neighbour holds %08h",
                       what, block / 16, block % 16, link, word[31:0], scoreboard.neighbour_table[link][block]));
    end
  endtask

  // Merge-state words of settled tables
  task automatic check_merge_words(int first, int step, int last, string what);
    bit [63:0]   word;
    logic [63:0] expected;
    for (int block = first; block <= last; block += step) begin
      mem_read(MEMORY_MERGE, block, word, expected);
      expected = scoreboard.settled_merge_word(block);
      if (word !== expected)
        fail($sformatf("%s: merge state word %0d reads %016h, expected %016h", what, block, word, expected));
    end
  endtask

  // ==========================================================================
  // Link bring-up
  // ==========================================================================
  task automatic configure(bit [LINKS-1:0] links, bit [LINKS-1:0] down_links);
    config_write(REG_THRESHOLD, {16'hFFFF, 16'(THRESHOLD_LOW)});
    config_write(REG_DOWNSTREAM, 32'(down_links));
    config_write(REG_LINK_ENABLE, 32'(links));
  endtask

  function automatic void start_neighbours(bit [LINKS-1:0] links);
    for (int link = 0; link < LINKS; link++) begin
      if (!links[link])
        continue;
      nb_enqueue(link, FIRST_MESSAGE_BLOCK);
      nb_start(link);
    end
    scoreboard.model.mask = links;
    stream_member = links;
    for (int link = 0; link < LINKS; link++)
      if (ready_mode[link] == READY_HELD)
        stream_member[link] = 1'b0;
  endfunction

  // ==========================================================================
  // Sweep measurement
  // ==========================================================================
  // Toggles one group's local flag each time its block goes out on link 0,
  // so the block is offered again on every sweep at the same point.
  task automatic measure_sweep(int block, int group, int samples, output int longest);
    int unsigned times [$];
    int          seen;
    int unsigned start;
    bit          flag;
    longest = 0;
    for (int sample = 0; sample <= samples; sample++) begin
      flag = !scoreboard.flag(block, group);
      seen = probe_count[block];
      report_first(16 * block + group, flag ? DEPTH_HIGH : 0);
      start = cycle;
      while (probe_count[block] == seen && cycle - start < 4 * SWEEP_CYCLES)
        core_wait(1);
      if (probe_count[block] == seen) begin
        fail($sformatf("block %0d not broadcast within %0d cycles of its flag change", block, 4 * SWEEP_CYCLES));
        return;
      end
      if (probe_state[block][2*group] != flag)
        fail($sformatf("block %0d broadcast with group %0d congested %0d, its flag is %0d", block, group,
                       probe_state[block][2*group], flag));
      times.push_back(probe_cycle[block]);
    end
    for (int index = 1; index < times.size(); index++) begin
      if (times[index] - times[index-1] != SWEEP_CYCLES)
        fail($sformatf("block %0d broadcast %0d cycles after its previous broadcast, one sweep is %0d",
                       block, times[index] - times[index-1], SWEEP_CYCLES));
      longest = maximum(longest, int'(times[index] - times[index-1]));
    end
  endtask

  // ==========================================================================
  // Run: registers
  // ==========================================================================
  task automatic run_registers();
    bit [11:0]   mapped   [18] = '{REG_CTRL, REG_LINK_ENABLE, REG_DOWNSTREAM, REG_TOKEN,
                                   REG_THRESHOLD, REG_THRESHOLD + 12'h4, REG_THRESHOLD + 12'h8, REG_THRESHOLD + 12'hC,
                                   REG_LINK_UP, REG_STALLED, REG_IRQ_STATUS, REG_IRQ_ENABLE, REG_LINK_MASK,
                                   REG_MEM_CTRL, REG_MEM_WDATA_LO, REG_MEM_WDATA_HI, REG_MEM_RDATA_LO,
                                   REG_MEM_RDATA_HI};
    bit [11:0]   unmapped [10] = '{12'h034, 12'h038, 12'h03C, 12'h080, 12'h0FC, 12'h114, 12'h118,
                                   12'h200, 12'h7F0, 12'hFFC};
    bit [31:0]   patterns [3]  = '{32'hFFFF_FFFF, 32'h5A5A_A5A5, 32'h0000_0000};
    bit [31:0]   control  [3]  = '{32'h0001_0F5A, 32'h0000_0937, 32'h0000_0812};
    bit [31:0]   data;
    bit [63:0]   result;
    bit [1:0]    response;
    bit [63:0]   word;
    logic [63:0] expected;
    bit [63:0]   written  [2];
    int          address  [2];
    int          words;

    reset_all();

    // Reset values
    foreach (mapped[index])
      reg_check(mapped[index], "reset value");
    for (int link = 0; link < LINKS; link++)
      reg_check(REG_COUNTERS + 12'(4 * link), "reset value");
    if (cfg_irq)
      fail("cfg_irq high after reset");

    // Every register with three patterns, read-only ones included. MEM_CTRL
    // gets values of its defined fields only, since each write starts an
    // access: a memory above 9, a merge-state read and a local-state read.
    // The reach banks are not initialised, so none is read here. Each
    // register gets its own variant of the pattern, and all are read again
    // after the last write, so that a write landing in another register shows.
    foreach (patterns[pattern]) begin
      foreach (mapped[index]) begin
        data = patterns[pattern] ^ {4{8'(37 * index)}};
        if (mapped[index] == REG_MEM_CTRL)
          data = control[pattern];
        reg_write(mapped[index], data);
        reg_check(mapped[index], $sformatf("after writing %08h", data));
      end
      foreach (mapped[index])
        reg_check(mapped[index], "after writing every register");
      reg_write(REG_COUNTERS + 12'h01C, patterns[pattern]);
      reg_check(REG_COUNTERS + 12'h01C, "LINK_COUNTERS_7 after a write");
      if (cfg_irq)
        fail("cfg_irq high with IRQ_STATUS clear");
    end
    reg_write(REG_CTRL, 32'h1);

    // Unmapped addresses and the ignored address bits
    foreach (unmapped[index]) begin
      reg_read(unmapped[index], data);
      if (data != 0)
        fail($sformatf("unmapped 0x%03h reads %08h", unmapped[index], data));
      reg_write(unmapped[index], 32'hFFFF_FFFF);
    end
    reg_write(REG_TOKEN | 12'h3, 32'h55);
    reg_expect(REG_TOKEN | 12'h2, 32'h55, "TOKEN_INTERVAL at byte addresses 0x00F and 0x00E");

    // A write and a read arriving together: the write is served first.
    register_access(ACCESS_WRITE_READ, REG_DOWNSTREAM, 0, 0, 64'h1357, result, response);
    if (response != RESP_OKAY || result[31:0] != 32'h1357)
      fail($sformatf("read offered with a write of 00001357 returned %08h, response %0d", result[31:0], response));
    scoreboard.model.write(REG_DOWNSTREAM, 32'h1357, response);
    reg_write(REG_DOWNSTREAM, 32'h0);

    // Every memory, with the sweep stopped so that the merge state keeps
    // what is written. A local-state write keeps the flags. Two words are
    // written before either is read back.
    reg_write(REG_CTRL, 32'h0);
    core_wait(40);
    for (int memory = 0; memory < 10; memory++) begin
      words = memory < BANKS ? 256 : BLOCKS;
      address[0] = $urandom_range(words - 1);
      address[1] = (address[0] + 1 + $urandom_range(words - 2)) % words;
      foreach (address[index]) begin
        written[index] = {$urandom, $urandom};
        mem_write(memory, address[index], written[index]);
      end
      foreach (address[index]) begin
        mem_read(memory, address[index], word, expected);
        if (word !== expected)
          fail($sformatf("memory %0d word %0d reads %016h after writing %016h, expected %016h",
                         memory, address[index], word, written[index], expected));
      end
      foreach (address[index])
        mem_write(memory, address[index], 64'h0);
    end
    for (int memory = 10; memory < 16; memory++) begin
      mem_write(memory, 3, 64'h0);
      mem_read(memory, 3, word, expected);
    end
    reg_write(REG_CTRL, 32'h1);

    // Token interval clamp, measured on link 0 with every block waiting
    config_write(REG_LINK_ENABLE, 32'h1);
    stream_member = 16'h1;
    check_token(5, MIN_TOKEN_INTERVAL);
    check_token(80, 80);
    check_token(38, MIN_TOKEN_INTERVAL);
    config_write(REG_LINK_ENABLE, 32'h0);
    wait_transmit_quiet(TX_QUIET, 2000);

    check_cfg_reset();
  endtask

  task automatic check_token(int setting, int expected);
    int    messages;
    string details;
    config_write(REG_TOKEN, 32'(setting));
    reg_expect(REG_TOKEN, 32'(expected), $sformatf("TOKEN_INTERVAL after writing %0d", setting));
    config_write(REG_CTRL, 32'h3);
    messages = tx_block_count[0];
    while (tx_block_count[0] < messages + 2)
      core_wait(1);
    spacing_log.delete();
    spacing_logging = 1'b1;
    while (spacing_log.size() < 8)
      core_wait(1);
    spacing_logging = 1'b0;
    foreach (spacing_log[index])
      if (spacing_log[index] != expected)
        fail($sformatf("token interval written as %0d: messages %0d cycles apart, expected %0d",
                       setting, spacing_log[index], expected));
    note($sformatf("token interval written as %0d: messages %0d cycles apart", setting, spacing_log[0]));
    if (scoreboard.view_mismatches(16'h1, details) != 0)
      fail({"with no link counted, every block must go out with its cleared flags", details});
  endtask

  // cfg_rst_n while the master holds off a response, first a write's and
  // then a read's. The valid must fall with cfg_rst_n.
  task automatic check_held_response_reset();
    bit       held;
    bit       aw_taken;
    bit       w_taken;
    bit       ar_taken;
    bit [1:0] response;
    for (int kind = 0; kind < 2; kind++) begin
      cfg_drive_point();
      if (kind == 0) begin
        s_axil_awaddr = REG_DOWNSTREAM;
        s_axil_wdata = 32'h0000_00C3;
        s_axil_wstrb = 4'hF;
        s_axil_awvalid = 1'b1;
        s_axil_wvalid = 1'b1;
        s_axil_bready = 1'b0;
        write_open = 1'b1;
      end else begin
        s_axil_araddr = REG_THRESHOLD + 12'h4;
        s_axil_arvalid = 1'b1;
        s_axil_rready = 1'b0;
        read_open = 1'b1;
      end
      held = 1'b0;
      for (int waited = 0; waited < 100 && !held; waited++) begin
        cfg_sample_point();
        held = kind == 0 ? s_axil_bvalid : s_axil_rvalid;
        aw_taken = s_axil_awvalid && s_axil_awready;
        w_taken = s_axil_wvalid && s_axil_wready;
        ar_taken = s_axil_arvalid && s_axil_arready;
        cfg_drive_point();
        if (aw_taken)
          s_axil_awvalid = 1'b0;
        if (w_taken)
          s_axil_wvalid = 1'b0;
        if (ar_taken)
          s_axil_arvalid = 1'b0;
      end
      if (!held)
        fail($sformatf("bench: no %s response to hold across cfg_rst_n", kind == 0 ? "write" : "read"));
      if (kind == 0)
        scoreboard.model.write(REG_DOWNSTREAM, 32'h0000_00C3, response);

      repeat (3)
        cfg_drive_point();
      cfg_rst_n = 1'b0;
      window_faults = '0;
      repeat (6)
        cfg_drive_point();
      s_axil_awvalid = 1'b0;
      s_axil_wvalid = 1'b0;
      s_axil_arvalid = 1'b0;
      write_open = 1'b0;
      read_open = 1'b0;
      @(posedge cfg_clk_out);
      #(drive_skew / 2.0);
      cfg_rst_n = 1'b1;
      repeat (4)
        cfg_drive_point();
    end
  endtask

  // cfg_rst_n alone in the middle of a read, then a write in the first
  // cfg_clk cycle after release
  task automatic check_cfg_reset();
    config_write(REG_DOWNSTREAM, 32'h0000_00A5);
    config_write(REG_THRESHOLD + 12'h4, 32'h1111_2222);
    config_write(REG_IRQ_ENABLE, 32'h0000_0003);
    config_write(REG_TOKEN, 32'd60);

    axi_paused = 1'b1;
    while (!axi_idle)
      core_wait(1);
    check_held_response_reset();
    cfg_drive_point();
    s_axil_araddr = REG_THRESHOLD + 12'h4;
    s_axil_arvalid = 1'b1;
    s_axil_rready = 1'b0;
    read_open = 1'b1;
    for (int waited = 0; waited < 50 && s_axil_arvalid; waited++) begin
      cfg_sample_point();
      if (s_axil_arready) begin
        cfg_drive_point();
        s_axil_arvalid = 1'b0;
      end else begin
        cfg_drive_point();
      end
    end
    cfg_rst_n = 1'b0;
    window_faults = '0;
    s_axil_arvalid = 1'b0;
    read_open = 1'b0;
    repeat (6)
      cfg_drive_point();
    @(posedge cfg_clk_out);
    #(drive_skew / 2.0);
    cfg_rst_n = 1'b1;
    axi_paused = 1'b0;
    reg_write(REG_DOWNSTREAM, 32'h0000_005A);
    reg_check(REG_DOWNSTREAM, "LINK_DOWNSTREAM written in the first cycle after cfg_rst_n");
    reg_check(REG_THRESHOLD + 12'h4, "THRESHOLD_23 across cfg_rst_n");
    reg_check(REG_IRQ_ENABLE, "IRQ_ENABLE across cfg_rst_n");
    reg_check(REG_TOKEN, "TOKEN_INTERVAL across cfg_rst_n");
    reg_check(REG_CTRL, "CTRL across cfg_rst_n");
  endtask

  // ==========================================================================
  // Run: sweep
  // ==========================================================================
  task automatic run_sweep();
    int longest;
    int loaded;
    reset_all();
    configure(16'h0001, 16'h0);
    wait_transmit_quiet(TX_QUIET, 8000);

    measure_sweep(5, 3, 4, longest);

    // Merge and local state reads
    traffic_avoid = 5;
    traffic_on = 1'b1;
    fork
      register_traffic(1'b0);
    join_none
    measure_sweep(5, 3, 4, loaded);
    traffic_on = 1'b0;
    while (axi_requests.size() != 0 || !axi_idle)
      core_wait(1);
    if (traffic_reads < 20)
      fail($sformatf("only %0d register reads ran during the sweep measurement", traffic_reads));
    note($sformatf("sweep with %0d register reads running: %0d cycles", traffic_reads, loaded));
    $display("FIGURE sweep_cycles %0d", maximum(longest, loaded));
  endtask

  // ==========================================================================
  // Run: depth
  // ==========================================================================
  task automatic report_batch(int block, bit [GROUPS-1:0] flags);
    for (int group = 0; group < GROUPS; group++)
      report(16 * block + group, flags[group] ? DEPTH_HIGH : 0);
  endtask

  task automatic report_rounds(int rounds);
    int              blocks  [2] = '{21, 37};
    bit [GROUPS-1:0] pattern [2] = '{16'hA5C3, 16'h5A3C};
    int              target  [2];
    bit [63:0]       word;
    logic [63:0]     expected;
    int              side;
    foreach (blocks[index]) begin
      report_batch(blocks[index], pattern[index]);
      target[index] = reports_block[blocks[index]] + GROUPS;
    end
    for (int round = 0; round < rounds; round++) begin
      side = round % 2;
      while (reports_block[blocks[side]] < target[side])
        core_wait(1);
      mem_read(MEMORY_LOCAL, blocks[side], word, expected);
      if (word !== expected)
        fail($sformatf("block %0d local state reads %016h after 16 reports, expected %016h",
                       blocks[side], word, expected));
      pattern[side] = ~pattern[side];
      report_batch(blocks[side], pattern[side]);
      target[side] += GROUPS;
    end
  endtask

  // Reports go back to back to blocks 21 and 37, while block 5, the lowest of
  // their merge group, toggles and is the one broadcast on every sweep.
  task automatic run_depth();
    int                   longest;
    int                   block;
    bit [63:0]            word;
    logic [63:0]          expected;
    bit [63:0]            written;

    reset_all();
    configure(16'h0001, 16'h0);
    wait_transmit_quiet(TX_QUIET, 8000);

    depth_pairs = 0;
    depth_longest = 0;
    fork
      measure_sweep(5, 9, 4, longest);
      report_rounds(8);
    join
    wait_reports();
    if (depth_pairs < 80)
      fail($sformatf("only %0d successive report pairs measured", depth_pairs));
    note($sformatf("%0d successive reports to one block, longest spacing %0d cycles, sweep %0d cycles",
                   depth_pairs, depth_longest, longest));
    $display("FIGURE depth_flag_cycles %0d", depth_longest);
    $display("FIGURE sweep_cycles %0d", longest);

    // Held report spacing
    depth_strict = 1'b1;
    report_last_cycle = 0;
    for (int index = 0; index < 32; index++)
      report(16 * 60 + index % 16, $urandom_range(2 * THRESHOLD_LOW));
    wait_reports();
    depth_strict = 1'b0;

    // A report between a register read and a register write of one word.
    // The write sets every flag bit but one, and the flags must not change.
    block = 40;
    mem_read(MEMORY_LOCAL, block, word, expected);
    if (word !== expected)
      fail($sformatf("local state word %0d reads %016h before the report, expected %016h", block, word, expected));
    report(16 * block + 7, DEPTH_HIGH);
    wait_reports();
    core_wait(4);
    written = {$urandom, $urandom} | 64'h8888_8888_8888_8888;
    written[4*7+3] = 1'b0;
    written[2:0] = 3'd2;
    written[6:4] = 3'd3;
    mem_write(MEMORY_LOCAL, block, written);
    mem_read(MEMORY_LOCAL, block, word, expected);
    if (word !== expected || !word[4*7+3])
      fail($sformatf("local state word %0d reads %016h after a report and a register write, expected %016h",
                     block, word, expected));

    // Profile selection and the strict compare
    config_write(REG_THRESHOLD + 12'h4, {16'd300, 16'd50});
    report(16 * block + 0, 50);
    report(16 * block + 1, 301);
    report(16 * block + 0, 51);
    report(16 * block + 2, 16'hFFFF);
    wait_reports();
    core_wait(4);
    mem_read(MEMORY_LOCAL, block, word, expected);
    if (word !== expected)
      fail($sformatf("local state word %0d reads %016h after reports against profiles 2 and 3, expected %016h",
                     block, word, expected));
  endtask

  // ==========================================================================
  // Bursts to bank 0
  // ==========================================================================
  // The state with the link's own group changed to 00, 10 or 11, the values
  // that the merge tells apart
  function automatic bit [31:0] next_group_state(int link, bit [31:0] state);
    bit [1:0] values [3] = '{2'b00, 2'b10, 2'b11};
    bit [1:0] value;
    do
      value = values[$urandom_range(2)];
    while (value == state[2*link +: 2]);
    state[2*link +: 2] = value;
    return state;
  endfunction

  // Gives the link's group a new value in BURST random blocks and sends the
  // updates in back-to-back slots, every other one to bank 0. Started on
  // every link at once, the bursts keep the crossbar heads waiting for bank
  // 0 with an update for another bank right behind them.
  function automatic void burst_bank0(int link);
    int blocks [$];
    int block;
    for (int entry = 0; entry < 16; entry++)
      blocks.push_back(entry);
    blocks.shuffle();
    for (int index = 0; index < BURST; index++) begin
      block = index % 2 == 0 ? blocks[index] : 16 * $urandom_range(1, BANKS - 1) + blocks[index];
      nb_change(link, block, next_group_state(link, scoreboard.neighbour_table[link][block]));
    end
    nb_burst[link] = BURST - 1;
    nb_gap[link] = 1;
    nb_since[link] = 1;
  endfunction

  // ==========================================================================
  // Bank access across cfg_rst_n
  // ==========================================================================
  // Back-to-back updates from every given link to count distinct blocks of
  // one bank. One word is left out, so that no update can land on it.
  function automatic void flood_bank(bit [LINKS-1:0] links, int bank, int count, int spared_link,
                                     int spared_block);
    int blocks [$];
    for (int link = 0; link < LINKS; link++) begin
      if (!links[link])
        continue;
      blocks.delete();
      for (int entry = 0; entry < 16; entry++)
        if (link != spared_link || 16 * bank + entry != spared_block)
          blocks.push_back(16 * bank + entry);
      blocks.shuffle();
      for (int index = 0; index < count; index++)
        nb_change(link, blocks[index], next_group_state(link, scoreboard.neighbour_table[link][blocks[index]]));
      nb_burst[link] = count - 1;
      nb_gap[link] = 1;
      nb_since[link] = 1;
    end
  endfunction

  // cfg_rst_n drops a MEM_CTRL read that waits for a flooded bank 1, and a
  // write of bank 0 word 7 follows in the first cycle after release. Bank 0
  // stays busy well after bank 1 frees, so an answer at the end of the
  // dropped read comes before the write is done. The SRAM is not visible
  // from the bench, so the write counts as done only if the read right after
  // its response is served as fast as on an idle register file.
  task automatic check_access_reset();
    bit [31:0]   value;
    bit [31:0]   data;
    bit [1:0]    response;
    bit [1:0]    write_response;
    logic [1:0]  model_response;
    bit [63:0]   word;
    logic [63:0] model_word;
    int unsigned start;
    int          idle_read;
    int          write_cycles;
    int          probe_read;

    value = next_group_state(7, scoreboard.neighbour_table[7][0]);
    reg_write(REG_MEM_WDATA_LO, value);
    reg_write(REG_MEM_WDATA_HI, 32'h0);

    axi_paused = 1'b1;
    while (!axi_idle)
      core_wait(1);
    cfg_drive_point();
    start = cycle;
    axi_read_raw(REG_MEM_CTRL, data, response);
    idle_read = cycle - start;

    // Dropped read of bank 1 word 5, taken once the bank 1 flood has begun
    flood_bank(16'h007F, 1, BANK1_FLOOD, 5, 16);
    core_wait(READ_DELAY);
    cfg_drive_point();
    s_axil_awaddr = REG_MEM_CTRL;
    s_axil_wdata = mem_command(1, 5, 1'b0);
    s_axil_wstrb = 4'hF;
    s_axil_awvalid = 1'b1;
    s_axil_wvalid = 1'b1;
    s_axil_bready = 1'b1;
    write_open = 1'b1;
    for (int waited = 0; waited < 50 && s_axil_awvalid; waited++) begin
      cfg_sample_point();
      if (s_axil_awready) begin
        cfg_drive_point();
        s_axil_awvalid = 1'b0;
        s_axil_wvalid = 1'b0;
      end else begin
        cfg_drive_point();
      end
    end
    if (s_axil_awvalid)
      fail("bench: MEM_CTRL read of bank 1 not taken");
    flood_bank(16'hFF80, 0, BANK0_FLOOD, 7, 0);
    cfg_rst_n = 1'b0;
    window_faults = '0;
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    s_axil_bready = 1'b0;
    write_open = 1'b0;
    scoreboard.model.write(REG_MEM_CTRL, mem_command(1, 5, 1'b0), model_response);
    repeat (6)
      cfg_drive_point();
    @(posedge cfg_clk_out);
    #(drive_skew / 2.0);
    cfg_rst_n = 1'b1;

    // Write of bank 0 word 7, then the read behind its response
    start = cycle;
    axi_write_raw(REG_MEM_CTRL, mem_command(0, 7, 1'b1), write_response);
    write_cycles = cycle - start;
    scoreboard.model.write(REG_MEM_CTRL, mem_command(0, 7, 1'b1), model_response);
    scoreboard.set_neighbour(7, 0, value);
    start = cycle;
    axi_read_raw(REG_MEM_CTRL, data, response);
    probe_read = cycle - start;
    axi_paused = 1'b0;
    note($sformatf("cfg_rst_n during a bank access: write answered after %0d cycles, next read %0d cycles, idle read %0d",
                   write_cycles, probe_read, idle_read));

    // Checks
    if (write_response !== model_response)
      fail($sformatf("MEM_CTRL write of bank 0 word 7 after cfg_rst_n answered %0d, expected %0d", write_response,
                     model_response));
    if (response != RESP_OKAY || data != mem_command(0, 7, 1'b1) || probe_read != idle_read)
      fail($sformatf("MEM_CTRL write of bank 0 word 7 after cfg_rst_n answered before its access was done: the read behind it returned %08h, response %0d, after %0d cycles, an idle read takes %0d",
                     data, response, probe_read, idle_read));
    else if (write_cycles < BANK_BUSY_MIN)
      fail($sformatf("bench: MEM_CTRL write of bank 0 answered after %0d cycles, bank 0 was not kept busy",
                     write_cycles));
    mem_read(0, 7, word, model_word);
    if (word[31:0] !== value)
      fail($sformatf("bank 0 word 7 reads %08h after the write across cfg_rst_n, expected %08h", word[31:0], value));
  endtask

  // ==========================================================================
  // Run: link-up
  // ==========================================================================
  task automatic run_linkup();
    bit [6:0]  spare_block;
    bit [31:0] spare_value;
    bit [31:0] quiet_state;

    nb_fill_tables();
    reset_all();
    configure(16'hFFFF, 16'hFFFF);

    // In bank 0 each link reaches only the group of its own number, so that
    // every update there shows in the merge.
    for (int link = 0; link < LINKS; link++)
      for (int block = 0; block < 16; block++)
        scoreboard.set_neighbour(link, block, next_group_state(link, 32'h0));

    // A block whose update needs the spare bit. Link 1 sends it, and links 0
    // and 1 with local flags make it our own result as well.
    spare_value = 32'h0;
    for (int block = 100; block < FIRST_MESSAGE_BLOCK && spare_value == 0; block++) begin
      spare_block = 7'(block);
      spare_value = fcu_model_pkg::spare_state(spare_block);
    end
    if (spare_value == 0)
      fail("no block found whose update needs the spare bit");
    for (int link = 0; link < LINKS; link++)
      scoreboard.set_neighbour(link, spare_block, 32'h0);
    scoreboard.set_neighbour(1, spare_block, spare_value);
    quiet_state = spare_value;
    for (int group = 0; group < GROUPS; group++) begin
      if (spare_value[2*group +: 2] == 2'b01) begin
        quiet_state[2*group] = 1'b0;
        report(16 * spare_block + group, DEPTH_HIGH);
      end
    end
    scoreboard.set_neighbour(0, spare_block, quiet_state);
    wait_reports();
    note($sformatf("block %0d with state %08h needs the spare bit", spare_block, spare_value));

    for (int link = 0; link < LINKS; link++)
      nb_after_align[link] = 1'b1;
    start_neighbours(16'hFFFF);

    // The top serves the 16 up events one zero pass apart. Each link sends
    // its second message 8 slots after the first with a CRC error, so all
    // but the first few links post its re-send event while their up event
    // still waits at the top. The up event must not be lost.
    fork
      corrupt_second_messages(16'hFFFF);
    join_none

    // First message after alignment
    poll_register(REG_LINK_MASK, 32'hFFFF, 600, "link-up");
    core_wait(40);
    for (int link = 0; link < LINKS; link++)
      check_bank_words(link, FIRST_MESSAGE_BLOCK, BLOCKS, "first message after the alignment word");

    wait_converged(9000, "link-up");
    check_status("after link-up");
    check_merge_words(3, 8, BLOCKS - 1, "after link-up");
    for (int link = 0; link < LINKS; link++)
      if (nb_requests_in[link] == 0)
        fail($sformatf("link %0d came up without sending a re-send request", link));
    if (spare_seen == 0)
      fail("no transmitted message used the spare bit");

    // Back-to-back updates from every link to bank 0
    for (int link = 0; link < LINKS; link++)
      nb_after_align[link] = 1'b0;
    for (int round = 1; round <= 2; round++) begin
      for (int link = 0; link < LINKS; link++)
        burst_bank0(link);
      wait_converged(4000, $sformatf("burst %0d to bank 0", round));
    end
    check_status("after the bursts to bank 0");
    check_merge_words(0, 1, 15, "after the bursts to bank 0");

    // Bank access across cfg_rst_n
    check_access_reset();
    wait_converged(4000, "bank access across cfg_rst_n");
    check_status("after the bank access across cfg_rst_n");
  endtask

  task automatic corrupt_second_messages(bit [LINKS-1:0] links);
    bit [LINKS-1:0] armed;
    bit [LINKS-1:0] done;
    armed = '0;
    done = ~links;
    while (done != '1) begin
      for (int link = 0; link < LINKS; link++) begin
        if (!armed[link] && nb_sent[link] == 1) begin
          nb_corrupt[link] = 1;
          nb_after_align[link] = 1'b0;
          nb_gap[link] = 8;
          armed[link] = 1'b1;
        end
        if (armed[link] && !done[link] && nb_corrupt[link] == 0) begin
          nb_after_align[link] = 1'b1;
          done[link] = 1'b1;
        end
      end
      core_wait(1);
    end
  endtask

  // ==========================================================================
  // Run: lane reset
  // ==========================================================================
  // While the links are down, each neighbour gives a new state to one block
  // it has already sent at every address {k, L}, so those blocks come last in
  // the re-send. Once the links are up again every such word must read 0 or
  // the new state, and at least one must read 0 for the reads to show the
  // zero pass at all.
  int                   zero_blocks       [LINKS][$];
  bit                   zero_check_done                     = '0;

  function automatic void change_while_down(bit [LINKS-1:0] links);
    int        block;
    bit [31:0] state;
    for (int link = 0; link < LINKS; link++) begin
      zero_blocks[link].delete();
      if (!links[link])
        continue;
      for (int k = 0; k < 16; k++) begin
        for (int b = 0; b < BANKS; b++) begin
          block = 16 * b + k;
          if (!nb_pending[link][block] && scoreboard.neighbour_table[link][block] != 0) begin
            state = ~scoreboard.neighbour_table[link][block];
            if (state == 0)
              state = 32'h1;
            scoreboard.set_neighbour(link, block, state);
            nb_fixed[link][block] = 1'b1;
            zero_blocks[link].push_back(block);
            break;
          end
        end
      end
      if (zero_blocks[link].size() < 12)
        fail($sformatf("link %0d: only %0d zero pass addresses have a block that its neighbour has sent",
                       link, zero_blocks[link].size()));
    end
  endfunction

  task automatic check_zero_pass(bit [LINKS-1:0] links, int limit);
    bit [31:0]   data;
    bit          seen_down;
    bit [63:0]   word;
    logic [63:0] expected;
    int          block;
    int          zeros;
    int unsigned start;
    start = cycle;
    seen_down = 1'b0;
    forever begin
      reg_read(REG_LINK_MASK, data);
      if ((data[LINKS-1:0] & links) != links)
        seen_down = 1'b1;
      else if (seen_down)
        break;
      if (cycle - start > limit) begin
        fail($sformatf("zero pass check: LINK_MASK reads %04h after %0d cycles, links %04h %s",
                       data[LINKS-1:0], limit, links, seen_down ? "not up again" : "never seen down"));
        zero_check_done = 1'b1;
        return;
      end
    end
    for (int link = 0; link < LINKS; link++) begin
      if (!links[link])
        continue;
      zeros = 0;
      foreach (zero_blocks[link][index]) begin
        block = zero_blocks[link][index];
        mem_read(block / 16, 16 * (block % 16) + link, word, expected);
        if (word[31:0] == 0)
          zeros++;
        else if (word[31:0] != scoreboard.neighbour_table[link][block])
          fail($sformatf("after the link-up bank %0d word {%0d, %0d} reads %08h, %s %08h", block / 16, block % 16,
                         link, word[31:0], "neither 0 nor the neighbour's new state",
                         scoreboard.neighbour_table[link][block]));
      end
      if (zeros == 0)
        fail($sformatf("link %0d: no word read 0 after the link-up, so the reads do not show the zero pass", link));
      note($sformatf("zero pass of link %0d: %0d of %0d words read 0 and the others the new state",
                     link, zeros, zero_blocks[link].size()));
    end
    zero_check_done = 1'b1;
  endtask

  task automatic run_lane_reset();
    bit [LANES-1:0] reset_lanes;
    bit [LINKS-1:0] reset_links;
    int             requests [LINKS];
    nb_fill_tables();
    reset_all();
    configure(16'hFFFF, 16'hF0FF);
    start_neighbours(16'hFFFF);
    traffic_changes = 1'b1;
    fork
      neighbour_traffic(16'hFFFF, 100, 1);
    join_none
    core_wait(1500);

    // One lane alone on each link with 3 words of skew, lane 0 on links 3 and
    // 11 and lane 1 on links 7 and 15, and both lanes of link 10. The reset
    // lasts 20 lane cycles, so the other lane shows an alignment word
    // meanwhile. The neighbours add one in the first lane cycle after the 8
    // that the lane may need to accept words again. Link 5 gets an alignment
    // word on lane 0 only.
    reset_lanes = '0;
    reset_lanes[6] = 1'b1;
    reset_lanes[15] = 1'b1;
    reset_lanes[20] = 1'b1;
    reset_lanes[21] = 1'b1;
    reset_lanes[22] = 1'b1;
    reset_lanes[31] = 1'b1;
    reset_links = 16'h8C88;
    foreach (requests[link])
      requests[link] = nb_requests_in[link];
    nb_moved_align[5] = 1'b1;
    expect_downs[5]++;
    note("lane resets on links 3, 7, 10, 11 and 15, alignment word on one lane of link 5");

    // The resets come while every link's burst to bank 0 still waits in
    // the crossbar.
    for (int link = 0; link < LINKS; link++)
      burst_bank0(link);
    core_wait(6);
    foreach (lane_rst_n[lane])
      if (reset_lanes[lane])
        lane_rst_n[lane] = 1'b0;
    change_while_down(16'h0408);
    fork
      check_zero_pass(16'h0408, 2000);
    join_none
    #(20 * LANE_SLOW_PS);
    foreach (lane_rst_n[lane])
      lane_rst_n[lane] = 1'b1;
    #(8 * LANE_SLOW_PS);
    for (int link = 0; link < LINKS; link++) begin
      if (reset_links[link]) begin
        nb_align_now[link] = 1'b1;
        expect_downs[link]++;
      end
    end
    reset_links[5] = 1'b1;
    core_wait(1000);
    traffic_changes = 1'b0;
    while (!zero_check_done)
      core_wait(1);

    wait_converged(9000, "lane reset");
    check_status("after lane reset");
    for (int link = 0; link < LINKS; link++) begin
      if (reset_links[link] && nb_requests_in[link] == requests[link])
        fail($sformatf("link %0d came up again without sending a re-send request", link));
      if (!reset_links[link] && nb_requests_in[link] != requests[link])
        fail($sformatf("link %0d sent a re-send request though its lanes were not reset", link));
    end
    check_bank_words(3, 0, 9, "after lane reset");
    check_bank_words(10, 4, 9, "after lane reset");
    foreach (zero_blocks[link, index])
      check_bank_words(link, zero_blocks[link][index], BLOCKS, "new state after the zero pass");
  endtask

  // ==========================================================================
  // Run: CRC errors
  // ==========================================================================
  task automatic run_crc_error();
    int unsigned fault_cycle;
    int          requests [LINKS];
    nb_fill_tables();
    reset_all();
    configure(16'hFFFF, 16'hFFFF);
    start_neighbours(16'hFFFF);
    traffic_changes = 1'b1;
    fork
      neighbour_traffic(16'hFFFF, 150, 1);
    join_none
    core_wait(2000);

    // A bad CRC on link 2, a bad type on link 6, a flipped state bit on link
    // 9, and a re-send request from link 11's neighbour
    foreach (requests[link])
      requests[link] = nb_requests_in[link];
    fault_cycle = cycle;
    note("CRC errors on links 2, 6 and 9, re-send request on link 11");
    nb_corrupt[2] = 1;
    nb_corrupt[6] = 2;
    nb_corrupt[9] = 3;
    nb_request[11] = 1'b1;
    core_wait(800);
    traffic_changes = 1'b0;

    wait_converged(9000, "CRC errors");
    check_status("after CRC errors");
    foreach (requests[link]) begin
      if ((link == 2 || link == 6 || link == 9) && nb_requests_in[link] == requests[link])
        fail($sformatf("link %0d sent no re-send request after a CRC error", link));
      if (link != 2 && link != 6 && link != 9 && nb_requests_in[link] != requests[link])
        fail($sformatf("link %0d sent a re-send request without an error", link));
    end
    for (int block = 0; block < BLOCKS; block++)
      if (probe_cycle[block] < fault_cycle)
        fail($sformatf("block %0d not sent again after the re-send events", block));

    config_write(REG_CTRL, 32'h5);
    check_status("after clear_counters");
  endtask

  // ==========================================================================
  // Run: core reset
  // ==========================================================================
  bit                   first_write_done                    = '0;

  task automatic run_core_reset();
    int taken;
    nb_fill_tables();
    reset_all();
    configure(16'hFFFF, 16'hFFFF);
    start_neighbours(16'hFFFF);
    traffic_changes = 1'b1;
    fork
      neighbour_traffic(16'hFFFF, 120, 1);
    join_none
    for (int index = 0; index < 24; index++)
      report($urandom_range(2047), DEPTH_HIGH);
    core_wait(1200);

    // Core reset alone. A report and a register write are offered during the
    // reset and held until taken.
    while (axi_requests.size() != 0 || !axi_idle)
      core_wait(1);
    wait_reports();
    taken = reports_taken;
    cells_dense_until = cycle + 20;
    core_rst_n = 1'b0;
    core_fall_cycle = cycle;
    window_faults = '0;
    note("core reset");
    report($urandom_range(2047), DEPTH_HIGH);
    first_write_done = 1'b0;
    fork
      begin
        reg_write(REG_DOWNSTREAM, 32'h0000_FFFF);
        first_write_done = 1'b1;
      end
    join_none
    core_wait(8);
    core_rst_n = 1'b1;
    reset_bench_side();
    while (!first_write_done || (reports_taken == taken && cycle - core_release_cycle < 400))
      core_wait(1);
    if (reports_taken == taken)
      fail("report held across core reset never taken");
    scoreboard.model.downstream = 16'hFFFF;

    reg_expect(REG_DOWNSTREAM, 32'h0000_FFFF, "LINK_DOWNSTREAM written across the end of core reset");
    reg_expect(REG_LINK_ENABLE, 32'h0, "LINK_ENABLE after core reset");
    reg_expect(REG_TOKEN, 32'h27, "TOKEN_INTERVAL after core reset");
    reg_expect(REG_THRESHOLD, 32'hFFFF_FFFF, "THRESHOLD_01 after core reset");
    check_status("after core reset");

    config_write(REG_THRESHOLD, {16'hFFFF, 16'(THRESHOLD_LOW)});
    config_write(REG_LINK_ENABLE, 32'hFFFF);
    scoreboard.model.mask = 16'hFFFF;
    stream_member = 16'hFFFF;
    core_wait(600);
    traffic_changes = 1'b0;

    wait_converged(9000, "core reset");
    check_status("after core reset and link-up");
  endtask

  // ==========================================================================
  // Run: stall
  // ==========================================================================
  task automatic run_stall();
    int          sent;
    int unsigned waited;
    nb_fill_tables();
    ready_mode[5] = READY_HELD;
    reset_all();
    configure(16'hFFFF, 16'hFFFF);
    config_write(REG_IRQ_ENABLE, 32'h0000_0020);
    start_neighbours(16'hFFFF);
    traffic_changes = 1'b1;
    fork
      neighbour_traffic(16'hFFDF, 100, 1);
    join_none

    // Stalled after more than 4 token intervals
    while (!tx_valid[5] && cycle < 3000)
      core_wait(1);
    while (irq_rise_cycle == 0 && cycle - tx_offer_cycle[5] < 400)
      core_wait(1);
    waited = irq_rise_cycle - tx_offer_cycle[5];
    if (irq_rise_cycle == 0)
      fail("link 5 held not ready raised no interrupt");
    else if (waited <= 4 * MIN_TOKEN_INTERVAL || waited > 4 * MIN_TOKEN_INTERVAL + 20)
      fail($sformatf("interrupt %0d cycles after link 5 offered its message, the stall comes after 4 token intervals of %0d",
                     waited, MIN_TOKEN_INTERVAL));
    note($sformatf("link 5 stalled, interrupt %0d cycles after its message was offered", waited));
    reg_expect(REG_STALLED, 32'h0000_0020, "LINK_STALLED during the stall");
    reg_expect(REG_IRQ_STATUS, 32'h0000_0020, "IRQ_STATUS during the stall");
    check_irq_across_cfg_reset();

    // Other links
    sent = tx_block_count[0];
    core_wait(1000);
    if (tx_block_count[0] - sent < 15)
      fail($sformatf("link 0 sent %0d blocks in 1000 cycles while link 5 was stalled", tx_block_count[0] - sent));
    reg_write(REG_IRQ_STATUS, 32'h0000_0020);
    reg_expect(REG_IRQ_STATUS, 32'h0, "IRQ_STATUS cleared during the stall");
    core_wait(4);
    if (cfg_irq)
      fail("cfg_irq high after IRQ_STATUS was cleared");
    reg_expect(REG_STALLED, 32'h0000_0020, "LINK_STALLED after clearing IRQ_STATUS");

    // Release of link 5
    ready_mode[5] = READY_ALWAYS;
    core_wait(20);
    reg_expect(REG_STALLED, 32'h0, "LINK_STALLED after the held message was taken");
    core_wait(300);
    traffic_changes = 1'b0;
    wait_converged(9000, "stall");
    check_status("after the stall");
  endtask

  // cfg_rst_n alone with the interrupt pending. The port logic is in reset
  // from the third cfg_clk edge after the fall up to the fourth after the
  // rise, and cfg_irq may not rise in that time. IRQ_STATUS keeps its bit,
  // so cfg_irq is high again soon after.
  task automatic check_irq_across_cfg_reset();
    bit low_seen;
    if (!cfg_irq)
      fail("cfg_irq low with a stall interrupt enabled");
    axi_paused = 1'b1;
    while (!axi_idle)
      core_wait(1);
    cfg_drive_point();
    cfg_rst_n = 1'b0;
    window_faults = '0;
    low_seen = 1'b0;
    for (int edge_count = 1; edge_count <= 6; edge_count++) begin
      cfg_drive_point();
      if (edge_count >= 3 && low_seen && cfg_irq)
        fail($sformatf("cfg_irq rose %0d cfg_clk edges into the register port reset", edge_count));
      low_seen |= edge_count >= 3 && !cfg_irq;
    end
    @(posedge cfg_clk_out);
    #(drive_skew / 2.0);
    cfg_rst_n = 1'b1;
    for (int edge_count = 1; edge_count <= 4; edge_count++) begin
      cfg_drive_point();
      if (low_seen && cfg_irq)
        fail($sformatf("cfg_irq rose %0d cfg_clk edges after cfg_rst_n rose, before the port left reset",
                       edge_count));
      low_seen |= !cfg_irq;
    end
    for (int edge_count = 5; edge_count <= 12 && !cfg_irq; edge_count++)
      cfg_drive_point();
    if (!cfg_irq)
      fail("cfg_irq not high again after the register port reset");
    axi_paused = 1'b0;
  endtask

  // ==========================================================================
  // Run: downstream
  // ==========================================================================
  task automatic run_downstream();
    int        block;
    int        group;
    bit [31:0] state;
    nb_fill_tables();

    // One group reachable through downstream link 2 and through link 9,
    // which is not downstream. Link 9 reaches nothing else, so that making it
    // downstream later changes few blocks.
    block = 50;
    group = 6;
    for (int entry = 0; entry < BLOCKS; entry++)
      scoreboard.set_neighbour(9, entry, 32'h0);
    for (int link = 0; link < LINKS; link++) begin
      state = scoreboard.neighbour_table[link][block];
      state[2*group +: 2] = link == 2 ? 2'b10 : link == 9 ? 2'b11 : 2'b00;
      scoreboard.set_neighbour(link, block, state);
    end
    reset_all();
    configure(16'hFFFF, 16'h00FF);
    start_neighbours(16'hFFFF);
    wait_converged(9000, "downstream bring-up");
    if (scoreboard.neighbour_view[0][block][2*group +: 2] != 2'b10)
      fail("route through downstream link 2 not reported upstream");

    // Link 2 withdraws the route while link 9 keeps confirming it.
    state = scoreboard.neighbour_table[2][block];
    state[2*group +: 2] = 2'b00;
    nb_change(2, block, state);
    for (int confirmation = 0; confirmation < 6; confirmation++) begin
      nb_change(9, block, scoreboard.neighbour_table[9][block]);
      core_wait(150);
    end
    wait_converged(9000, "route withdrawn downstream");
    if (scoreboard.neighbour_view[0][block][2*group +: 2] != 2'b00)
      fail("route withdrawn on the downstream link is still reported upstream");

    // Link 9 made downstream
    config_write(REG_DOWNSTREAM, 32'h0000_02FF);
    wait_converged(9000, "link 9 made downstream");
    if (scoreboard.neighbour_view[0][block][2*group +: 2] != 2'b11)
      fail("route through link 9 not reported once link 9 is downstream");
    check_status("after downstream changes");

    // Disabled, link 9 goes down and stays down, and its route is withdrawn.
    config_write(REG_LINK_ENABLE, 32'h0000_FDFF);
    scoreboard.model.link_down(9);
    stream_member[9] = 1'b0;
    expect_downs[9]++;
    wait_converged(9000, "link 9 disabled");
    if (scoreboard.neighbour_view[0][block][2*group +: 2] != 2'b00)
      fail("route through link 9 still reported after link 9 was disabled");
    check_status("after link 9 was disabled");
    check_merge_words(block % 16, 16, BLOCKS - 1, "after link 9 was disabled");
  endtask

  // ==========================================================================
  // Run: workload
  // ==========================================================================
  task automatic run_workload();
    int unsigned start;
    int          window;
    int          received;
    int          sent;
    int          reports;
    nb_fill_tables();
    for (int link = 0; link < LINKS; link++)
      ready_mode[link] = READY_RANDOM;
    reset_all();
    config_write(REG_THRESHOLD + 12'h4, {16'd600, 16'd300});
    configure(16'hFFFF, 16'hF0F3);
    start_neighbours(16'hFFFF);
    poll_register(REG_LINK_MASK, 32'hFFFF, 600, "workload link-up");

    // All links busy, with reports and register traffic
    traffic_changes = 1'b1;
    fork
      neighbour_traffic(16'hFFFF, 20, 2);
    join_none
    traffic_avoid = -1;
    traffic_on = 1'b1;
    fork
      register_traffic(1'b1);
    join_none
    start = cycle;
    received = 0;
    sent = 0;
    foreach (nb_sent[link]) begin
      received -= nb_sent[link];
      sent -= tx_block_count[link];
    end
    reports = reports_taken;
    for (int step = 0; step < 1000; step++) begin
      if (report_queue.size() < 4)
        report($urandom_range(2047), $urandom_range(2 * THRESHOLD_LOW));
      core_wait(4);
    end
    traffic_changes = 1'b0;
    traffic_on = 1'b0;
    window = cycle - start;
    foreach (nb_sent[link]) begin
      received += nb_sent[link];
      sent += tx_block_count[link];
    end
    reports = reports_taken - reports;
    $display("FIGURE cycles %0d", window);
    $display("FIGURE workload_start_ns %0d", int'(start * period_ns));
    $display("FIGURE workload_end_ns %0d", int'(cycle * period_ns));
    note($sformatf("workload: %0d updates received, %0.1f per link per 1000 cycles", received,
                   1000.0 * received / (LINKS * window)));
    note($sformatf("workload: %0d blocks transmitted, one per %0.1f cycles on each link", sent,
                   real'(LINKS * window) / sent));
    note($sformatf("workload: %0d reports taken, one per %0.2f cycles", reports, real'(window) / reports));
    if (real'(LINKS * window) / sent > 1.15 * MIN_TOKEN_INTERVAL)
      fail("transmit ran below one message per token interval while blocks were waiting");
    if (reports < window / 8)
      fail($sformatf("only %0d reports taken in %0d cycles", reports, window));

    wait_reports();
    while (axi_requests.size() != 0 || !axi_idle)
      core_wait(1);
    wait_converged(9000, "workload");
    check_status("after the workload");
  endtask

  // ==========================================================================
  // Run: capture
  // ==========================================================================
  // In mode shift the far end drives both lanes of a link in step on
  // test_clk, with an alignment word every ALIGN_EVERY slots and, once
  // updates are on, one update four slots after each.
  bit                   capture_updates                     = '0;
  int                   capture_block     [LINKS]           = '{default: 0};
  bit [31:0]            capture_state     [LINKS]           = '{default: '0};
  int                   capture_sent      [LINKS]           = '{default: 0};
  bit [7:0]             capture_first     [LINKS]           = '{default: '0};

  task automatic capture_lanes();
    bit        valid;
    bit [63:0] message;
    int        slot;
    slot = 0;
    forever begin
      @(negedge test_clk);
      for (int link = 0; link < LINKS; link++) begin
        valid = 1'b1;
        if (slot % ALIGN_EVERY == 0) begin
          message = {ALIGN_WORD, ALIGN_WORD};
        end else if (capture_updates && slot % ALIGN_EVERY == 4) begin
          message = build_message(TYPE_UPDATE, 7'(capture_block[link]), capture_state[link]);
        end else begin
          valid = 1'b0;
          message = {$urandom, $urandom};
        end
        lane_valid[2*link] = valid;
        lane_data[2*link] = message[63:32];
        lane_valid[2*link + 1] = valid;
        lane_data[2*link + 1] = message[31:0];
      end
      slot++;
    end
  endtask

  // tx_ready stays high in mode shift, so every cycle with tx_valid high is
  // a handshake.
  task automatic capture_transmit();
    string fault;
    forever begin
      @(negedge test_clk);
      for (int link = 0; link < LINKS; link++) begin
        if (!tx_valid[link] || !tx_ready[link])
          continue;
        fault = transmit_fault(tx_data[link]);
        if (fault != "")
          fail($sformatf("mode shift: link %0d transmitted %016h: %s", link, tx_data[link], fault));
        if (capture_sent[link] == 0)
          capture_first[link] = tx_data[link][63:56];
        capture_sent[link]++;
      end
    end
  endtask

  // Register access in mode shift goes around the server, which waits on
  // core_clk. Each starts and returns at a drive point.
  task automatic shift_read(bit [11:0] address, output bit [31:0] data);
    bit [1:0] response;
    axi_read_raw(address, data, response);
    if (response != RESP_OKAY)
      fail($sformatf("mode shift: read of 0x%03h answered %0d", address, response));
  endtask

  task automatic shift_write(bit [11:0] address, bit [31:0] data);
    bit [1:0] response;
    axi_write_raw(address, data, response);
    if (response != RESP_OKAY)
      fail($sformatf("mode shift: write of %08h to 0x%03h answered %0d", data, address, response));
  endtask

  task automatic shift_poll(bit [11:0] address, int limit, output bit [31:0] data);
    int unsigned start;
    start = test_cycle;
    shift_read(address, data);
    while (data[15:0] != 16'hFFFF && test_cycle - start < limit)
      shift_read(address, data);
  endtask

  // Reset and configuration in mode func, then the tester's capture setup:
  // every functional clock stopped low, scan_mode high, scan_en low and
  // test_clk running. Every link must come up, take updates and transmit,
  // which needs both of its lanes and the core on test_clk.
  task automatic run_capture();
    bit [31:0]   data;
    int unsigned start;
    int          bank;
    int          address;

    reset_all();
    configure(16'hFFFF, 16'hFFFF);
    axi_paused = 1'b1;
    while (!axi_idle)
      core_wait(1);

    // Mode shift
    lane_clocks_on = 1'b0;
    @(negedge cfg_clk_out);
    core_clock_held = 1'b1;
    #(2 * LANE_NOMINAL_PS);
    scan_mode = 1'b1;
    scan_en = 1'b0;
    fork
      run_test_clock();
      capture_lanes();
      capture_transmit();
    join_none
    note("mode shift with scan_en low, functional clocks stopped");
    start = test_cycle;
    cfg_drive_point();

    // Link-up
    shift_poll(REG_LINK_UP, 600, data);
    if (data[15:0] != 16'hFFFF) begin
      for (int link = 0; link < LINKS; link++)
        if (!data[link])
          fail($sformatf("mode shift: link %0d not up after %0d test_clk cycles, so lane %0d or lane %0d is not clocked by test_clk",
                         link, test_cycle - start, 2 * link, 2 * link + 1));
      return;
    end
    note($sformatf("mode shift: every link up %0d test_clk cycles after the switch", test_cycle - start));
    shift_poll(REG_LINK_MASK, 1000, data);
    if (data[15:0] != 16'hFFFF)
      fail($sformatf("mode shift: LINK_MASK reads %04h after %0d test_clk cycles", data[15:0], test_cycle - start));

    // One update from every link
    for (int link = 0; link < LINKS; link++) begin
      capture_block[link] = $urandom_range(BLOCKS - 1);
      capture_state[link] = $urandom;
    end
    capture_updates = 1'b1;
    repeat (3 * ALIGN_EVERY)
      cfg_drive_point();
    for (int link = 0; link < LINKS; link++) begin
      bank = capture_block[link] / 16;
      address = 16 * (capture_block[link] % 16) + link;
      shift_write(REG_MEM_CTRL, mem_command(bank, address, 1'b0));
      shift_read(REG_MEM_RDATA_LO, data);
      if (data != capture_state[link])
        fail($sformatf("mode shift: bank %0d word {%0d, %0d} reads %08h, link %0d sent %08h for block %0d",
                       bank, capture_block[link] % 16, link, data, link, capture_state[link], capture_block[link]));
    end

    // Status and transmit
    shift_read(REG_LINK_UP, data);
    if (data[15:0] != 16'hFFFF)
      fail($sformatf("mode shift: LINK_UP reads %04h after the updates", data[15:0]));
    for (int link = 0; link < LINKS; link++) begin
      shift_read(REG_COUNTERS + 12'(4 * link), data);
      if (data != 0)
        fail($sformatf("mode shift: link %0d counters read %06h, expected no event", link, data));
      if (capture_sent[link] == 0)
        fail($sformatf("mode shift: link %0d transmitted nothing after coming up", link));
      else if (capture_first[link] != TYPE_RESEND)
        fail($sformatf("mode shift: link %0d transmitted type 0x%02h first, expected a re-send request",
                       link, capture_first[link]));
    end
    note($sformatf("mode shift: 16 updates read back, %0d messages transmitted in %0d test_clk cycles",
                   capture_sent.sum(), test_cycle - start));
  endtask

  // ==========================================================================
  // Run: shift
  // ==========================================================================
  task automatic run_shift();
    scan_mode = 1'b1;
    scan_en = 1'b1;
    core_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    foreach (lane_rst_n[lane])
      lane_rst_n[lane] = 1'b1;
    fork
      run_test_clock();
    join_none
    repeat (300) begin
      @(negedge test_clk);
      scan_in = 8'($urandom);
    end
    note("300 shift cycles on test_clk");
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================
  task automatic watchdog();
    if (test_name == "shift") begin
      #(400 * TEST_PERIOD_PS);
    end else if (test_name == "capture") begin
      #(3000 * TEST_PERIOD_PS);
    end else begin
      while (cycle < 24000)
        @(posedge core_clk);
    end
    fail($sformatf("watchdog: run %s not finished", test_name));
    $display("BENCH FAIL %s: watchdog", test_name);
    $finish;
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "registers";
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
      for (int index = 0; index < test_name.len(); index++)
        seed = seed * 31 + test_name[index];
    end
    void'($urandom(seed));
    core_period = period_ns * 1000.0;
    drive_skew = core_period / 10.0;

    // Every reset falls 1 ps after time 0, so that the asynchronous clears
    // see a falling edge whatever state the simulator gave the flops and
    // the reset inputs at time 0. A reset that starts low may give no edge.
    #1;
    core_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    foreach (lane_clk[lane]) begin
      lane_clk[lane] = 1'b0;
      lane_rst_n[lane] = 1'b0;
      lane_valid[lane] = 1'b0;
      lane_data[lane] = '0;
    end
    foreach (tx_ready[link]) begin
      tx_ready[link] = 1'b1;
      ready_mode[link] = READY_ALWAYS;
      nb_quiet[link] = 1'b1;
    end
    reset_bench_side();

    fork
      run_core_clock();
      watchdog();
    join_none
    if (test_name == "capture") begin
      lane_clocks_on = 1'b1;
      fork
        run_lane_clocks();
      join_none
    end else if (test_name != "shift") begin
      configure_lanes(test_name == "workload" || test_name == "lane_reset");
      for (int lane = 0; lane < LANES; lane++) begin
        automatic int index = lane;
        fork
          lane_driver(index);
        join_none
      end
    end
    if (test_name != "shift") begin
      fork
        axi_server();
        axi_monitor();
      join_none
    end

    note($sformatf("run %s, seed %0d, core period %0.3f ns", test_name, seed, period_ns));
    case (test_name)
      "registers":  run_registers();
      "sweep":      run_sweep();
      "depth":      run_depth();
      "linkup":     run_linkup();
      "lane_reset": run_lane_reset();
      "crc_error":  run_crc_error();
      "core_reset": run_core_reset();
      "stall":      run_stall();
      "downstream": run_downstream();
      "workload":   run_workload();
      "shift":      run_shift();
      "capture":    run_capture();
      default:      fail({"unknown run ", test_name});
    endcase

    if (test_name != "shift") begin
      if (cell_latency >= 0)
        $display("FIGURE cell_bus_cycles %0d", cell_latency);
      if (cells_checked == 0)
        fail("no cell checked on cell_out");
    end
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %s: %0d errors", test_name, errors);
    $finish;
  end

endmodule
