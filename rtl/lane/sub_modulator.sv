// One sub-modulator: sample fetch, gain and interpolation, the seventh-order loop and the bit packer.
module sub_modulator
  import dsm_loop_pkg::*;
(
  input  logic                           clk,
  input  logic                           reset,
  input  logic                           scan_enable,

  input  logic                           dispatch,
  input  logic                           replay_allowed,
  output logic                           busy,
  output logic                           loop_start,

  output logic                           word_request,
  output logic [4:0]                     word_index,
  input  logic                           word_valid,
  input  logic [63:0]                    word_data,
  output logic                           pass_done,

  input  logic [3:0][GAIN_WIDTH-1:0]     gains,
  input  logic [LIMIT_WIDTH-1:0]         soft_limit,
  input  logic [LIMIT_WIDTH-1:0]         hard_limit,

  output logic                           bit_valid,
  output logic [WORD_BITS-1:0]           bit_data,
  output logic [2:0]                     bit_word,
  output logic                           replay_event,
  output logic                           loop_reset_event,
  output logic                           replay_refused_event
);

  localparam int PROLOGUE_CYCLES = 36;
  localparam int HANDOVER_CYCLE = 508;   // first loop cycle that may run beside the next prologue
  localparam int WORD1_REQUEST_CYCLE = 16;
  localparam int GAIN_LOAD_CYCLE = PROLOGUE_CYCLES - 3;
  localparam int FIRST_WORD_CYCLE = DISCARDED_BITS + WORD_BITS - 1;           // 95
  localparam int LAST_WORD_CYCLE = DISCARDED_BITS + WORD_BITS * (WORDS - 1) - 1;  // 479
  localparam int LAST_REQUEST_CYCLE = 463;   // decides the request of word 16
  localparam int LAST_LOOP_CYCLE = LOOP_CYCLES - 1;

  // SEQUENCE
  // The prologue counter runs through cycles 0 to 35 and the loop counter
  // through loop cycles 0 to 543. A first attempt enters the prologue at
  // cycle 1, because its cycle 0 is the dispatch cycle itself, so loop cycle
  // 0 is D + 36, or m + 37 after a replay in action cycle m. The prologue of
  // the next block may run beside the last loop cycles of the block before,
  // once no replay of that block can be admitted.
  logic       prologue;
  logic [5:0] prologue_cycle;
  logic       looping;
  logic [9:0] cycle;
  logic       attempt_first;   // the attempt in the prologue or loop is its block's first
  logic       block_start;
  logic       replay;
  logic       prologue_end;
  logic       loop_end;
  logic       handover;

  assign prologue_end = prologue && prologue_cycle == 6'(PROLOGUE_CYCLES - 1);
  assign loop_end = looping && cycle == 10'(LAST_LOOP_CYCLE);
  assign handover = looping && cycle >= 10'(HANDOVER_CYCLE) && !replay_allowed;
  assign busy = prologue || (looping && !handover);
  assign block_start = dispatch && !busy;

  always_ff @(posedge clk) begin
    if (reset) begin
      prologue <= 1'b0;
      prologue_cycle <= '0;
    end else if (block_start) begin
      prologue <= 1'b1;
      prologue_cycle <= 6'd1;
    end else if (replay) begin
      prologue <= 1'b1;
      prologue_cycle <= '0;
    end else if (prologue_end) begin
      prologue <= 1'b0;
      prologue_cycle <= '0;
    end else if (prologue) begin
      prologue_cycle <= prologue_cycle + 6'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      looping <= 1'b0;
      cycle <= '0;
    end else if (replay) begin
      looping <= 1'b0;
      cycle <= '0;
    end else if (prologue_end) begin
      looping <= 1'b1;
      cycle <= '0;
    end else if (loop_end) begin
      looping <= 1'b0;
      cycle <= '0;
    end else if (looping) begin
      cycle <= cycle + 10'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      attempt_first <= 1'b0;
    end else if (block_start) begin
      attempt_first <= 1'b1;
    end else if (replay) begin
      attempt_first <= 1'b0;
    end
  end

  // Cycle decodes
  logic attempt_start;
  logic loop_first;
  logic block_first;
  logic replay_window;
  logic packing;
  logic loop_segment_end;
  logic interpolating;
  logic word_done;

  assign attempt_start = block_start || (prologue && prologue_cycle == '0);
  assign loop_first = looping && cycle == '0;
  assign block_first = loop_first && attempt_first;
  assign loop_start = loop_first;
  assign packing = looping && cycle >= 10'(DISCARDED_BITS);
  assign loop_segment_end = looping && cycle[2:0] == 3'd7 && cycle < 10'(LOOP_CYCLES - INTERPOLATION);
  assign interpolating = looping && cycle[2:0] != 3'd7;
  assign word_done = looping && cycle[5:0] == 6'd31
                  && cycle >= 10'(FIRST_WORD_CYCLE) && cycle <= 10'(LAST_WORD_CYCLE);

  // Hits that act after the loop has stopped, or in loop cycles 0 and 1 of
  // the next block, belong to the block before and are never replayed.
  assign replay_window = looping && !prologue && cycle >= 10'd2;

  // WORD REQUESTS
  // Word 0 is asked for at the attempt start and word 1 in prologue cycle 16.
  // Word 1 goes to the entry that holds word 16 of the block before, which a
  // loop running beside the prologue reads until its loop cycle 528. Word
  // w + 2 is asked for in loop cycle 32 w + 16, once the last sample of word
  // w has been read from its buffer entry.
  logic       request_now;
  logic [4:0] request_index;

  always_comb begin
    request_now = 1'b0;
    request_index = '0;
    if (attempt_start) begin
      request_now = 1'b1;
      request_index = 5'd0;
    end else if (prologue && prologue_cycle == 6'(WORD1_REQUEST_CYCLE)) begin
      request_now = 1'b1;
      request_index = 5'd1;
    end else if (looping && cycle[4:0] == 5'd15 && cycle <= 10'(LAST_REQUEST_CYCLE)) begin
      request_now = 1'b1;
      request_index = cycle[9:5] + 5'd2;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      word_request <= 1'b0;
      word_index <= '0;
    end else begin
      word_request <= request_now && !replay;
      word_index <= request_index;
    end
  end

  // WORD RESPONSES
  // Answers come back in request order. Those still due when an attempt
  // starts belong to the attempt before and are dropped. Word w of a block
  // goes to entry w mod 2, swapped on every other block, so that the first
  // words of a block never land on an entry that the loop before still reads.
  logic [2:0]  outstanding;
  logic [2:0]  outstanding_next;
  logic [2:0]  stale;
  logic [4:0]  received;
  logic        word_taken;
  logic        fill_parity;
  logic        loop_parity;
  logic [63:0] word_buffer [2];

  assign outstanding_next = outstanding + 3'(word_request) - 3'(word_valid);
  assign word_taken = word_valid && stale == '0;

  always_ff @(posedge clk) begin
    if (reset) begin
      outstanding <= '0;
      stale <= '0;
      received <= '0;
    end else begin
      outstanding <= outstanding_next;
      if (block_start || replay) begin
        stale <= outstanding_next;
        received <= '0;
      end else if (word_valid && stale != '0) begin
        stale <= stale - 3'd1;
      end else if (word_valid) begin
        received <= received + 5'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      fill_parity <= 1'b0;
      loop_parity <= 1'b0;
    end else begin
      if (block_start) begin
        fill_parity <= !fill_parity;
      end
      if (prologue_end) begin
        loop_parity <= fill_parity;
      end
    end
  end

  // Each buffer entry has its own clock gate in place of a load enable.
  for (genvar entry = 0; entry < 2; entry++) begin : g_entry
    logic        entry_clock;
    logic [63:0] held;

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      ((word_taken && (received[0] ^ fill_parity) == 1'(entry)) || reset),
      .scan_enable (scan_enable),
      .gated_clk   (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      held <= word_data;
    end

    assign word_buffer[entry] = held;
  end

  // GAIN
  // The gain is taken in loop cycle -3, in time for sample 0 and after the
  // last multiply of a loop that runs beside the prologue.
  logic [GAIN_WIDTH-1:0] gain;
  logic [1:0]            gain_step;

  always_ff @(posedge clk) begin
    if (prologue && prologue_cycle == 6'(GAIN_LOAD_CYCLE)) begin
      gain <= attempt_first ? gains[0] : gains[gain_step];
    end
  end

  // SAMPLE SCALING
  // Sample k + 1 is picked from the buffer and multiplied by the four 3-bit
  // slices of the gain in loop cycle 8 k, and the partial products are
  // summed and scaled in 8 k + 1. Sample 0 is picked in loop cycle -2 and
  // its sum goes straight into u at the end of the prologue, so an answer
  // to word 0 in loop cycle -3 is the last one in time.
  localparam int SLICE_WIDTH = 3;
  localparam int SLICES = GAIN_WIDTH / SLICE_WIDTH;
  localparam int PARTIAL_WIDTH = SAMPLE_WIDTH + SLICE_WIDTH;
  localparam int PRODUCT_WIDTH = SAMPLE_WIDTH + GAIN_WIDTH;

  logic                                 prologue_pick;
  logic                                 loop_pick;
  logic                                 pick_ahead;
  logic [2:0]                           number_ahead;     // low bits of k + 1
  logic                                 pick_parity;
  logic [7:0]                           pick;             // one-hot buffer entry and position
  logic [SAMPLE_WIDTH-1:0]              buffered_sample;
  logic                                 sample_load;
  logic signed [SAMPLE_WIDTH-1:0]       sample;
  logic                                 partial_valid;
  logic [SLICES-1:0][PARTIAL_WIDTH-1:0] partial;
  logic signed [PRODUCT_WIDTH-1:0]      product;
  logic signed [SCALED_WIDTH-1:0]       product_scaled;
  logic signed [SCALED_WIDTH-1:0]       scaled;           // p[m]
  logic signed [SCALED_WIDTH-1:0]       scaled_current;   // p[m - 1]

  // The pick is decoded in the last cycle of the segment before, so that
  // no counter decode sits in front of the multipliers. The prologue picks
  // samples 0 and 1 of its own block, the loop the samples of the block
  // that it runs, which may be the block before.
  assign prologue_pick = prologue && (prologue_cycle == 6'(PROLOGUE_CYCLES - 3)
                                   || prologue_cycle == 6'(PROLOGUE_CYCLES - 1));
  assign loop_pick = looping && cycle[2:0] == 3'd7 && cycle < 10'(LOOP_CYCLES - 2 * INTERPOLATION);
  assign pick_ahead = prologue_pick || loop_pick;
  assign number_ahead = prologue_pick ? {2'b00, prologue_end} : cycle[5:3] + 3'd2;
  assign pick_parity = prologue_pick ? fill_parity : loop_parity;

  always_ff @(posedge clk) begin
    if (reset || replay || !pick_ahead) begin
      pick <= '0;
    end else begin
      pick <= 8'b1 << {number_ahead[2] ^ pick_parity, number_ahead[1:0]};
    end
  end

  always_comb begin
    buffered_sample = '0;
    for (int position = 0; position < 8; position++) begin
      buffered_sample |= word_buffer[position / 4][16 * (position % 4) +: 16] & {16{pick[position]}};
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      partial_valid <= 1'b0;
    end else begin
      partial_valid <= sample_load;
    end
  end

  assign sample_load = pick != '0;
  assign sample = buffered_sample;

  logic product_clock;

  clock_gate u_product_gate (
    .clk         (clk),
    .enable      (sample_load || reset),
    .scan_enable (scan_enable),
    .gated_clk   (product_clock)
  );

  for (genvar j = 0; j < SLICES; j++) begin : g_slice
    logic signed [SLICE_WIDTH:0] gain_slice;

    assign gain_slice = {1'b0, gain[SLICE_WIDTH * j +: SLICE_WIDTH]};

    always_ff @(posedge product_clock) begin
      partial[j] <= PARTIAL_WIDTH'(sample * gain_slice);
    end
  end

  assign product = PRODUCT_WIDTH'(signed'(partial[0]))
                 + (PRODUCT_WIDTH'(signed'(partial[1])) <<< SLICE_WIDTH)
                 + (PRODUCT_WIDTH'(signed'(partial[2])) <<< 2 * SLICE_WIDTH)
                 + (PRODUCT_WIDTH'(signed'(partial[3])) <<< 3 * SLICE_WIDTH);
  assign product_scaled = SCALED_WIDTH'(product >>> GAIN_FRACTION);

  always_ff @(posedge clk) begin
    if (partial_valid) begin
      scaled <= product_scaled;
    end
  end

  // INTERPOLATOR
  // u[n] = 8 p[m - 1] + j (p[m] - p[m - 1]) is built by adding the slope
  // once per loop cycle. The prologue ends with p[-1] = p[0], so the slope
  // of segment 0 is zero.
  logic signed [INPUT_WIDTH-1:0]  u;
  logic signed [SCALED_WIDTH:0]   slope;

  always_ff @(posedge clk) begin
    if (prologue_end) begin
      scaled_current <= product_scaled;
    end else if (loop_segment_end) begin
      scaled_current <= scaled;
    end
  end

  always_ff @(posedge clk) begin
    if (prologue_end) begin
      u <= {product_scaled, 3'b000};
      slope <= '0;
    end else if (loop_segment_end) begin
      u <= {scaled_current, 3'b000};
      slope <= (SCALED_WIDTH + 1)'(scaled) - (SCALED_WIDTH + 1)'(scaled_current);
    end else if (interpolating) begin
      u <= u + INPUT_WIDTH'(slope);
    end
  end

  // LOOP FILTER
  logic quantizer_bit;

  overload_control u_overload (
    .clk                  (clk),
    .reset                (reset),
    .scan_enable          (scan_enable),
    .block_first          (block_first),
    .limits_load          (prologue_end),
    .loop_first           (loop_first),
    .looping              (looping),
    .soft_limit           (soft_limit),
    .hard_limit           (hard_limit),
    .replay_allowed       (replay_allowed && replay_window),
    .u                    (u),
    .quantizer_bit        (quantizer_bit),
    .gain_step            (gain_step),
    .replay               (replay),
    .replay_event         (replay_event),
    .loop_reset_event     (loop_reset_event),
    .replay_refused_event (replay_refused_event)
  );

  // BIT PACKER
  // Bit j of word w is b[32 + 64 w + j], so bits enter at the top.
  logic packer_clock;

  clock_gate u_packer_gate (
    .clk         (clk),
    .enable      (packing || reset),
    .scan_enable (scan_enable),
    .gated_clk   (packer_clock)
  );

  always_ff @(posedge packer_clock) begin
    bit_data <= {quantizer_bit, bit_data[WORD_BITS-1:1]};
  end

  // Word 7 and the end of the pass leave after loop cycle 543, whose action
  // is the last one that can replay the attempt.
  always_ff @(posedge clk) begin
    if (reset) begin
      bit_valid <= 1'b0;
      bit_word <= '0;
      pass_done <= 1'b0;
    end else begin
      bit_valid <= (word_done || loop_end) && !replay;
      pass_done <= loop_end && !replay;
      if (word_done) begin
        bit_word <= cycle[8:6] - 3'd1;
      end else if (loop_end) begin
        bit_word <= 3'(WORDS - 1);
      end
    end
  end

endmodule
