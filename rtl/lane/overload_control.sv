// Soft clamp, hard-limit check, saved state and gain step of one sub-modulator.
module overload_control
  import dsm_loop_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  reset,
  input  logic                                  scan_enable,

  input  logic                                  block_start,      // dispatch of a new block
  input  logic                                  attempt_start,    // limits are taken here
  input  logic                                  loop_first,       // loop cycle 0
  input  logic                                  checking,         // loop cycles 0 to 544
  input  logic [LIMIT_WIDTH-1:0]                soft_limit,
  input  logic [LIMIT_WIDTH-1:0]                hard_limit,
  input  logic                                  replay_allowed,
  input  logic [ORDER-1:0][STATE_WIDTH_MAX-1:0] state,

  output logic [ORDER-1:0]                      clamp_high,
  output logic [ORDER-1:0]                      clamp_low,
  output logic [ORDER-1:0][STATE_WIDTH_MAX-1:0] soft_high,
  output logic [ORDER-1:0][STATE_WIDTH_MAX-1:0] soft_low,
  output logic [ORDER-1:0][STATE_WIDTH_MAX-1:0] saved_state,
  output logic [1:0]                            gain_step,
  output logic                                  replay,
  output logic                                  clear,
  output logic                                  replay_event,
  output logic                                  loop_reset_event,
  output logic                                  replay_refused_event
);

  // LIMITS OF THE ATTEMPT
  // The negated soft limit is kept in a register, so that no negation sits
  // in front of the clamp select.
  logic [LIMIT_WIDTH-1:0]      soft_positive;
  logic signed [LIMIT_WIDTH:0] soft_negative;
  logic [LIMIT_WIDTH-1:0]      hard_positive;

  always_ff @(posedge clk) begin
    if (attempt_start) begin
      soft_positive <= soft_limit;
      soft_negative <= (LIMIT_WIDTH + 1)'(0) - {1'b0, soft_limit};
      hard_positive <= hard_limit;
    end
  end

  // SAVED STATE
  logic save;
  logic saved_clock;

  assign save = loop_first && gain_step == 2'd0;

  clock_gate u_saved_gate (
    .clk         (clk),
    .enable      (save || reset),
    .scan_enable (scan_enable),
    .gated_clk   (saved_clock)
  );

  // PER-STATE COMPARES
  logic [ORDER-1:0] over_now;
  logic [ORDER-1:0] over;

  // One compare per state and limit covers both signs. With m = x for
  // x >= 0 and m = -x - 1 for x < 0, the carry of m - T - 1 + sign is set
  // exactly when x > T or x < -T.
  for (genvar i = 0; i < ORDER; i++) begin : g_state
    localparam int WIDTH = state_width(i);
    localparam int SHIFT = limit_shift(i);

    logic                            sign;
    logic [STATE_WIDTH_MAX-1:0]      magnitude;
    logic [STATE_WIDTH_MAX-1:0]      soft_threshold;
    logic [STATE_WIDTH_MAX-1:0]      hard_threshold;
    logic [STATE_WIDTH_MAX:0]        soft_difference;
    logic [STATE_WIDTH_MAX:0]        hard_difference;
    logic                            soft_over;
    logic signed [STATE_WIDTH_MAX-1:0] soft_below;
    logic signed [WIDTH-1:0]         saved;

    assign sign = state[i][STATE_WIDTH_MAX-1];
    assign magnitude = state[i] ^ {STATE_WIDTH_MAX{sign}};
    assign soft_threshold = STATE_WIDTH_MAX'(soft_positive) << SHIFT;
    assign hard_threshold = STATE_WIDTH_MAX'(hard_positive) << SHIFT;
    assign soft_difference = {1'b0, magnitude} + {1'b0, ~soft_threshold} + (STATE_WIDTH_MAX + 1)'(sign);
    assign hard_difference = {1'b0, magnitude} + {1'b0, ~hard_threshold} + (STATE_WIDTH_MAX + 1)'(sign);
    assign soft_over = soft_difference[STATE_WIDTH_MAX];
    assign over_now[i] = hard_difference[STATE_WIDTH_MAX];

    // Soft clamp, decided on the registered state beside the loop adders
    assign soft_below = STATE_WIDTH_MAX'(soft_negative) <<< SHIFT;
    assign clamp_high[i] = soft_over && !sign;
    assign clamp_low[i] = soft_over && sign;
    assign soft_high[i] = soft_threshold;
    assign soft_low[i] = soft_below;

    always_ff @(posedge saved_clock) begin
      if (reset) begin
        saved <= '0;
      end else begin
        saved <= state[i][WIDTH-1:0];
      end
    end

    assign saved_state[i] = STATE_WIDTH_MAX'(saved);
  end

  // HARD LIMIT
  // H[n] is compared in loop cycle n, reduced in n + 1 and acts in n + 2.
  logic checked;
  logic checked_later;
  logic hit;
  logic hit_later;
  logic quiet_first;
  logic quiet_second;
  logic action;
  logic replay_wanted;

  always_ff @(posedge clk) begin
    if (reset) begin
      over <= '0;
      checked <= 1'b0;
      checked_later <= 1'b0;
      hit <= 1'b0;
      hit_later <= 1'b0;
      quiet_first <= 1'b0;
      quiet_second <= 1'b0;
    end else begin
      over <= over_now;
      checked <= checking;
      checked_later <= checking && !loop_first;
      hit <= checked && over != '0;
      hit_later <= checked_later;
      quiet_first <= action;
      quiet_second <= quiet_first;
    end
  end

  // ACTION CYCLE
  // The two flags behind an action belong to the same event and are dropped.
  assign action = hit && !quiet_first && !quiet_second;
  assign replay_wanted = action && hit_later && gain_step != 2'(LAST_GAIN_STEP);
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
      if (block_start) begin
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
