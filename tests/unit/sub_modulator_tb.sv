// Testbench of one sub_modulator with a small model of the lane scheduler.
module sub_modulator_tb;

  localparam int MAX_BLOCKS = 64;
  localparam int MAX_QUEUE = 16;
  localparam int TIMEOUT = 200000;

  // BLOCK TABLE
  int          block_count;
  int          gap [MAX_BLOCKS];
  int          allowance [MAX_BLOCKS];
  int          latency_min [MAX_BLOCKS];
  int          latency_max [MAX_BLOCKS];
  int          reset_after [MAX_BLOCKS];
  logic [11:0] gain_table [MAX_BLOCKS][4];
  logic [15:0] soft_table [MAX_BLOCKS];
  logic [15:0] hard_table [MAX_BLOCKS];
  logic [63:0] words [MAX_BLOCKS][17];

  // DUT
  logic             clk = 1'b0;
  logic             reset = 1'b1;
  logic             dispatch;
  logic             replay_allowed;
  logic             busy;
  logic             loop_start;
  logic             word_request;
  logic [4:0]       word_index;
  logic             word_valid = 1'b0;
  logic [63:0]      word_data = '0;
  logic             pass_done;
  logic [3:0][11:0] gains;
  logic [15:0]      soft_limit;
  logic [15:0]      hard_limit;
  logic             bit_valid;
  logic [63:0]      bit_data;
  logic [2:0]       bit_word;
  logic             replay_event;
  logic             loop_reset_event;
  logic             replay_refused_event;

  sub_modulator dut (
    .clk                  (clk),
    .reset                (reset),
    .scan_enable          (1'b0),
    .dispatch             (dispatch),
    .replay_allowed       (replay_allowed),
    .busy                 (busy),
    .loop_start           (loop_start),
    .word_request         (word_request),
    .word_index           (word_index),
    .word_valid           (word_valid),
    .word_data            (word_data),
    .pass_done            (pass_done),
    .gains                (gains),
    .soft_limit           (soft_limit),
    .hard_limit           (hard_limit),
    .bit_valid            (bit_valid),
    .bit_data             (bit_data),
    .bit_word             (bit_word),
    .replay_event         (replay_event),
    .loop_reset_event     (loop_reset_event),
    .replay_refused_event (replay_refused_event)
  );

  always #1 clk = ~clk;

  // SCHEDULER MODEL
  int cycle = 0;
  int current = 0;
  int next_block = 0;
  int wait_count = 0;
  int dispatch_cycle = 0;
  int reset_cycles = 4;
  int trace;
  logic [31:0] lfsr = 32'h1;

  logic busy_before = 1'b0;
  int last_start = 0;
  int last_end = 0;

  int queue_due [MAX_QUEUE];
  int queue_word [MAX_QUEUE];
  int queue_head = 0;
  int queue_tail = 0;
  int last_due = 0;

  assign dispatch = !reset && next_block < block_count && !busy && wait_count == 0;
  assign replay_allowed = cycle - dispatch_cycle <= allowance[current];
  // Settings of the block being dispatched are on the ports in its dispatch cycle
  int setting;

  assign setting = dispatch ? next_block : current;
  assign gains = {gain_table[setting][3], gain_table[setting][2], gain_table[setting][1], gain_table[setting][0]};
  assign soft_limit = soft_table[setting];
  assign hard_limit = hard_table[setting];

  function automatic int draw_latency(int low, int high);
    lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
    return low + int'(lfsr % 32'(high - low + 1));
  endfunction

  // Each block is one line of settings and then its 17 sample words:
  //   gap allowance latency_min latency_max reset_after gain0 gain1 gain2 gain3 soft hard
  // gap is the number of idle cycles before the dispatch, allowance the last
  // cycle after the dispatch cycle in which replay_allowed is high, and
  // reset_after (if not zero) the cycle after the dispatch cycle in which a
  // three-cycle reset starts. Answers come back in request order after a
  // latency drawn between latency_min and latency_max. Events go to the
  // trace file, one line each, with the cycle in which the ports show them.
  initial begin
    string stimulus_path;
    string trace_path;
    int file;
    int count;
    if (!$value$plusargs("stimulus=%s", stimulus_path) || !$value$plusargs("trace=%s", trace_path)) begin
      $fatal(1, "usage: +stimulus=FILE +trace=FILE");
    end
    file = $fopen(stimulus_path, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s", stimulus_path);
    end
    count = $fscanf(file, "%d", block_count);
    if (count != 1 || block_count < 1 || block_count > MAX_BLOCKS) begin
      $fatal(1, "bad block count in %s", stimulus_path);
    end
    for (int b = 0; b < block_count; b++) begin
      count = $fscanf(file, "%d %d %d %d %d %h %h %h %h %h %h", gap[b], allowance[b], latency_min[b],
                      latency_max[b], reset_after[b], gain_table[b][0], gain_table[b][1], gain_table[b][2],
                      gain_table[b][3], soft_table[b], hard_table[b]);
      if (count != 11) begin
        $fatal(1, "bad settings of block %0d", b);
      end
      for (int w = 0; w < 17; w++) begin
        count = $fscanf(file, "%h", words[b][w]);
        if (count != 1) begin
          $fatal(1, "bad word %0d of block %0d", w, b);
        end
      end
    end
    $fclose(file);
    wait_count = gap[0];
    trace = $fopen(trace_path, "w");
    if (trace == 0) begin
      $fatal(1, "cannot open %s", trace_path);
    end
  end

  task automatic log_events();
    if (dispatch) begin
      $fwrite(trace, "G %0d %0d\n", cycle, next_block);
    end
    if (word_request) begin
      $fwrite(trace, "Q %0d %0d\n", cycle, word_index);
    end
    if (bit_valid) begin
      $fwrite(trace, "W %0d %0d %016h\n", cycle, bit_word, bit_data);
    end
    if (replay_event) begin
      $fwrite(trace, "P %0d\n", cycle);
    end
    if (loop_reset_event) begin
      $fwrite(trace, "Z %0d\n", cycle);
    end
    if (replay_refused_event) begin
      $fwrite(trace, "X %0d\n", cycle);
    end
    if (word_valid) begin
      $fwrite(trace, "A %0d\n", cycle);
    end
    if (pass_done) begin
      $fwrite(trace, "D %0d\n", cycle);
      $fwrite(trace, "S %0d", cycle);
      for (int i = 0; i < 7; i++) begin
        $fwrite(trace, " %0d", $signed(dut.u_overload.state[i]));
      end
      $fwrite(trace, "\n");
    end
    if (busy != busy_before) begin
      $fwrite(trace, "B %0d %0d\n", cycle, busy);
    end
    if (loop_start) begin
      $fwrite(trace, "L %0d\n", cycle);
    end
  endtask

  always @(posedge clk) begin
    // Events of the cycle that ends here. The ports are unknown in cycle 0,
    // before the first reset edge.
    if (cycle > 0) begin
      log_events();
      if (loop_start) begin
        last_start <= cycle;
      end
      if (pass_done) begin
        last_end <= cycle;
      end
    end

    // Inputs of the next cycle
    word_valid <= 1'b0;
    if (reset_cycles > 0) begin
      reset_cycles <= reset_cycles - 1;
      reset <= reset_cycles > 1;
      queue_head = 0;
      queue_tail = 0;
      last_due = 0;
    end else begin
      if (dispatch) begin
        current <= next_block;
        next_block <= next_block + 1;
        dispatch_cycle <= cycle;
        wait_count <= next_block + 1 < block_count ? gap[next_block + 1] : 0;
      end else if (!busy && wait_count > 0) begin
        wait_count <= wait_count - 1;
      end

      if (word_request) begin
        int due;
        due = cycle + draw_latency(latency_min[current], latency_max[current]);
        if (due <= last_due) begin
          due = last_due + 1;
        end
        queue_due[queue_tail % MAX_QUEUE] = due;
        queue_word[queue_tail % MAX_QUEUE] = int'(word_index);
        queue_tail = queue_tail + 1;
        last_due = due;
        if (queue_tail - queue_head > 4) begin
          $fatal(1, "more than four requests outstanding in cycle %0d", cycle);
        end
      end
      if (queue_head != queue_tail && queue_due[queue_head % MAX_QUEUE] == cycle + 1) begin
        word_valid <= 1'b1;
        word_data <= words[current][queue_word[queue_head % MAX_QUEUE]];
        queue_head = queue_head + 1;
      end

      if (!dispatch && busy && reset_after[current] != 0 && cycle + 1 == dispatch_cycle + reset_after[current]) begin
        $fwrite(trace, "R %0d\n", cycle + 1);
        last_end <= cycle + 1;
        reset <= 1'b1;
        reset_cycles <= 3;
        wait_count <= next_block < block_count ? gap[next_block] : 0;
      end
    end

    cycle <= cycle + 1;
    busy_before <= cycle > 0 && busy;
    // busy falls while the last loop still runs, so the run ends a few cycles
    // after its pass end or the reset that cut it, once H[543] has acted.
    if (next_block == block_count && !busy && !reset && cycle > dispatch_cycle + 2 && last_end > last_start
        && cycle > last_end + 4) begin
      $fwrite(trace, "E %0d\n", cycle);
      $fclose(trace);
      $finish;
    end
    if (cycle > TIMEOUT) begin
      $fatal(1, "no end after %0d cycles", TIMEOUT);
    end
  end

endmodule
