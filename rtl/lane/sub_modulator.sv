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
  localparam int FIRST_WORD_CYCLE = DISCARDED_BITS + WORD_BITS - 1;           // 95
  localparam int LAST_WORD_CYCLE = DISCARDED_BITS + WORD_BITS * (WORDS - 1) - 1;  // 479
  localparam int LAST_REQUEST_CYCLE = 463;   // decides the request of word 16

  // SEQUENCE
  // The counter runs through prologue cycles 0 to 35 and then loop cycles
  // 0 to 546. A first attempt enters the prologue at cycle 1, because its
  // cycle 0 is the dispatch cycle itself, so loop cycle 0 is D + 36, or
  // m + 37 after a replay in action cycle m.
  logic       prologue;
  logic       looping;
  logic [9:0] cycle;
  logic       block_start;
  logic       replay;

  assign block_start = dispatch && !busy;

  always_ff @(posedge clk) begin
    if (reset) begin
      busy <= 1'b0;
      prologue <= 1'b0;
      looping <= 1'b0;
      cycle <= '0;
    end else if (block_start) begin
      busy <= 1'b1;
      prologue <= 1'b1;
      looping <= 1'b0;
      cycle <= 10'd1;
    end else if (replay) begin
      prologue <= 1'b1;
      looping <= 1'b0;
      cycle <= '0;
    end else if (prologue && cycle == 10'(PROLOGUE_CYCLES - 1)) begin
      prologue <= 1'b0;
      looping <= 1'b1;
      cycle <= '0;
    end else if (looping && cycle == 10'(LAST_CYCLE)) begin
      busy <= 1'b0;
      looping <= 1'b0;
      cycle <= '0;
    end else if (busy) begin
      cycle <= cycle + 10'd1;
    end
  end

  // Cycle decodes
  logic attempt_start;
  logic loop_first;
  logic updating;
  logic checking;
  logic packing;
  logic segment_end;
  logic interpolating;
  logic word_done;
  logic pass_end;

  assign attempt_start = block_start || (prologue && cycle == '0);
  assign loop_first = looping && cycle == '0;
  assign updating = looping && cycle < 10'(LOOP_CYCLES);
  assign checking = looping && cycle <= 10'(LOOP_CYCLES);
  assign packing = looping && cycle >= 10'(DISCARDED_BITS) && cycle < 10'(LOOP_CYCLES);
  assign segment_end = (prologue && cycle == 10'(PROLOGUE_CYCLES - 1))
                    || (looping && cycle[2:0] == 3'd7 && cycle < 10'(LOOP_CYCLES - INTERPOLATION));
  assign interpolating = looping && cycle[2:0] != 3'd7 && cycle < 10'(LOOP_CYCLES);
  assign word_done = looping && cycle[5:0] == 6'd31
                  && cycle >= 10'(FIRST_WORD_CYCLE) && cycle <= 10'(LAST_WORD_CYCLE);
  assign pass_end = looping && cycle == 10'(LAST_CYCLE);

  // WORD REQUESTS
  // Words 0 and 1 are asked for in prologue cycles 1 and 2. Word w + 2 is
  // asked for in loop cycle 32 w + 16, once the last sample of word w has
  // been read from its buffer entry.
  logic       request_now;
  logic [4:0] request_index;

  always_comb begin
    request_now = 1'b0;
    request_index = '0;
    if (attempt_start) begin
      request_now = 1'b1;
      request_index = 5'd0;
    end else if (prologue && cycle == 10'd1) begin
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
  // starts belong to the attempt before and are dropped.
  logic [2:0]  outstanding;
  logic [2:0]  outstanding_next;
  logic [2:0]  stale;
  logic [4:0]  received;
  logic        word_taken;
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

  // Each buffer entry has its own clock gate in place of a load enable.
  for (genvar entry = 0; entry < 2; entry++) begin : g_entry
    logic        entry_clock;
    logic [63:0] held;

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      ((word_taken && received[0] == 1'(entry)) || reset),
      .scan_enable (scan_enable),
      .gated_clk   (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      held <= word_data;
    end

    assign word_buffer[entry] = held;
  end

  // GAIN
  logic [GAIN_WIDTH-1:0] gain;
  logic [1:0]            gain_step;

  always_ff @(posedge clk) begin
    if (attempt_start) begin
      gain <= block_start ? gains[0] : gains[gain_step];
    end
  end

  // SAMPLE SCALING
  // Sample k + 1 is picked from the buffer and multiplied by the four 3-bit
  // slices of the gain in loop cycle 8 k, and the partial products are
  // summed and scaled in 8 k + 1. Sample 0 is held from its response and
  // multiplied in the cycle after. Its sum goes straight into u at the end
  // of the prologue, so an answer in loop cycle -3 is the last one in time.
  localparam int SLICE_WIDTH = 3;
  localparam int SLICES = GAIN_WIDTH / SLICE_WIDTH;
  localparam int PARTIAL_WIDTH = SAMPLE_WIDTH + SLICE_WIDTH;
  localparam int PRODUCT_WIDTH = SAMPLE_WIDTH + GAIN_WIDTH;

  logic                                 pick_ahead;
  logic [2:0]                           number_ahead;     // low bits of k + 1
  logic [7:0]                           pick;             // one-hot buffer entry and position
  logic [SAMPLE_WIDTH-1:0]              buffered_sample;
  logic                                 first_sample;
  logic                                 first_ready;
  logic [SAMPLE_WIDTH-1:0]              first_word;
  logic                                 sample_load;
  logic signed [SAMPLE_WIDTH-1:0]       sample;
  logic                                 partial_valid;
  logic [SLICES-1:0][PARTIAL_WIDTH-1:0] partial;
  logic signed [PRODUCT_WIDTH-1:0]      product;
  logic signed [SCALED_WIDTH-1:0]       product_scaled;
  logic signed [SCALED_WIDTH-1:0]       scaled;           // p[m]
  logic signed [SCALED_WIDTH-1:0]       scaled_current;   // p[m - 1]

  // The pick is decoded in the last cycle of the segment before, so that
  // no counter decode sits in front of the multipliers.
  assign pick_ahead = (prologue && cycle == 10'(PROLOGUE_CYCLES - 1))
                   || (looping && cycle[2:0] == 3'd7 && cycle < 10'(LOOP_CYCLES - 2 * INTERPOLATION));
  assign number_ahead = prologue ? 3'd1 : cycle[5:3] + 3'd2;

  always_ff @(posedge clk) begin
    if (reset || replay || !pick_ahead) begin
      pick <= '0;
    end else begin
      pick <= 8'b1 << number_ahead;
    end
  end

  always_comb begin
    buffered_sample = '0;
    for (int position = 0; position < 8; position++) begin
      buffered_sample |= word_buffer[position / 4][16 * (position % 4) +: 16] & {16{pick[position]}};
    end
  end

  assign first_sample = prologue && word_taken && received == '0;

  always_ff @(posedge clk) begin
    if (first_sample) begin
      first_word <= word_data[15:0];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      first_ready <= 1'b0;
      partial_valid <= 1'b0;
    end else begin
      first_ready <= first_sample;
      partial_valid <= sample_load;
    end
  end

  // Nothing is picked in the prologue, so sample 0 can simply be ORed in.
  assign sample_load = pick != '0 || first_ready;
  assign sample = buffered_sample | (first_word & {SAMPLE_WIDTH{prologue}});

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
    if (segment_end) begin
      scaled_current <= prologue ? product_scaled : scaled;
    end
  end

  always_ff @(posedge clk) begin
    if (segment_end && prologue) begin
      u <= {product_scaled, 3'b000};
      slope <= '0;
    end else if (segment_end) begin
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
    .block_start          (block_start),
    .attempt_start        (attempt_start),
    .loop_first           (loop_first),
    .updating             (updating),
    .checking             (checking),
    .soft_limit           (soft_limit),
    .hard_limit           (hard_limit),
    .replay_allowed       (replay_allowed),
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

  // Word 7 and the end of the pass wait for the action cycle of H[544].
  always_ff @(posedge clk) begin
    if (reset) begin
      bit_valid <= 1'b0;
      bit_word <= '0;
      pass_done <= 1'b0;
    end else begin
      bit_valid <= (word_done || pass_end) && !replay;
      pass_done <= pass_end && !replay;
      if (word_done) begin
        bit_word <= cycle[8:6] - 3'd1;
      end else if (pass_end) begin
        bit_word <= 3'(WORDS - 1);
      end
    end
  end

endmodule
