// Testbench of dsm_lane alone, which plays the top at every lane port and checks the lane against the model's cases.
module dsm_lane_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // GEOMETRY
  localparam int SUBMODS = 5;
  localparam int DEPTH = 2 * SUBMODS;       // pending FIFO
  localparam int SLOTS = 16;
  localparam int SLOT_WORDS = 17;
  localparam int MAX_BLOCKS = 128;
  localparam int CREDITS = 4;
  localparam logic [7:0] IDLE_BYTE = 8'h55;

  // LANE REGISTERS
  localparam logic [4:0] GAIN0_INDEX = 5'd0;
  localparam logic [4:0] SOFT_LIMIT_INDEX = 5'd4;
  localparam logic [4:0] HARD_LIMIT_INDEX = 5'd5;
  localparam logic [4:0] REPLAY_COUNT_INDEX = 5'd6;
  localparam logic [4:0] LOOP_RESET_COUNT_INDEX = 5'd7;
  localparam logic [4:0] BLOCK_COUNT_INDEX = 5'd8;
  localparam logic [4:0] STATUS_INDEX = 5'd9;
  localparam logic [4:0] IRQ_ENABLE_INDEX = 5'd10;
  localparam int LISTED = 11;
  localparam logic [31:0] HARD_LIMIT_RESET = 32'hA000;
  localparam logic [31:0] HARD_LIMIT_LOW = 32'h6000;

  function automatic logic [31:0] reset_value(int index);
    case (index)
      0: return 32'h800;
      1: return 32'h600;
      2: return 32'h400;
      3: return 32'h300;
      4: return 32'h8000;
      5: return HARD_LIMIT_RESET;
      default: return '0;
    endcase
  endfunction

  function automatic logic [31:0] field_mask(int index);
    case (index)
      0, 1, 2, 3: return 32'hFFF;
      4, 5: return 32'hFFFF;
      10: return 32'h7;
      default: return '0;
    endcase
  endfunction

  // BLOCK TIMING
  // A block that finds a sub-modulator idle is dispatched in the cycle after
  // its blk_ready_valid is on the port. A pass without a hard-limit hit that
  // still has replay time at loop cycle 508, as every pass at L = 2047 has,
  // ends its loop cycle 543 in D + 36 + 543 and hands over in the next cycle.
  localparam int PASS_CYCLES = 36 + 544;
  localparam int REPLAY_TIME = 593;         // shortest remaining time that admits a replay
  localparam int ACTION_TO_END = 37 + 544;  // a replay's action precedes word 7 of its attempt by at least this
  localparam logic [10:0] LATENCY = 11'd2047;    // queues test

  // BENCH BOUNDS
  localparam int ANSWER_FIRST = 5;          // a request on the port in cycle c is answered in c + 5 to c + 7
  localparam int ANSWER_LAST = 7;
  localparam int DRAIN_CYCLES = 3000;       // a burst must end within this
  localparam int RESET_REACH = 4;           // core_reset edges before the lane outputs are quiet
  localparam int CORE_RESET_IDLE = 16;      // cycles after core_reset rises from which tx_data is idle
  localparam int CORE_RESET_CYCLES = 16;    // shortest core reset
  localparam int TX_RESET_EDGES = 4;        // shortest clk_tx reset
  localparam int TX_RESET_IDLE = 5;         // clk_tx edges of a reset from which tx_data is idle
  localparam int TX_IDLE_AFTER = 4;         // and clk_tx edges after its release up to which it stays idle
  localparam int TX_FREE_BEFORE = 140;      // stream bytes freed around a clk_tx reset
  localparam int TX_FREE_AFTER = 64;
  localparam int FIRST_BYTE_LAST = 32;      // first byte of block k on tx_data by T(k) + 32
  localparam int FIRST_BYTE_SPREAD = 1;     // spread of that delay within one stream
  localparam int BLOCK_BYTES_CYCLES = 200;  // a block's bytes are on tx_data within T(k) to T(k) + 200

  // RUN SETTINGS
  string test_name;
  string cases_folder;
  logic [10:0] latency = LATENCY;
  real   period_ns;
  int    period_ps;
  int unsigned seed;
  bit    sweep;
  bit    all_lanes;
  bit    midstream;
  bit    slow_answers;                      // every answer at the latest cycle the lane ports allow
  int    case_lane = 0;                     // lane of the case folder that the bench plays

  // CLOCKS AND RESETS
  logic clk_core = 1'b0;
  logic clk_tx = 1'b0;
  logic core_reset = 1'b1;
  logic tx_rst_n = 1'b0;
  bit   clocks_on = 1'b0;

  initial begin : core_clock_source
    wait (clocks_on);
    forever begin
      #((period_ps - period_ps / 2) / 1000.0);
      clk_core = 1'b1;
      #((period_ps / 2) / 1000.0);
      clk_core = 1'b0;
    end
  end

  initial begin : tx_clock_source
    wait (clocks_on);
    #(random_between(1, 2 * period_ps - 1) / 1000.0);
    forever begin
      clk_tx = 1'b1;
      #(period_ps / 1000.0);
      clk_tx = 1'b0;
      #(period_ps / 1000.0);
    end
  end

  // DESIGN
  logic        smp_req_valid;
  logic [3:0]  smp_req_slot;
  logic [4:0]  smp_req_word;
  logic [2:0]  smp_req_tag;
  logic        smp_rsp_valid = 1'b0;
  logic [63:0] smp_rsp_data = '0;
  logic [2:0]  smp_rsp_tag = '0;
  logic        blk_ready_valid = 1'b0;
  logic [3:0]  blk_ready_slot = '0;
  logic [3:0]  blk_ready_num = '0;
  logic        blk_free_valid;
  logic [3:0]  blk_free_slot;
  logic        bits_valid;
  logic [63:0] bits_data;
  logic [3:0]  bits_num;
  logic [2:0]  bits_word;
  logic        rel_valid = 1'b0;
  logic [63:0] rel_data = '0;
  logic        rel_credit;
  logic        rel_tx_reset;
  logic        cfg_valid = 1'b0;
  logic        cfg_write = 1'b0;
  logic [4:0]  cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  logic [31:0] cfg_rdata;
  logic        irq_level;
  logic [7:0]  tx_data;
  logic [1:0]  scan_out;

  // scan_mode and scan_en stay low, as in the func mode
  dsm_lane dut (
    .clk_core        (clk_core),
    .core_reset      (core_reset),
    .smp_req_valid   (smp_req_valid),
    .smp_req_slot    (smp_req_slot),
    .smp_req_word    (smp_req_word),
    .smp_req_tag     (smp_req_tag),
    .smp_rsp_valid   (smp_rsp_valid),
    .smp_rsp_data    (smp_rsp_data),
    .smp_rsp_tag     (smp_rsp_tag),
    .blk_ready_valid (blk_ready_valid),
    .blk_ready_slot  (blk_ready_slot),
    .blk_ready_num   (blk_ready_num),
    .blk_latency     (latency),
    .blk_free_valid  (blk_free_valid),
    .blk_free_slot   (blk_free_slot),
    .bits_valid      (bits_valid),
    .bits_data       (bits_data),
    .bits_num        (bits_num),
    .bits_word       (bits_word),
    .rel_valid       (rel_valid),
    .rel_data        (rel_data),
    .rel_credit      (rel_credit),
    .rel_tx_reset    (rel_tx_reset),
    .cfg_valid       (cfg_valid),
    .cfg_write       (cfg_write),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .cfg_rdata       (cfg_rdata),
    .irq_level       (irq_level),
    .clk_tx          (clk_tx),
    .tx_rst_n        (tx_rst_n),
    .tx_data         (tx_data),
    .scan_mode       (1'b0),
    .scan_en         (1'b0),
    .scan_in         (2'b00),
    .scan_out        (scan_out)
  );

  // CYCLE COUNT AND FAILURES
  // now is the number of the clk_core cycle under way. A process woken by a
  // rising clk_core edge reads the number of the cycle that the edge ends.
  longint now = 0;
  longint deadline = 20000;
  int     errors = 0;
  bit     monitor_on = 1'b0;

  always @(posedge clk_core) begin
    now <= now + 1;
  end

  function automatic void fail(string message);
    errors++;
    if (errors <= 40) begin
      $display("BENCH FAIL [cycle %0d] %s", now, message);
    end
  endfunction

  function automatic int random_between(int low, int high);
    return low + int'($urandom % (high - low + 1));
  endfunction

  task automatic wait_cycles(input int count);
    repeat (count) begin
      @(posedge clk_core);
    end
  endtask

  task automatic wait_until(input longint cycle);
    while (now < cycle) begin
      @(posedge clk_core);
    end
  endtask

  // SAMPLE SLOTS
  logic [63:0] slot_words [SLOTS][SLOT_WORDS];
  int          slot_outstanding [SLOTS];  // requests on the port not yet answered

  // Small samples keep every state far below the hard limit. Full-scale
  // samples with the low hard limit make the block's attempts hit it.
  function automatic void fill_slot(int slot, bit full_scale);
    for (int word = 0; word < SLOT_WORDS; word++) begin
      for (int sample = 0; sample < 4; sample++) begin
        logic [15:0] value;
        value = full_scale ? 16'h7FFF : 16'(random_between(-2000, 2000));
        slot_words[slot][word][16 * sample +: 16] = value;
      end
    end
  endfunction

  // SAMPLE WORD ANSWERS
  // Requests are answered in order, one a cycle, each ANSWER_FIRST to
  // ANSWER_LAST cycles after it was on the port, or always ANSWER_LAST with
  // +slow_answers. A core reset also resets the top's sample buffer, so the
  // answers due are dropped.
  logic [3:0]  answer_slot [$];
  logic [4:0]  answer_word [$];
  logic [2:0]  answer_tag [$];
  longint      answer_cycle [$];
  longint      last_answer = 0;
  int          outstanding = 0;
  logic        held_valid = 1'b0;
  logic [3:0]  held_slot;
  logic [4:0]  held_word;
  logic [2:0]  held_tag;

  function automatic void drop_answers();
    answer_slot.delete();
    answer_word.delete();
    answer_tag.delete();
    answer_cycle.delete();
    outstanding = 0;
    held_valid = 1'b0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      slot_outstanding[slot] = 0;
    end
  endfunction

  always @(posedge clk_core) begin
    longint due;
    if (monitor_on) begin
      // Request fields hold while no request is on the port
      if (!smp_req_valid && held_valid && {smp_req_slot, smp_req_word, smp_req_tag} != {held_slot, held_word, held_tag}) begin
        fail($sformatf("request fields change from slot %0d word %0d tag %0d to slot %0d word %0d tag %0d without smp_req_valid",
                       held_slot, held_word, held_tag, smp_req_slot, smp_req_word, smp_req_tag));
      end
      held_valid <= 1'b1;
      held_slot <= smp_req_slot;
      held_word <= smp_req_word;
      held_tag <= smp_req_tag;

      if (smp_req_valid) begin
        if (smp_req_word >= SLOT_WORDS) begin
          fail($sformatf("request for word %0d", smp_req_word));
        end
        due = now + (slow_answers ? ANSWER_LAST : random_between(ANSWER_FIRST, ANSWER_LAST)) - 1;
        if (due <= last_answer) begin
          due = last_answer + 1;
        end
        if (due > now + ANSWER_LAST - 1) begin
          fail("the bench cannot answer a request within its bound");
        end
        last_answer = due;
        answer_slot.push_back(smp_req_slot);
        answer_word.push_back(smp_req_word);
        answer_tag.push_back(smp_req_tag);
        answer_cycle.push_back(due);
        outstanding++;
        slot_outstanding[smp_req_slot]++;
        if (outstanding > CREDITS) begin
          fail($sformatf("%0d sample word requests outstanding", outstanding));
        end
        note_request(smp_req_slot, smp_req_word, smp_req_tag);
        if (from_case) begin
          check_slot_use(smp_req_slot, smp_req_word);
        end
      end
    end

    smp_rsp_valid <= 1'b0;
    if (answer_cycle.size() != 0 && answer_cycle[0] <= now) begin
      smp_rsp_valid <= 1'b1;
      smp_rsp_tag <= answer_tag[0];
      smp_rsp_data <= slot_words[answer_slot[0]][answer_word[0] % SLOT_WORDS];
      slot_outstanding[answer_slot[0]]--;
      void'(answer_slot.pop_front());
      void'(answer_word.pop_front());
      void'(answer_tag.pop_front());
      void'(answer_cycle.pop_front());
      outstanding--;
    end
  end

  // BLOCK RECORDS
  int     block_total = 0;
  logic [3:0] block_slot [MAX_BLOCKS];
  longint block_ready [MAX_BLOCKS];       // cycle of blk_ready_valid on the port
  longint block_end [MAX_BLOCKS];         // cycle of word 7 on the bits port
  int     block_tag [MAX_BLOCKS];
  bit     block_finished [MAX_BLOCKS];
  bit     block_freed [MAX_BLOCKS];
  int     tag_block [SUBMODS];

  function automatic longint release_cycle(int block);
    return block_ready[block] - 1 + longint'(latency);
  endfunction

  // A word 0 request in another slot than the sub-modulator's current block
  // starts the next block's pass. Blocks are dispatched oldest first, one a
  // cycle, but round robin may put the word 0 requests of sub-modulators
  // dispatched close together on the port in another order. Each
  // sub-modulator has at most one such request waiting, so the block must be
  // one of the SUBMODS oldest that have not started.
  function automatic void note_request(logic [3:0] slot, logic [4:0] word, logic [2:0] tag);
    int waiting;
    int found;
    if (tag >= SUBMODS) begin
      fail($sformatf("request with tag %0d", tag));
      return;
    end
    if (word != 0 || (tag_block[tag] >= 0 && block_slot[tag_block[tag]] == slot && !block_finished[tag_block[tag]])) begin
      return;
    end
    waiting = 0;
    found = -1;
    for (int k = 0; k < block_total && found < 0; k++) begin
      if (block_tag[k] < 0) begin
        if (block_slot[k] == slot) begin
          found = k;
        end else begin
          waiting++;
        end
      end
    end
    if (found < 0) begin
      fail($sformatf("sub-modulator %0d starts a pass in slot %0d, which holds no pending block", tag, slot));
      return;
    end
    if (waiting >= SUBMODS) begin
      fail($sformatf("sub-modulator %0d starts block %0d with %0d older blocks not started", tag, found, waiting));
    end
    block_tag[found] = tag;
    tag_block[tag] = found;
  endfunction

  function automatic int started_block(logic [3:0] number);
    for (int k = 0; k < block_total; k++) begin
      if (4'(k) == number && block_tag[k] >= 0 && !block_finished[k]) begin
        return k;
      end
    end
    return -1;
  endfunction

  // Word 7 of every block comes once, after its pass has started, and its
  // slot is freed once.
  always @(posedge clk_core) begin
    if (monitor_on && bits_valid) begin
      int k;
      k = started_block(bits_num);
      if (k < 0) begin
        fail($sformatf("bit word %0d of block number %0d, which has no pass under way", bits_word, bits_num));
      end else begin
        word_last[k][bits_word] = bits_data;
        word_seen[k][bits_word] = 1'b1;
        if (from_case) begin
          case_word_seen(k, bits_word);
        end
        if (bits_word == 3'd7) begin
          block_finished[k] = 1'b1;
          block_end[k] = now;
        end
      end
    end
    if (monitor_on && blk_free_valid) begin
      int freed;
      freed = -1;
      for (int k = 0; k < block_total; k++) begin
        if (block_slot[k] == blk_free_slot && block_tag[k] >= 0 && !block_freed[k]) begin
          freed = k;
        end
      end
      if (freed < 0) begin
        fail($sformatf("slot %0d freed with no block of it dispatched", blk_free_slot));
      end else begin
        block_freed[freed] = 1'b1;
        if (from_case) begin
          case_slot_freed(freed);
        end
      end
    end
  end

  // BLOCK SOURCE
  // Block k is in slot k mod 16 and has number k mod 16. The schedule gives
  // the cycle in which its blk_ready_valid is on the port.
  longint schedule_cycle [MAX_BLOCKS];
  bit     schedule_full [MAX_BLOCKS];
  int     scheduled = 0;

  function automatic void schedule_block(longint cycle, bit full_scale);
    if (scheduled == MAX_BLOCKS) begin
      fail("too many blocks");
      return;
    end
    schedule_cycle[scheduled] = cycle;
    schedule_full[scheduled] = full_scale;
    scheduled++;
  endfunction

  always @(posedge clk_core) begin
    blk_ready_valid <= 1'b0;
    if (monitor_on && block_total < scheduled && schedule_cycle[block_total] <= now + 1) begin
      int k;
      k = block_total;
      if (schedule_cycle[k] != now + 1) begin
        fail($sformatf("block %0d scheduled for cycle %0d, which has passed", k, schedule_cycle[k]));
      end
      if (from_case) begin
        block_slot[k] = case_slot[k];
        allocate_slot(k + 1, now + 1);
      end else begin
        fill_slot(k % SLOTS, schedule_full[k]);
        block_slot[k] = 4'(k % SLOTS);
      end
      block_ready[k] = now + 1;
      block_tag[k] = -1;
      block_finished[k] = 1'b0;
      block_freed[k] = 1'b0;
      block_end[k] = -1;
      block_sent[k] = 1'b0;
      word_seen[k] = '0;
      block_total = k + 1;
      blk_ready_valid <= 1'b1;
      blk_ready_slot <= block_slot[k];
      blk_ready_num <= 4'(k);
    end
  end

  task automatic wait_drained(input string what);
    longint limit;
    bit     open;
    limit = now + DRAIN_CYCLES;
    do begin
      @(posedge clk_core);
      open = block_total < scheduled;
      for (int k = 0; k < block_total; k++) begin
        if (!block_freed[k] || !block_finished[k]) begin
          open = 1'b1;
        end
      end
    end while (open && now < limit);
    if (open) begin
      fail($sformatf("%s: blocks still open %0d cycles after the burst", what, DRAIN_CYCLES));
    end
  endtask

  // RELEASE SOURCE
  // The bench plays the top's release buffer: block k falls due in T(k) and
  // is sent if its word 7 has come, else it is late. Words go out one a
  // cycle while a credit is held. While rel_tx_reset is high due blocks are
  // discarded and the credits are set to four again.
  logic [63:0] word_last [MAX_BLOCKS][8];
  bit [7:0]    word_seen [MAX_BLOCKS];
  bit          block_sent [MAX_BLOCKS];
  int          release_next = 0;
  int          credits = CREDITS;
  logic [63:0] send_queue [$];
  int          late_blocks = 0;
  int          discarded_blocks = 0;
  int          released_blocks = 0;

  always @(posedge clk_core) begin
    rel_valid <= 1'b0;
    rel_data <= 64'(random_between(0, 32'h7FFF_FFFF)) << 32;
    if (monitor_on) begin
      if (rel_credit) begin
        if (credits >= CREDITS) begin
          fail($sformatf("rel_credit with %0d credits held", credits));
        end
        credits++;
      end
      if (rel_tx_reset) begin
        credits = CREDITS;
        send_queue.delete();
      end
      while (release_next < block_total && release_cycle(release_next) <= now + 1) begin
        int k;
        k = release_next;
        release_next++;
        if (rel_tx_reset) begin
          discarded_blocks++;
        end else if (!block_finished[k]) begin
          late_blocks++;
        end else begin
          block_sent[k] = 1'b1;
          released_blocks++;
          for (int w = 0; w < 8; w++) begin
            send_queue.push_back(word_last[k][w]);
          end
        end
        if (from_case && !rel_tx_reset && block_finished[k] != case_expect[k][512]) begin
          fail($sformatf("block %0d is %0s at T(k), the model has it %0s", k, block_finished[k] ? "complete" : "late",
                         case_expect[k][512] ? "sent" : "late"));
        end
      end
      if (send_queue.size() != 0 && credits > 0 && !rel_tx_reset) begin
        rel_valid <= 1'b1;
        rel_data <= send_queue.pop_front();
        credits--;
      end
    end
  end

  // SERDES MONITOR
  // Every byte of tx_data is kept with its clk_core cycle and matched with
  // the released blocks when a stream ends.
  longint    tx_cycle [$];
  logic [7:0] tx_byte [$];
  bit        tx_claimed [$];
  bit        tx_log_on = 1'b0;
  longint    free_from [$];                // stream bytes not judged, around clk_tx resets
  longint    free_to [$];

  always @(posedge clk_tx) begin
    if (tx_log_on) begin
      tx_cycle.push_back(now);
      tx_byte.push_back(tx_data);
      tx_claimed.push_back(1'b0);
    end
  end

  function automatic bit freed_cycle(longint cycle);
    foreach (free_from[i]) begin
      if (cycle >= free_from[i] && cycle <= free_to[i]) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic logic [7:0] block_byte(int block, int index);
    return case_expect[block][8 * index +: 8];
  endfunction

  function automatic bit block_at(int block, int first);
    if (first + 64 > tx_byte.size()) begin
      return 1'b0;
    end
    for (int j = 0; j < 64; j++) begin
      if (tx_byte[first + j] != block_byte(block, j)) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // Blocks sent by the bench appear whole, in order, from T(k) to T(k) + 32
  // with one delay through the stream, and every other byte from the start
  // of the stream to its end is idle. A block whose T(k) falls near a
  // clk_tx reset, or that a core reset cut, is not judged.
  function automatic void check_tx(longint from, longint to, string what);
    int     first;
    longint low_delay;
    longint high_delay;
    int     found_blocks;
    int     wrong_bytes;
    low_delay = 64'h7FFF_FFFF_FFFF_FFFF;
    high_delay = -1;
    found_blocks = 0;
    first = 0;
    for (int k = 0; k < block_total; k++) begin
      longint due;
      bit     found;
      due = release_cycle(k);
      if (!block_sent[k] || freed_cycle(due)) begin
        continue;
      end
      if (due + BLOCK_BYTES_CYCLES > to) begin
        free_from.push_back(due);
        free_to.push_back(to);
        continue;
      end
      found = 1'b0;
      while (first < tx_cycle.size() && tx_cycle[first] < due) begin
        first++;
      end
      for (int i = first; i < tx_cycle.size() && tx_cycle[i] <= due + FIRST_BYTE_LAST && !found; i++) begin
        if (!tx_claimed[i] && block_at(k, i)) begin
          found = 1'b1;
          for (int j = 0; j < 64; j++) begin
            tx_claimed[i + j] = 1'b1;
          end
          if (tx_cycle[i] - due < low_delay) begin
            low_delay = tx_cycle[i] - due;
          end
          if (tx_cycle[i] - due > high_delay) begin
            high_delay = tx_cycle[i] - due;
          end
          first = i + 64;
        end
      end
      if (found) begin
        found_blocks++;
      end else begin
        fail($sformatf("%s: block %0d is not on tx_data whole from T(k) to T(k) + %0d (T(k) in cycle %0d)", what, k,
                       FIRST_BYTE_LAST, due));
      end
    end
    if (high_delay - low_delay > FIRST_BYTE_SPREAD) begin
      fail($sformatf("%s: first bytes %0d to %0d cycles after T(k)", what, low_delay, high_delay));
    end
    wrong_bytes = 0;
    foreach (tx_cycle[i]) begin
      if (tx_cycle[i] >= from && tx_cycle[i] < to && !tx_claimed[i] && !freed_cycle(tx_cycle[i]) && tx_byte[i] != IDLE_BYTE) begin
        wrong_bytes++;
        if (wrong_bytes <= 4) begin
          fail($sformatf("%s: byte %02h on tx_data in cycle %0d, where idle is due", what, tx_byte[i], tx_cycle[i]));
        end
      end
    end
    if (found_blocks != 0) begin
      $display("%s: %0d blocks on tx_data, first bytes %0d to %0d cycles after T(k)", what, found_blocks, low_delay,
               high_delay);
    end
  endfunction

  // REGISTER ACCESS
  // Read data is on cfg_rdata two cycles after cfg_valid and held. The bench
  // drives other values onto the fields while cfg_valid is low. The register
  // port is driven and read at the falling edge of clk_core, because a
  // process woken at the rising edge may or may not see the lane's new
  // register values.
  bit          rdata_held = 1'b0;
  logic [31:0] rdata_expect;

  task automatic drive_idle_fields();
    cfg_valid = 1'b0;
    cfg_write = 1'($urandom);
    cfg_addr = 5'($urandom);
    cfg_wdata = $urandom;
  endtask

  task automatic lane_access(input bit write, input logic [4:0] index, input logic [31:0] data,
                             output logic [31:0] value);
    rdata_held = 1'b0;
    @(negedge clk_core);
    cfg_valid = 1'b1;
    cfg_write = write;
    cfg_addr = index;
    cfg_wdata = data;
    @(negedge clk_core);
    drive_idle_fields();
    @(negedge clk_core);
    value = cfg_rdata;
    if (!write) begin
      rdata_expect = value;
      rdata_held = 1'b1;
    end
    repeat (3) begin
      @(negedge clk_core);
    end
  endtask

  always @(posedge clk_core) begin
    if (monitor_on && rdata_held && !core_reset && cfg_rdata != rdata_expect) begin
      fail($sformatf("cfg_rdata changes from %08h to %08h with no access", rdata_expect, cfg_rdata));
      rdata_held = 1'b0;
    end
  end

  task automatic lane_write(input logic [4:0] index, input logic [31:0] data);
    logic [31:0] value;
    lane_access(1'b1, index, data, value);
  endtask

  task automatic lane_read(input logic [4:0] index, output logic [31:0] value);
    lane_access(1'b0, index, '0, value);
  endtask

  task automatic expect_read(input logic [4:0] index, input logic [31:0] expected, input string what);
    logic [31:0] value;
    lane_read(index, value);
    if (value != expected) begin
      fail($sformatf("%s: register %0d reads %08h, expected %08h", what, index, value, expected));
    end
  endtask

  // Accesses in consecutive cycles, each read checked in the cycle its data is due
  task automatic back_to_back(input logic [4:0] indexes [], input bit writes [], input logic [31:0] data [],
                              input logic [31:0] expected [], input string what);
    int count;
    count = indexes.size();
    rdata_held = 1'b0;
    for (int i = 0; i < count + 2; i++) begin
      @(negedge clk_core);
      if (i >= 2 && !writes[i - 2] && cfg_rdata != expected[i - 2]) begin
        fail($sformatf("%s: access %0d to register %0d reads %08h, expected %08h", what, i - 2, indexes[i - 2],
                       cfg_rdata, expected[i - 2]));
      end
      if (i < count) begin
        cfg_valid = 1'b1;
        cfg_write = writes[i];
        cfg_addr = indexes[i];
        cfg_wdata = data[i];
      end else begin
        drive_idle_fields();
      end
    end
    repeat (3) begin
      @(negedge clk_core);
    end
  endtask

  // REGISTER FILE
  logic [31:0] register_shadow [LISTED];   // the lane's configuration as written

  task automatic shadow_reset();
    for (int i = 0; i < LISTED; i++) begin
      register_shadow[i] = reset_value(i);
    end
  endtask

  task automatic shadow_write(input logic [4:0] index, input logic [31:0] data);
    lane_write(index, data);
    if (index < LISTED) begin
      register_shadow[index] = data & field_mask(index);
    end
  endtask

  task automatic check_configuration(input string what);
    for (int i = 0; i < LISTED; i++) begin
      if (field_mask(i) != 0) begin
        expect_read(5'(i), register_shadow[i], what);
      end
    end
  endtask

  // Reset values, every RW register with all ones and a pattern, writes to
  // the counters, to STATUS with nothing set and to unlisted indexes, then
  // every index read back to back
  task automatic register_file_test(input string what);
    logic [4:0]  indexes [];
    bit          writes [];
    logic [31:0] data [];
    logic [31:0] expected [];

    for (int i = 0; i < 32; i++) begin
      expect_read(5'(i), i < LISTED ? reset_value(i) : '0, {what, " reset value"});
    end
    for (int i = 0; i < LISTED; i++) begin
      if (field_mask(i) != 0) begin
        logic [31:0] pattern;
        pattern = $urandom;
        shadow_write(5'(i), 32'hFFFF_FFFF);
        expect_read(5'(i), field_mask(i), {what, " all ones"});
        shadow_write(5'(i), pattern);
        expect_read(5'(i), pattern & field_mask(i), {what, " pattern"});
      end
    end
    for (int i = REPLAY_COUNT_INDEX; i <= STATUS_INDEX; i++) begin
      lane_write(5'(i), 32'hFFFF_FFFF);
      expect_read(5'(i), '0, {what, " read-only or clear"});
    end
    for (int i = LISTED; i < 32; i++) begin
      lane_write(5'(i), $urandom);
      expect_read(5'(i), '0, {what, " unlisted"});
    end
    check_configuration({what, " after unlisted writes"});

    indexes = new[32];
    writes = new[32];
    data = new[32];
    expected = new[32];
    for (int i = 0; i < 32; i++) begin
      indexes[i] = 5'((i * 7 + 3) % 32);
      writes[i] = 1'b0;
      data[i] = $urandom;
      expected[i] = indexes[i] < LISTED ? register_shadow[indexes[i]] : '0;
      if (indexes[i] >= REPLAY_COUNT_INDEX && indexes[i] <= STATUS_INDEX) begin
        expected[i] = '0;
      end
    end
    back_to_back(indexes, writes, data, expected, {what, " back to back"});

    // A write followed at once by a read of the same register
    indexes = new[8];
    writes = new[8];
    data = new[8];
    expected = new[8];
    for (int i = 0; i < 4; i++) begin
      int index;
      index = i == 3 ? int'(IRQ_ENABLE_INDEX) : random_between(0, 5);
      indexes[2 * i] = 5'(index);
      writes[2 * i] = 1'b1;
      data[2 * i] = $urandom;
      indexes[2 * i + 1] = 5'(index);
      writes[2 * i + 1] = 1'b0;
      data[2 * i + 1] = $urandom;
      register_shadow[index] = data[2 * i] & field_mask(index);
      expected[2 * i] = '0;
      expected[2 * i + 1] = register_shadow[index];
    end
    back_to_back(indexes, writes, data, expected, {what, " write then read"});
    check_configuration({what, " after back to back accesses"});
  endtask

  task automatic restore_configuration();
    for (int i = 0; i < LISTED; i++) begin
      if (field_mask(i) != 0 && register_shadow[i] != reset_value(i)) begin
        shadow_write(5'(i), reset_value(i));
      end
    end
  endtask

  // STATUS AND INTERRUPT
  // irq_level is |(STATUS & IRQ_ENABLE) for every enable, and each STATUS
  // bit clears alone on a write of one.
  task automatic check_interrupt(input logic [2:0] status, input string what);
    logic [2:0] left;
    for (int enable = 0; enable < 8; enable++) begin
      lane_write(IRQ_ENABLE_INDEX, 32'(enable) | 32'hFFF8);
      if (irq_level != |(status & 3'(enable))) begin
        fail($sformatf("%s: irq_level %0d with STATUS %0h and IRQ_ENABLE %0h", what, irq_level, status, enable));
      end
    end
    left = status;
    for (int bit_index = 0; bit_index < 3; bit_index++) begin
      lane_write(STATUS_INDEX, 32'(1 << bit_index));
      left[bit_index] = 1'b0;
      expect_read(STATUS_INDEX, 32'(left), {what, " STATUS after a clear"});
      if (irq_level != |left) begin
        fail($sformatf("%s: irq_level %0d after STATUS was cleared to %0h", what, irq_level, left));
      end
    end
    lane_write(IRQ_ENABLE_INDEX, register_shadow[IRQ_ENABLE_INDEX]);
  endtask

  // CASE STREAM
  // +test=NAME plays one lane of a case folder at the lane ports as the top
  // would: blk_ready_valid in R(k)+1, the slot of block k+1 taken in R(k)+1
  // as the lowest one free and filled at once, a slot free two cycles after
  // blk_free_valid, and the case's latency on blk_latency. Every bit word is
  // compared with the model's block, word 7 must be on the port by T(k) - 3,
  // and each action of actions.hex is checked on the counters, STATUS and the
  // word 0 requests. A request to a slot that its block has freed, or a free
  // with an answer still due, would let the top overwrite samples in use.
  localparam int CASE_SLOTS = 2 * SUBMODS;
  localparam int MAX_BEATS = 8192;
  localparam int MAX_ACTIONS = 512;
  localparam int MAX_WRITES = 256;
  localparam int MAX_ACCESSES = 512;
  localparam int WORD7_BEFORE_RELEASE = 3;  // word 7 on the bits port by T(k) - 3
  localparam int ACTION_SETTLE = 4;         // cycles from an action cycle to the first counter read
  localparam int REPLAY_REQUEST_LAST = 37;  // the replay's word 0 is asked for before its loop cycle 0
  localparam int TIMED_WRITE_DELAY = 20;    // a timed write reaches the lane in W + 20, inside W to W + 48

  bit           from_case = 1'b0;
  bit           stream_open = 1'b0;           // a case stream whose tx_data is not yet judged
  string        case_name;
  longint       case_base;                  // bench cycle of the case's cycle 0
  longint       stream_from;                // first cycle whose tx_data the stream judges
  int           case_blocks;
  longint       case_stop;
  logic [31:0]  case_sizes [0:7];
  logic [63:0]  case_writes [0:MAX_WRITES-1];
  logic [127:0] case_beats [0:MAX_BEATS-1];
  logic [31:0]  case_transfers [0:MAX_BEATS-1];
  logic [567:0] case_expect [0:MAX_BLOCKS-1];
  logic [63:0]  case_counts [0:7];
  logic [7:0]   case_status [0:7];
  logic [63:0]  case_actions [0:MAX_ACTIONS-1];
  logic [63:0]  case_accesses [0:MAX_ACCESSES-1];
  int           case_action_count;
  int           case_access_count;
  logic [3:0]   case_slot [MAX_BLOCKS + 1];
  int           slot_holder [CASE_SLOTS];   // block whose samples the slot holds, or -1
  longint       slot_free_from [CASE_SLOTS];
  int           word0_requests [MAX_BLOCKS];
  longint       word0_last [MAX_BLOCKS];
  longint       free_cycle [MAX_BLOCKS];
  int           bits_checked = 0;
  longint       word7_lead = 64'h7FFF_FFFF_FFFF_FFFF;  // least cycles from word 7 to T(k)
  int           taken_replays;              // counts read during the stream
  int           taken_loop_resets;
  int           taken_blocks;
  bit           status_cleared;

  function automatic logic [15:0] lane_sample(int block, int index);
    int position;
    position = 64 * block + index;
    if (position < 0) begin
      return '0;
    end
    return case_beats[position][16 * case_lane +: 16];
  endfunction

  function automatic void allocate_slot(int block, longint cycle);
    int chosen;
    if (block >= case_blocks) begin
      return;
    end
    chosen = -1;
    for (int slot = CASE_SLOTS - 1; slot >= 0; slot--) begin
      if (slot_holder[slot] < 0 && slot_free_from[slot] <= cycle) begin
        chosen = slot;
      end
    end
    if (chosen < 0) begin
      fail($sformatf("no slot free for block %0d in cycle %0d", block, cycle));
      chosen = 0;
    end
    slot_holder[chosen] = block;
    case_slot[block] = 4'(chosen);
    for (int word = 0; word < SLOT_WORDS; word++) begin
      for (int sample = 0; sample < 4; sample++) begin
        slot_words[chosen][word][16 * sample +: 16] = lane_sample(block, 4 * word + sample - 4);
      end
    end
  endfunction

  function automatic void check_slot_use(logic [3:0] slot, logic [4:0] word);
    int holder;
    holder = slot < CASE_SLOTS ? slot_holder[slot] : -1;
    if (holder < 0 || holder >= block_total || block_freed[holder]) begin
      fail($sformatf("request for word %0d of slot %0d, which holds no block in use", word, slot));
      return;
    end
    if (word == 0) begin
      word0_requests[holder]++;
      word0_last[holder] = now;
    end
  endfunction

  function automatic void case_slot_freed(int block);
    int slot;
    slot = int'(block_slot[block]);
    free_cycle[block] = now;
    if (slot_outstanding[slot] != 0) begin
      fail($sformatf("block %0d frees slot %0d with %0d answers still due", block, slot, slot_outstanding[slot]));
    end
    slot_holder[slot] = -1;
    slot_free_from[slot] = now + 2;
  endfunction

  function automatic longint case_release(int block);
    return case_base + longint'(case_expect[block][551:520]);
  endfunction

  // The release RAM keeps the last write of each word, so a word sent by an
  // attempt that was replayed is overwritten by the replay's. A block that
  // the model has late may end after T(k).
  function automatic void case_word_seen(int block, logic [2:0] word);
    if (word != 3'd7) begin
      return;
    end
    bits_checked++;
    if (case_expect[block][512]) begin
      if (release_cycle(block) - now < word7_lead) begin
        word7_lead = release_cycle(block) - now;
      end
      if (now > release_cycle(block) - WORD7_BEFORE_RELEASE) begin
        fail($sformatf("word 7 of block %0d on the bits port in cycle %0d, after T(k) - %0d with T(k) in cycle %0d",
                       block, now - case_base, WORD7_BEFORE_RELEASE, release_cycle(block) - case_base));
      end
    end
    if (release_cycle(block) - case_base != longint'(case_expect[block][551:520])) begin
      fail($sformatf("block %0d: T(k) is cycle %0d at the lane, %0d in the case", block,
                     release_cycle(block) - case_base, case_expect[block][551:520]));
    end
    for (int w = 0; w < 8; w++) begin
      if (!word_seen[block][w] || word_last[block][w] != case_expect[block][64 * w +: 64]) begin
        fail($sformatf("block %0d word %0d is %016h, the model's is %016h", block, w, word_last[block][w],
                       case_expect[block][64 * w +: 64]));
      end
    end
    if (case_expect[block][513] ? word0_requests[block] < 2 : word0_requests[block] != 1) begin
      fail($sformatf("block %0d asked for word 0 %0d times, and the model has it %0s", block, word0_requests[block],
                     case_expect[block][513] ? "replayed" : "not replayed"));
    end
    if (block_freed[block] && now - free_cycle[block] > SUBMODS - 1) begin
      fail($sformatf("block %0d frees its slot %0d cycles before word 7", block, now - free_cycle[block]));
    end
  endfunction

  task automatic load_failed(input string message);
    fail(message);
    $display("BENCH FAIL %s: %0d errors", test_name, errors);
    $finish;
    wait (1'b0);
  endtask

  task automatic load_case(input string name);
    string folder;
    folder = {cases_folder, "/", name};
    case_name = name;
    for (int i = 0; i < 8; i++) begin
      case_sizes[i] = '1;
      case_counts[i] = '1;
      case_status[i] = '1;
    end
    $readmemh({folder, "/sizes.hex"}, case_sizes);
    for (int i = 0; i < 6; i++) begin
      if (case_sizes[i] == '1) begin
        load_failed($sformatf("%s/sizes.hex has no entry %0d", folder, i));
      end
    end
    case_blocks = int'(case_sizes[2]);
    case_stop = longint'(case_sizes[3]);
    case_access_count = int'(case_sizes[5]);
    if (case_sizes[0] > MAX_WRITES || case_sizes[1] > MAX_BEATS || case_blocks > MAX_BLOCKS
        || case_sizes[1] != 64 * case_blocks || case_access_count > MAX_ACCESSES) begin
      load_failed("the case does not fit the lane bench");
    end
    for (int i = 0; i < MAX_WRITES; i++) begin
      case_writes[i] = '1;
    end
    $readmemh({folder, "/registers.hex"}, case_writes);
    if (case_sizes[0] != 0 && case_writes[case_sizes[0] - 1] == '1) begin
      load_failed("registers.hex does not hold the stated number of writes");
    end
    $readmemh({folder, "/beats.hex"}, case_beats);
    for (int i = 0; i < MAX_BEATS; i++) begin
      case_transfers[i] = '1;
    end
    $readmemh({folder, "/transfers.hex"}, case_transfers);
    if (case_transfers[case_sizes[1] - 1] == '1) begin
      load_failed("transfers.hex does not hold one entry per beat");
    end
    for (int k = 0; k < MAX_BLOCKS; k++) begin
      case_expect[k] = '1;
    end
    $readmemh($sformatf("%s/expect_lane%0d.hex", folder, case_lane), case_expect);
    for (int k = 0; k < case_blocks; k++) begin
      if (case_expect[k][567:552] != 16'(k)) begin
        load_failed($sformatf("expect_lane%0d.hex entry %0d is not block %0d", case_lane, k, k));
      end
    end
    $readmemh({folder, "/expect_counts.hex"}, case_counts);
    $readmemh({folder, "/expect_status.hex"}, case_status);
    if (case_counts[7] == '1 || case_status[7] == '1) begin
      load_failed("expect_counts.hex or expect_status.hex does not hold eight lanes");
    end

    // actions.hex only in the folders that list hard-limit actions
    for (int i = 0; i < MAX_ACTIONS; i++) begin
      case_actions[i] = '1;
    end
    case_action_count = 0;
    if (name == "tail_hits") begin
      $readmemh({folder, "/actions.hex"}, case_actions);
      while (case_action_count < MAX_ACTIONS && case_actions[case_action_count] != '1) begin
        case_action_count++;
      end
      if (case_action_count == 0 || case_action_count == MAX_ACTIONS) begin
        load_failed($sformatf("actions.hex holds %0d actions", case_action_count));
      end
    end
    if (case_access_count > 0) begin
      for (int i = 0; i < MAX_ACCESSES; i++) begin
        case_accesses[i] = '1;
      end
      $readmemh({folder, "/accesses.hex"}, case_accesses);
      if (case_accesses[case_access_count - 1] == '1) begin
        load_failed("accesses.hex does not hold the stated number of accesses");
      end
    end
    $display("case %s, lane %0d: %0d blocks, %0d actions, L %0d", name, case_lane, case_blocks, case_action_count,
             case_sizes[4]);
  endtask

  function automatic bit own_address(logic [15:0] address);
    return address >= lane_base() && address < lane_base() + 16'h80;
  endfunction

  function automatic logic [15:0] lane_base();
    return 16'h400 + 16'(16'h80 * case_lane);
  endfunction

  function automatic logic [4:0] own_index(logic [15:0] address);
    return 5'((address - lane_base()) >> 2);
  endfunction

  // Setup writes of the lane through its register port, and the latency
  task automatic case_setup();
    latency = 11'd1136;
    for (int i = 0; i < int'(case_sizes[0]); i++) begin
      logic [15:0] address;
      address = case_writes[i][47:32];
      if (case_writes[i][63:48] != 0) begin
        continue;
      end else if (own_address(address)) begin
        shadow_write(own_index(address), case_writes[i][31:0]);
      end else if (address == 16'h004) begin
        latency = case_writes[i][10:0];
      end
    end
    if (latency != case_sizes[4][10:0]) begin
      fail($sformatf("L is %0d after the setup writes, the case has %0d", latency, case_sizes[4]));
      latency = case_sizes[4][10:0];
    end
  endtask

  function automatic void clear_stream();
    block_total = 0;
    scheduled = 0;
    release_next = 0;
    send_queue.delete();
    for (int tag = 0; tag < SUBMODS; tag++) begin
      tag_block[tag] = -1;
    end
    from_case = 1'b0;
    bits_checked = 0;
    word7_lead = 64'h7FFF_FFFF_FFFF_FFFF;
    taken_replays = 0;
    taken_loop_resets = 0;
    taken_blocks = 0;
    status_cleared = 1'b0;
    late_blocks = 0;
    discarded_blocks = 0;
    released_blocks = 0;
  endfunction

  task automatic start_case(input string name);
    load_case(name);
    clear_stream();
    case_setup();
    for (int slot = 0; slot < CASE_SLOTS; slot++) begin
      slot_holder[slot] = -1;
      slot_free_from[slot] = 0;
    end
    for (int k = 0; k < case_blocks; k++) begin
      word0_requests[k] = 0;
      word0_last[k] = -1;
      free_cycle[k] = -1;
    end
    case_base = now + 8;
    from_case = 1'b1;
    stream_open = 1'b1;
    allocate_slot(0, now);
    for (int k = 0; k < case_blocks; k++) begin
      schedule_block(case_base + longint'(case_expect[k][551:520]) - longint'(latency) + 1, 1'b0);
    end
    deadline = case_base + case_stop + 20000;
  endtask

  task automatic check_case_action(input int i);
    longint      cycle;
    int          block;
    int          loop_cycle;
    logic [3:0]  bits;
    logic [31:0] replays;
    logic [31:0] loop_resets;
    logic [31:0] status;
    string       seen;
    cycle = case_base + longint'(case_actions[i][63:32]);
    block = int'(case_actions[i][23:16]);
    loop_cycle = int'(case_actions[i][11:0]);
    bits = case_actions[i][15:12];
    wait_until(cycle + ACTION_SETTLE);
    lane_read(REPLAY_COUNT_INDEX, replays);
    lane_read(LOOP_RESET_COUNT_INDEX, loop_resets);
    lane_read(STATUS_INDEX, status);
    lane_write(STATUS_INDEX, 32'h7);
    taken_replays += int'(replays);
    taken_loop_resets += int'(loop_resets);
    status_cleared = 1'b1;
    if (replays != 32'(bits == 4'h1) || loop_resets != 32'(bits[1]) || status != 32'(bits[2:0])) begin
      fail($sformatf("block %0d, hit on x[%0d]: %0d replays, %0d loop resets and STATUS %0h since the last action, expected STATUS %0h",
                     block, loop_cycle - 2, replays, loop_resets, status, bits));
    end
    seen = replays == 1 && loop_resets == 0 ? "replay" : loop_resets == 1 && status == 6 ? "loop reset reported as a refused replay" : "other";
    wait_until(cycle + REPLAY_REQUEST_LAST);
    if (bits == 4'h1 && !(word0_last[block] > cycle)) begin
      fail($sformatf("block %0d: no word 0 request after its replay in cycle %0d", block, cycle - case_base));
    end
    if (bits != 4'h1 && word0_last[block] > cycle) begin
      fail($sformatf("block %0d: word 0 requested in cycle %0d after a loop reset", block, word0_last[block] - case_base));
    end
    $display("block %0d: hit on x[%0d] with %0d cycles left: %s", block, loop_cycle - 2,
             release_cycle(block) - cycle, seen);
  endtask

  // Timed writes of the lane and the actions of tail_hits, in cycle order
  task automatic case_register_events();
    int write_next;
    int action_next;
    write_next = 0;
    action_next = 0;
    forever begin
      longint write_cycle;
      longint action_cycle;
      write_cycle = 64'h7FFF_FFFF_FFFF_FFFF;
      action_cycle = 64'h7FFF_FFFF_FFFF_FFFF;
      while (write_next < int'(case_sizes[0])
             && (case_writes[write_next][63:48] == 0 || !own_address(case_writes[write_next][47:32]))) begin
        write_next++;
      end
      while (action_next < case_action_count && case_actions[action_next][31:28] != 4'(case_lane)) begin
        action_next++;
      end
      if (write_next < int'(case_sizes[0])) begin
        write_cycle = case_base + longint'(case_writes[write_next][63:48]) + TIMED_WRITE_DELAY;
      end
      if (action_next < case_action_count) begin
        action_cycle = case_base + longint'(case_actions[action_next][63:32]);
      end
      if (write_next >= int'(case_sizes[0]) && action_next >= case_action_count) begin
        break;
      end
      if (write_cycle <= action_cycle) begin
        wait_until(write_cycle);
        shadow_write(own_index(case_writes[write_next][47:32]), case_writes[write_next][31:0]);
        write_next++;
      end else begin
        check_case_action(action_next);
        action_next++;
      end
    end
  endtask

  // Clear-on-read counters read at random points of the stream, whose sums
  // must reach the model's totals
  task automatic counters_during_stream();
    while (now < case_base + case_stop - 200) begin
      logic [31:0] value;
      wait_cycles(random_between(20, 90));
      case (random_between(0, 2))
        0: begin
          lane_read(BLOCK_COUNT_INDEX, value);
          taken_blocks += int'(value);
        end
        1: begin
          lane_read(REPLAY_COUNT_INDEX, value);
          taken_replays += int'(value);
        end
        default: begin
          lane_read(LOOP_RESET_COUNT_INDEX, value);
          taken_loop_resets += int'(value);
        end
      endcase
    end
  endtask

  task automatic read_total(input logic [4:0] index, input int taken, input int total, input string what);
    logic [31:0] value;
    lane_read(index, value);
    if (int'(value) + taken != total) begin
      fail($sformatf("%s: %s reads %0d after %0d taken during the stream, the model counts %0d", case_name, what,
                     value, taken, total));
    end
    expect_read(index, '0, {case_name, " ", what, " read again"});
  endtask

  // At the stop cycle every block has sent word 7 and freed its slot, the
  // counters sum to the model's, STATUS is the model's unless a read cleared
  // it, the released and late blocks are the model's, and tx_data carries
  // every released block and idle around it
  task automatic finish_case(input bit accesses);
    logic [31:0] status;
    int          sent;
    int          repeated;
    wait_until(case_base + case_stop);
    for (int k = 0; k < case_blocks; k++) begin
      if (!block_finished[k] || !block_freed[k]) begin
        fail($sformatf("block %0d: word 7 %0s, slot %0s at the stop cycle", k, block_finished[k] ? "sent" : "missing",
                       block_freed[k] ? "freed" : "held"));
      end
    end
    $display("%0d blocks checked, word 7 on the bits port at least %0d cycles before T(k)", bits_checked, word7_lead);
    if (bits_checked != case_blocks) begin
      fail($sformatf("%0d blocks checked, of %0d", bits_checked, case_blocks));
    end
    repeated = 0;
    for (int k = 0; k < case_blocks; k++) begin
      repeated += word0_requests[k] - 1;
    end
    if (repeated != int'(case_counts[case_lane][63:48])) begin
      fail($sformatf("%s: word 0 asked for again %0d times, the model has %0d replays", case_name, repeated,
                     case_counts[case_lane][63:48]));
    end
    if (!accesses) begin
      read_total(BLOCK_COUNT_INDEX, taken_blocks, case_blocks, "BLOCK_COUNT");
      read_total(REPLAY_COUNT_INDEX, taken_replays, int'(case_counts[case_lane][63:48]), "REPLAY_COUNT");
      read_total(LOOP_RESET_COUNT_INDEX, taken_loop_resets, int'(case_counts[case_lane][47:32]), "LOOP_RESET_COUNT");
    end
    sent = 0;
    for (int k = 0; k < case_blocks; k++) begin
      sent += int'(case_expect[k][512]);
    end
    if (discarded_blocks == 0 && (late_blocks != int'(case_counts[case_lane][15:0]) || released_blocks != sent)) begin
      fail($sformatf("%s: %0d blocks released and %0d late, the model has %0d and %0d", case_name, released_blocks,
                     late_blocks, sent, case_counts[case_lane][15:0]));
    end
    check_tx(stream_from, case_base + case_stop, case_name);
    stream_open = 1'b0;
    lane_read(STATUS_INDEX, status);
    if (!status_cleared && status != 32'(case_status[case_lane])) begin
      fail($sformatf("%s: STATUS %0h at the stop cycle, the model's is %0h", case_name, status, case_status[case_lane]));
    end
    if (accesses) begin
      case_accesses_after_stop();
    end else begin
      check_interrupt(status[2:0], case_name);
    end
  endtask

  // The model's accesses to the lane after the stop cycle, each read compared.
  // Counts already taken during the stream come off the first read.
  task automatic case_accesses_after_stop();
    int done;
    int taken [3];
    taken = '{taken_replays, taken_loop_resets, taken_blocks};
    done = 0;
    for (int i = 0; i < case_access_count; i++) begin
      logic [15:0] address;
      logic [31:0] value;
      logic [4:0]  index;
      address = case_accesses[i][47:32];
      value = case_accesses[i][31:0];
      if (!own_address(address)) begin
        continue;
      end
      index = own_index(address);
      if (case_accesses[i][63:60] == 0) begin
        shadow_write(index, value);
      end else begin
        if (index >= REPLAY_COUNT_INDEX && index <= BLOCK_COUNT_INDEX && value != 0) begin
          if (taken[index - REPLAY_COUNT_INDEX] > int'(value)) begin
            fail($sformatf("access %0d: %0d counted during the stream, above the total %0d", i,
                           taken[index - REPLAY_COUNT_INDEX], value));
          end
          value -= 32'(taken[index - REPLAY_COUNT_INDEX]);
          taken[index - REPLAY_COUNT_INDEX] = 0;
        end
        expect_read(index, value, $sformatf("access %0d", i));
        if (index == STATUS_INDEX && irq_level != |(value[2:0] & register_shadow[IRQ_ENABLE_INDEX][2:0])) begin
          fail($sformatf("access %0d: irq_level %0d with STATUS %0h", i, irq_level, value));
        end
      end
      done++;
    end
    foreach (taken[i]) begin
      if (taken[i] != 0) begin
        fail($sformatf("counter %0d read %0d during the stream, where the model counts none", i + REPLAY_COUNT_INDEX, taken[i]));
      end
    end
    $display("%0d accesses to lane %0d after the stop cycle", done, case_lane);
  endtask

  // With +all_lanes every lane of the folder is played in turn, each after
  // a core reset, since the lanes carry other samples and limits.
  task automatic run_case(input string name);
    for (int lane = 0; lane < (all_lanes ? 8 : 1); lane++) begin
      if (lane != 0) begin
        core_reset_pulse(CORE_RESET_CYCLES, $sformatf("core reset before lane %0d", lane));
      end
      case_lane = lane;
      start_case(name);
      stream_from = lane == 0 ? case_base : idle_from;
      fork
        case_register_events();
        if (midstream) begin
          writes_between_attempts();
        end
      join
      finish_case(1'b0);
    end
    case_lane = 0;
  endtask

  // Other gains and limits are written while every attempt of the stream
  // is past its loop cycle 0, and put back before the next block is
  // dispatched. An attempt reads them only from its dispatch to its loop
  // cycle 0, so the bits must stay the model's. A replay starts an attempt
  // at any time, so the stream must have none.
  localparam int ATTEMPT_READS = 40;        // dispatch in R(k) + 2, loop cycle 0 by R(k) + 38
  localparam int BLOCK_SPACING = 128;       // R(k+1) - R(k) that leaves room for the writes

  task automatic writes_between_attempts();
    int done;
    if (case_counts[case_lane][63:32] != 0) begin
      fail($sformatf("%s lane %0d has replays or loop resets, so gains and limits cannot change in its stream", case_name,
                     case_lane));
      return;
    end
    done = 0;
    for (int k = 0; k + 1 < case_blocks; k++) begin
      longint ready;
      ready = case_release(k) - longint'(latency);
      if (case_release(k + 1) - case_release(k) < BLOCK_SPACING) begin
        continue;
      end
      wait_until(ready + ATTEMPT_READS);
      for (int i = 0; i < 4; i++) begin
        lane_write(5'(i), 32'(random_between(0, 12'hFFF)));
      end
      lane_write(SOFT_LIMIT_INDEX, 32'(random_between(16'h0100, 16'h0800)));
      lane_write(HARD_LIMIT_INDEX, 32'(random_between(16'h0800, 16'h1000)));
      for (int i = 0; i <= HARD_LIMIT_INDEX; i++) begin
        lane_write(5'(i), register_shadow[i]);
      end
      done++;
    end
    $display("gains and limits changed between the attempts of %0d blocks", done);
  endtask

  // RESETS
  // A core reset also resets the top's sample and release buffers, so the
  // bench drops its answers and the stream. From RESET_REACH edges on, the
  // lane must be quiet, and tx_data idle from CORE_RESET_IDLE cycles after
  // core_reset rises until the next stream's first block.
  longint idle_from = 0;

  task automatic core_reset_pulse(input int length, input string what);
    longint start;
    if (stream_open) begin
      check_tx(stream_from, now, {what, " (cut stream)"});
      stream_open = 1'b0;
    end
    @(posedge clk_core);
    #(random_between(1, period_ps - 1) / 1000.0);
    core_reset = 1'b1;
    start = now;
    monitor_on = 1'b0;
    rdata_held = 1'b0;
    drop_answers();
    clear_stream();
    credits = CREDITS;
    for (int edge_count = 1; edge_count <= length; edge_count++) begin
      @(posedge clk_core);
      if (edge_count > RESET_REACH) begin
        check_quiet(what);
      end
    end
    #(random_between(1, period_ps - 1) / 1000.0);
    core_reset = 1'b0;
    shadow_reset();
    idle_from = start + CORE_RESET_IDLE;
    @(posedge clk_core);
    rdata_held = 1'b0;
    monitor_on = 1'b1;
  endtask

  function automatic void check_quiet(string what);
    if (smp_req_valid || blk_free_valid || bits_valid || rel_credit || !rel_tx_reset || irq_level || cfg_rdata != 0) begin
      fail($sformatf("%s: in a core reset, smp_req_valid %0d, blk_free_valid %0d, bits_valid %0d, rel_credit %0d, rel_tx_reset %0d, irq_level %0d, cfg_rdata %08h",
                     what, smp_req_valid, blk_free_valid, bits_valid, rel_credit, rel_tx_reset, irq_level, cfg_rdata));
    end
  endfunction

  // A clk_tx reset from a random time. tx_data must be idle from the
  // TX_RESET_IDLE-th clk_tx edge of the reset to the TX_IDLE_AFTER-th after
  // it, and the stream around it is not judged.
  task automatic tx_reset_pulse(input int edges, input string what);
    longint fall;
    #(random_between(1, 2 * period_ps - 1) / 1000.0);
    tx_rst_n = 1'b0;
    fall = now;
    for (int edge_count = 1; edge_count <= edges + TX_IDLE_AFTER; edge_count++) begin
      @(posedge clk_tx);
      if (edge_count > TX_RESET_IDLE && tx_data != IDLE_BYTE) begin
        fail($sformatf("%s: tx_data %02h after clk_tx edge %0d of a reset of %0d edges", what, tx_data,
                       edge_count - 1, edges));
      end
      if (edge_count == edges) begin
        #(random_between(1, 2 * period_ps - 1) / 1000.0);
        tx_rst_n = 1'b1;
      end
    end
    free_from.push_back(fall - TX_FREE_BEFORE);
    free_to.push_back(now + TX_FREE_AFTER);
  endtask

  // Reads of the configuration in bursts, with accesses cut short as a cfg
  // reset at the top leaves them: a read whose data nobody takes, followed
  // at once by another access
  task automatic configuration_traffic(input longint last_cycle, input string what);
    while (now < last_cycle) begin
      logic [4:0]  indexes [];
      bit          writes [];
      logic [31:0] data [];
      logic [31:0] expected [];
      int          count;
      wait_cycles(random_between(10, 60));
      count = random_between(1, 4);
      indexes = new[count];
      writes = new[count];
      data = new[count];
      expected = new[count];
      for (int i = 0; i < count; i++) begin
        int index;
        index = random_between(0, 5);
        if (i == 0 && random_between(0, 3) == 0) begin
          index = int'(IRQ_ENABLE_INDEX);
        end
        indexes[i] = 5'(index);
        writes[i] = random_between(0, 3) == 0;
        data[i] = writes[i] ? register_shadow[index] | (32'($urandom) << 16) : $urandom;
        expected[i] = register_shadow[index];
      end
      back_to_back(indexes, writes, data, expected, what);
    end
  endtask

  // RUNS
  task automatic run_registers();
    register_file_test("after power-on");
    core_reset_pulse(40, "long core reset");
    register_file_test("after a core reset");
    restore_configuration();
    start_case("registers");
    stream_from = idle_from;
    counters_during_stream();
    finish_case(1'b1);
  endtask

  // Lane 0 of resets with clk_tx resets of the minimum length after T(k)
  // of every third block from block 3, at offsets spread over the first
  // words' transfer through the gearbox, and the last held for 400 cycles.
  // Configuration reads and writes run alongside, and nothing may change
  // the stream.
  task automatic run_reset_tx();
    start_case("resets");
    stream_from = case_base;
    fork
      begin
        int offset;
        offset = random_between(0, 7);
        for (int k = 3; k + 2 < case_blocks; k += 3) begin
          wait_until(case_release(k) - 1 + offset);
          tx_reset_pulse(k == 21 ? 400 / 2 : TX_RESET_EDGES, $sformatf("clk_tx reset at T(%0d) + %0d", k, offset));
          offset = (offset + 11) % 32;
        end
      end
      configuration_traffic(case_base + case_stop - 100, "configuration during clk_tx resets");
    join
    finish_case(1'b0);
  endtask

  // A core reset in mid-traffic, a long one, and twelve short ones with a
  // changed GAIN0 and a read around each, then resets_after whole
  task automatic run_reset_core();
    logic [31:0] value;
    start_case("resets");
    stream_from = case_base;
    wait_until(case_release(2) + random_between(0, 127));
    core_reset_pulse(CORE_RESET_CYCLES, "mid-traffic core reset");
    expect_read(GAIN0_INDEX, reset_value(0), "first read after a core reset");
    start_case("resets_after");
    stream_from = idle_from;
    wait_until(case_release(4) + random_between(0, 127));
    core_reset_pulse(400, "long core reset");
    for (int i = 0; i < 12; i++) begin
      shadow_write(GAIN0_INDEX, 32'h123 + 32'(i));
      fork
        begin
          wait_cycles(random_between(0, 12));
          lane_read(GAIN0_INDEX, value);
        end
        begin
          wait_cycles(5);
          core_reset_pulse(CORE_RESET_CYCLES, $sformatf("short core reset %0d", i));
        end
      join
      rdata_held = 1'b0;
      expect_read(GAIN0_INDEX, reset_value(0), $sformatf("GAIN0 after short core reset %0d", i));
    end
    start_case("resets_after");
    stream_from = idle_from;
    case_register_events();
    finish_case(1'b0);
    if (sweep) begin
      run_core_sweep();
    end
  endtask

  // resets_cut cut by a core reset of the minimum length in T(2) + d for
  // d = -1 to 30. Block 0 of every stream must be whole on tx_data.
  task automatic run_core_sweep();
    core_reset_pulse(CORE_RESET_CYCLES, "core reset before the sweep");
    for (int d = -1; d <= 30; d++) begin
      start_case("resets_cut");
      stream_from = idle_from;
      wait_until(case_release(2) + d);
      core_reset_pulse(CORE_RESET_CYCLES, $sformatf("core reset at T(2) + %0d", d));
    end
    start_case("resets_after");
    stream_from = idle_from;
    finish_case(1'b0);
  endtask

  // Core and clk_tx resets together in mid-traffic with a read under way,
  // first each of its own minimum length, then both 16 cycles long, then
  // late whole
  task automatic run_reset_all();
    logic [31:0] value;
    start_case("resets");
    stream_from = case_base;
    for (int i = 0; i < 2; i++) begin
      wait_until(case_release(3 + 8 * i) + random_between(0, 127));
      fork
        core_reset_pulse(CORE_RESET_CYCLES, "all resets");
        tx_reset_pulse(i == 0 ? TX_RESET_EDGES : CORE_RESET_CYCLES / 2, "all resets");
        lane_read(STATUS_INDEX, value);
      join
      expect_read(GAIN0_INDEX, reset_value(0), "first read after all resets");
      if (i == 0) begin
        start_case("resets");
        stream_from = idle_from;
      end
    end
    start_case("late");
    stream_from = idle_from;
    case_register_events();
    finish_case(1'b0);
  endtask

  // BURSTS
  // Queue of four: nine blocks in nine cycles leave four pending, and five
  // more arrive each in the cycle in which a sub-modulator ends its pass and
  // takes the oldest, so that a block is written to the fourth entry while
  // the queue moves up.
  task automatic burst_four();
    longint first;
    first = now + 10;
    for (int k = 0; k < 9; k++) begin
      schedule_block(first + k, 1'b0);
    end
    for (int k = 0; k < SUBMODS; k++) begin
      schedule_block(first + PASS_CYCLES + k, 1'b0);
    end
    wait_drained("queue of four");
  endtask

  // Full queue: fifteen blocks in fifteen cycles with the low hard limit.
  // The last five are full scale, so each replays, and they move through
  // every entry as the queue moves up. With a latency of 2047 they still
  // have time for their replays.
  task automatic burst_full();
    longint first;
    shadow_write(HARD_LIMIT_INDEX, HARD_LIMIT_LOW);
    first = now + 10;
    for (int k = 0; k < SUBMODS + DEPTH; k++) begin
      schedule_block(first + k, k >= DEPTH);
    end
    wait_drained("full queue");
    shadow_write(HARD_LIMIT_INDEX, HARD_LIMIT_RESET);
  endtask

  // Every block that ended early enough had at least REPLAY_TIME cycles left
  // at each of its replays, so no replay may have been refused for time.
  // STATUS[2] also reports every hit on x[542] or x[543] below step 3, which
  // the ports cannot tell apart, so the check holds only without loop resets.
  task automatic check_refusals();
    logic [31:0] status;
    logic [31:0] replays;
    logic [31:0] loop_resets;
    logic [31:0] blocks;
    longint      tightest;
    tightest = 64'h7FFF_FFFF_FFFF_FFFF;
    for (int k = 0; k < block_total; k++) begin
      if (!block_finished[k]) begin
        fail($sformatf("block %0d never sent word 7", k));
      end else if (release_cycle(k) - (block_end[k] - ACTION_TO_END) < tightest) begin
        tightest = release_cycle(k) - (block_end[k] - ACTION_TO_END);
      end
    end
    lane_read(REPLAY_COUNT_INDEX, replays);
    lane_read(LOOP_RESET_COUNT_INDEX, loop_resets);
    lane_read(BLOCK_COUNT_INDEX, blocks);
    lane_read(STATUS_INDEX, status);
    $display("%0d blocks, %0d replays, %0d loop resets, STATUS %0h, at least %0d cycles left at every action",
             blocks, replays, loop_resets, status, tightest);
    if (blocks != 32'(block_total)) begin
      fail($sformatf("BLOCK_COUNT %0d after %0d blocks", blocks, block_total));
    end
    if (replays == 0) begin
      fail("no replay, so the full-scale block tested nothing");
    end
    if (tightest < REPLAY_TIME) begin
      fail($sformatf("a block had only %0d cycles left, so the refusal check cannot be made", tightest));
    end else if (loop_resets != 0) begin
      fail($sformatf("%0d loop resets, which may be late hits that set STATUS[2], so the refusal check cannot be made",
                     loop_resets));
    end else if (status[2]) begin
      fail("STATUS reports a replay refused for time");
    end
    check_interrupt(status[2:0], "queues");
  endtask

  // WATCHDOG
  initial begin : watchdog
    wait (clocks_on);
    forever begin
      @(posedge clk_core);
      if (now > deadline) begin
        fail($sformatf("watchdog at cycle %0d", now));
        $display("BENCH FAIL %s: %0d errors", test_name, errors);
        $finish;
      end
    end
  end

  // MAIN
  initial begin : main
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "queues";
    end
    if (!$value$plusargs("cases=%s", cases_folder)) begin
      cases_folder = "tests/cases";
    end
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.941;
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    sweep = $test$plusargs("sweep");
    all_lanes = $test$plusargs("all_lanes");
    midstream = $test$plusargs("midstream");
    slow_answers = $test$plusargs("slow_answers");
    void'($urandom(seed));
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    drop_answers();
    clear_stream();
    shadow_reset();
    $display("test %s, seed %0d, clk_core %0d ps", test_name, seed, period_ps);

    clocks_on = 1'b1;
    wait_cycles(8);
    tx_rst_n = 1'b1;
    wait_cycles(16);
    core_reset <= 1'b0;
    wait_cycles(4);
    monitor_on = 1'b1;
    tx_log_on = 1'b1;
    wait_cycles(40);
    idle_from = now;

    case (test_name)
      "queues": begin
        burst_four();
        burst_full();
        check_refusals();
      end
      "registers": run_registers();
      "reset_tx": run_reset_tx();
      "reset_core": run_reset_core();
      "reset_all": run_reset_all();
      "tail_hits": begin
        run_case("tail_hits");
        core_reset_pulse(CORE_RESET_CYCLES, "core reset before occupancy");
        run_case("occupancy");
      end
      default: run_case(test_name);
    endcase

    wait_cycles(20);
    $display("%0d clk_core cycles, %0d blocks", now, block_total);
    if (errors != 0) begin
      $display("BENCH FAIL %s: %0d errors", test_name, errors);
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
