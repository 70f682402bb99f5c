// Simulation model of the two-flop synchronizer in which a changing bit can settle a cycle late.
module synchronizer_settling #(
  parameter int WIDTH = 1,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             clk,
  input  logic             reset,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  logic [WIDTH-1:0] first_stage;
  logic [WIDTH-1:0] second_stage;
  logic [WIDTH-1:0] previous_input;

  // A bit that changed since the last edge can be taken as its old value, as a metastable
  // first stage that resolves the wrong way would. It is never late by more than a cycle.
  always_ff @(posedge clk) begin
    previous_input <= data_in;
    if (reset) begin
      first_stage <= RESET_VALUE;
      second_stage <= RESET_VALUE;
    end else begin
      for (int bit_index = 0; bit_index < WIDTH; bit_index++) begin
        if (data_in[bit_index] != previous_input[bit_index] && $urandom_range(0, 1) == 0) begin
          first_stage[bit_index] <= previous_input[bit_index];
        end else begin
          first_stage[bit_index] <= data_in[bit_index];
        end
      end
      second_stage <= first_stage;
    end
  end

  assign data_out = second_stage;

endmodule
