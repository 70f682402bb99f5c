// Sends the finished bit words of all sub-modulators on the lane bits port, one per cycle.
module bit_writer #(
  parameter int SUBMODS = 6
) (
  input  logic                     clk,
  input  logic                     reset,
  input  logic                     scan_enable,
  input  logic [SUBMODS-1:0]       word_valid,
  input  logic [SUBMODS-1:0][63:0] word_data,
  input  logic [SUBMODS-1:0][2:0]  word_number,
  input  logic [SUBMODS-1:0][3:0]  block_number,
  output logic                     bits_valid,
  output logic [63:0]              bits_data,
  output logic [3:0]               bits_num,
  output logic [2:0]               bits_word
);

  // HELD WORDS
  // One word per sub-modulator is enough. A sub-modulator finishes at most one word in
  // 64 cycles, and a held word leaves within SUBMODS cycles, so word 7 of a block also
  // leaves after the other words of that block.
  logic [SUBMODS-1:0] held_valid;
  logic [63:0]        held_data [SUBMODS];
  logic [2:0]         held_word [SUBMODS];
  logic [3:0]         held_block [SUBMODS];
  logic [SUBMODS-1:0] grant;

  for (genvar index = 0; index < SUBMODS; index++) begin : g_hold
    logic        hold_clock;
    logic [63:0] data;
    logic [2:0]  word;
    logic [3:0]  block;

    clock_gate u_hold_gate (
      .clk         (clk),
      .enable      (word_valid[index] || reset),
      .scan_enable (scan_enable),
      .gated_clk   (hold_clock)
    );

    always_ff @(posedge hold_clock) begin
      data <= word_data[index];
      word <= word_number[index];
      block <= block_number[index];
    end

    assign held_data[index] = data;
    assign held_word[index] = word;
    assign held_block[index] = block;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      held_valid <= '0;
    end else begin
      held_valid <= word_valid | (held_valid & ~grant);
    end
  end

  // OUTPUT SELECT
  logic [63:0] selected_data;
  logic [2:0]  selected_word;
  logic [3:0]  selected_block;

  assign grant = held_valid & (~held_valid + 1'b1);

  always_comb begin
    selected_data = '0;
    selected_word = '0;
    selected_block = '0;
    for (int index = 0; index < SUBMODS; index++) begin
      selected_data = selected_data | (held_data[index] & {64{grant[index]}});
      selected_word = selected_word | (held_word[index] & {3{grant[index]}});
      selected_block = selected_block | (held_block[index] & {4{grant[index]}});
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      bits_valid <= 1'b0;
      bits_num <= '0;
      bits_word <= '0;
    end else begin
      bits_valid <= held_valid != '0;
      bits_num <= selected_block;
      bits_word <= selected_word;
    end
  end

  always_ff @(posedge clk) begin
    if (held_valid != '0) begin
      bits_data <= selected_data;
    end
  end

endmodule
