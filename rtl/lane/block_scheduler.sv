// Dispatches ready blocks to idle sub-modulators and serves their sample word requests.
module block_scheduler #(
  parameter int SUBMODS = 5
) (
  input  logic                    clk,
  input  logic                    reset,
  input  logic                    scan_enable,

  input  logic                    blk_ready_valid,
  input  logic [3:0]              blk_ready_slot,
  input  logic [3:0]              blk_ready_num,
  input  logic [10:0]             blk_latency,
  output logic                    blk_free_valid,
  output logic [3:0]              blk_free_slot,

  output logic                    smp_req_valid,
  output logic [3:0]              smp_req_slot,
  output logic [4:0]              smp_req_word,
  output logic [2:0]              smp_req_tag,
  input  logic                    smp_rsp_valid,
  input  logic [63:0]             smp_rsp_data,
  input  logic [2:0]              smp_rsp_tag,

  output logic [SUBMODS-1:0]      dispatch,
  output logic [SUBMODS-1:0]      replay_allowed,
  input  logic [SUBMODS-1:0]      busy,
  input  logic [SUBMODS-1:0]      loop_start,
  input  logic [SUBMODS-1:0]      word_request,
  input  logic [SUBMODS-1:0][4:0] word_index,
  output logic [SUBMODS-1:0]      word_valid,
  output logic [63:0]             word_data,
  input  logic [SUBMODS-1:0]      pass_done,
  output logic [SUBMODS-1:0][3:0] block_number
);

  localparam int DEPTH = 2 * SUBMODS;
  localparam int COUNT_BITS = $clog2(DEPTH + 1);
  localparam int TIME_BITS = 14;
  localparam int QUEUE_DEPTH = 4;
  localparam int CREDITS = 4;
  localparam int REPLAY_TIME = 593;   // shortest remaining time that admits a replay

  typedef struct packed {
    logic [3:0]           slot;
    logic [3:0]           number;
    logic [TIME_BITS-1:0] expiry;
  } pending_block_t;

  // PORT REGISTERS
  logic        ready_valid;
  logic [3:0]  ready_slot;
  logic [3:0]  ready_number;
  logic [10:0] latency;
  logic        response_valid;
  logic [63:0] response_data;
  logic [2:0]  response_tag;

  always_ff @(posedge clk) begin
    if (reset) begin
      ready_valid <= 1'b0;
      response_valid <= 1'b0;
    end else begin
      ready_valid <= blk_ready_valid;
      response_valid <= smp_rsp_valid;
    end
  end

  always_ff @(posedge clk) begin
    ready_slot <= blk_ready_slot;
    ready_number <= blk_ready_num;
    latency <= blk_latency;
    response_data <= smp_rsp_data;
    response_tag <= smp_rsp_tag;
  end

  // TIME BASE
  // A block is seen here in cycle R(k)+2, and its expiry is stored as T(k)-1 on the
  // free-running counter, so that expiry - now is the remaining time of the next cycle.
  logic [TIME_BITS-1:0] now;
  logic [TIME_BITS-1:0] expiry_offset;   // L - 3

  always_ff @(posedge clk) begin
    if (reset) begin
      now <= '0;
    end else begin
      now <= now + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    expiry_offset <= TIME_BITS'(latency) - TIME_BITS'(3);
  end

  // PENDING BLOCKS
  pending_block_t        pending [DEPTH];
  pending_block_t        pending_shifted [DEPTH];
  logic [COUNT_BITS-1:0] pending_count;
  logic                  pending_empty;
  pending_block_t        incoming;
  pending_block_t        oldest;
  logic [3:0]            head_slot;
  logic [3:0]            head_number;
  logic                  head_valid;
  logic [TIME_BITS-1:0]  head_remaining;
  logic [10:0]           head_remaining_clamped;
  logic                  head_replay_allowed;

  assign incoming.slot = ready_slot;
  assign incoming.number = ready_number;
  assign incoming.expiry = now + expiry_offset;

  // An empty queue passes the arriving block straight through
  assign pending_empty = pending_count == '0;
  assign head_valid = !pending_empty || ready_valid;
  assign oldest = pending[0];
  assign head_slot = pending_empty ? ready_slot : oldest.slot;
  assign head_number = pending_empty ? ready_number : oldest.number;
  assign head_remaining = pending_empty ? expiry_offset : oldest.expiry - now;

  // A block that waited past its release time has no time left
  assign head_remaining_clamped = head_remaining[TIME_BITS-1] ? '0 : head_remaining[10:0];
  assign head_replay_allowed = head_remaining_clamped >= 11'(REPLAY_TIME);

  // DISPATCH
  logic [SUBMODS-1:0]    dispatched;
  logic [SUBMODS-1:0]    idle;
  logic [SUBMODS-1:0]    lowest_idle;
  logic                  dispatch_any;
  logic                  pop;
  logic                  push;
  logic [COUNT_BITS-1:0] write_position;

  // Busy rises one cycle after a dispatch, so it is masked here in that cycle
  assign idle = ~busy & ~dispatched;
  assign lowest_idle = idle & (~idle + 1'b1);
  assign dispatch = head_valid ? lowest_idle : '0;
  assign dispatch_any = head_valid && idle != '0;
  assign pop = dispatch_any && !pending_empty;
  assign push = ready_valid && !(dispatch_any && pending_empty);
  assign write_position = pending_count - COUNT_BITS'(pop);

  for (genvar index = 0; index < DEPTH - 1; index++) begin : g_shift
    assign pending_shifted[index] = pending[index + 1];
  end
  assign pending_shifted[DEPTH - 1] = pending[DEPTH - 1];

  always_ff @(posedge clk) begin
    if (reset) begin
      pending_count <= '0;
    end else begin
      pending_count <= pending_count + COUNT_BITS'(push) - COUNT_BITS'(pop);
    end
  end

  // Queue storage
  logic pending_clock;

  clock_gate u_pending_gate (
    .clk         (clk),
    .enable      (push || pop || reset),
    .scan_enable (scan_enable),
    .gated_clk   (pending_clock)
  );

  always_ff @(posedge pending_clock) begin
    for (int index = 0; index < DEPTH; index++) begin
      if (push && write_position == COUNT_BITS'(index)) begin
        pending[index] <= incoming;
      end else if (pop) begin
        pending[index] <= pending_shifted[index];
      end
    end
  end

  // CURRENT BLOCKS
  // A block dispatched beside the loop of the block before becomes current at once, for its
  // word requests and its remaining time. The loop's own block, whose word 7 and slot release
  // come after that, is kept until the new loop starts.
  logic [SUBMODS-1:0][3:0]  current_slot;
  logic [SUBMODS-1:0][3:0]  current_number;
  logic [SUBMODS-1:0][3:0]  loop_slot;
  logic [SUBMODS-1:0][10:0] remaining;   // T(k) - c, held at zero once reached

  always_ff @(posedge clk) begin
    for (int index = 0; index < SUBMODS; index++) begin
      if (reset) begin
        loop_slot[index] <= '0;
        block_number[index] <= '0;
      end else if (loop_start[index]) begin
        loop_slot[index] <= current_slot[index];
        block_number[index] <= current_number[index];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int index = 0; index < SUBMODS; index++) begin
      if (reset) begin
        dispatched[index] <= 1'b0;
        current_slot[index] <= '0;
        current_number[index] <= '0;
        remaining[index] <= '0;
        replay_allowed[index] <= 1'b0;
      end else if (dispatch[index]) begin
        dispatched[index] <= 1'b1;
        current_slot[index] <= head_slot;
        current_number[index] <= head_number;
        remaining[index] <= head_remaining_clamped;
        replay_allowed[index] <= head_replay_allowed;
      end else begin
        dispatched[index] <= 1'b0;
        if (remaining[index] != '0) begin
          remaining[index] <= remaining[index] - 1'b1;
        end
        replay_allowed[index] <= remaining[index] >= 11'(REPLAY_TIME + 1);
      end
    end
  end

  // WORD REQUESTS
  // A request for word 0 starts an attempt, so the requests still queued for the same
  // sub-modulator belong to the attempt before. They are marked stale and dropped from
  // the queue with a local answer, without a credit, so that word 0 is at the head
  // within a cycle. The sub-modulator discards that answer like any stale one.
  logic [SUBMODS-1:0][4:0]             queue_head;
  logic [SUBMODS-1:0][1:0]             queue_read;
  logic [SUBMODS-1:0][1:0]             queue_write;
  logic [SUBMODS-1:0][2:0]             queue_count;
  logic [SUBMODS-1:0][QUEUE_DEPTH-1:0] queue_stale;
  logic [SUBMODS-1:0]                  head_stale;
  logic [SUBMODS-1:0]                  attempt_request;
  logic [SUBMODS-1:0]                  answered;
  logic [SUBMODS-1:0]                  drop;
  logic [SUBMODS-1:0]                  queue_pop;
  logic [SUBMODS-1:0]                  waiting;
  logic [SUBMODS-1:0]                  after_last;
  logic [SUBMODS-1:0]                  waiting_after_last;
  logic [SUBMODS-1:0]                  candidates;
  logic [SUBMODS-1:0]                  grant;
  logic                                grant_valid;
  logic [2:0]                          grant_tag;
  logic [2:0]                          last_tag;
  logic [2:0]                          credits;

  for (genvar index = 0; index < SUBMODS; index++) begin : g_queue
    logic [4:0] queued_word [QUEUE_DEPTH];

    always_ff @(posedge clk) begin
      if (word_request[index]) begin
        queued_word[queue_write[index]] <= word_index[index];
      end
    end

    assign queue_head[index] = queued_word[queue_read[index]];
    assign head_stale[index] = queue_stale[index][queue_read[index]];
    assign attempt_request[index] = word_request[index] && word_index[index] == '0;
    assign answered[index] = response_valid && response_tag == 3'(index);

    // A drop waits for a cycle without a real answer, since the sub-modulator takes one a cycle
    assign drop[index] = queue_count[index] != '0 && head_stale[index] && !answered[index];
    assign queue_pop[index] = grant[index] || drop[index];
  end

  always_ff @(posedge clk) begin
    for (int index = 0; index < SUBMODS; index++) begin
      if (reset) begin
        queue_read[index] <= '0;
        queue_write[index] <= '0;
        queue_count[index] <= '0;
      end else begin
        if (word_request[index]) begin
          queue_write[index] <= queue_write[index] + 1'b1;
        end
        if (queue_pop[index]) begin
          queue_read[index] <= queue_read[index] + 1'b1;
        end
        queue_count[index] <= queue_count[index] + 3'(word_request[index]) - 3'(queue_pop[index]);
      end
    end
  end

  // Free entries may be marked as well, because a write clears the mark.
  always_ff @(posedge clk) begin
    for (int index = 0; index < SUBMODS; index++) begin
      for (int entry = 0; entry < QUEUE_DEPTH; entry++) begin
        if (reset) begin
          queue_stale[index][entry] <= 1'b0;
        end else if (word_request[index] && queue_write[index] == 2'(entry)) begin
          queue_stale[index][entry] <= 1'b0;
        end else if (attempt_request[index]) begin
          queue_stale[index][entry] <= 1'b1;
        end
      end
    end
  end

  // REQUEST ARBITER
  for (genvar index = 0; index < SUBMODS; index++) begin : g_waiting
    assign waiting[index] = queue_count[index] != '0 && !head_stale[index];
    if (index == 0) begin : g_first
      assign after_last[index] = 1'b0;
    end else begin : g_later
      assign after_last[index] = 3'(index) > last_tag;
    end
  end

  // Round robin from the sub-modulator after the last one served
  assign waiting_after_last = waiting & after_last;
  assign candidates = waiting_after_last != '0 ? waiting_after_last : waiting;
  assign grant_valid = waiting != '0 && credits != '0;
  assign grant = grant_valid ? candidates & (~candidates + 1'b1) : '0;

  always_comb begin
    grant_tag = '0;
    for (int index = 0; index < SUBMODS; index++) begin
      if (grant[index]) begin
        grant_tag = 3'(index);
      end
    end
  end

  // A credit is taken when the request is granted and returned when its response is registered
  always_ff @(posedge clk) begin
    if (reset) begin
      smp_req_valid <= 1'b0;
      smp_req_slot <= '0;
      smp_req_word <= '0;
      smp_req_tag <= '0;
      last_tag <= 3'(SUBMODS - 1);
      credits <= 3'(CREDITS);
    end else begin
      smp_req_valid <= grant_valid;
      if (grant_valid) begin
        smp_req_slot <= current_slot[grant_tag];
        smp_req_word <= queue_head[grant_tag];
        smp_req_tag <= grant_tag;
        last_tag <= grant_tag;
      end
      credits <= credits - 3'(grant_valid) + 3'(response_valid);
    end
  end

  // RESPONSE ROUTING
  assign word_valid = answered | drop;
  assign word_data = response_data;

  // SLOT RELEASE
  logic [SUBMODS-1:0]      free_waiting;
  logic [SUBMODS-1:0][3:0] free_slot;
  logic [SUBMODS-1:0]      free_grant;
  logic [3:0]              free_grant_slot;

  assign free_grant = free_waiting & (~free_waiting + 1'b1);

  always_comb begin
    free_grant_slot = '0;
    for (int index = 0; index < SUBMODS; index++) begin
      free_grant_slot = free_grant_slot | (free_slot[index] & {4{free_grant[index]}});
    end
  end

  always_ff @(posedge clk) begin
    for (int index = 0; index < SUBMODS; index++) begin
      if (reset) begin
        free_waiting[index] <= 1'b0;
      end else if (pass_done[index]) begin
        free_waiting[index] <= 1'b1;
      end else if (free_grant[index]) begin
        free_waiting[index] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int index = 0; index < SUBMODS; index++) begin
      if (pass_done[index]) begin
        free_slot[index] <= loop_slot[index];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      blk_free_valid <= 1'b0;
      blk_free_slot <= '0;
    end else begin
      blk_free_valid <= free_waiting != '0;
      blk_free_slot <= free_grant_slot;
    end
  end

endmodule
