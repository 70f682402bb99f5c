// Word request service of block_scheduler against the deadlines of the sub-modulators.
module block_scheduler_tb;

  localparam int SUBMODS = 5;
  localparam int WORD0_DUE = 32;      // word 0 is asked for in loop cycle -35 and used in -3
  localparam int WORD1_DUE = 42;      // word 1 is asked for in loop cycle -19 and used in 24
  localparam int LOOP_WORD_DUE = 39;  // word w + 2 is asked for in 32 w + 16 and used in 32 w + 56
  localparam int OFFSET = 200;        // list cycle 0 is this many cycles after reset
  localparam int DRAIN = 200;

  logic                    clk = 1'b0;
  logic                    reset = 1'b1;
  logic                    smp_req_valid;
  logic [3:0]              smp_req_slot;
  logic [4:0]              smp_req_word;
  logic [2:0]              smp_req_tag;
  logic                    smp_rsp_valid = 1'b0;
  logic [63:0]             smp_rsp_data = '0;
  logic [2:0]              smp_rsp_tag = '0;
  logic [SUBMODS-1:0]      dispatch;
  logic [SUBMODS-1:0]      replay_allowed;
  logic [SUBMODS-1:0]      word_request = '0;
  logic [SUBMODS-1:0][4:0] word_index = '0;
  logic [SUBMODS-1:0]      word_valid;
  logic [63:0]             word_data;
  logic [SUBMODS-1:0][3:0] block_number;
  logic                    blk_free_valid;
  logic [3:0]              blk_free_slot;

  // Every sub-modulator is held busy, so nothing is dispatched and the requests come from the list.
  block_scheduler #(
    .SUBMODS (SUBMODS)
  ) u_dut (
    .clk             (clk),
    .reset           (reset),
    .scan_enable     (1'b0),
    .blk_ready_valid (1'b0),
    .blk_ready_slot  (4'd0),
    .blk_ready_num   (4'd0),
    .blk_latency     (11'd1024),
    .blk_free_valid  (blk_free_valid),
    .blk_free_slot   (blk_free_slot),
    .smp_req_valid   (smp_req_valid),
    .smp_req_slot    (smp_req_slot),
    .smp_req_word    (smp_req_word),
    .smp_req_tag     (smp_req_tag),
    .smp_rsp_valid   (smp_rsp_valid),
    .smp_rsp_data    (smp_rsp_data),
    .smp_rsp_tag     (smp_rsp_tag),
    .dispatch        (dispatch),
    .replay_allowed  (replay_allowed),
    .busy            ({SUBMODS{1'b1}}),
    .loop_start      ('0),
    .word_request    (word_request),
    .word_index      (word_index),
    .word_valid      (word_valid),
    .word_data       (word_data),
    .pass_done       ('0),
    .block_number    (block_number)
  );

  always #1 clk = !clk;

  int cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  int errors = 0;

  task automatic check(bit condition, string message);
    if (!condition) begin
      errors++;
      $display("FAIL cycle %0d: %s", cycle - OFFSET, message);
    end
  endtask

  // REQUEST LIST
  // One request a line: list cycle, sub-modulator, word index.
  int list_cycle [$];
  int list_sub [$];
  int list_word [$];
  int answer_latency = 7;
  int last_list_cycle = 0;

  initial begin
    string path;
    int file;
    int fields;
    int value_cycle;
    int value_sub;
    int value_word;
    if (!$value$plusargs("list=%s", path)) begin
      $fatal(1, "FAIL no +list given");
    end
    void'($value$plusargs("answer=%d", answer_latency));
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "FAIL cannot open %s", path);
    end
    while (!$feof(file)) begin
      fields = $fscanf(file, "%d %d %d\n", value_cycle, value_sub, value_word);
      if (fields == 3) begin
        list_cycle.push_back(value_cycle);
        list_sub.push_back(value_sub);
        list_word.push_back(value_word);
        if (value_cycle > last_list_cycle) last_list_cycle = value_cycle;
      end else if (fields != -1) begin
        $fatal(1, "FAIL unreadable line in %s", path);
      end
    end
    $fclose(file);
    if (list_cycle.size() == 0) begin
      $fatal(1, "FAIL empty request list");
    end
  end

  // TOP STAND-IN
  // Every request is answered exactly answer_latency cycles after it is on the port.
  int answer_cycle [$];
  logic [2:0] answer_tag [$];
  logic [63:0] answer_data [$];
  int serial = 0;

  // REQUEST RECORDS
  // Open requests in the order asked. A request for word 0 makes every open request
  // of the same sub-modulator stale, as the sub-modulator counts them.
  typedef struct {
    int sub;
    int word;
    int cycle;
    bit stale;
  } open_request_t;

  open_request_t open_requests [$];
  open_request_t oldest;
  int            position;
  int answers = 0;
  int dropped = 0;
  int latest_word0 = -1;

  function automatic int due_after(int word);
    if (word == 0) return WORD0_DUE;
    if (word == 1) return WORD1_DUE;
    return LOOP_WORD_DUE;
  endfunction

  always @(negedge clk) begin
    int now;
    now = cycle - OFFSET;
    if (cycle == 4) reset <= 1'b0;

    // Answers seen by the sub-modulators
    for (int sub = 0; sub < SUBMODS; sub++) begin
      if (word_valid[sub]) begin
        position = -1;
        foreach (open_requests[entry]) begin
          if (position < 0 && open_requests[entry].sub == sub) position = entry;
        end
        if (position < 0) begin
          check(1'b0, $sformatf("sub-modulator %0d: answer without a request", sub));
        end else begin
          oldest = open_requests[position];
          open_requests.delete(position);
          if (oldest.stale) begin
            dropped++;
          end else begin
            answers++;
            check(int'(word_data[4:0]) == oldest.word && int'(word_data[10:8]) == sub,
                  $sformatf("sub-modulator %0d: word %0d answered with word %0d of sub-modulator %0d",
                            sub, oldest.word, word_data[4:0], word_data[10:8]));
            check(now - oldest.cycle <= due_after(oldest.word),
                  $sformatf("sub-modulator %0d: word %0d asked in %0d arrived in %0d, due by %0d", sub,
                            oldest.word, oldest.cycle, now, oldest.cycle + due_after(oldest.word)));
            if (oldest.word == 0 && now - oldest.cycle > latest_word0) begin
              latest_word0 = now - oldest.cycle;
            end
          end
        end
      end
    end

    // Top stand-in
    if (smp_req_valid) begin
      answer_cycle.push_back(now + answer_latency);
      answer_tag.push_back(smp_req_tag);
      answer_data.push_back({32'(serial), 21'd0, smp_req_tag, 3'd0, smp_req_word});
      serial++;
      check(answer_cycle.size() <= 4, "more than four requests outstanding");
    end
    smp_rsp_valid <= 1'b0;
    if (answer_cycle.size() != 0 && answer_cycle[0] == now) begin
      smp_rsp_valid <= 1'b1;
      smp_rsp_tag <= answer_tag[0];
      smp_rsp_data <= answer_data[0];
      void'(answer_cycle.pop_front());
      void'(answer_tag.pop_front());
      void'(answer_data.pop_front());
    end

    // Requests of this cycle
    word_request <= '0;
    for (int index = 0; index < list_cycle.size(); index++) begin
      if (list_cycle[index] == now) begin
        if (list_word[index] == 0) begin
          foreach (open_requests[entry]) begin
            if (open_requests[entry].sub == list_sub[index]) open_requests[entry].stale = 1'b1;
          end
        end
        word_request[list_sub[index]] <= 1'b1;
        word_index[list_sub[index]] <= 5'(list_word[index]);
        open_requests.push_back('{list_sub[index], list_word[index], now, 1'b0});
      end
    end

    if (now == last_list_cycle + DRAIN) begin
      check(open_requests.size() == 0, $sformatf("%0d requests never answered", open_requests.size()));
      check(answers + dropped == list_cycle.size(), "answer count differs from the request count");
      $display("FIGURE requests %0d answered %0d dropped %0d latest_word0 %0d answer_latency %0d",
               list_cycle.size(), answers, dropped, latest_word0, answer_latency);
      if (errors != 0) begin
        $fatal(1, "block_scheduler: %0d checks failed", errors);
      end
      $display("PASS block_scheduler");
      $finish;
    end
  end

endmodule
