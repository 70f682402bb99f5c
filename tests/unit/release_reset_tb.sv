// Directed test of release_buffer: schedule, late blocks, LATE_COUNT and rel_tx_reset.
module release_reset_tb;

  localparam int LATENCY = 300;
  localparam int SPACING = 128;
  localparam int FIRST_READY = 20;
  localparam int BLOCKS = 36;
  localparam int DRAIN_CYCLES = 16;          // one word per eight clk_tx cycles
  localparam int RELEASE_TO_PORT = 4;        // T(k) to the first word on rel_valid

  typedef enum int {SENT, PARTIAL, NONE} outcome_t;

  logic        clk = 1'b0;
  logic        reset = 1'b1;
  logic        block_ready = 1'b0;
  logic        bits_valid = 1'b0;
  logic [63:0] bits_data = '0;
  logic [3:0]  bits_num = '0;
  logic [2:0]  bits_word = '0;
  logic        rel_valid;
  logic [63:0] rel_data;
  logic        rel_credit = 1'b0;
  logic        rel_tx_reset = 1'b0;
  logic        late_read = 1'b0;
  logic [15:0] late_count;
  logic        late_flag;

  release_buffer u_dut (
    .clk          (clk),
    .reset        (reset),
    .latency      (11'(LATENCY)),
    .block_ready  (block_ready),
    .bits_valid   (bits_valid),
    .bits_data    (bits_data),
    .bits_num     (bits_num),
    .bits_word    (bits_word),
    .rel_valid    (rel_valid),
    .rel_data     (rel_data),
    .rel_credit   (rel_credit),
    .rel_tx_reset (rel_tx_reset),
    .late_read    (late_read),
    .late_count   (late_count),
    .late_flag    (late_flag)
  );

  always #1 clk = !clk;

  int cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  function automatic int due(int block);
    return FIRST_READY + SPACING * block - 1 + LATENCY;
  endfunction

  function automatic logic [63:0] word_value(int block, int word);
    return {16'hB10C, 16'(block), 16'(word), 16'h5A5A ^ 16'(block * 8 + word)};
  endfunction

  // STIMULUS TABLES
  // Cycle of word 7 of each block relative to T(k), and the outcome expected at the SerDes side.
  int       last_word_offset [BLOCKS];
  outcome_t expected [BLOCKS];
  int       tx_reset_rise [$];
  int       tx_reset_fall [$];

  initial begin
    for (int block = 0; block < BLOCKS; block++) begin
      last_word_offset[block] = -100;
      expected[block] = SENT;
    end

    // Word 7 seen at the port in T(k)-3 is in time, in T(k)-2 it is late.
    last_word_offset[5] = -3;
    last_word_offset[6] = -2;
    expected[6] = NONE;
    last_word_offset[7] = 50;
    expected[7] = NONE;
    last_word_offset[9] = 10;
    expected[9] = NONE;

    // Reset in mid-block: block 12 stops, 13 (complete) and 14 (incomplete) fall due while
    // rel_tx_reset is high and are dropped without a late count, and 15 starts whole.
    tx_reset_rise.push_back(due(12) + 40);
    tx_reset_fall.push_back(due(14) + 60);
    expected[12] = PARTIAL;
    expected[13] = NONE;
    last_word_offset[14] = 20;
    expected[14] = NONE;

    // A three-cycle pulse while block 18 is being sent
    tx_reset_rise.push_back(due(18) + 30);
    tx_reset_fall.push_back(due(18) + 33);
    expected[18] = PARTIAL;
  end

  // BIT WORDS
  // Words go out in the order 3, 0..2, 4..6, then 7 last. Block 24 is written during the
  // first cycles of block 20's release, to check that writes win the RAM port.
  int write_cycle [int];
  int write_block [int];
  int write_word [int];

  initial begin
    automatic int order [8] = '{3, 0, 1, 2, 4, 5, 6, 7};
    int last;
    int first;
    for (int block = 0; block < BLOCKS; block++) begin
      last = due(block) + last_word_offset[block];
      first = (block == 24) ? due(20) - 1 : last - 7;
      for (int position = 0; position < 7; position++) begin
        write_cycle[block * 8 + position] = first + position;
      end
      write_cycle[block * 8 + 7] = (block == 24) ? first + 7 : last;
      for (int position = 0; position < 8; position++) begin
        write_block[block * 8 + position] = block;
        write_word[block * 8 + position] = order[position];
      end
    end
  end

  always @(negedge clk) begin
    bits_valid <= 1'b0;
    block_ready <= 1'b0;
    late_read <= 1'b0;
    if (cycle == 4) begin
      reset <= 1'b0;
    end
    for (int block = 0; block < BLOCKS; block++) begin
      if (cycle == FIRST_READY + SPACING * block) begin
        block_ready <= 1'b1;
      end
    end
    foreach (write_cycle[key]) begin
      if (write_cycle[key] == cycle) begin
        bits_valid <= 1'b1;
        bits_num <= 4'(write_block[key]);
        bits_word <= 3'(write_word[key]);
        bits_data <= word_value(write_block[key], write_word[key]);
      end
    end
    if (tx_reset_rise.size() != 0 && cycle == tx_reset_rise[0]) begin
      rel_tx_reset <= 1'b1;
      void'(tx_reset_rise.pop_front());
    end
    if (tx_reset_fall.size() != 0 && cycle == tx_reset_fall[0]) begin
      rel_tx_reset <= 1'b0;
      void'(tx_reset_fall.pop_front());
    end
    // Clearing read in the cycle in which block 9 is found late
    if (cycle == due(9)) begin
      late_read <= 1'b1;
    end
  end

  // GEARBOX MODEL
  // Four-word FIFO drained at the SerDes rate with one credit per drained word. It drops
  // words and forgets its content while rel_tx_reset is high, as the lane's gearbox does.
  logic [63:0] fifo [$];
  int          drain_timer = 0;
  logic [63:0] received [$];
  int          received_cycle [$];

  always @(posedge clk) begin
    rel_credit <= 1'b0;
    if (rel_tx_reset) begin
      fifo.delete();
      drain_timer <= 0;
    end else begin
      if (rel_valid) begin
        if (fifo.size() == 4) begin
          $fatal(1, "cycle %0d: word sent without a credit", cycle);
        end
        fifo.push_back(rel_data);
        received.push_back(rel_data);
        received_cycle.push_back(cycle);
      end
      if (drain_timer != 0) begin
        drain_timer <= drain_timer - 1;
      end else if (fifo.size() != 0) begin
        void'(fifo.pop_front());
        rel_credit <= 1'b1;
        drain_timer <= DRAIN_CYCLES - 1;
      end
    end
  end

  // CHECKS
  int errors = 0;

  task automatic check(bit condition, string message);
    if (!condition) begin
      errors++;
      $display("FAIL %s", message);
    end
  endtask

  initial begin
    int position;
    int late_before_read;
    int word_of;
    int seen;

    wait (cycle == due(9) - 1);
    @(negedge clk);
    late_before_read = int'(late_count);
    wait (cycle == due(9) + 2);
    @(negedge clk);
    check(late_before_read == 2, $sformatf("late count %0d before the clearing read, expected 2", late_before_read));
    check(late_count == 1 && late_flag, $sformatf("late count %0d after a read that met a late block, expected 1", late_count));

    wait (cycle == due(BLOCKS - 1) + 200);
    @(negedge clk);
    check(late_count == 1, $sformatf("late count %0d at the end, expected 1 (no late count under rel_tx_reset)", late_count));

    // Received stream, block by block
    position = 0;
    for (int block = 0; block < BLOCKS; block++) begin
      seen = 0;
      while (position < received.size() && int'(received[position][47:32]) == block) begin
        word_of = int'(received[position][31:16]);
        check(received[position] == word_value(block, seen),
              $sformatf("block %0d: word %0d received in place of word %0d", block, word_of, seen));
        if (seen == 0) begin
          check(received_cycle[position] >= due(block) + RELEASE_TO_PORT,
                $sformatf("block %0d: first word in cycle %0d, before T(k)+%0d = %0d",
                          block, received_cycle[position], RELEASE_TO_PORT, due(block) + RELEASE_TO_PORT));
          if (block == 0 || block == 15) begin
            check(received_cycle[position] == due(block) + RELEASE_TO_PORT,
                  $sformatf("block %0d: first word in cycle %0d, expected T(k)+%0d",
                            block, received_cycle[position], RELEASE_TO_PORT));
          end
        end
        seen++;
        position++;
      end
      case (expected[block])
        SENT:    check(seen == 8, $sformatf("block %0d: %0d words received, expected 8", block, seen));
        PARTIAL: check(seen > 0 && seen < 8, $sformatf("block %0d: %0d words received, expected a stopped block", block, seen));
        NONE:    check(seen == 0, $sformatf("block %0d: %0d words received, expected none", block, seen));
        default: ;
      endcase
      $display("block %0d: T(k) %0d, %0d words, last in cycle %0d", block, due(block), seen, seen == 0 ? -1 : received_cycle[position - 1]);
    end
    check(position == received.size(), $sformatf("%0d words received out of block order", received.size() - position));

    if (errors != 0) begin
      $fatal(1, "release_buffer: %0d checks failed", errors);
    end
    $display("PASS release_buffer");
    $finish;
  end

endmodule
