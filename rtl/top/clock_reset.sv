// Clock muxes, clk_cfg divider and reset synchronizers of the top.
module clock_reset (
  input  logic clk_core,
  input  logic scan_clk,
  input  logic scan_mode,
  input  logic core_rst_n,
  input  logic cfg_rst_n,
  output logic core_clock,
  output logic cfg_clock,
  output logic clk_cfg_out,
  output logic core_reset,
  output logic core_reset_status,   // core_reset in this or the previous cycle
  output logic cfg_reset,
  output logic cfg_phase            // first clk_core cycle of a clk_cfg cycle
);

  logic core_rst_n_synced;
  logic cfg_rst_n_synced;
  logic divider_reset;
  logic divider;
  logic divided_clock;
  logic [3:0] release_count;

  // CLK_CORE
  clock_mux u_core_mux (
    .clk_functional (clk_core),
    .clk_scan       (scan_clk),
    .scan_mode      (scan_mode),
    .clk_out        (core_clock)
  );

  // RESET SYNCHRONIZERS
  synchronizer u_core_reset_sync (
    .clk      (core_clock),
    .reset    (1'b0),
    .data_in  (core_rst_n),
    .data_out (core_rst_n_synced)
  );

  synchronizer u_cfg_reset_sync (
    .clk      (core_clock),
    .reset    (1'b0),
    .data_in  (cfg_rst_n),
    .data_out (cfg_rst_n_synced)
  );

  // CORE RESET
  always_ff @(posedge core_clock) begin
    core_reset <= !core_rst_n_synced;
    core_reset_status <= core_reset || !core_rst_n_synced;
  end

  // CLK_CFG DIVIDER
  // Only cfg_rst_n stops the divider, so the clk_cfg domain keeps running through a core reset.
  // cfg_phase is a separate data copy of the divider, because the divider output is a clock net.
  always_ff @(posedge core_clock) begin
    divider_reset <= !cfg_rst_n_synced;
  end

  always_ff @(posedge core_clock) begin
    if (divider_reset) begin
      divider <= 1'b0;
      cfg_phase <= 1'b0;
    end else begin
      divider <= !divider;
      cfg_phase <= !cfg_phase;
    end
  end

  // CLK_CFG DOMAIN RESET
  // The reset is held for 16 clk_core cycles (8 clk_cfg cycles) after the divider starts,
  // because clk_cfg has no edge while the divider is held.
  always_ff @(posedge core_clock) begin
    if (divider_reset) begin
      release_count <= '0;
      cfg_reset <= 1'b1;
    end else begin
      if (release_count != 4'hF) begin
        release_count <= release_count + 4'd1;
      end
      cfg_reset <= release_count != 4'hF;
    end
  end

  // CLK_CFG TREE
  clock_buffer u_divider_buffer (
    .clk_in  (divider),
    .clk_out (divided_clock)
  );

  clock_mux u_cfg_mux (
    .clk_functional (divided_clock),
    .clk_scan       (scan_clk),
    .scan_mode      (scan_mode),
    .clk_out        (cfg_clock)
  );

  clock_buffer u_output_buffer (
    .clk_in  (cfg_clock),
    .clk_out (clk_cfg_out)
  );

endmodule
