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
  logic       clear;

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
  logic sample_select;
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
  assign sample_select = looping && cycle[2:0] == 3'd0 && cycle < 10'(LOOP_CYCLES - INTERPOLATION);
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
  // Sample k + 1 is picked in loop cycle 8 k, multiplied in 8 k + 1 and
  // scaled in 8 k + 2. Sample 0 is picked straight from its response in the
  // prologue, to leave the most time for word 0 to arrive. An answer in loop
  // cycle -3 is the last one that reaches u before loop cycle 0.
  logic [2:0]                      sample_number;    // low bits of k + 1
  logic [SAMPLE_WIDTH-1:0]         buffered_sample;
  logic                            first_sample;
  logic                            sample_load;
  logic                            sample_valid;
  logic signed [SAMPLE_WIDTH-1:0]  sample;
  logic signed [6:0]               gain_high;
  logic signed [6:0]               gain_low;
  logic signed [22:0]              partial_high;
  logic signed [22:0]              partial_low;
  logic                            partial_valid;
  logic signed [27:0]              product;
  logic signed [SCALED_WIDTH-1:0]  scaled;
  logic signed [SCALED_WIDTH-1:0]  scaled_current;   // p[m - 1]
  logic signed [SCALED_WIDTH-1:0]  scaled_next;      // p[m]

  assign sample_number = cycle[5:3] + 3'd1;
  assign buffered_sample = word_buffer[sample_number[2]][16 * sample_number[1:0] +: 16];
  assign first_sample = prologue && word_taken && received == '0;
  assign sample_load = sample_select || first_sample;
  assign gain_high = {1'b0, gain[11:6]};
  assign gain_low = {1'b0, gain[5:0]};

  always_ff @(posedge clk) begin
    if (reset) begin
      sample_valid <= 1'b0;
      partial_valid <= 1'b0;
    end else begin
      sample_valid <= sample_load;
      partial_valid <= sample_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (sample_load) begin
      sample <= prologue ? word_data[15:0] : buffered_sample;
    end
  end

  logic product_clock;

  clock_gate u_product_gate (
    .clk         (clk),
    .enable      (sample_valid || reset),
    .scan_enable (scan_enable),
    .gated_clk   (product_clock)
  );

  always_ff @(posedge product_clock) begin
    partial_high <= sample * gain_high;
    partial_low <= sample * gain_low;
  end

  assign product = (28'(partial_high) <<< 6) + 28'(partial_low);
  assign scaled = SCALED_WIDTH'(product >>> GAIN_FRACTION);

  // INTERPOLATOR
  // u[n] = 8 p[m - 1] + j (p[m] - p[m - 1]) is built by adding the slope
  // once per loop cycle. The prologue ends with p[0] taken straight from the
  // partial products, so that p[-1] = p[0] and the slope of segment 0 is zero.
  logic signed [INPUT_WIDTH-1:0]  u;
  logic signed [SCALED_WIDTH:0]   slope;

  always_ff @(posedge clk) begin
    if (partial_valid) begin
      scaled_next <= scaled;
    end
    if (segment_end) begin
      scaled_current <= prologue ? scaled : scaled_next;
    end
  end

  always_ff @(posedge clk) begin
    if (segment_end && prologue) begin
      u <= {scaled, 3'b000};
      slope <= '0;
    end else if (segment_end) begin
      u <= {scaled_current, 3'b000};
      slope <= (SCALED_WIDTH + 1)'(scaled_next) - (SCALED_WIDTH + 1)'(scaled_current);
    end else if (interpolating) begin
      u <= u + INPUT_WIDTH'(slope);
    end
  end

  // LOOP FILTER
  logic [ORDER-1:0][STATE_WIDTH_MAX-1:0] state;
  logic [ORDER-1:0][STATE_WIDTH_MAX-1:0] sum;
  logic [ORDER-1:0][STATE_WIDTH_MAX-1:0] soft_high;
  logic [ORDER-1:0][STATE_WIDTH_MAX-1:0] soft_low;
  logic [ORDER-1:0][STATE_WIDTH_MAX-1:0] saved_state;
  logic [ORDER-1:0]                      clamp_high;
  logic [ORDER-1:0]                      clamp_low;

  logic signed [X1_WIDTH-1:0] x1;
  logic signed [X2_WIDTH-1:0] x2;
  logic signed [X3_WIDTH-1:0] x3;
  logic signed [X4_WIDTH-1:0] x4;
  logic signed [X5_WIDTH-1:0] x5;
  logic signed [X6_WIDTH-1:0] x6;
  logic signed [X7_WIDTH-1:0] x7;

  assign x1 = state[0][X1_WIDTH-1:0];
  assign x2 = state[1][X2_WIDTH-1:0];
  assign x3 = state[2][X3_WIDTH-1:0];
  assign x4 = state[3][X4_WIDTH-1:0];
  assign x5 = state[4][X5_WIDTH-1:0];
  assign x6 = state[5][X6_WIDTH-1:0];
  assign x7 = state[6][X7_WIDTH-1:0];

  // Quantizer and feedback select
  logic                       quantizer_bit;
  logic signed [X1_WIDTH-1:0] x1_feedback;
  logic signed [X2_WIDTH-1:0] x2_feedback;
  logic signed [X3_WIDTH-1:0] x3_feedback;
  logic signed [X4_WIDTH-1:0] x4_feedback;
  logic signed [X5_WIDTH-1:0] x5_feedback;
  logic signed [X6_WIDTH-1:0] x6_feedback;
  logic signed [X7_WIDTH-1:0] x7_feedback;

  assign quantizer_bit = !x7[X7_WIDTH-1];
  assign x1_feedback = quantizer_bit ? -X1_FEEDBACK : X1_FEEDBACK;
  assign x2_feedback = quantizer_bit ? -X2_FEEDBACK : X2_FEEDBACK;
  assign x3_feedback = quantizer_bit ? -X3_FEEDBACK : X3_FEEDBACK;
  assign x4_feedback = quantizer_bit ? -X4_FEEDBACK : X4_FEEDBACK;
  assign x5_feedback = quantizer_bit ? -X5_FEEDBACK : X5_FEEDBACK;
  assign x6_feedback = quantizer_bit ? -X6_FEEDBACK : X6_FEEDBACK;
  assign x7_feedback = quantizer_bit ? -X7_FEEDBACK : X7_FEEDBACK;

  // State updates
  logic signed [X1_WIDTH-1:0] x1_sum;
  logic signed [X2_WIDTH-1:0] x2_sum;
  logic signed [X3_WIDTH-1:0] x3_sum;
  logic signed [X4_WIDTH-1:0] x4_sum;
  logic signed [X5_WIDTH-1:0] x5_sum;
  logic signed [X6_WIDTH-1:0] x6_sum;
  logic signed [X7_WIDTH-1:0] x7_sum;

  assign x1_sum = x1 + X1_WIDTH'(u >>> 8) - X1_WIDTH'(u >>> 12) + X1_WIDTH'(u >>> 16) + x1_feedback;
  assign x2_sum = x2 + (x1 >>> 3) - (x3 >>> 3) + (x3 >>> 6) + (x3 >>> 7)
                - (x2 >>> 6) + (x2 >>> 9) + (x2 >>> 10) + x2_feedback;
  assign x3_sum = x3 + (x2 >>> 3) + x3_feedback;
  assign x4_sum = x4 + (x3 >>> 2) - (x5 >>> 2) - (x5 >>> 4) + (x5 >>> 7)
                - (x4 >>> 5) - (x4 >>> 7) + (x4 >>> 10) + x4_feedback;
  assign x5_sum = x5 + (x4 >>> 3) + x5_feedback;
  assign x6_sum = x6 + (x5 >>> 2) - X6_WIDTH'(x7 >>> 4) - X6_WIDTH'(x7 >>> 5) + X6_WIDTH'(x7 >>> 9)
                - (x6 >>> 4) - (x6 >>> 5) + (x6 >>> 9) + x6_feedback;
  assign x7_sum = x7 + x6 + x7_feedback;

  assign sum[0] = STATE_WIDTH_MAX'(x1_sum);
  assign sum[1] = STATE_WIDTH_MAX'(x2_sum);
  assign sum[2] = STATE_WIDTH_MAX'(x3_sum);
  assign sum[3] = STATE_WIDTH_MAX'(x4_sum);
  assign sum[4] = STATE_WIDTH_MAX'(x5_sum);
  assign sum[5] = STATE_WIDTH_MAX'(x6_sum);
  assign sum[6] = STATE_WIDTH_MAX'(x7_sum);

  // State registers
  // The gate runs the loop in its update cycles and in an action cycle. A
  // replay loads the saved state at the end of its action cycle, a loop
  // reset loads zero.
  logic loop_clock;

  clock_gate u_loop_gate (
    .clk         (clk),
    .enable      (updating || replay || clear || reset),
    .scan_enable (scan_enable),
    .gated_clk   (loop_clock)
  );

  for (genvar i = 0; i < ORDER; i++) begin : g_state
    localparam int WIDTH = state_width(i);

    logic signed [WIDTH-1:0] value;
    logic signed [WIDTH-1:0] following;

    always_comb begin
      if (clear) begin
        following = '0;
      end else if (replay) begin
        following = saved_state[i][WIDTH-1:0];
      end else if (clamp_high[i]) begin
        following = soft_high[i][WIDTH-1:0];
      end else if (clamp_low[i]) begin
        following = soft_low[i][WIDTH-1:0];
      end else begin
        following = sum[i][WIDTH-1:0];
      end
    end

    always_ff @(posedge loop_clock) begin
      if (reset) begin
        value <= '0;
      end else begin
        value <= following;
      end
    end

    assign state[i] = STATE_WIDTH_MAX'(value);
  end

  // OVERLOAD CONTROL
  overload_control u_overload (
    .clk                  (clk),
    .reset                (reset),
    .scan_enable          (scan_enable),
    .block_start          (block_start),
    .attempt_start        (attempt_start),
    .loop_first           (loop_first),
    .checking             (checking),
    .soft_limit           (soft_limit),
    .hard_limit           (hard_limit),
    .replay_allowed       (replay_allowed),
    .state                (state),
    .clamp_high           (clamp_high),
    .clamp_low            (clamp_low),
    .soft_high            (soft_high),
    .soft_low             (soft_low),
    .saved_state          (saved_state),
    .gain_step            (gain_step),
    .replay               (replay),
    .clear                (clear),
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
