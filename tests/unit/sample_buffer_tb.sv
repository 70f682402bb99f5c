// Directed test of stream_ingest and sample_buffer: slots, warm-up copy, stall and word requests.
module sample_buffer_tb;

  localparam int SLOTS = 10;
  localparam int BLOCKS = 30;
  localparam int INGEST_TO_WRITE = 3;        // R(k) after the transfer of the block's last beat
  localparam int ANSWER_LIMIT = 7;           // request on the port to its answer
  localparam int REQUEST_DELAY = 10;         // blk_ready to the first request
  localparam int HOLD_CYCLES = 200;          // last response to blk_free
  localparam int HELD_FROM = 8;              // blocks 8 to 19 keep their slots until HELD_UNTIL
  localparam int HELD_TO = 19;
  localparam int HELD_UNTIL = 3300;

  logic         clk = 1'b0;
  logic         reset = 1'b1;
  logic         reset_next = 1'b1;
  logic [127:0] s_axis_tdata;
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
    .SUBMODS (SLOTS / 2)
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

  function automatic logic [15:0] sample(int index);
    return 16'(index * 7 + 1);
  endfunction

  function automatic logic [63:0] expected_word(int block, int word);
    logic [63:0] value;
    int first = (word == 0) ? 64 * block - 4 : 64 * block + 4 * (word - 1);
    for (int position = 0; position < 4; position++) begin
      value[16 * position +: 16] = (first + position < 0) ? 16'd0 : sample(first + position);
    end
    return value;
  endfunction

  // REFERENCE SLOT POOL
  // A slot freed by blk_free in cycle d can be allocated from cycle d+2. The slot of block
  // k+1 is the lowest free one in R(k)+1, or the first one to become free after it.
  int free_from [SLOTS];
  int expected_slot [BLOCKS + 1];
  int copy_cycle [BLOCKS + 1];
  int ready_cycle [BLOCKS];
  int last_transfer [BLOCKS];
  bit allocation_waiting = 1'b0;
  int allocation_block = 0;
  int allocation_start = 0;
  int beats = 0;

  // Requests and responses of the lane model
  int request_slot [$];
  int request_word [$];
  int request_block [$];
  int outstanding_cycle [$];
  int outstanding_block [$];
  int outstanding_word [$];
  logic [2:0] outstanding_tag [$];
  int answered [BLOCKS];
  int free_cycle [BLOCKS];
  int longest_answer = 0;
  logic [2:0] next_tag = '0;

  initial begin
    for (int slot = 0; slot < SLOTS; slot++) free_from[slot] = (slot == 0) ? 1 << 30 : 0;
    expected_slot[0] = 0;
    for (int block = 0; block < BLOCKS; block++) begin
      answered[block] = 0;
      free_cycle[block] = -1;
      ready_cycle[block] = -1;
    end
  end

  // Every process below runs on the falling edge and sees the values of the current cycle.
  // A signal driven here is high in the current cycle.
  int  block;
  int  busy_requests;
  bit  transfer;
  bit  copy_seen [BLOCKS + 1];

  always @(negedge clk) begin
    if (cycle == 4) begin
      reset_next <= 1'b0;
    end
    if (cycle == 5) begin
      reset <= 1'b0;
    end
    busy_requests = outstanding_cycle.size();

    // READY AND ALLOCATION
    if (blk_ready_valid) begin
      block = allocation_block;
      check(int'(blk_ready_num) == block % 16, $sformatf("block number %0d, expected %0d", blk_ready_num, block % 16));
      check(int'(blk_ready_slot) == expected_slot[block], $sformatf("block %0d in slot %0d, expected %0d", block, blk_ready_slot, expected_slot[block]));
      check(cycle - 1 == last_transfer[block] + INGEST_TO_WRITE,
            $sformatf("block %0d: R(k) %0d, last beat taken in %0d", block, cycle - 1, last_transfer[block]));
      ready_cycle[block] = cycle;
      allocation_waiting = 1'b1;
      allocation_block = block + 1;
      allocation_start = cycle;
      for (int word = 0; word < 17; word++) begin
        request_slot.push_back(expected_slot[block]);
        request_word.push_back(word);
        request_block.push_back(block);
      end
    end
    if (allocation_waiting) begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (free_from[slot] <= cycle && allocation_waiting) begin
          expected_slot[allocation_block] = slot;
          free_from[slot] = 1 << 30;
          copy_cycle[allocation_block] = cycle;
          allocation_waiting = 1'b0;
          if (cycle != allocation_start) begin
            $display("block %0d: copy waited %0d cycles for a slot", allocation_block, cycle - allocation_start);
          end
        end
      end
    end

    // WARM-UP COPY
    if (u_dut.ram_enable && u_dut.ram_write && allocation_block > 0 && !allocation_waiting
        && u_dut.ram_address == 8'(17 * expected_slot[allocation_block])) begin
      check(cycle == copy_cycle[allocation_block],
            $sformatf("copy for block %0d written in cycle %0d, expected %0d", allocation_block, cycle, copy_cycle[allocation_block]));
      copy_seen[allocation_block] = 1'b1;
    end

    // SOURCE AND STALL
    // After a copy had to wait, no beat may be taken from R(k)+1 until the copy is written.
    s_axis_tvalid <= cycle >= 10 && beats < 64 * BLOCKS;
    s_axis_tdata <= {8{sample(beats)}};
    transfer = cycle >= 10 && beats < 64 * BLOCKS && s_axis_tready;
    if (allocation_waiting || (copy_cycle[allocation_block] == cycle && cycle != allocation_start)) begin
      check(!transfer, $sformatf("beat taken before the copy for block %0d", allocation_block));
    end
    if (transfer) begin
      if (beats % 64 == 63) begin
        last_transfer[beats / 64] = cycle;
      end
      beats++;
    end

    // RESPONSES
    if (smp_rsp_valid) begin
      if (outstanding_tag.size() == 0) begin
        check(1'b0, "response without a request");
      end else begin
        check(smp_rsp_tag == outstanding_tag[0], "response out of request order");
        check(smp_rsp_data == expected_word(outstanding_block[0], outstanding_word[0]),
              $sformatf("block %0d word %0d: %016h, expected %016h", outstanding_block[0], outstanding_word[0],
                        smp_rsp_data, expected_word(outstanding_block[0], outstanding_word[0])));
        if (cycle - outstanding_cycle[0] > longest_answer) longest_answer = cycle - outstanding_cycle[0];
        block = outstanding_block[0];
        answered[block]++;
        if (answered[block] == 17) begin
          free_cycle[block] = (block >= HELD_FROM && block <= HELD_TO) ? HELD_UNTIL + block : cycle + HOLD_CYCLES;
        end
        void'(outstanding_cycle.pop_front());
        void'(outstanding_block.pop_front());
        void'(outstanding_word.pop_front());
        void'(outstanding_tag.pop_front());
      end
    end
    if (outstanding_cycle.size() != 0) begin
      check(cycle - outstanding_cycle[0] <= ANSWER_LIMIT, $sformatf("request not answered within %0d cycles", ANSWER_LIMIT));
    end

    // REQUESTS
    // At most four outstanding, from the cycle driven to the cycle the response is seen.
    smp_req_valid <= 1'b0;
    if (request_slot.size() != 0 && busy_requests < 4 && cycle >= ready_cycle[request_block[0]] + REQUEST_DELAY) begin
      smp_req_valid <= 1'b1;
      smp_req_slot <= 4'(request_slot[0]);
      smp_req_word <= 5'(request_word[0]);
      smp_req_tag <= next_tag;
      outstanding_cycle.push_back(cycle);
      outstanding_block.push_back(request_block[0]);
      outstanding_word.push_back(request_word[0]);
      outstanding_tag.push_back(next_tag);
      next_tag = next_tag + 3'd1;
      void'(request_slot.pop_front());
      void'(request_word.pop_front());
      void'(request_block.pop_front());
    end

    // FREES
    // A slot freed in cycle d can be allocated from cycle d+2.
    blk_free_valid <= 1'b0;
    for (int index = 0; index < BLOCKS; index++) begin
      if (free_cycle[index] == cycle) begin
        blk_free_valid <= 1'b1;
        blk_free_slot <= 4'(expected_slot[index]);
        free_from[expected_slot[index]] = cycle + 2;
      end
    end
  end

  initial begin
    wait (cycle == HELD_UNTIL + 2000);
    @(negedge clk);
    for (int index = 0; index < BLOCKS; index++) begin
      check(answered[index] == 17, $sformatf("block %0d: %0d of 17 words answered", index, answered[index]));
      check(index == 0 || copy_seen[index], $sformatf("block %0d: no warm-up copy seen", index));
    end
    $display("FIGURE longest_answer %0d", longest_answer);
    if (errors != 0) begin
      $fatal(1, "sample_buffer: %0d checks failed", errors);
    end
    $display("PASS sample_buffer");
    $finish;
  end

endmodule
