// Gearbox resets, each side alone and both together, in mid-traffic.
`timescale 1ps / 1ps
module gearbox_tb;

  localparam int CORE_HALF = 470;
  localparam int TX_HALF = 941;
  localparam int RESETS = 60;
  localparam int TIMEOUT = 4000;   // clk_core cycles for a reset to clear and traffic to resume
  localparam logic [7:0] IDLE_BYTE = 8'h55;

  logic        clk_core = 1'b0;
  logic        clk_tx = 1'b0;
  logic        reset = 1'b1;
  logic        tx_reset = 1'b1;
  logic        rel_valid;
  logic [63:0] rel_data;
  logic        rel_credit;
  logic        rel_tx_reset;
  logic [7:0]  tx_data;

  gearbox dut (
    .clk_core     (clk_core),
    .reset        (reset),
    .scan_enable  (1'b0),
    .rel_valid    (rel_valid),
    .rel_data     (rel_data),
    .rel_credit   (rel_credit),
    .rel_tx_reset (rel_tx_reset),
    .clk_tx       (clk_tx),
    .tx_reset     (tx_reset),
    .tx_data      (tx_data)
  );

  // CLOCKS
  // The clk_tx period is not exactly twice the clk_core period, so the phase between the
  // two clocks drifts through every value during the run.
  always #CORE_HALF clk_core = !clk_core;

  initial begin
    #($urandom_range(0, 2 * TX_HALF));
    forever #TX_HALF clk_tx = !clk_tx;
  end

  task automatic fail(input string message);
    $display("FAIL at %0t ps: %s", $time, message);
    $fatal(1);
  endtask

  // Byte b of word id is {1, b, nibble b of id}, so no data byte equals the idle byte.
  function automatic logic [63:0] word_of(input int unsigned id);
    logic [63:0] word;
    for (int b = 0; b < 8; b++) begin
      word[8 * b +: 8] = {1'b1, 3'(b), id[4 * b +: 4]};
    end
    return word;
  endfunction

  // WORD TRACKING
  // An epoch starts each time the sender sees rel_tx_reset fall. Every word sent keeps its
  // epoch, the number of resets started before it and its send time, so that the receiver
  // can tell a word lost to a reset from one lost by the gearbox.
  localparam int MAX_WORDS = 1 << 16;
  localparam longint RESET_WINDOW = 20 * 2 * CORE_HALF;   // a reset reaches words this much older
  localparam longint RISE_LATENCY = 8 * 2 * CORE_HALF;    // reset start to rel_tx_reset high

  int          epoch = 0;
  int          resets_started = 0;
  longint      reset_time = 0;
  int          next_id = 0;
  int          word_epoch [MAX_WORDS];
  int          word_resets [MAX_WORDS];
  longint      word_time [MAX_WORDS];
  int          epoch_first [MAX_WORDS];
  int          last_id = -1;
  int          last_epoch = -1;
  int          words_received = 0;
  int          words_lost = 0;

  // SENDER
  // Stands in for the release buffer, including its port registers and credit rules.
  logic credit_seen;
  logic tx_reset_seen;
  int   credits;

  // Nothing is sent before rel_tx_reset is first seen low, as the release buffer has
  // nothing due that early.
  always @(posedge clk_core) begin
    if (reset) begin
      credit_seen <= 1'b0;
      tx_reset_seen <= 1'b1;
      credits = 4;
      rel_valid <= 1'b0;
      rel_data <= '0;
    end else begin
      credit_seen <= rel_credit;
      tx_reset_seen <= rel_tx_reset;
      rel_valid <= 1'b0;
      if (tx_reset_seen && !rel_tx_reset) begin
        epoch++;
        epoch_first[epoch] = -1;
      end
      if (tx_reset_seen) begin
        credits = 4;
      end else begin
        if (credits > 0 && $urandom_range(0, 3) != 0) begin
          rel_valid <= 1'b1;
          rel_data <= word_of(next_id);
          word_epoch[next_id] = epoch;
          word_resets[next_id] = resets_started;
          word_time[next_id] = $time;
          if (epoch_first[epoch] < 0) begin
            epoch_first[epoch] = next_id;
          end
          next_id++;
          credits--;
        end
        if (credit_seen) begin
          credits++;
        end
        if (credits > 4) begin
          fail("more than four credits returned");
        end
      end
    end
  end

  // POINTERS AND RESET HANDSHAKE
  logic rel_tx_reset_last = 1'b0;

  always @(posedge clk_core) begin
    rel_tx_reset_last <= rel_tx_reset;
    if (!rel_tx_reset_last && rel_tx_reset && $time > reset_time + RISE_LATENCY) begin
      fail("rel_tx_reset rose long after the last reset started");
    end
    if (rel_tx_reset_last && !rel_tx_reset) begin
      if (dut.write_binary != '0 || dut.read_binary != '0) begin
        fail("a pointer is not zero when rel_tx_reset falls");
      end
    end
    if (!reset && dut.core_run && dut.tx_active && 3'(dut.write_binary - dut.read_binary) > 3'd4) begin
      fail("more than four words in the FIFO");
    end
  end

  // RECEIVER
  // A gap in the ids is allowed only to the first word of a later epoch, and only when a
  // reset started after the last word skipped was sent.
  task automatic word_received(input int id);
    words_received++;
    if (id >= next_id || id <= last_id) begin
      fail($sformatf("word %0d after word %0d, %0d words sent", id, last_id, next_id));
    end
    if (word_epoch[id] != epoch) begin
      fail($sformatf("stale word %0d of epoch %0d in epoch %0d", id, word_epoch[id], epoch));
    end
    if (id != last_id + 1) begin
      if (epoch_first[word_epoch[id]] != id || word_epoch[id] == last_epoch) begin
        fail($sformatf("word %0d followed word %0d but was not the first sent after a reset", id, last_id));
      end
      if (word_time[id - 1] > reset_time + RESET_WINDOW) begin
        fail($sformatf("words %0d to %0d lost without a reset", last_id + 1, id - 1));
      end
      words_lost += id - last_id - 1;
    end
    last_id = id;
    last_epoch = word_epoch[id];
  endtask

  logic        tx_reset_sampled = 1'b0;
  int          byte_count = 0;
  longint      word_start;
  logic [31:0] id_bits;

  // tx_data is checked from the second clk_tx edge on, because the first one loads its reset value.
  logic started = 1'b0;

  always @(posedge clk_tx) begin
    tx_reset_sampled <= tx_reset;
    started <= 1'b1;
    if (!started) begin
      byte_count = 0;
    end else if (tx_reset_sampled && tx_data != IDLE_BYTE) begin
      fail("tx_data is not idle during a clk_tx reset");
    end else if (!tx_data[7] && tx_data != IDLE_BYTE) begin
      fail($sformatf("byte %02h is neither data nor idle", tx_data));
    end else begin
      if (byte_count != 0 && (tx_data == IDLE_BYTE || int'(tx_data[6:4]) != byte_count)) begin
        if (word_start > reset_time + RESET_WINDOW) begin
          fail("word cut short without a reset");
        end
        byte_count = 0;
      end
      if (tx_data != IDLE_BYTE) begin
        if (byte_count == 0) begin
          word_start = $time;
          if (tx_data[6:4] != 3'd0) begin
            fail($sformatf("word starts with byte %0d", tx_data[6:4]));
          end
        end
        id_bits[4 * byte_count +: 4] = tx_data[3:0];
        byte_count++;
        if (byte_count == 8) begin
          byte_count = 0;
          word_received(int'(id_bits));
        end
      end
    end
  end

  // RESET SEQUENCE
  task automatic core_reset_pulse(input int cycles);
    @(posedge clk_core);
    reset <= 1'b1;
    resets_started++;
    reset_time = $time;
    repeat (cycles) @(posedge clk_core);
    reset <= 1'b0;
  endtask

  task automatic tx_reset_pulse(input int cycles);
    @(posedge clk_tx);
    tx_reset <= 1'b1;
    resets_started++;
    reset_time = $time;
    repeat (cycles) @(posedge clk_tx);
    tx_reset <= 1'b0;
  endtask

  // Traffic has resumed when a word sent after the last reset started has arrived.
  task automatic wait_for_traffic();
    int waited;
    waited = 0;
    while (last_id < 0 || word_resets[last_id] != resets_started) begin
      @(posedge clk_core);
      waited++;
      if (waited > TIMEOUT) begin
        fail("traffic did not resume after a reset");
      end
    end
  endtask

  int kinds [3] = '{0, 0, 0};
  int core_reset_cycles;
  int tx_reset_cycles;

  // Resets are at least the given lengths of the synchronized reset inputs. A quarter of
  // them start while the handshake of the one before is still under way.
  initial begin
    if (!$value$plusargs("core_reset_cycles=%d", core_reset_cycles)
        || !$value$plusargs("tx_reset_cycles=%d", tx_reset_cycles)) begin
      fail("reset lengths not given");
    end
    epoch_first[0] = -1;
    repeat (8) @(posedge clk_tx);
    reset <= 1'b0;
    tx_reset <= 1'b0;

    for (int index = 0; index < RESETS; index++) begin
      int kind;
      int core_cycles;
      int tx_cycles;
      kind = $urandom_range(0, 2);
      core_cycles = $urandom_range(core_reset_cycles, core_reset_cycles + 4);
      tx_cycles = $urandom_range(tx_reset_cycles, tx_reset_cycles + 2);
      kinds[kind]++;
      if ($urandom_range(0, 3) == 0) begin
        repeat ($urandom_range(0, 40)) @(posedge clk_core);
      end else begin
        wait_for_traffic();
        repeat ($urandom_range(20, 300)) @(posedge clk_core);
      end
      case (kind)
        0: core_reset_pulse(core_cycles);
        1: tx_reset_pulse(tx_cycles);
        default: begin
          fork
            core_reset_pulse(core_cycles);
            begin
              repeat ($urandom_range(0, core_cycles + 6)) @(posedge clk_core);
              tx_reset_pulse(tx_cycles);
            end
          join
        end
      endcase
    end
    wait_for_traffic();

    repeat (400) @(posedge clk_core);
    if (words_received < 5 * RESETS) begin
      fail($sformatf("only %0d words received", words_received));
    end
    $display("gearbox_tb PASS resets core %0d tx %0d both %0d, %0d words received, %0d lost to resets",
             kinds[0], kinds[1], kinds[2], words_received, words_lost);
    $finish;
  end

endmodule
