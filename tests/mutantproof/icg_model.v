// Function of the kit's ICGx1 cell for formal runs, since its own model is a UDP that yosys cannot read.
module ICGx1_ASAP7_75t_R (
  input  CLK,
  input  ENA,
  input  SE,
  output GCLK
);

  reg latched;   // open while CLK is low

  always @* begin
    if (!CLK) latched = ENA | SE;
  end

  assign GCLK = CLK & latched;

endmodule
