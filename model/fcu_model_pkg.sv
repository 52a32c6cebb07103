// ----------------------------------------------------------------------------
// fcu_model_pkg.sv  Link messages, far-end transmitter, link reference model
// ----------------------------------------------------------------------------
package fcu_model_pkg;

  // ==========================================================================
  // Codes and sizes
  // ==========================================================================
  localparam logic [31:0] ALIGN_WORD          = 32'hB5A5_4A5B;
  localparam logic [7:0]  TYPE_UPDATE         = 8'h01;
  localparam logic [7:0]  TYPE_RESEND         = 8'h02;
  localparam logic [1:0]  EVENT_DOWN          = 2'd1;
  localparam logic [1:0]  EVENT_UP            = 2'd2;
  localparam logic [1:0]  EVENT_RESEND        = 2'd3;

  localparam int          UPDATE_QUEUE_DEPTH  = 8;
  localparam int          EVENT_QUEUE_DEPTH   = 2;
  localparam int          MIN_TOKEN_INTERVAL  = 39;
  localparam int          STALL_INTERVALS     = 4;
  localparam int          COUNTER_MAX         = 255;

  // Latencies with no stated bound. The bench allows these many core cycles
  // before it calls a late response a fault.
  localparam int          OFFER_LATENCY       = 4;
  localparam int          STATUS_LATENCY      = 3;
  localparam int          LINK_UP_LATENCY     = 64;
  localparam int          LINK_DOWN_LATENCY   = 16;
  localparam int          RESEND_SLACK        = 64;

  // Reset timing at the ports. The logic enters reset at the third core edge
  // after core_rst_n falls and leaves it on the fourth after it rises. A lane
  // may drop words for 8 lane cycles after the later of its own reset and
  // the core reset.
  localparam int          RESET_LATENCY       = 3;
  localparam int          RELEASE_LATENCY     = 4;
  localparam int          LANE_RELEASE_CYCLES = 8;

  // An alignment word that reaches the model this soon after the link went
  // down for a cause other than a reset may or may not bring the partition
  // up. The far end holds its alignment words back for longer than this.
  localparam int          ALIGN_GUARD         = 24;

  localparam int          COUNT_CRC           = 0;
  localparam int          COUNT_DOWN          = 1;
  localparam int          COUNT_OVERFLOW      = 2;

  // ==========================================================================
  // Random numbers
  // ==========================================================================
  // A private generator keeps every run repeatable from its +seed alone.
  class fcu_random;
    longint unsigned state;

    function new(longint unsigned seed);
      state = seed * 64'h9E37_79B9_7F4A_7C15 + 64'h2545_F491_4F6C_DD1D;
      repeat (4) void'(next());
    endfunction

    function longint unsigned next();
      state ^= state >> 12;
      state ^= state << 25;
      state ^= state >> 27;
      return state * 64'h2545_F491_4F6C_DD1D;
    endfunction

    function int below(int limit);
      return int'(next() % longint'(limit));
    endfunction

    function int range(int low, int high);
      return low + below(high - low + 1);
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction

    function logic [31:0] word();
      return 32'(next() >> 32);
    endfunction
  endclass

  // ==========================================================================
  // Link message
  // ==========================================================================
  // These functions carry a no_inline pragma. Inlined, the CRC loop is
  // unrolled at every call and the bench build grows twentyfold.
  function automatic logic [15:0] crc16(logic [47:0] bits);
    /*verilator no_inline_task*/
    logic [15:0] crc;
    logic        feedback;
    crc = 16'hFFFF;
    for (int i = 47; i >= 0; i--) begin
      feedback = crc[15] ^ bits[i];
      crc = {crc[14:0], 1'b0};
      if (feedback)
        crc = crc ^ 16'h1021;
    end
    return crc;
  endfunction

  function automatic logic [63:0] seal(logic [63:16] head);
    /*verilator no_inline_task*/
    return {head, crc16(head)};
  endfunction

  function automatic logic [63:0] build_message(logic [7:0] kind, logic [6:0] block, logic [31:0] state);
    /*verilator no_inline_task*/
    logic [63:0] message;
    message = seal({kind, block, 1'b0, state});
    if (message[31:0] == ALIGN_WORD)
      message = seal({kind, block, 1'b1, state});
    return message;
  endfunction

  // data is the 39-bit {block, state} of the update and broadcast ports
  function automatic logic [63:0] build_update(logic [38:0] data);
    /*verilator no_inline_task*/
    return build_message(TYPE_UPDATE, data[38:32], data[31:0]);
  endfunction

  function automatic logic [63:0] build_resend();
    return build_message(TYPE_RESEND, 7'd0, 32'd0);
  endfunction

  function automatic logic [38:0] update_data(logic [63:0] message);
    return {message[55:49], message[47:16]};
  endfunction

  // A CRC error in the sense of the receiver: bad CRC or unknown type
  function automatic bit message_good(logic [63:0] message);
    /*verilator no_inline_task*/
    return crc16(message[63:16]) == message[15:0]
        && (message[63:56] == TYPE_UPDATE || message[63:56] == TYPE_RESEND);
  endfunction

  // Empty for a message that a correct sender may put on the link
  function automatic string transmit_fault(logic [63:0] message);
    /*verilator no_inline_task*/
    if (crc16(message[63:16]) != message[15:0])
      return "CRC does not match";
    if (message[63:56] != TYPE_UPDATE && message[63:56] != TYPE_RESEND)
      return $sformatf("type 0x%02h", message[63:56]);
    if (message[31:0] == ALIGN_WORD)
      return "lane 1 carries the alignment word";
    if (message != build_message(message[63:56], message[55:49], message[47:16]))
      return "spare bit set without need";
    if (message[63:56] == TYPE_RESEND && message[47:16] != 0)
      return "re-send request with a nonzero state";
    if (message[63:56] == TYPE_RESEND && message[55:49] != 0)
      return "re-send request with a nonzero block";
    return "";
  endfunction

  // State of an update whose lane 1 would equal the alignment word, so that
  // the sender has to set bit 48. State bits 15:0 are fixed at the upper half
  // of the alignment word and exactly one value of bits 31:16 gives the CRC.
  function automatic logic [31:0] spare_state(logic [6:0] block);
    /*verilator no_inline_task*/
    logic [63:0] message;
    for (int high = 0; high < 65536; high++) begin
      message = seal({TYPE_UPDATE, block, 1'b0, 16'(high), ALIGN_WORD[31:16]});
      if (message[31:0] == ALIGN_WORD)
        return {16'(high), ALIGN_WORD[31:16]};
    end
    return 32'd0;
  endfunction

  // Flips one bit so that the receiver sees a CRC error, never an alignment word
  function automatic logic [63:0] corrupt(logic [63:0] message, int bit_index);
    /*verilator no_inline_task*/
    logic [63:0] bad;
    for (int i = 0; i < 64; i++) begin
      bad = message;
      bad[(bit_index + i) % 64] = ~bad[(bit_index + i) % 64];
      if (bad[63:32] != ALIGN_WORD && bad[31:0] != ALIGN_WORD && !message_good(bad))
        return bad;
    end
    return message;
  endfunction

  // ==========================================================================
  // Far-end lane transmitter
  // ==========================================================================
  typedef struct packed {
    bit          valid;
    logic [31:0] word0;
    logic [31:0] word1;
  } slot_t;

  localparam slot_t IDLE_SLOT  = {1'b0, 32'd0, 32'd0};
  localparam slot_t ALIGN_SLOT = {1'b1, ALIGN_WORD, ALIGN_WORD};

  function automatic slot_t make_slot(logic [31:0] word0, logic [31:0] word1);
    slot_t slot;
    slot.valid = 1'b1;
    slot.word0 = word0;
    slot.word1 = word1;
    return slot;
  endfunction

  // One transmitter drives both lanes of a link. Slots are created on the
  // clock of lane 0 and each lane reads them back at its own delay, so the
  // skew between the lanes stays fixed while the rate is shared.
  class fcu_lane_transmitter;
    localparam int BASE_DELAY = 2;

    slot_t history[$];
    int    first_index;
    slot_t requests[$];
    int    position[2];
    int    slip[2];
    int    align_period;
    int    since_align;
    int    hold_align;
    bit    keep_alive;
    int    created;

    function new(int skew = 0);
      first_index  = 0;
      align_period = 0;
      since_align  = 0;
      hold_align   = 0;
      keep_alive   = 1'b1;
      created      = 0;
      slip         = '{0, 0};
      position[0]  = -(BASE_DELAY + (skew < 0 ? -skew : 0));
      position[1]  = -(BASE_DELAY + (skew > 0 ? skew : 0));
    endfunction

    function void push(slot_t slot);
      requests.push_back(slot);
    endfunction

    function void push_message(logic [63:0] message);
      requests.push_back(make_slot(message[63:32], message[31:0]));
    endfunction

    function void push_align();
      requests.push_back(ALIGN_SLOT);
    endfunction

    function void push_idle(int count);
      repeat (count)
        requests.push_back(IDLE_SLOT);
    endfunction

    function bit busy();
      return requests.size() != 0;
    endfunction

    // Changes the skew while the line is idle. Only the lane that has to fall
    // back moves, and it reads idle slots again, so no word is lost or repeated.
    function bit change_skew(int skew);
      int target[2];
      int low;
      target[0] = position[0] < position[1] + skew ? position[0] : position[1] + skew;
      target[1] = target[0] - skew;
      low = target[0] < target[1] ? target[0] : target[1];
      if (requests.size() != 0 || low < first_index)
        return 1'b0;
      for (int index = low; index < first_index + history.size(); index++)
        if (history[index - first_index].valid)
          return 1'b0;
      position = target;
      return 1'b1;
    endfunction

    // Called once per clock of lane 0, before either lane reads the slot
    function slot_t next_slot();
      slot_t slot;
      if (hold_align > 0)
        hold_align--;
      // An if-else with a pop_front arm is folded by the simulator into a
      // select that runs both arms, so the request is read and deleted apart.
      slot = IDLE_SLOT;
      if (keep_alive && align_period > 0 && since_align >= align_period && hold_align == 0)
        slot = ALIGN_SLOT;
      else if (requests.size() != 0) begin
        slot = requests[0];
        requests.delete(0);
      end
      since_align = (slot == ALIGN_SLOT) ? 0 : since_align + 1;
      history.push_back(slot);
      created++;
      trim();
      return slot;
    endfunction

    // index is the slot number driven, or -1 while the lane slips
    function void lane_word(int lane, output bit valid, output logic [31:0] word, output int index);
      valid = 1'b0;
      word  = 32'd0;
      index = -1;
      if (slip[lane] > 0) begin
        slip[lane]--;
        return;
      end
      index = position[lane];
      position[lane]++;
      if (index >= first_index && index < first_index + history.size()) begin
        valid = history[index - first_index].valid;
        word  = lane == 0 ? history[index - first_index].word0 : history[index - first_index].word1;
      end
    endfunction

    function slot_t slot_at(int index);
      if (index < first_index || index >= first_index + history.size())
        return IDLE_SLOT;
      return history[index - first_index];
    endfunction

    // Index that the next call of next_slot will create
    function int next_index();
      return created;
    endfunction

    function void trim();
      int oldest;
      oldest = (position[0] < position[1] ? position[0] : position[1]) - 8;
      while (history.size() > 0 && first_index < oldest) begin
        void'(history.pop_front());
        first_index++;
      end
    endfunction
  endclass

  // ==========================================================================
  // Link reference model
  // ==========================================================================
  typedef enum int {RX_DOWN, RX_WAIT, RX_UP} rx_state_e;
  typedef enum int {BLOCK_MANDATORY, BLOCK_FORBIDDEN} block_tag_e;

  // One link's ports as sampled just before a core_clk edge
  typedef struct packed {
    bit          reset;
    bit          clear_counters;
    bit          tx_valid;
    bit          tx_ready;
    logic [63:0] tx_data;
    bit          upd_valid;
    bit          upd_ready;
    logic [38:0] upd_data;
    bit          hpq_valid;
    bit          hpq_ready;
    logic [1:0]  hpq_data;
    bit          bc_valid;
    bit          bc_ready;
    logic [38:0] bc_data;
    bit          link_up;
    bit          stalled;
    logic [7:0]  crc_errors;
    logic [7:0]  link_downs;
    logic [7:0]  overflows;
  } link_sample_t;

  typedef struct packed {
    logic [38:0] data;
    int          epoch;
  } expected_update_t;

  typedef struct packed {
    logic [38:0] data;
    longint      time_taken;
    block_tag_e  tag;
  } expected_block_t;

  // Expected behaviour of one link of the partition. A receive slot is fed in
  // once both lanes have sent it, which is always before the partition has
  // handled it, and the ports once per core cycle. Faults collect in errors.
  class fcu_link_model;
    string            name;

    // configuration
    bit               enabled;
    longint           enable_time;
    int               token_interval;
    bit               updates_blocked;

    // time and reset
    longint           now;
    bit               in_reset;
    int               reset_cycles;
    longint           release_time;
    longint           clear_time;
    longint           down_time;
    longint           guard_end;
    string            errors[$];

    // receive
    rx_state_e        state;
    bit               down_expected;
    longint           state_time;
    bit               status_reported;
    int               epoch;
    expected_update_t updates[$];
    longint           epoch_closed [int];
    logic [1:0]       events[$];
    int               count_low[3];
    int               count_high[3];
    int               delivered;

    // transmit
    expected_block_t  blocks[$];
    bit               tx_seen;
    longint           last_tx;
    bit               resend_owed;
    bit               cause_seen;
    longint           first_owed_cause;
    longint           last_cause;
    longint           last_resend;
    int               wait_cycles;
    bit               stall_reported;
    bit               offer_reported;
    bit               kept_offer;
    logic [63:0]      kept_data;
    longint           stall_end;
    int               bc_low_cycles;
    int               transmitted;
    int               shortest_gap;
    link_sample_t     previous;

    function new(string name);
      this.name       = name;
      enabled         = 1'b1;
      enable_time     = -1000;
      token_interval  = MIN_TOKEN_INTERVAL;
      updates_blocked = 1'b0;
      now             = 0;
      clear_time      = -1000;
      down_time       = -1000;
      guard_end       = -1000;
      release_time    = -1000;
      delivered       = 0;
      transmitted     = 0;
      shortest_gap    = 1 << 30;
      previous        = '0;
      epoch           = 0;
      state           = RX_DOWN;
      state_time      = 0;
      status_reported = 1'b0;
      core_reset();
      in_reset        = 1'b0;
    endfunction

    function void error(string text);
      errors.push_back($sformatf("%s cycle %0d: %s", name, now, text));
    endfunction

    // ------------------------------------------------------------------------
    // Resets and causes
    // ------------------------------------------------------------------------
    function void core_reset();
      set_state(RX_DOWN);
      epoch++;
      updates.delete();
      events.delete();
      blocks.delete();
      in_reset         = 1'b1;
      reset_cycles     = 0;
      down_expected    = 1'b0;
      count_low        = '{0, 0, 0};
      count_high       = '{0, 0, 0};
      tx_seen          = 1'b0;
      last_tx          = 0;
      resend_owed      = 1'b0;
      cause_seen       = 1'b0;
      first_owed_cause = 0;
      last_cause       = 0;
      last_resend      = -1000;
      wait_cycles      = 0;
      stall_reported   = 1'b0;
      offer_reported   = 1'b0;
      kept_offer       = 1'b0;
      stall_end        = -1000;
      bc_low_cycles    = 0;
      guard_end        = now;
    endfunction

    // Lane reset, skew and the like, seen at the moment the bench causes it
    function void link_down();
      if (state == RX_UP) begin
        if (events.size() < EVENT_QUEUE_DEPTH)
          events.push_back(EVENT_DOWN);
        else
          events[events.size() - 1] = EVENT_DOWN;
        count(COUNT_DOWN, 1, 1);
      end
      if (state != RX_DOWN) begin
        epoch_closed[epoch] = now;
        epoch++;
        down_time = now;
      end
      guard_end = now + ALIGN_GUARD;
      set_state(RX_DOWN);
    endfunction

    // The lane release window, which the bench tracks, takes the place of
    // the alignment guard after a lane reset.
    function void lane_reset();
      link_down();
      guard_end = now;
    endfunction

    // cfg_link_enable changed outside a reset, at the edge that the bench
    // drives it
    function void set_enable(bit value);
      if (value == enabled)
        return;
      enabled     = value;
      enable_time = now;
      if (value)
        return;
      link_down();
      drop_held_blocks(previous);
      kept_offer = previous.tx_valid;
      kept_data  = previous.tx_data;
    endfunction

    // A stall or a disable drops the block in the holder. The message already
    // offered still goes.
    function void drop_held_blocks(link_sample_t s);
      int offered;
      offered = -1;
      foreach (blocks[i])
        if (offered < 0 && blocks[i].tag == BLOCK_MANDATORY)
          offered = i;
      foreach (blocks[i])
        if (i != offered || !s.tx_valid || build_update(blocks[i].data) != s.tx_data)
          blocks[i].tag = BLOCK_FORBIDDEN;
    endfunction

    // An uncertain count is given as a range
    function void count(int which, int low, int high);
      count_low[which]  = count_low[which] + low > COUNTER_MAX ? COUNTER_MAX : count_low[which] + low;
      count_high[which] = count_high[which] + high > COUNTER_MAX ? COUNTER_MAX : count_high[which] + high;
    endfunction

    // A link-down whose moment the bench cannot know, such as an elastic
    // buffer overflow. The model follows the event when it is seen.
    function void expect_down();
      down_expected = 1'b1;
      count(COUNT_DOWN, 0, 1);
    endfunction

    function void clear_counters();
      count_low  = '{0, 0, 0};
      count_high = '{0, 0, 0};
      clear_time = now;
    endfunction

    function void set_state(rx_state_e next);
      if (next != state) begin
        state_time      = now;
        status_reported = 1'b0;
      end
      state = next;
    endfunction

    function void cause_resend();
      if (!resend_owed)
        first_owed_cause = now;
      resend_owed = 1'b1;
      cause_seen  = 1'b1;
      last_cause  = now;
    endfunction

    // While the link waits for event room its up event goes first and then
    // covers the re-send.
    function void post_resend_event();
      if (state == RX_WAIT)
        return;
      foreach (events[i])
        if (events[i] == EVENT_RESEND || events[i] == EVENT_UP)
          return;
      if (events.size() < EVENT_QUEUE_DEPTH)
        events.push_back(EVENT_RESEND);
      else
        error("bench: re-send event meets a full queue of link-down events");
    endfunction

    function void bring_up();
      if (events.size() >= EVENT_QUEUE_DEPTH) begin
        set_state(RX_WAIT);
        return;
      end
      events.push_back(EVENT_UP);
      set_state(RX_UP);
      cause_resend();
    endfunction

    // ------------------------------------------------------------------------
    // Receive slots
    // ------------------------------------------------------------------------
    // live is low for a slot that either lane delivers inside a reset or its
    // release window
    function void receive_slot(slot_t slot, bit live = 1'b1);
      bit align0;
      bit align1;
      if (!slot.valid || !live || in_reset || !enabled)
        return;
      align0 = slot.word0 == ALIGN_WORD;
      align1 = slot.word1 == ALIGN_WORD;
      if (align0 && align1) begin
        if (state == RX_DOWN && now > guard_end)
          bring_up();
        return;
      end
      if (state == RX_DOWN)
        return;
      if (align0 || align1) begin
        link_down();
        return;
      end
      receive_message({slot.word0, slot.word1});
    endfunction

    function int queue_fill();
      int fill;
      fill = 0;
      foreach (updates[i])
        if (updates[i].epoch == epoch)
          fill++;
      return fill;
    endfunction

    function void receive_message(logic [63:0] message);
      expected_update_t expected;
      if (!message_good(message)) begin
        count(COUNT_CRC, 1, 1);
        cause_resend();
        post_resend_event();
      end
      else if (message[63:56] == TYPE_RESEND)
        post_resend_event();
      else if (updates_blocked && queue_fill() >= UPDATE_QUEUE_DEPTH) begin
        count(COUNT_OVERFLOW, 1, 1);
        cause_resend();
      end
      else begin
        expected.data  = update_data(message);
        expected.epoch = epoch;
        updates.push_back(expected);
      end
    endfunction

    // ------------------------------------------------------------------------
    // Observed transfers
    // ------------------------------------------------------------------------
    // Updates of an epoch that a link-down closed may be lost from any point on,
    // never reordered, repeated or skipped in the middle.
    function void observe_update(logic [38:0] data);
      int closed;
      while (updates.size() > 0 && updates[0].epoch != epoch && updates[0].data != data) begin
        closed = updates[0].epoch;
        while (updates.size() > 0 && updates[0].epoch == closed)
          void'(updates.pop_front());
      end
      if (updates.size() == 0) begin
        error($sformatf("unexpected update %010h", data));
        return;
      end
      if (updates[0].data != data)
        error($sformatf("update %010h, expected %010h", data, updates[0].data));
      else if (updates[0].epoch != epoch && epoch_closed.exists(updates[0].epoch)
               && now - epoch_closed[updates[0].epoch] > LINK_DOWN_LATENCY)
        error($sformatf("update %010h delivered %0d cycles after its link went down", data,
                        now - epoch_closed[updates[0].epoch]));
      void'(updates.pop_front());
      delivered++;
    endfunction

    function void observe_event(logic [1:0] data);
      if (events.size() == 0 && down_expected && state == RX_UP && data == EVENT_DOWN) begin
        down_expected = 1'b0;
        link_down();
        count_high[COUNT_DOWN]--;
      end
      if (events.size() == 0)
        error($sformatf("unexpected event %0d", data));
      else begin
        if (events[0] != data)
          error($sformatf("event %0d, expected %0d", data, events[0]));
        void'(events.pop_front());
      end
      if (state == RX_WAIT)
        bring_up();
    endfunction

    function void observe_transmit(logic [63:0] data);
      string fault;
      int    match;
      fault = transmit_fault(data);
      if (fault != "")
        error($sformatf("transmitted %016h: %s", data, fault));
      if (!enabled && kept_offer && data == kept_data)
        kept_offer = 1'b0;
      else if (!enabled)
        error("disabled link transmitted");
      if (tx_seen) begin
        if (now - last_tx < token_interval)
          error($sformatf("messages %0d cycles apart, interval %0d", now - last_tx, token_interval));
        if (now - last_tx < shortest_gap)
          shortest_gap = int'(now - last_tx);
      end
      tx_seen = 1'b1;
      last_tx = now;
      transmitted++;

      if (data[63:56] == TYPE_RESEND) begin
        if (!cause_seen || last_cause <= last_resend - RESEND_SLACK)
          error("re-send request without a cause");
        resend_owed = 1'b0;
        last_resend = now;
        return;
      end

      if (resend_owed && now - first_owed_cause > LINK_UP_LATENCY + token_interval)
        error("block sent ahead of a pending re-send request");

      match = -1;
      foreach (blocks[i])
        if (match < 0 && blocks[i].tag != BLOCK_FORBIDDEN && build_update(blocks[i].data) == data)
          match = i;
      if (match < 0) begin
        error($sformatf("transmitted block %016h was never taken or was discarded", data));
        return;
      end
      for (int i = 0; i < match; i++)
        if (blocks[i].tag == BLOCK_MANDATORY)
          error($sformatf("block %010h taken at cycle %0d was skipped", blocks[i].data, blocks[i].time_taken));
      repeat (match + 1)
        void'(blocks.pop_front());
    endfunction

    // ------------------------------------------------------------------------
    // Per-cycle checks
    // ------------------------------------------------------------------------
    function void sample(link_sample_t now_sample);
      now++;
      if (now_sample.reset) begin
        if (!in_reset)
          core_reset();
        reset_cycles++;
        if (reset_cycles > RESET_LATENCY)
          check_quiet(now_sample);
        previous = now_sample;
        return;
      end
      if (in_reset) begin
        in_reset     = 1'b0;
        release_time = now;
      end
      if (now - release_time < RELEASE_LATENCY + 1) begin
        check_quiet(now_sample);
        previous = now_sample;
        return;
      end
      if (now_sample.clear_counters)
        clear_counters();
      check_receive(now_sample);
      check_transmit(now_sample);
      check_status(now_sample);
      previous = now_sample;
    endfunction

    function void check_quiet(link_sample_t s);
      if (s.tx_valid || s.upd_valid || s.hpq_valid)
        error("valid high while the logic is in core reset");
      if (s.bc_ready)
        error("bc_ready high while the logic is in core reset");
      if (s.link_up || s.stalled)
        error("status high while the logic is in core reset");
      if (s.crc_errors != 0 || s.link_downs != 0 || s.overflows != 0)
        error("counter not zero while the logic is in core reset");
    endfunction

    function void check_receive(link_sample_t s);
      if (!previous.reset && previous.upd_valid && !previous.upd_ready) begin
        if (!s.upd_valid && now - down_time > LINK_UP_LATENCY)
          error("upd_valid fell without a handshake");
        else if (s.upd_valid && s.upd_data != previous.upd_data && now - down_time > LINK_UP_LATENCY)
          error("upd_data changed before its handshake");
      end
      if (!previous.reset && previous.hpq_valid && !previous.hpq_ready) begin
        if (!s.hpq_valid)
          error("hpq_valid fell without a handshake");
        else if (s.hpq_data != previous.hpq_data && events.size() < EVENT_QUEUE_DEPTH)
          error("hpq_data changed before its handshake");
      end
      if (s.hpq_valid && s.hpq_data == 2'd0)
        error("event code 0");
      if (s.upd_valid && s.upd_ready)
        observe_update(s.upd_data);
      if (s.hpq_valid && s.hpq_ready)
        observe_event(s.hpq_data);
    endfunction

    function void check_status(link_sample_t s);
      logic [7:0] seen[3];
      logic [7:0] earlier[3];
      string      label[3];

      // reported once for each state of the model
      if (!status_reported && s.link_up && state != RX_UP && now - state_time > LINK_DOWN_LATENCY) begin
        error("sts_link_up high while the link should be down");
        status_reported = 1'b1;
      end
      if (!status_reported && !s.link_up && state == RX_UP && now - state_time > LINK_UP_LATENCY) begin
        error("sts_link_up low while the link should be up");
        status_reported = 1'b1;
      end

      seen   = '{s.crc_errors, s.link_downs, s.overflows};
      earlier = '{previous.crc_errors, previous.link_downs, previous.overflows};
      label  = '{"sts_crc_errors", "sts_link_downs", "sts_overflows"};
      for (int i = 0; i < 3; i++) begin
        if (int'(seen[i]) > count_high[i] && now - clear_time > STATUS_LATENCY)
          error($sformatf("%s %0d, at most %0d expected", label[i], seen[i], count_high[i]));
        if (seen[i] < earlier[i] && now - clear_time > STATUS_LATENCY && now - release_time > STATUS_LATENCY)
          error($sformatf("%s fell from %0d to %0d", label[i], earlier[i], seen[i]));
      end
    endfunction

    function void check_transmit(link_sample_t s);
      bit tx_fire;
      bit bc_fire;
      expected_block_t taken;

      tx_fire = s.tx_valid && s.tx_ready;
      bc_fire = s.bc_valid && s.bc_ready;

      // blocks taken from the broadcast
      if (bc_fire) begin
        taken.data       = s.bc_data;
        taken.time_taken = now;
        taken.tag        = (enabled && !s.stalled) ? BLOCK_MANDATORY : BLOCK_FORBIDDEN;
        blocks.push_back(taken);
      end

      if (s.stalled && !previous.stalled)
        drop_held_blocks(s);

      // offered message holds
      if (!previous.reset && previous.tx_valid && !previous.tx_ready) begin
        if (!s.tx_valid)
          error("tx_valid fell without a handshake");
        else if (s.tx_data != previous.tx_data)
          error("tx_data changed before its handshake");
      end

      if (tx_fire)
        observe_transmit(s.tx_data);
      else if (s.tx_ready && enabled && (!tx_seen || now - last_tx >= token_interval) && waiting() && !offer_reported) begin
        error("a message waits but none is offered");
        offer_reported = 1'b1;
      end
      if (tx_fire)
        offer_reported = 1'b0;

      // stall
      if (tx_fire && wait_cycles > STALL_INTERVALS * token_interval) begin
        stall_end = now;
        post_resend_event();
      end
      wait_cycles = (s.tx_valid && !s.tx_ready) ? wait_cycles + 1 : 0;
      if (wait_cycles == 0)
        stall_reported = 1'b0;
      if (!stall_reported && s.stalled && wait_cycles <= STALL_INTERVALS * token_interval && now - stall_end > STATUS_LATENCY) begin
        error($sformatf("sts_stalled high after %0d cycles of waiting", wait_cycles));
        stall_reported = 1'b1;
      end
      if (!stall_reported && !s.stalled && wait_cycles > STALL_INTERVALS * token_interval + STATUS_LATENCY) begin
        error($sformatf("sts_stalled low after %0d cycles of waiting", wait_cycles));
        stall_reported = 1'b1;
      end

      // broadcast ready
      if (!previous.reset && previous.bc_ready && !previous.bc_valid && !s.bc_ready)
        error("bc_ready fell without a handshake");
      if (s.stalled && previous.stalled && !s.bc_ready)
        error("bc_ready low while stalled");
      if (!enabled && now - release_time > 2 * OFFER_LATENCY && now - enable_time > 2 * OFFER_LATENCY && !s.bc_ready)
        error("bc_ready low on a disabled link");
      // a re-send request goes ahead of the held block and restarts the wait
      bc_low_cycles = (!s.bc_ready && s.tx_ready && !(tx_fire && s.tx_data[63:56] == TYPE_RESEND)) ? bc_low_cycles + 1 : 0;
      if (bc_low_cycles == 2 * token_interval + 4 * OFFER_LATENCY + 1)
        error($sformatf("bc_ready low for %0d cycles with tx_ready high", bc_low_cycles));
    endfunction

    // A message is waiting when its block was taken some cycles ago, or when a
    // re-send request has been owed for long enough to have reached the builder.
    function bit waiting();
      foreach (blocks[i])
        if (blocks[i].tag == BLOCK_MANDATORY && now - blocks[i].time_taken >= OFFER_LATENCY)
          return 1'b1;
      return resend_owed && now - first_owed_cause > LINK_UP_LATENCY;
    endfunction

    // ------------------------------------------------------------------------
    // Quiet point
    // ------------------------------------------------------------------------
    // Called after a quiet spell, with the last sample. Every transfer that
    // the link owes must have happened by now.
    function void checkpoint(link_sample_t s);
      logic [7:0] seen[3];
      string      label[3];

      while (updates.size() > 0 && updates[0].epoch != epoch)
        void'(updates.pop_front());
      if (updates.size() != 0)
        error($sformatf("%0d updates not delivered, first %010h", updates.size(), updates[0].data));
      if (events.size() != 0 && s.hpq_ready)
        error($sformatf("%0d events not posted, first %0d", events.size(), events[0]));
      if (resend_owed && enabled && s.tx_ready)
        error("re-send request owed but not sent");
      foreach (blocks[i])
        if (blocks[i].tag == BLOCK_MANDATORY && s.tx_ready) begin
          error($sformatf("block %010h taken at cycle %0d not transmitted", blocks[i].data, blocks[i].time_taken));
          break;
        end
      blocks.delete();
      if (s.link_up != (state == RX_UP))
        error($sformatf("sts_link_up %0d, expected %0d", s.link_up, state == RX_UP));

      seen  = '{s.crc_errors, s.link_downs, s.overflows};
      label = '{"sts_crc_errors", "sts_link_downs", "sts_overflows"};
      for (int i = 0; i < 3; i++) begin
        if (int'(seen[i]) < count_low[i] || int'(seen[i]) > count_high[i])
          error($sformatf("%s %0d, expected %0d to %0d", label[i], seen[i], count_low[i], count_high[i]));
        count_low[i]  = seen[i];
        count_high[i] = seen[i];
      end
    endfunction
  endclass

endpackage
