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
  output logic core_reset_next,     // core_reset of the next cycle
  output logic core_reset_status,   // core_reset seen since the last clk_cfg edge, for clk_cfg
  output logic cfg_reset,
  output logic cfg_reset_ahead,     // cfg_reset at the next clk_cfg edge
  output logic cfg_phase            // first clk_core cycle of a clk_cfg cycle
);

  logic       core_rst_n_synced;
  logic       cfg_rst_n_synced;
  logic       core_reset_last;
  logic       cfg_request;
  logic [5:0] stop_delay;
  logic       divider_reset;
  logic       divider;
  logic       divided_clock;
  logic [1:0] release_count;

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
  assign core_reset_next = !core_rst_n_synced;

  always_ff @(posedge core_clock) begin
    core_reset <= core_reset_next;
    core_reset_last <= core_reset;
  end

  // Every signal from clk_core to clk_cfg changes only at the clk_core edge between two
  // clk_cfg edges, so that it is stable at the clk_cfg edge in hardware and in simulation.
  // The status covers the three clk_core cycles up to the clk_cfg edge that reads it.
  always_ff @(posedge core_clock) begin
    if (cfg_phase) begin
      core_reset_status <= core_reset_last || core_reset || core_reset_next;
    end
  end

  // CLK_CFG DIVIDER
  // Only cfg_rst_n stops the divider, so the clk_cfg domain keeps running through a core reset.
  // The divider stops six cycles after the request, one clk_cfg cycle after control_regs has
  // taken its reset, so that no ready is left high while the clock stands.
  assign cfg_request = !cfg_rst_n_synced;

  always_ff @(posedge core_clock) begin
    stop_delay <= {stop_delay[4:0], cfg_request};
    divider_reset <= &stop_delay;
  end

  // cfg_phase is a data copy of the divider, because the divider output is a clock net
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
  // cfg_reset_ahead leads cfg_reset by one clk_cfg cycle, so that control_regs raises no ready
  // for the edge at which its reset is applied. The reset is held for at least four clk_cfg
  // edges after the divider starts, because clk_cfg has no edge while the divider is held.
  always_ff @(posedge core_clock) begin
    if (divider_reset) begin
      release_count <= '0;
      cfg_reset_ahead <= 1'b1;
      cfg_reset <= 1'b1;
    end else if (cfg_phase) begin
      if (cfg_request) begin
        release_count <= '0;
        cfg_reset_ahead <= 1'b1;
      end else begin
        if (release_count != 2'd3) begin
          release_count <= release_count + 2'd1;
        end
        cfg_reset_ahead <= release_count != 2'd3;
      end
      cfg_reset <= cfg_reset_ahead;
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
