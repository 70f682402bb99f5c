// Answer latency of sample_buffer under a full-rate stream and requests at the lane's limit.
module sample_answer_tb;

  localparam int SUBMODS = 5;
  localparam int BLOCKS = 60;
  parameter int ANSWER_BOUND = 7;       // request on the port to its answer
  localparam int FREE_AFTER = 300;      // blk_ready to blk_free of the same slot
  localparam int CREDITS = 4;

  logic         clk = 1'b0;
  logic         reset = 1'b1;
  logic         reset_next = 1'b1;
  logic [127:0] s_axis_tdata = '0;
  logic         s_axis_tvalid = 1'b0;
  logic         s_axis_tready;
  logic         lane_accept;
  logic [7:0]   sample_valid;
  logic [127:0] sample_data;
  logic         smp_req_valid = 1'b0;
  logic [3:0]   smp_req_slot = '0;
  logic [4:0]   smp_req_word = '0;
  logic [2:0]   smp_req_tag = '0;
  logic         smp_rsp_valid;
  logic [63:0]  smp_rsp_data;
  logic [2:0]   smp_rsp_tag;
  logic         blk_ready_valid;
  logic [3:0]   blk_ready_slot;
  logic [3:0]   blk_ready_num;
  logic         blk_free_valid = 1'b0;
  logic [3:0]   blk_free_slot = '0;

  stream_ingest u_ingest (
    .clk           (clk),
    .reset         (reset),
    .reset_next    (reset_next),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .lane_accept   ({7'h7F, lane_accept}),
    .sample_valid  (sample_valid),
    .sample_data   (sample_data)
  );

  sample_buffer #(
    .SUBMODS (SUBMODS)
  ) u_dut (
    .clk             (clk),
    .reset           (reset),
    .scan_enable     (1'b0),
    .sample_valid    (sample_valid[0]),
    .sample_data     (sample_data[15:0]),
    .lane_accept     (lane_accept),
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
    .blk_free_valid  (blk_free_valid),
    .blk_free_slot   (blk_free_slot)
  );

  always #1 clk = !clk;

  int cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  int errors = 0;

  task automatic check(bit condition, string message);
    if (!condition) begin
      errors++;
      $display("FAIL cycle %0d: %s", cycle, message);
    end
  endtask

  // Every process runs on the falling edge, sees the values of the current cycle and
  // drives the values of the next one.
  int         ready_blocks = 0;
  int         beats = 0;
  int         request_slot = -1;
  int         free_cycle [$];
  int         free_slot [$];
  int         sent_cycle [$];
  logic [2:0] sent_tag [$];
  int         held;
  logic [2:0] tag;
  int         latency;
  int         longest = 0;
  int         answers = 0;
  int         at_bound = 0;
  int         histogram [ANSWER_BOUND + 2];

  initial begin
    foreach (histogram[index]) histogram[index] = 0;
  end

  always @(negedge clk) begin
    if (cycle == 4) reset_next <= 1'b0;
    if (cycle == 5) reset <= 1'b0;

    // Full-rate source
    if (s_axis_tvalid && s_axis_tready) begin
      beats++;
    end
    s_axis_tvalid <= cycle >= 10 && beats < 64 * BLOCKS;
    s_axis_tdata <= {8{16'(beats)}};

    // Blocks and frees
    if (blk_ready_valid) begin
      ready_blocks++;
      request_slot = int'(blk_ready_slot);
      free_cycle.push_back(cycle + FREE_AFTER);
      free_slot.push_back(int'(blk_ready_slot));
    end
    blk_free_valid <= 1'b0;
    if (free_cycle.size() != 0 && free_cycle[0] == cycle) begin
      blk_free_valid <= 1'b1;
      blk_free_slot <= 4'(free_slot[0]);
      void'(free_cycle.pop_front());
      void'(free_slot.pop_front());
    end

    // Answers, in request order. A request counts as outstanding in the cycle of its answer.
    held = sent_cycle.size();
    if (smp_rsp_valid) begin
      if (sent_cycle.size() == 0) begin
        check(1'b0, "answer without a request");
      end else begin
        check(smp_rsp_tag == sent_tag[0], "answer out of request order");
        latency = cycle - sent_cycle[0];
        check(latency <= ANSWER_BOUND, $sformatf("request of cycle %0d answered after %0d cycles", sent_cycle[0], latency));
        answers++;
        if (latency > longest) longest = latency;
        if (latency == ANSWER_BOUND) at_bound++;
        histogram[latency > ANSWER_BOUND ? ANSWER_BOUND + 1 : latency]++;
        void'(sent_cycle.pop_front());
        void'(sent_tag.pop_front());
      end
    end
    if (sent_cycle.size() != 0) begin
      check(cycle - sent_cycle[0] <= ANSWER_BOUND,
            $sformatf("request of cycle %0d not answered within %0d cycles", sent_cycle[0], ANSWER_BOUND));
    end

    // Requests at random times, at most four outstanding
    smp_req_valid <= 1'b0;
    if (request_slot >= 0 && held < CREDITS && $urandom_range(0, 3) != 0) begin
      tag = 3'($urandom_range(0, SUBMODS - 1));
      smp_req_valid <= 1'b1;
      smp_req_slot <= 4'(request_slot);
      smp_req_word <= 5'($urandom_range(0, 16));
      smp_req_tag <= tag;
      sent_cycle.push_back(cycle);
      sent_tag.push_back(tag);
    end
  end

  initial begin
    wait (ready_blocks == BLOCKS);
    repeat (40) @(negedge clk);
    $display("FIGURE answers %0d longest %0d at_bound %0d histogram 5:%0d 6:%0d 7:%0d above:%0d", answers, longest,
             at_bound, histogram[5], histogram[6], histogram[7], histogram[8]);
    check(answers > 1000, "too few answers");
    check(at_bound != 0, "no answer took the bound, so the worst case was not reached");
    if (errors != 0) begin
      $fatal(1, "sample_buffer answers: %0d checks failed", errors);
    end
    $display("PASS sample_answer");
    $finish;
  end

endmodule
