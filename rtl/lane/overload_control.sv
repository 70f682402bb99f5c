// Loop state and update of one sub-modulator, with soft clamp, hard-limit check, saved state and gain step.
module overload_control
  import dsm_loop_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  reset,
  input  logic                                  scan_enable,

  input  logic                                  block_first,      // loop cycle 0 of a block's first attempt
  input  logic                                  limits_load,      // loop cycle -1
  input  logic                                  loop_first,       // loop cycle 0
  input  logic                                  looping,          // loop cycles 0 to 543
  input  logic [LIMIT_WIDTH-1:0]                soft_limit,
  input  logic [LIMIT_WIDTH-1:0]                hard_limit,
  input  logic                                  replay_allowed,
  input  logic signed [INPUT_WIDTH-1:0]         u,

  output logic                                  quantizer_bit,
  output logic [1:0]                            gain_step,
  output logic                                  replay,
  output logic                                  replay_event,
  output logic                                  loop_reset_event,
  output logic                                  replay_refused_event
);

  // The one-cycle loop (state, adders, clamp compare and select) is kept in
  // this module, apart from the sample path. Synthesis maps each module on
  // its own and, when it recovers area, lets every path grow up to the
  // deepest one of that module, so the loop must be the deepest path here.

  localparam int TERM_WIDTH = STATE_WIDTH_MAX;

  typedef logic [TERM_WIDTH-1:0] term_t;

  term_t [ORDER-1:0] state;   // sign-extended

  // LIMITS OF THE ATTEMPT
  // The negated soft limit is kept in a register, so that no negation sits
  // in front of the clamp select.
  logic [LIMIT_WIDTH-1:0]      soft_positive;
  logic signed [LIMIT_WIDTH:0] soft_negative;
  logic [LIMIT_WIDTH-1:0]      hard_positive;

  always_ff @(posedge clk) begin
    if (limits_load) begin
      soft_positive <= soft_limit;
      soft_negative <= (LIMIT_WIDTH + 1)'(0) - {1'b0, soft_limit};
      hard_positive <= hard_limit;
    end
  end

  // CLOCK GATES
  // The loop runs in its update cycles and in an action cycle. A replay
  // loads the saved state at the end of its action cycle, a loop reset
  // loads zero.
  logic clear;
  logic save;
  logic loop_clock;
  logic saved_clock;

  assign save = block_first;

  // A block that starts from a state over the hard limit clears its saved state in loop
  // cycle 1, from the registered flags of x[0], so that its replays start from zero and not
  // from that state. The saved state is first read by a replay in loop cycle 3.
  logic [ORDER-1:0] over;
  logic             saved_fresh;
  logic             saved_clear;

  always_ff @(posedge clk) begin
    if (reset) begin
      saved_fresh <= 1'b0;
    end else begin
      saved_fresh <= save;
    end
  end

  assign saved_clear = saved_fresh && over != '0;

  clock_gate u_loop_gate (
    .clk         (clk),
    .enable      (looping || replay || clear || reset),
    .scan_enable (scan_enable),
    .gated_clk   (loop_clock)
  );

  clock_gate u_saved_gate (
    .clk         (clk),
    .enable      (save || saved_clear || reset),
    .scan_enable (scan_enable),
    .gated_clk   (saved_clock)
  );

  // QUANTIZER BIT COPIES
  // Each state's feedback constant is selected by its own copy of the
  // quantizer bit, loaded with x7, so that no state waits for the buffer
  // tree of one high-fanout register. (* keep *) stops synthesis from
  // merging the equal registers.
  logic             x7_sign_next;
  logic [ORDER-1:0] quantizer_copy;

  assign quantizer_bit = !state[ORDER-1][STATE_WIDTH_MAX-1];

  for (genvar i = 0; i < ORDER; i++) begin : g_quantizer
    logic held;

    (* keep *)
    always_ff @(posedge loop_clock) begin
      if (reset) begin
        held <= 1'b1;
      end else begin
        held <= !x7_sign_next;
      end
    end

    assign quantizer_copy[i] = held;
  end

  // STATE UPDATES
  // Every update is one carry-save tree and one carry-propagate adder at
  // TERM_WIDTH bits, of which the state keeps its own width. A subtracted
  // term is inverted, and its +1 is added to the feedback constant.
  function automatic term_t feedback(input logic bit_value, input term_t coefficient, input logic [2:0] negated);
    return (bit_value ? -coefficient : coefficient) + term_t'(negated);
  endfunction

  function automatic term_t csa_sum(input term_t a, input term_t b, input term_t c);
    return a ^ b ^ c;
  endfunction

  function automatic term_t csa_carry(input term_t a, input term_t b, input term_t c);
    return ((a & b) | (a & c) | (b & c)) << 1;
  endfunction

  function automatic term_t add3(input term_t t0, input term_t t1, input term_t t2);
    return csa_sum(t0, t1, t2) + csa_carry(t0, t1, t2);
  endfunction

  function automatic term_t add5(input term_t t0, input term_t t1, input term_t t2, input term_t t3,
                                 input term_t t4);
    term_t s1;
    term_t c1;
    term_t s2;
    term_t c2;
    s1 = csa_sum(t0, t1, t2);
    c1 = csa_carry(t0, t1, t2);
    s2 = csa_sum(s1, c1, t3);
    c2 = csa_carry(s1, c1, t3);
    return add3(s2, c2, t4);
  endfunction

  function automatic term_t add9(input term_t t0, input term_t t1, input term_t t2, input term_t t3,
                                 input term_t t4, input term_t t5, input term_t t6, input term_t t7,
                                 input term_t t8);
    term_t s1;
    term_t c1;
    term_t s2;
    term_t c2;
    term_t s3;
    term_t c3;
    term_t s4;
    term_t c4;
    term_t s5;
    term_t c5;
    term_t s6;
    term_t c6;
    s1 = csa_sum(t0, t1, t2);
    c1 = csa_carry(t0, t1, t2);
    s2 = csa_sum(t3, t4, t5);
    c2 = csa_carry(t3, t4, t5);
    s3 = csa_sum(t6, t7, t8);
    c3 = csa_carry(t6, t7, t8);
    s4 = csa_sum(s1, c1, s2);
    c4 = csa_carry(s1, c1, s2);
    s5 = csa_sum(c2, s3, c3);
    c5 = csa_carry(c2, s3, c3);
    s6 = csa_sum(s4, c4, s5);
    c6 = csa_carry(s4, c4, s5);
    return add3(s6, c6, c5);
  endfunction

  logic signed [TERM_WIDTH-1:0] x1;
  logic signed [TERM_WIDTH-1:0] x2;
  logic signed [TERM_WIDTH-1:0] x3;
  logic signed [TERM_WIDTH-1:0] x4;
  logic signed [TERM_WIDTH-1:0] x5;
  logic signed [TERM_WIDTH-1:0] x6;
  logic signed [TERM_WIDTH-1:0] x7;
  term_t [ORDER-1:0]            sum;

  assign x1 = state[0];
  assign x2 = state[1];
  assign x3 = state[2];
  assign x4 = state[3];
  assign x5 = state[4];
  assign x6 = state[5];
  assign x7 = state[6];

  assign sum[0] = add5(x1, TERM_WIDTH'(u >>> 8), ~TERM_WIDTH'(u >>> 12), TERM_WIDTH'(u >>> 16),
                       feedback(quantizer_copy[0], TERM_WIDTH'(X1_FEEDBACK), 1));
  assign sum[1] = add9(x2, x1 >>> 3, ~(x3 >>> 3), x3 >>> 6, x3 >>> 7, ~(x2 >>> 6), x2 >>> 9, x2 >>> 10,
                       feedback(quantizer_copy[1], TERM_WIDTH'(X2_FEEDBACK), 2));
  assign sum[2] = add3(x3, x2 >>> 3, feedback(quantizer_copy[2], TERM_WIDTH'(X3_FEEDBACK), 0));
  assign sum[3] = add9(x4, x3 >>> 2, ~(x5 >>> 2), ~(x5 >>> 4), x5 >>> 7, ~(x4 >>> 5), ~(x4 >>> 7), x4 >>> 10,
                       feedback(quantizer_copy[3], TERM_WIDTH'(X4_FEEDBACK), 4));
  assign sum[4] = add3(x5, x4 >>> 3, feedback(quantizer_copy[4], TERM_WIDTH'(X5_FEEDBACK), 0));
  assign sum[5] = add9(x6, x5 >>> 2, ~(x7 >>> 4), ~(x7 >>> 5), x7 >>> 9, ~(x6 >>> 4), ~(x6 >>> 5), x6 >>> 9,
                       feedback(quantizer_copy[5], TERM_WIDTH'(X6_FEEDBACK), 4));
  assign sum[6] = add3(x7, x6, feedback(quantizer_copy[6], TERM_WIDTH'(X7_FEEDBACK), 0));

  // PER-STATE COMPARES, CLAMP AND REGISTERS
  logic [ORDER-1:0] over_now;

  // One compare per state and limit covers both signs. With m = x for
  // x >= 0 and m = -x - 1 for x < 0, the carry of m - T - 1 + sign is set
  // exactly when x > T or x < -T.
  for (genvar i = 0; i < ORDER; i++) begin : g_state
    localparam int WIDTH = state_width(i);
    localparam int SHIFT = limit_shift(i);

    logic                    sign;
    term_t                   magnitude;
    term_t                   soft_threshold;
    term_t                   hard_threshold;
    logic [TERM_WIDTH:0]     soft_difference;
    logic [TERM_WIDTH:0]     hard_difference;
    logic                    soft_over;
    logic                    keep_sum;
    logic signed [WIDTH-1:0] override;
    logic signed [WIDTH-1:0] following;
    logic signed [WIDTH-1:0] value;
    logic signed [WIDTH-1:0] saved;

    assign sign = state[i][TERM_WIDTH-1];
    assign magnitude = state[i] ^ {TERM_WIDTH{sign}};
    assign soft_threshold = term_t'(soft_positive) << SHIFT;
    assign hard_threshold = term_t'(hard_positive) << SHIFT;
    assign soft_difference = {1'b0, magnitude} + {1'b0, ~soft_threshold} + (TERM_WIDTH + 1)'(sign);
    assign hard_difference = {1'b0, magnitude} + {1'b0, ~hard_threshold} + (TERM_WIDTH + 1)'(sign);
    assign soft_over = soft_difference[TERM_WIDTH];
    assign over_now[i] = hard_difference[TERM_WIDTH];

    // Every other choice is known early, so the sum meets it in the last gate.
    assign keep_sum = !(clear || replay || soft_over);

    always_comb begin
      if (clear) begin
        override = '0;
      end else if (replay) begin
        override = saved;
      end else if (soft_over && !sign) begin
        override = WIDTH'(soft_threshold);
      end else if (soft_over) begin
        override = WIDTH'(TERM_WIDTH'(soft_negative) <<< SHIFT);
      end else begin
        override = '0;
      end
    end

    assign following = (sum[i][WIDTH-1:0] & {WIDTH{keep_sum}}) | override;

    always_ff @(posedge loop_clock) begin
      if (reset) begin
        value <= '0;
      end else begin
        value <= following;
      end
    end

    always_ff @(posedge saved_clock) begin
      if (reset || saved_clear) begin
        saved <= '0;
      end else begin
        saved <= value;
      end
    end

    assign state[i] = TERM_WIDTH'(value);
  end

  assign x7_sign_next = g_state[ORDER-1].following[X7_WIDTH-1];

  // HARD LIMIT
  // H[n] is compared in loop cycle n, reduced in n + 1 and acts in n + 2.
  // Whether a hit may be replayed is decided with the flag, from the gain
  // step of the attempt that checked it, because H[542] and H[543] act after
  // the loop has stopped and maybe in the next block's first loop cycles.
  logic checked;
  logic replayable;
  logic hit;
  logic hit_replayable;
  logic quiet_first;
  logic quiet_second;
  logic action;
  logic replay_wanted;

  always_ff @(posedge clk) begin
    if (reset) begin
      over <= '0;
      checked <= 1'b0;
      replayable <= 1'b0;
      hit <= 1'b0;
      hit_replayable <= 1'b0;
      quiet_first <= 1'b0;
      quiet_second <= 1'b0;
    end else begin
      over <= over_now;
      checked <= looping;
      replayable <= looping && !loop_first && gain_step != 2'(LAST_GAIN_STEP);
      hit <= checked && over != '0;
      hit_replayable <= replayable;
      quiet_first <= action;
      quiet_second <= quiet_first;
    end
  end

  // ACTION CYCLE
  // The two flags behind an action belong to the same event and are dropped.
  assign action = hit && !quiet_first && !quiet_second;
  assign replay_wanted = action && hit_replayable;
  assign replay = replay_wanted && replay_allowed;
  assign clear = action && !replay;

  // GAIN STEP AND EVENTS
  always_ff @(posedge clk) begin
    if (reset) begin
      gain_step <= 2'd0;
      replay_event <= 1'b0;
      loop_reset_event <= 1'b0;
      replay_refused_event <= 1'b0;
    end else begin
      if (block_first) begin
        gain_step <= 2'd0;
      end else if (replay) begin
        gain_step <= gain_step + 2'd1;
      end
      replay_event <= replay;
      loop_reset_event <= clear;
      replay_refused_event <= replay_wanted && !replay_allowed;
    end
  end

endmodule
