// AXI4-Stream slave that splits each beat into eight lane samples.
module stream_ingest (
  input  logic         clk,
  input  logic         reset,
  input  logic         reset_next,
  input  logic [127:0] s_axis_tdata,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,
  input  logic [7:0]   lane_accept,
  output logic [7:0]   sample_valid,
  output logic [127:0] sample_data
);

  logic accept_ok;
  logic beat_valid;
  logic [127:0] beat_data;

  // READY
  // Ready is high at most every other cycle, so a stall raised from registered state lets
  // at most one more beat through, and the sample buffers hold it in their packing registers.
  // reset_next keeps ready low in the first cycle of a core reset as well.
  assign accept_ok = !reset_next && (&lane_accept);

  always_ff @(posedge clk) begin
    if (reset) begin
      s_axis_tready <= 1'b0;
    end else begin
      s_axis_tready <= !s_axis_tready && accept_ok;
    end
  end

  // PIN REGISTERS
  always_ff @(posedge clk) begin
    if (reset) begin
      beat_valid <= 1'b0;
      beat_data <= '0;
    end else begin
      beat_valid <= s_axis_tvalid && s_axis_tready;
      beat_data <= s_axis_tdata;
    end
  end

  // LANE SAMPLES
  always_ff @(posedge clk) begin
    if (reset) begin
      sample_valid <= '0;
      sample_data <= '0;
    end else begin
      sample_valid <= {8{beat_valid}};
      sample_data <= beat_data;
    end
  end

endmodule
