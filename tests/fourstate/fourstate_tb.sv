// Checks that no control output of dsm_top is unknown once its domain's reset has acted.
module fourstate_tb;

  timeunit 1ps;
  timeprecision 1ps;

  localparam int LANES = 8;
  localparam int CORE_RESET_CYCLES = 16;   // minimum low time of core_rst_n and cfg_rst_n
  localparam int TX_RESET_CYCLES = 4;      // and of core_rst_n and txK_rst_n in clk_txK cycles
  localparam int HOLD_CYCLES = 64;         // extra low time of the reset that is released last
  localparam int PULSE_CYCLE = 500;        // start of the reset pulse, while both blocks are in their pass
  localparam int STREAM_BEATS = 128;       // two blocks after each release
  localparam int AXI_TIMEOUT = 64;         // clk_cfg edges for one handshake or response
  localparam logic [7:0] IDLE_BYTE = 8'h55;

  // RUN SETTINGS
  int    core_period;
  int    tx_period;
  int    scan_period;
  int    run_cycles;
  int    reset_cycles;
  string order;

  initial begin
    if (!$value$plusargs("core_period_ps=%d", core_period) ||
        !$value$plusargs("tx_period_ps=%d", tx_period) ||
        !$value$plusargs("scan_period_ps=%d", scan_period) ||
        !$value$plusargs("cycles=%d", run_cycles) ||
        !$value$plusargs("order=%s", order)) begin
      $display("FOURSTATE ERROR missing plusarg (core_period_ps, tx_period_ps, scan_period_ps, cycles, order)");
      $finish;
    end
    if (order != "together" && order != "core" && order != "cfg") begin
      $display("FOURSTATE ERROR unknown order %s", order);
      $finish;
    end
    reset_cycles = (TX_RESET_CYCLES * tx_period + core_period - 1) / core_period;
    if (reset_cycles < CORE_RESET_CYCLES) begin
      reset_cycles = CORE_RESET_CYCLES;
    end
  end

  // CLOCKS
  logic             clk_core = 1'b0;
  logic [LANES-1:0] clk_tx = '0;
  logic             scan_clk = 1'b0;
  int               cycle = 0;

  initial begin
    #1;
    forever begin
      #(core_period - core_period / 2);
      clk_core = 1'b1;
      cycle++;
      #(core_period / 2);
      clk_core = 1'b0;
    end
  end

  // Frequency-locked to clk_core, each lane at its own phase
  for (genvar lane = 0; lane < LANES; lane++) begin : g_tx_clock
    initial begin
      #(1 + 173 + 211 * lane);
      forever begin
        clk_tx[lane] = 1'b1;
        #(tx_period / 2);
        clk_tx[lane] = 1'b0;
        #(tx_period - tx_period / 2);
      end
    end
  end

  initial begin
    #1;
    forever begin
      #(scan_period / 2);
      scan_clk = !scan_clk;
    end
  end

  // DESIGN
  logic             core_rst_n = 1'b0;
  logic             cfg_rst_n = 1'b0;
  logic [LANES-1:0] tx_rst_n = '0;
  logic             clk_cfg_out;
  logic [127:0]     s_axis_tdata = '0;
  logic             s_axis_tvalid = 1'b0;
  logic             s_axis_tready;
  logic [11:0]      s_axil_awaddr = '0;
  logic             s_axil_awvalid = 1'b0;
  logic             s_axil_awready;
  logic [31:0]      s_axil_wdata = '0;
  logic             s_axil_wvalid = 1'b0;
  logic             s_axil_wready;
  logic [1:0]       s_axil_bresp;
  logic             s_axil_bvalid;
  logic             s_axil_bready = 1'b0;
  logic [11:0]      s_axil_araddr = '0;
  logic             s_axil_arvalid = 1'b0;
  logic             s_axil_arready;
  logic [31:0]      s_axil_rdata;
  logic [1:0]       s_axil_rresp;
  logic             s_axil_rvalid;
  logic             s_axil_rready = 1'b0;
  logic             irq;
  logic [7:0]       tx_data [LANES];
  logic [17:0]      scan_out;

  dsm_top u_dut (
    .clk_core       (clk_core),
    .core_rst_n     (core_rst_n),
    .cfg_rst_n      (cfg_rst_n),
    .clk_cfg_out    (clk_cfg_out),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tready  (s_axis_tready),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (4'hF),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .irq            (irq),
    .clk_tx0        (clk_tx[0]),
    .clk_tx1        (clk_tx[1]),
    .clk_tx2        (clk_tx[2]),
    .clk_tx3        (clk_tx[3]),
    .clk_tx4        (clk_tx[4]),
    .clk_tx5        (clk_tx[5]),
    .clk_tx6        (clk_tx[6]),
    .clk_tx7        (clk_tx[7]),
    .tx0_rst_n      (tx_rst_n[0]),
    .tx1_rst_n      (tx_rst_n[1]),
    .tx2_rst_n      (tx_rst_n[2]),
    .tx3_rst_n      (tx_rst_n[3]),
    .tx4_rst_n      (tx_rst_n[4]),
    .tx5_rst_n      (tx_rst_n[5]),
    .tx6_rst_n      (tx_rst_n[6]),
    .tx7_rst_n      (tx_rst_n[7]),
    .tx0_data       (tx_data[0]),
    .tx1_data       (tx_data[1]),
    .tx2_data       (tx_data[2]),
    .tx3_data       (tx_data[3]),
    .tx4_data       (tx_data[4]),
    .tx5_data       (tx_data[5]),
    .tx6_data       (tx_data[6]),
    .tx7_data       (tx_data[7]),
    .scan_clk       (scan_clk),
    .scan_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (18'h0),
    .scan_out       (scan_out)
  );

  // RESET SEQUENCE
  // Groups are armed once their reset has been low for its minimum length. The clk_cfg
  // registers see no clock edge while cfg_rst_n is low, so their outputs stay unknown
  // through the power-up reset, and their group is armed at the first clk_cfg_out edge
  // after cfg_rst_n rises.
  bit core_armed = 1'b0;
  bit cfg_stop_armed = 1'b0;
  bit cfg_armed = 1'b0;
  bit [LANES-1:0] tx_armed = '0;
  bit scan_armed = 1'b0;
  bit cfg_edge_wanted = 1'b0;
  int last_release = 0;
  int beats_left = 0;

  task automatic wait_core(input int cycles);
    repeat (cycles) @(posedge clk_core);
    @(negedge clk_core);
  endtask

  task automatic pulse(input bit core, input bit cfg, input bit tx);
    core_rst_n = !core;
    cfg_rst_n = !cfg;
    tx_rst_n = {LANES{!tx}};
    wait_core(reset_cycles);
    core_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    tx_rst_n = '1;
    last_release = cycle;
  endtask

  initial begin
    wait (reset_cycles > 0);

    // Power-up with every reset low
    wait_core(reset_cycles);
    core_armed = 1'b1;
    cfg_stop_armed = 1'b1;
    cfg_edge_wanted = 1'b1;
    tx_armed = '1;
    if (order == "core") begin
      core_rst_n = 1'b1;
      tx_rst_n = '1;
      wait_core(HOLD_CYCLES);
      cfg_rst_n = 1'b1;
    end else if (order == "cfg") begin
      cfg_rst_n = 1'b1;
      wait_core(HOLD_CYCLES);
      core_rst_n = 1'b1;
      tx_rst_n = '1;
    end else begin
      core_rst_n = 1'b1;
      cfg_rst_n = 1'b1;
      tx_rst_n = '1;
    end
    last_release = cycle;
    beats_left = STREAM_BEATS;
    wait (cfg_armed);
    scan_armed = 1'b1;

    // One reset pulse in mid-stream
    wait (cycle >= PULSE_CYCLE);
    @(negedge clk_core);
    pulse(order != "cfg", order != "core", order == "together");
    beats_left = STREAM_BEATS;

    wait (cycle >= run_cycles);
    @(negedge clk_core);
    finish_run();
  end

  always @(posedge clk_cfg_out) begin
    if (cfg_edge_wanted && cfg_rst_n === 1'b1) begin
      cfg_armed <= 1'b1;
      cfg_edge_wanted <= 1'b0;
    end
  end

  // STREAM SOURCE
  logic [31:0] random = 32'h1234_5678;

  function automatic logic [31:0] next_random(input logic [31:0] value);
    logic [31:0] shifted;
    shifted = value ^ (value << 13);
    shifted = shifted ^ (shifted >> 17);
    return shifted ^ (shifted << 5);
  endfunction

  // Samples are random, and the last eight of each block are at full scale so that the loops
  // overload, replay and reset.
  always @(posedge clk_core) begin
    if (s_axis_tready === 1'b1 && s_axis_tvalid) begin
      logic [31:0] value;
      value = random;
      for (int lane = 0; lane < LANES; lane++) begin
        value = next_random(value);
        if (beats_left % 64 <= 8) begin
          s_axis_tdata[16 * lane +: 16] <= value[0] ? 16'h7FFF : 16'h8000;
        end else begin
          s_axis_tdata[16 * lane +: 16] <= {value[14], value[14:0]};
        end
      end
      random <= value;
      beats_left <= beats_left - 1;
      s_axis_tvalid <= beats_left > 1;
    end else begin
      s_axis_tvalid <= beats_left > 0;
    end
  end

  // AXI4-LITE MASTER
  // It walks a list of writes and reads forever and is reset with the clk_cfg domain.
  localparam int ACCESSES = 24;
  typedef enum logic [1:0] {IDLE, REQUEST, RESPONSE} master_state_t;

  logic [11:0] access_address [ACCESSES];
  logic        access_write [ACCESSES];
  logic [31:0] access_data [ACCESSES];

  // A low hard limit, so that the full-scale samples make the loops replay and reset
  initial begin
    for (int lane = 0; lane < LANES; lane++) begin
      access_address[lane] = 12'h414 + 12'(lane * 'h80);
      access_write[lane] = 1'b1;
      access_data[lane] = 32'h3000;
      access_address[9 + lane] = 12'h428 + 12'(lane * 'h80);
      access_write[9 + lane] = 1'b1;
      access_data[9 + lane] = 32'h7;
    end
    access_address[8] = 12'h00C;   access_write[8] = 1'b1;   access_data[8] = 32'hFFFF;
    access_address[17] = 12'h000;  access_write[17] = 1'b0;  access_data[17] = '0;
    access_address[18] = 12'h008;  access_write[18] = 1'b0;  access_data[18] = '0;
    access_address[19] = 12'h010;  access_write[19] = 1'b0;  access_data[19] = '0;
    access_address[20] = 12'h100;  access_write[20] = 1'b0;  access_data[20] = '0;
    access_address[21] = 12'h424;  access_write[21] = 1'b0;  access_data[21] = '0;
    access_address[22] = 12'h5A0;  access_write[22] = 1'b0;  access_data[22] = '0;
    access_address[23] = 12'h800;  access_write[23] = 1'b0;  access_data[23] = '0;
  end

  master_state_t master_state;
  int            access_index;
  int            master_wait;
  int            responses [2][4];   // by write/read and response code
  int            timeouts = 0;

  always @(posedge clk_cfg_out or negedge cfg_rst_n) begin
    if (!cfg_rst_n) begin
      master_state <= IDLE;
      access_index <= 0;
      master_wait <= 0;
      s_axil_awvalid <= 1'b0;
      s_axil_wvalid <= 1'b0;
      s_axil_arvalid <= 1'b0;
      s_axil_bready <= 1'b0;
      s_axil_rready <= 1'b0;
    end else begin
      master_wait <= master_wait + 1;
      case (master_state)
        IDLE: begin
          if (master_wait >= 2) begin
            master_state <= REQUEST;
            master_wait <= 0;
            s_axil_awaddr <= access_address[access_index];
            s_axil_araddr <= access_address[access_index];
            s_axil_wdata <= access_data[access_index];
            s_axil_awvalid <= access_write[access_index];
            s_axil_wvalid <= access_write[access_index];
            s_axil_arvalid <= !access_write[access_index];
          end
        end
        REQUEST: begin
          if ((s_axil_awvalid && s_axil_awready === 1'b1 && s_axil_wready === 1'b1) ||
              (s_axil_arvalid && s_axil_arready === 1'b1)) begin
            master_state <= RESPONSE;
            master_wait <= 0;
            s_axil_awvalid <= 1'b0;
            s_axil_wvalid <= 1'b0;
            s_axil_arvalid <= 1'b0;
            s_axil_bready <= 1'b1;
            s_axil_rready <= 1'b1;
          end
        end
        RESPONSE: begin
          if ((s_axil_bready && s_axil_bvalid === 1'b1) || (s_axil_rready && s_axil_rvalid === 1'b1)) begin
            if (s_axil_bvalid === 1'b1) begin
              responses[0][s_axil_bresp]++;
            end else begin
              responses[1][s_axil_rresp]++;
            end
            if ($test$plusargs("verbose")) begin
              $display("cycle %0d %s 0x%03h resp %b data 0x%08h", cycle, s_axil_bvalid === 1'b1 ? "write" : "read",
                       access_address[access_index], s_axil_bvalid === 1'b1 ? s_axil_bresp : s_axil_rresp,
                       s_axil_bvalid === 1'b1 ? access_data[access_index] : s_axil_rdata);
            end
            master_state <= IDLE;
            master_wait <= 0;
            s_axil_bready <= 1'b0;
            s_axil_rready <= 1'b0;
            access_index <= (access_index + 1) % ACCESSES;
          end
        end
        default: begin
          master_state <= IDLE;
        end
      endcase
      if (master_state != IDLE && master_wait >= AXI_TIMEOUT) begin
        if (master_state == REQUEST) begin
          $display("FOURSTATE ERROR AXI4-Lite access to 0x%03h without ready at cycle %0d",
                   access_address[access_index], cycle);
        end else begin
          $display("FOURSTATE ERROR AXI4-Lite access to 0x%03h without response at cycle %0d",
                   access_address[access_index], cycle);
        end
        timeouts++;
        master_state <= IDLE;
        master_wait <= 0;
        s_axil_awvalid <= 1'b0;
        s_axil_wvalid <= 1'b0;
        s_axil_arvalid <= 1'b0;
        s_axil_bready <= 1'b0;
        s_axil_rready <= 1'b0;
        access_index <= (access_index + 1) % ACCESSES;
      end
    end
  end

  // CHECKS
  localparam int GROUPS = 5 + LANES;
  localparam int CORE_GROUP = 0;
  localparam int CFG_GROUP = 1;
  localparam int IRQ_GROUP = 2;
  localparam int SCAN_GROUP = 3;
  localparam int CLOCK_GROUP = 4;
  localparam int TX_GROUP = 5;

  string group_name [GROUPS];
  int    armed_cycle [GROUPS];
  int    checked [GROUPS];
  int    unknown [GROUPS];
  int    first_unknown [GROUPS];
  string first_value [GROUPS];
  int    data_bytes [LANES];
  int    irq_cycles = 0;

  initial begin
    group_name[CORE_GROUP] = "s_axis_tready";
    group_name[CFG_GROUP] = "s_axil_*ready/*valid/*resp";
    group_name[IRQ_GROUP] = "irq";
    group_name[SCAN_GROUP] = "scan_out";
    group_name[CLOCK_GROUP] = "clk_cfg_out";
    for (int lane = 0; lane < LANES; lane++) begin
      group_name[TX_GROUP + lane] = $sformatf("tx%0d_data", lane);
    end
    for (int group = 0; group < GROUPS; group++) begin
      armed_cycle[group] = -1;
      checked[group] = 0;
      unknown[group] = 0;
      first_unknown[group] = -1;
    end
  end

  // Returns 1 at the first unknown sample of the group, so that the caller records the value
  function automatic bit sample(input int group, input bit armed, input bit bad);
    if (!armed) begin
      return 1'b0;
    end
    if (armed_cycle[group] < 0) begin
      armed_cycle[group] = cycle;
    end
    checked[group]++;
    if (!bad) begin
      return 1'b0;
    end
    unknown[group]++;
    if (first_unknown[group] >= 0) begin
      return 1'b0;
    end
    first_unknown[group] = cycle;
    return 1'b1;
  endfunction

  always @(negedge clk_core) begin
    if (sample(CORE_GROUP, core_armed, $isunknown(s_axis_tready))) begin
      first_value[CORE_GROUP] = $sformatf("%b", s_axis_tready);
    end
    if (sample(CFG_GROUP, cfg_armed, $isunknown({s_axil_awready, s_axil_wready, s_axil_bvalid, s_axil_bresp,
                                                 s_axil_arready, s_axil_rvalid, s_axil_rresp}))) begin
      first_value[CFG_GROUP] = $sformatf("awready %b wready %b bvalid %b bresp %b arready %b rvalid %b rresp %b",
                                         s_axil_awready, s_axil_wready, s_axil_bvalid, s_axil_bresp,
                                         s_axil_arready, s_axil_rvalid, s_axil_rresp);
    end
    if (sample(IRQ_GROUP, cfg_armed, $isunknown(irq))) begin
      first_value[IRQ_GROUP] = $sformatf("%b", irq);
    end
    if (sample(SCAN_GROUP, scan_armed, $isunknown(scan_out))) begin
      first_value[SCAN_GROUP] = $sformatf("%b", scan_out);
    end
    if (sample(CLOCK_GROUP, cfg_stop_armed, $isunknown(clk_cfg_out))) begin
      first_value[CLOCK_GROUP] = $sformatf("%b", clk_cfg_out);
    end
    if (irq === 1'b1) begin
      irq_cycles++;
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_tx_check
    always @(negedge clk_tx[lane]) begin
      if (sample(TX_GROUP + lane, tx_armed[lane], $isunknown(tx_data[lane]))) begin
        first_value[TX_GROUP + lane] = $sformatf("%b", tx_data[lane]);
      end
      if (cycle > last_release && tx_data[lane] !== IDLE_BYTE && !$isunknown(tx_data[lane])) begin
        data_bytes[lane]++;
      end
    end
  end

  // REPORT
  // A lane that sent no modulated byte after the last release has not shown its output path.
  task automatic finish_run();
    bit failed;
    failed = timeouts != 0;
    for (int group = 0; group < GROUPS; group++) begin
      string verdict;
      string note;
      verdict = (unknown[group] == 0 && checked[group] > 0) ? "PASS" : "FAIL";
      note = "";
      if (group >= TX_GROUP) begin
        note = $sformatf(", %0d data bytes after the last release", data_bytes[group - TX_GROUP]);
        if (data_bytes[group - TX_GROUP] == 0) begin
          verdict = "FAIL";
        end
      end
      if (group == IRQ_GROUP) begin
        note = $sformatf(", high in %0d cycles", irq_cycles);
      end
      if (unknown[group] != 0) begin
        note = {note, $sformatf(", first at cycle %0d (%s)", first_unknown[group], first_value[group])};
      end
      $display("%-8s %-28s %s  armed at cycle %0d, %0d samples, %0d unknown%s",
               order, group_name[group], verdict, armed_cycle[group], checked[group], unknown[group], note);
      failed |= verdict != "PASS";
    end
    $display("%-8s AXI4-Lite responses: writes OKAY %0d SLVERR %0d, reads OKAY %0d SLVERR %0d, %0d timeouts",
             order, responses[0][0], responses[0][2], responses[1][0], responses[1][2], timeouts);
    $display("FOURSTATE %s %s", order, failed ? "FAIL" : "PASS");
    $finish;
  endtask

endmodule
