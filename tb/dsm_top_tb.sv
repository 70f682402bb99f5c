// Self-checking testbench of dsm_top, driven and checked from the reference model's case folders.
module dsm_top_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // GEOMETRY
  localparam int LANES = 8;
  localparam int BLOCK_BYTES = 64;
  localparam logic [7:0] IDLE_BYTE = 8'h55;

  // REGISTER MAP
  localparam logic [11:0] ID_ADDRESS = 12'h000;
  localparam logic [11:0] RELEASE_LATENCY_ADDRESS = 12'h004;
  localparam logic [11:0] IRQ_STATUS_ADDRESS = 12'h008;
  localparam logic [11:0] IRQ_ENABLE_ADDRESS = 12'h00C;
  localparam logic [11:0] CORE_STATUS_ADDRESS = 12'h010;
  localparam logic [11:0] LATE_COUNT_BASE = 12'h100;
  localparam logic [11:0] LANE_BASE = 12'h400;
  localparam logic [11:0] GAIN_OFFSET = 12'h00;
  localparam logic [11:0] SOFT_LIMIT_OFFSET = 12'h10;
  localparam logic [11:0] HARD_LIMIT_OFFSET = 12'h14;
  localparam logic [11:0] REPLAY_COUNT_OFFSET = 12'h18;
  localparam logic [11:0] LOOP_RESET_COUNT_OFFSET = 12'h1C;
  localparam logic [11:0] BLOCK_COUNT_OFFSET = 12'h20;
  localparam logic [11:0] STATUS_OFFSET = 12'h24;
  localparam logic [11:0] LANE_IRQ_ENABLE_OFFSET = 12'h28;

  localparam logic [31:0] ID_VALUE = 32'h44534D01;
  localparam logic [31:0] LATENCY_RESET = 32'd1136;
  localparam logic [31:0] SOFT_LIMIT_RESET = 32'h8000;  // Loop filter and overload control, Soft limit and Hard limit
  localparam logic [31:0] HARD_LIMIT_RESET = 32'hA000;
  localparam logic [1:0]  OKAY = 2'b00;
  localparam logic [1:0]  SLVERR = 2'b10;

  // BENCH BOUNDS
  // The documents give no latency from T(k) to the SerDes pins, from a reset
  // port to the logic behind it, or from the end of a clk_tx reset to the next
  // block sent. These are the bounds that the bench holds the design to.
  localparam int RELEASE_FIRST = 0;         // first byte of block k on the pins from T(k) + this
  localparam int RELEASE_LAST = 32;         // and by T(k) + this
  localparam int OFFSET_SPREAD = 1;         // spread of that delay within one stream at a fixed clk_tx phase
  localparam int RESET_REACH = 4;           // clock edges of a low reset port before nothing is accepted
  localparam int RESUME_CYCLES = 64;        // every block due this long after txK_rst_n rises is sent
  localparam int FIRST_BEAT_CYCLES = 16;    // a beat offered as core_rst_n rises is taken within this
  localparam int CUT_CYCLES = 140;          // a reset may cut the block that started this long before it
  localparam int CORE_IDLE_CYCLES = 16;     // clk_core cycles of a low core_rst_n before every lane is idle
  localparam int CFG_CLOCK_STOP = 12;       // clk_core edges of a low cfg_rst_n before clk_cfg_out stands low
  localparam int LATENCY_REACH = 11;        // a block announced this long after cfg_rst_n falls takes the reset latency
  localparam int SCAN_RESET_REACH = 8;      // scan_clk edges of low reset ports before every lane is idle
  localparam int AXI_TIMEOUT = 256;         // clk_cfg edges for one handshake
  localparam int WINDOW_FIRST_BLOCK = 4;    // throughput window, to the last block

  // SCAN CLOCK
  localparam int SCAN_HALF_PS = 2000;       // 250 MHz
  localparam int SCAN_EDGES = 16;

  // STORAGE SIZES
  localparam int MAX_WRITES = 256;
  localparam int MAX_BEATS = 8192;
  localparam int MAX_CASE_BLOCKS = 128;
  localparam int MAX_ACCESSES = 4096;
  localparam int MAX_ACTIONS = 512;
  localparam int MAX_EXPECTED = 256;
  localparam int MAX_SEGMENTS = 64;
  localparam int MAX_EXCUSES = 40;
  localparam int MAX_BYTES = 65536;

  // RUN SETTINGS
  string test_name;
  string cases_folder;
  real   period_ns;
  int unsigned seed;
  int    period_ps;
  int    core_high_ps;
  int    tx_half_ps;
  bit    scan_entry;       // +scan takes the first reset of reset_all in scan mode
  bit    fifo_sweep;       // +sweep adds the core reset sweep to reset_core

  // CLOCKS
  logic             clk_core = 1'b0;
  logic             clk_tx [LANES];   // unpacked, because every lane has its own process
  logic             scan_clk = 1'b0;
  logic             scan_mode = 1'b0;
  bit               clocks_on = 1'b0;
  bit               clocks_held = 1'b0;  // clk_core and every clk_tx stop low, as for a scan test
  int               tx_phase_ps [LANES];
  int               tx_step_ps [LANES];  // phase step still to apply, spread over low phases

  initial begin : core_clock_source
    wait (clocks_on);
    forever begin
      #((period_ps - core_high_ps) / 1000.0);
      wait (!clocks_held);
      clk_core = 1'b1;
      #(core_high_ps / 1000.0);
      clk_core = 1'b0;
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_tx_clock
    initial begin
      int adjust;
      clk_tx[lane] = 1'b0;
      wait (clocks_on);
      #(tx_phase_ps[lane] / 1000.0);
      forever begin
        wait (!clocks_held);
        clk_tx[lane] = 1'b1;
        #(tx_half_ps / 1000.0);
        clk_tx[lane] = 1'b0;
        adjust = tx_step_ps[lane];
        if (adjust < -tx_half_ps / 2) begin
          adjust = -tx_half_ps / 2;
        end
        tx_step_ps[lane] -= adjust;
        #((tx_half_ps + adjust) / 1000.0);
      end
    end
  end

  // RESETS
  logic             core_rst_n = 1'b0;
  logic             cfg_rst_n = 1'b0;
  logic             tx_rst_n [LANES];

  // DESIGN
  logic         clk_cfg_out;
  logic [127:0] s_axis_tdata = '0;
  logic         s_axis_tvalid = 1'b0;
  logic         s_axis_tready;
  logic [11:0]  s_axil_awaddr = '0;
  logic         s_axil_awvalid = 1'b0;
  logic         s_axil_awready;
  logic [31:0]  s_axil_wdata = '0;
  logic [3:0]   s_axil_wstrb = '0;
  logic         s_axil_wvalid = 1'b0;
  logic         s_axil_wready;
  logic [1:0]   s_axil_bresp;
  logic         s_axil_bvalid;
  logic         s_axil_bready = 1'b0;
  logic [11:0]  s_axil_araddr = '0;
  logic         s_axil_arvalid = 1'b0;
  logic         s_axil_arready;
  logic [31:0]  s_axil_rdata;
  logic [1:0]   s_axil_rresp;
  logic         s_axil_rvalid;
  logic         s_axil_rready = 1'b0;
  logic         irq;
  logic [7:0]   tx_data [LANES];
  logic [17:0]  scan_out;

  dsm_top dut (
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
    .s_axil_wstrb   (s_axil_wstrb),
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
    .scan_mode      (scan_mode),
    .scan_en        (1'b0),
    .scan_in        (18'd0),
    .scan_out       (scan_out)
  );

  // AXI4-LITE PROTOCOL CHECKS
  bit monitor_on = 1'b0;  // outputs are judged once the power-on reset has acted
  int axi_violations;
  int writes_answered;
  int reads_answered;

  axi_lite_checker #(
    .RESET_REACH (RESET_REACH)
  ) u_axi_check (
    .clk_core        (clk_core),
    .clk_cfg         (clk_cfg_out),
    .active          (monitor_on),
    .cfg_rst_n       (cfg_rst_n),
    .awaddr          (s_axil_awaddr),
    .awvalid         (s_axil_awvalid),
    .awready         (s_axil_awready),
    .wdata           (s_axil_wdata),
    .wvalid          (s_axil_wvalid),
    .wready          (s_axil_wready),
    .bresp           (s_axil_bresp),
    .bvalid          (s_axil_bvalid),
    .bready          (s_axil_bready),
    .araddr          (s_axil_araddr),
    .arvalid         (s_axil_arvalid),
    .arready         (s_axil_arready),
    .rdata           (s_axil_rdata),
    .rresp           (s_axil_rresp),
    .rvalid          (s_axil_rvalid),
    .rready          (s_axil_rready),
    .violations      (axi_violations),
    .writes_answered (writes_answered),
    .reads_answered  (reads_answered)
  );

  // CYCLE COUNT AND FAILURES
  // now is the number of the clk_core cycle under way. A process woken by a
  // rising clk_core edge reads the number of the cycle that the edge ends.
  longint now = 0;
  longint deadline = 200000;
  int     errors = 0;
  bit     stop_request = 1'b0;

  // Loop bounds held in variables keep Verilator from unrolling the checks
  int     lane_count = LANES;
  int     block_bytes = BLOCK_BYTES;

  always @(posedge clk_core) begin
    now <= now + 1;
  end

  function automatic void fail(string message);
    errors++;
    if (errors <= 60) begin
      $display("BENCH FAIL [cycle %0d] %s", now, message);
    end
  endfunction

  // $realtime is copied to a real variable first, because Verilator
  // rounds it to whole nanoseconds inside an expression.
  function automatic real time_ns();
    real value;
    value = $realtime;
    return value;
  endfunction

  function automatic longint time_ps();
    return longint'(time_ns() * 1000.0);
  endfunction

  function automatic int random_between(int low, int high);
    return low + int'($urandom % (high - low + 1));
  endfunction

  // CASE FILES
  string        case_name;
  logic [31:0]  case_sizes [0:7];
  logic [63:0]  case_writes [0:MAX_WRITES-1];
  logic [127:0] case_beats [0:MAX_BEATS-1];
  logic [31:0]  case_offers [0:MAX_BEATS-1];
  logic [31:0]  case_transfers [0:MAX_BEATS-1];
  logic [567:0] lane_file [0:MAX_CASE_BLOCKS-1];
  logic [567:0] case_expect [LANES][MAX_CASE_BLOCKS];
  logic [63:0]  case_counts [0:LANES-1];
  logic [7:0]   case_status [0:LANES-1];
  logic [63:0]  case_accesses [0:MAX_ACCESSES-1];
  int           case_write_count;
  int           case_beat_count;
  int           case_block_count;
  int           case_access_count;
  longint       case_stop;
  int           case_latency;

  task automatic load_failed(string message);
    fail({"case ", case_name, ": ", message});
    stop_request = 1'b1;
    wait (1'b0);
  endtask

  task automatic load_case(input string name);
    string folder;
    case_name = name;
    folder = {cases_folder, "/", name};
    for (int i = 0; i < 8; i++) begin
      case_sizes[i] = '1;
    end
    $readmemh({folder, "/sizes.hex"}, case_sizes);
    for (int i = 0; i < 6; i++) begin
      if (case_sizes[i] == '1) begin
        load_failed($sformatf("%s/sizes.hex has no entry %0d", folder, i));
      end
    end
    case_write_count = int'(case_sizes[0]);
    case_beat_count = int'(case_sizes[1]);
    case_block_count = int'(case_sizes[2]);
    case_stop = longint'(case_sizes[3]);
    case_latency = int'(case_sizes[4]);
    case_access_count = int'(case_sizes[5]);
    if (case_write_count > MAX_WRITES || case_beat_count > MAX_BEATS || case_beat_count == 0
        || case_block_count > MAX_CASE_BLOCKS || case_block_count * BLOCK_BYTES != case_beat_count
        || case_access_count > MAX_ACCESSES) begin
      load_failed($sformatf("sizes %0d writes, %0d beats, %0d blocks, %0d accesses do not fit the bench",
                            case_write_count, case_beat_count, case_block_count, case_access_count));
    end

    for (int i = 0; i < MAX_WRITES; i++) begin
      case_writes[i] = '1;
    end
    for (int i = 0; i < MAX_BEATS; i++) begin
      case_offers[i] = '1;
      case_transfers[i] = '1;
    end
    if (case_write_count > 0) begin
      $readmemh({folder, "/registers.hex"}, case_writes);
      if (case_writes[case_write_count - 1] == '1 || (case_write_count < MAX_WRITES && case_writes[case_write_count] != '1)) begin
        load_failed("registers.hex does not hold the stated number of writes");
      end
    end
    $readmemh({folder, "/beats.hex"}, case_beats);
    $readmemh({folder, "/offers.hex"}, case_offers);
    $readmemh({folder, "/transfers.hex"}, case_transfers);
    if (case_offers[case_beat_count - 1] == '1 || case_transfers[case_beat_count - 1] == '1
        || (case_beat_count < MAX_BEATS && (case_offers[case_beat_count] != '1 || case_transfers[case_beat_count] != '1))) begin
      load_failed("offers.hex or transfers.hex does not hold one entry per beat");
    end

    for (int lane = 0; lane < LANES; lane++) begin
      for (int k = 0; k < MAX_CASE_BLOCKS; k++) begin
        lane_file[k] = '1;
      end
      $readmemh($sformatf("%s/expect_lane%0d.hex", folder, lane), lane_file);
      for (int k = 0; k < case_block_count; k++) begin
        if (lane_file[k][567:552] != 16'(k)) begin
          load_failed($sformatf("expect_lane%0d.hex entry %0d is not block %0d", lane, k, k));
        end
        case_expect[lane][k] = lane_file[k];
      end
      if (case_block_count < MAX_CASE_BLOCKS && lane_file[case_block_count] != '1) begin
        load_failed($sformatf("expect_lane%0d.hex holds more blocks than stated", lane));
      end
    end

    for (int lane = 0; lane < LANES; lane++) begin
      case_counts[lane] = '1;
      case_status[lane] = '1;
    end
    $readmemh({folder, "/expect_counts.hex"}, case_counts);
    $readmemh({folder, "/expect_status.hex"}, case_status);
    for (int lane = 0; lane < LANES; lane++) begin
      if (case_counts[lane] == '1 || case_status[lane] == '1) begin
        load_failed($sformatf("no expected counts or status for lane %0d", lane));
      end
    end

    if (case_access_count > 0) begin
      for (int i = 0; i < MAX_ACCESSES; i++) begin
        case_accesses[i] = '1;
      end
      $readmemh({folder, "/accesses.hex"}, case_accesses);
      if (case_accesses[case_access_count - 1] == '1) begin
        load_failed("accesses.hex does not hold the stated number of accesses");
      end
    end
    $display("case %s: %0d beats, %0d blocks, %0d writes, %0d accesses, L %0d, stop at cycle %0d",
             name, case_beat_count, case_block_count, case_write_count, case_access_count, case_latency, case_stop);
  endtask

  function automatic longint case_release(int block);
    return longint'(case_expect[0][block][551:520]);
  endfunction

  // EXPECTED BLOCKS
  // Every stream of a run is a segment. Its blocks are kept per lane with
  // their release cycle counted from the start of the run.
  logic [511:0] expect_data [LANES][MAX_EXPECTED];
  longint       expect_release [LANES][MAX_EXPECTED];
  bit           expect_in_time [LANES][MAX_EXPECTED];
  bit           expect_dropped [LANES][MAX_EXPECTED];
  int           expect_segment [LANES][MAX_EXPECTED];
  int           expect_block [LANES][MAX_EXPECTED];
  int           expect_total [LANES];
  int           segment_count = 0;
  string        segment_case [MAX_SEGMENTS];
  longint       segment_base [MAX_SEGMENTS];
  int           segment_spread [MAX_SEGMENTS];
  int           extra_spread = 0;  // phase steps on clk_tx move the delay

  function automatic void add_segment(longint start);
    if (segment_count == MAX_SEGMENTS) begin
      fail("too many streams in one run");
      return;
    end
    segment_case[segment_count] = case_name;
    segment_base[segment_count] = start;
    segment_spread[segment_count] = OFFSET_SPREAD + extra_spread;
    for (int lane = 0; lane < lane_count; lane++) begin
      for (int k = 0; k < case_block_count; k++) begin
        int j;
        j = expect_total[lane];
        if (j == MAX_EXPECTED) begin
          fail("too many blocks in one run");
          return;
        end
        expect_data[lane][j] = case_expect[lane][k][511:0];
        expect_release[lane][j] = start + longint'(case_expect[lane][k][551:520]);
        expect_in_time[lane][j] = case_expect[lane][k][512];
        expect_dropped[lane][j] = 1'b0;
        expect_segment[lane][j] = segment_count;
        expect_block[lane][j] = k;
        expect_total[lane] = j + 1;
      end
    end
    segment_count++;
  endfunction

  // Blocks of the running stream that a core reset in this cycle can cut
  function automatic void drop_blocks_from(longint cycle);
    for (int lane = 0; lane < lane_count; lane++) begin
      for (int j = 0; j < expect_total[lane]; j++) begin
        if (expect_segment[lane][j] == segment_count - 1
            && expect_release[lane][j] + RELEASE_LAST + 2 * BLOCK_BYTES >= cycle) begin
          expect_dropped[lane][j] = 1'b1;
        end
      end
    end
  endfunction

  // EXCUSED WINDOWS
  // A window of a lane in which the SerDes bytes are not checked, because a
  // reset may cut a block or discard it.
  longint excuse_from [LANES][MAX_EXCUSES];
  longint excuse_to [LANES][MAX_EXCUSES];
  int     excuse_count [LANES];

  function automatic int open_excuse(int lane, longint from);
    int index;
    index = excuse_count[lane];
    if (index == MAX_EXCUSES) begin
      fail("too many resets on one lane");
      return 0;
    end
    excuse_from[lane][index] = from;
    excuse_to[lane][index] = 64'h7FFF_FFFF_FFFF_FFFF;
    excuse_count[lane] = index + 1;
    return index;
  endfunction

  function automatic void close_excuse(int lane, int index, longint to);
    excuse_to[lane][index] = to;
  endfunction

  function automatic bit excused(int lane, longint cycle);
    for (int i = 0; i < excuse_count[lane]; i++) begin
      if (cycle >= excuse_from[lane][i] && cycle <= excuse_to[lane][i]) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic bit overlaps_excuse(int lane, longint from, longint to);
    for (int i = 0; i < excuse_count[lane]; i++) begin
      if (to >= excuse_from[lane][i] && from <= excuse_to[lane][i]) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // SERDES MONITORS
  // Each byte is kept with its clk_core cycle and its time, and the stream is
  // matched against the expected blocks when the run ends.
  logic [7:0] history_byte [LANES][MAX_BYTES];
  longint     history_cycle [LANES][MAX_BYTES];
  longint     history_ps [LANES][MAX_BYTES];
  bit         history_block [LANES][MAX_BYTES];
  int         history_count [LANES];
  int         tx_low_edges [LANES];
  int         tx_high_edges [LANES];
  int         trace_lane = -1;       // +trace_lane=K prints every byte of lane K

  function automatic void record_byte(int lane, logic [7:0] value);
    int position;
    if (!monitor_on) begin
      return;
    end
    if (!tx_rst_n[lane]) begin
      tx_low_edges[lane]++;
      tx_high_edges[lane] = 0;
      if (tx_low_edges[lane] > RESET_REACH && value != IDLE_BYTE) begin
        fail($sformatf("lane %0d sends 0x%02h during its clk_tx reset", lane, value));
      end
    end else begin
      tx_low_edges[lane] = 0;
      tx_high_edges[lane]++;
      if (tx_high_edges[lane] <= 4 && value != IDLE_BYTE) begin
        fail($sformatf("lane %0d sends 0x%02h in clk_tx cycle %0d after its reset", lane, value, tx_high_edges[lane]));
      end
    end
    if (lane == trace_lane) begin
      $display("trace lane %0d cycle %0d tx_rst_n %0b byte %02h", lane, now, tx_rst_n[lane], value);
    end
    position = history_count[lane];
    if (position >= MAX_BYTES) begin
      if (position == MAX_BYTES) begin
        fail($sformatf("lane %0d: run longer than the byte history", lane));
      end
      history_count[lane] = position + 1;
      return;
    end
    history_byte[lane][position] = value;
    history_cycle[lane][position] = now;
    history_ps[lane][position] = time_ps();
    history_block[lane][position] = 1'b0;
    history_count[lane] = position + 1;
  endfunction

  for (genvar lane = 0; lane < LANES; lane++) begin : g_serdes
    always @(posedge clk_tx[lane]) begin
      record_byte(lane, tx_data[lane]);
    end
  end

  // AXI4-STREAM SOURCE AND MONITOR
  bit     stream_armed = 1'b0;     // the next cycle 0 starts the loaded case
  bit     stream_running = 1'b0;
  bit     base_known = 1'b0;
  longint base = 0;                // cycle 0 of the running stream
  int     beats_taken = 0;
  bit     junk_offer = 1'b0;       // a beat that belongs to no case
  bit     junk_taken = 1'b0;
  longint junk_cycle = 0;
  bit     reset_offer = 1'b0;      // tvalid stays high through a core reset
  bit     awaiting_zero = 1'b1;
  int     core_low_edges = 0;
  longint core_rise = 0;           // first cycle with core_rst_n high
  longint zero_delay = 0;          // cycles from core_rise to cycle 0
  bit     tready_before = 1'b0;
  int     transfer_errors = 0;

  always @(posedge clk_core) begin
    int     low_edges;
    bit     transfer;
    longint following;
    low_edges = core_rst_n ? 0 : core_low_edges + 1;
    core_low_edges = low_edges;
    transfer = s_axis_tvalid && s_axis_tready;

    // tready rule
    if (s_axis_tready && monitor_on) begin
      if (tready_before) begin
        fail("s_axis_tready is high in two cycles in a row");
      end
      if (low_edges >= RESET_REACH) begin
        fail($sformatf("s_axis_tready is high %0d cycles into a core reset", low_edges));
      end
    end
    tready_before = s_axis_tready;
    if (stream_running && base_known && now - base <= case_stop && s_axis_tready != (((now - base) & 1) == 0)) begin
      transfer_errors++;
      if (transfer_errors <= 4) begin
        fail($sformatf("s_axis_tready is %0b in cycle %0d of %s", s_axis_tready, now - base, case_name));
      end
    end

    // Cycle 0 is the first cycle after a core reset with tready high
    if (!core_rst_n) begin
      awaiting_zero = 1'b1;
      core_rise = now + 1;
    end else if (awaiting_zero && s_axis_tready) begin
      awaiting_zero = 1'b0;
      zero_delay = now - core_rise;
      if (stream_armed) begin
        stream_armed = 1'b0;
        base = now;
        base_known = 1'b1;
        stream_running = 1'b1;
        beats_taken = 0;
      end
    end

    // Transfers
    if (transfer && monitor_on) begin
      if (low_edges >= RESET_REACH) begin
        fail("a beat is taken during a core reset");
      end
      if (junk_offer) begin
        junk_offer = 1'b0;
        junk_taken = 1'b1;
        junk_cycle = now;
      end else if (stream_running && base_known && beats_taken < case_beat_count) begin
        if (now - base != longint'(case_transfers[beats_taken])) begin
          transfer_errors++;
          if (transfer_errors <= 4) begin
            fail($sformatf("beat %0d of %s taken in cycle %0d, the model takes it in cycle %0d",
                           beats_taken, case_name, now - base, case_transfers[beats_taken]));
          end
        end
        beats_taken++;
      end else if (!reset_offer) begin
        fail("a beat is taken that the source did not offer");
      end
    end

    // Offer for the next cycle
    following = now + 1;
    if (junk_offer || reset_offer) begin
      if (!s_axis_tvalid || transfer) begin
        s_axis_tdata <= {$urandom, $urandom, $urandom, $urandom};
      end
      s_axis_tvalid <= 1'b1;
    end else if (stream_running && base_known && beats_taken < case_beat_count
                 && following - base >= longint'(case_offers[beats_taken])) begin
      s_axis_tvalid <= 1'b1;
      s_axis_tdata <= case_beats[beats_taken];
    end else begin
      s_axis_tvalid <= 1'b0;
      s_axis_tdata <= {$urandom, $urandom, $urandom, $urandom};
    end
  end

  // CLK_CFG STOP
  // A cfg reset stops the clk_cfg divider. The stopped clock must stand low,
  // so that its first edge after the reset is a rising one for the master.
  int cfg_low_edges = 0;

  always @(posedge clk_core) begin
    cfg_low_edges = cfg_rst_n ? 0 : cfg_low_edges + 1;
    if (monitor_on && !scan_mode && cfg_low_edges >= CFG_CLOCK_STOP && clk_cfg_out) begin
      fail($sformatf("clk_cfg_out is high %0d clk_core edges into a cfg reset", cfg_low_edges));
    end
  end

  // AXI4-LITE MASTER
  // One access at a time, clocked from clk_cfg_out. A cfg reset ends the
  // access under way without a response, as it resets the master too. The
  // handshakes live in one process, and axil_access hands it the requests.
  bit          axil_busy = 1'b0;
  bit          request_pending = 1'b0;
  bit          request_write;
  logic [11:0] request_address;
  logic [31:0] request_data;
  logic [31:0] reply_data;
  logic [1:0]  reply_response;
  bit          reply_completed;
  bit          reply_taken;            // the slave took the request
  int          reply_count = 0;
  int          request_low_edges = 0;  // core reset edges when the last request was taken
  logic [15:0] shadow_irq_enable = '0;
  logic [2:0]  shadow_lane_irq_enable [LANES];

  task automatic axil_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                             output logic [31:0] read_data, output logic [1:0] response, output bit completed);
    int ticket;
    while (axil_busy) begin
      @(posedge clk_core);
    end
    axil_busy = 1'b1;
    request_write = write;
    request_address = address;
    request_data = data;
    ticket = reply_count;
    request_pending = 1'b1;
    wait (reply_count != ticket);
    read_data = reply_data;
    response = reply_response;
    completed = reply_completed;
    axil_busy = 1'b0;
  endtask

  // The master is an always block, because a task resumed by a clock edge
  // in Verilator can see the values that the design has just written.
  localparam int MASTER_IDLE = 0;
  localparam int MASTER_REQUEST = 1;
  localparam int MASTER_RESPONSE = 2;
  int master_state = MASTER_IDLE;
  int master_edges;
  int master_delay;
  bit address_done;
  bit data_done;

  task automatic master_done();
    s_axil_awvalid <= 1'b0;
    s_axil_wvalid <= 1'b0;
    s_axil_arvalid <= 1'b0;
    s_axil_bready <= 1'b0;
    s_axil_rready <= 1'b0;
    if (reply_completed && request_write && reply_response == OKAY) begin
      note_write(request_address, request_data);
    end
    master_state = MASTER_IDLE;
    request_pending = 1'b0;
    reply_count++;
  endtask

  always @(posedge clk_cfg_out or negedge cfg_rst_n) begin
    if (!cfg_rst_n) begin
      if (master_state != MASTER_IDLE) begin
        master_done();
      end
    end else begin
      case (master_state)
        MASTER_IDLE: begin
          if (request_pending) begin
            reply_completed = 1'b0;
            reply_taken = 1'b0;
            reply_data = '0;
            reply_response = 2'b11;
            if (request_write) begin
              s_axil_awaddr <= request_address;
              s_axil_awvalid <= 1'b1;
              s_axil_wdata <= request_data;
              s_axil_wstrb <= 4'($urandom);
              s_axil_wvalid <= 1'b1;
            end else begin
              s_axil_araddr <= request_address;
              s_axil_arvalid <= 1'b1;
            end
            address_done = 1'b0;
            data_done = !request_write;
            master_edges = 0;
            master_state = MASTER_REQUEST;
          end
        end

        MASTER_REQUEST: begin
          if (request_write && s_axil_awvalid && s_axil_awready) begin
            s_axil_awvalid <= 1'b0;
            address_done = 1'b1;
          end
          if (request_write && s_axil_wvalid && s_axil_wready) begin
            s_axil_wvalid <= 1'b0;
            data_done = 1'b1;
          end
          if (!request_write && s_axil_arvalid && s_axil_arready) begin
            s_axil_arvalid <= 1'b0;
            address_done = 1'b1;
          end
          master_edges++;
          if (address_done && data_done) begin
            // Response ready comes up to two cycles late
            reply_taken = 1'b1;
            request_low_edges = core_low_edges;
            master_delay = random_between(0, 2);
            master_edges = 0;
            if (master_delay == 0) begin
              s_axil_bready <= request_write;
              s_axil_rready <= !request_write;
            end
            master_state = MASTER_RESPONSE;
          end else if (master_edges > AXI_TIMEOUT) begin
            fail($sformatf("AXI4-Lite access to 0x%03h not accepted", request_address));
            master_done();
          end
        end

        default: begin
          if (request_write && s_axil_bvalid && s_axil_bready) begin
            reply_response = s_axil_bresp;
            reply_completed = 1'b1;
            master_done();
          end else if (!request_write && s_axil_rvalid && s_axil_rready) begin
            reply_response = s_axil_rresp;
            reply_data = s_axil_rdata;
            reply_completed = 1'b1;
            master_done();
          end else begin
            master_edges++;
            if (master_edges >= master_delay) begin
              s_axil_bready <= request_write;
              s_axil_rready <= !request_write;
            end
            if (master_edges > AXI_TIMEOUT) begin
              fail($sformatf("AXI4-Lite access to 0x%03h got no response", request_address));
              master_done();
            end
          end
        end
      endcase
    end
  end

  function automatic void note_write(logic [11:0] address, logic [31:0] data);
    if (address == IRQ_ENABLE_ADDRESS) begin
      shadow_irq_enable = data[15:0];
    end
    if (address >= LANE_BASE && address < LANE_BASE + 12'h400 && address[6:0] == LANE_IRQ_ENABLE_OFFSET[6:0]) begin
      shadow_lane_irq_enable[int'((address - LANE_BASE) >> 7)] = data[2:0];
    end
  endfunction

  function automatic logic [11:0] lane_address(int lane, logic [11:0] offset);
    return LANE_BASE + 12'(lane * 'h80) + offset;
  endfunction

  function automatic logic [11:0] late_count_address(int lane);
    return LATE_COUNT_BASE + 12'(4 * lane);
  endfunction

  task automatic expect_read(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] value;
    logic [1:0]  response;
    bit          completed;
    axil_access(1'b0, address, '0, value, response, completed);
    if (!completed) begin
      fail($sformatf("%s: read of 0x%03h ended without a response", what, address));
    end else if (response != OKAY) begin
      fail($sformatf("%s: read of 0x%03h answered %0d, expected OKAY", what, address, response));
    end else if (value != expected) begin
      fail($sformatf("%s: 0x%03h reads 0x%08h, expected 0x%08h", what, address, value, expected));
    end
    if (completed && address == IRQ_STATUS_ADDRESS && irq != |(value[15:0] & shadow_irq_enable)) begin
      fail($sformatf("%s: irq is %0b with IRQ_STATUS 0x%04h and IRQ_ENABLE 0x%04h", what, irq, value[15:0], shadow_irq_enable));
    end
  endtask

  task automatic expect_write(input logic [11:0] address, input logic [31:0] data, input string what);
    logic [31:0] value;
    logic [1:0]  response;
    bit          completed;
    axil_access(1'b1, address, data, value, response, completed);
    if (!completed) begin
      fail($sformatf("%s: write of 0x%03h ended without a response", what, address));
    end else if (response != OKAY) begin
      fail($sformatf("%s: write of 0x%03h answered %0d, expected OKAY", what, address, response));
    end
  endtask

  task automatic expect_error(input bit write, input logic [11:0] address, input string what);
    logic [31:0] value;
    logic [1:0]  response;
    bit          completed;
    axil_access(write, address, 32'h0000_0123, value, response, completed);
    if (!completed) begin
      fail($sformatf("%s: access to 0x%03h ended without a response", what, address));
    end else if (response != SLVERR || value != 0) begin
      fail($sformatf("%s: access to 0x%03h answered %0d with 0x%08h, expected SLVERR with 0", what, address, response, value));
    end
  endtask

  // A read that a core reset may overtake. It must be answered, with SLVERR
  // if it was taken once the reset had reached the logic.
  task automatic read_across_core_reset(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] value;
    logic [1:0]  response;
    bit          completed;
    axil_access(1'b0, address, '0, value, response, completed);
    if (!completed) begin
      fail($sformatf("%s: read of 0x%03h ended without a response", what, address));
    end else if (request_low_edges > RESET_REACH && response != SLVERR) begin
      fail($sformatf("%s: read of 0x%03h taken %0d cycles into a core reset answered %0d", what, address,
                     request_low_edges, response));
    end else if (response == SLVERR && value != 0) begin
      fail($sformatf("%s: SLVERR read of 0x%03h returned 0x%08h", what, address, value));
    end else if (response == OKAY && value != expected) begin
      fail($sformatf("%s: 0x%03h reads 0x%08h, expected 0x%08h", what, address, value, expected));
    end else if (response != OKAY && response != SLVERR) begin
      fail($sformatf("%s: read of 0x%03h answered %0d", what, address, response));
    end
  endtask

  // WAITING
  task automatic wait_cycles(input int count);
    repeat (count) begin
      @(posedge clk_core);
    end
  endtask

  task automatic wait_until(input longint cycle);
    while (now < cycle) begin
      @(posedge clk_core);
    end
  endtask

  // A random point inside a clk_core cycle, so that no reset edge meets a clock edge
  task automatic random_point();
    @(posedge clk_core);
    #(random_between(1, period_ps - 1) / 1000.0);
  endtask

  // RESET PULSES
  function automatic void set_tx_resets(logic value);
    for (int lane = 0; lane < LANES; lane++) begin
      tx_rst_n[lane] = value;
    end
  endfunction

  task automatic assert_core_reset();
    core_rst_n = 1'b0;
    if (stream_running) begin
      drop_blocks_from(now);
    end
    stream_running = 1'b0;
    base_known = 1'b0;
    for (int lane = 0; lane < LANES; lane++) begin
      shadow_lane_irq_enable[lane] = '0;
    end
  endtask

  task automatic assert_cfg_reset();
    cfg_rst_n = 1'b0;
    shadow_irq_enable = '0;
  endtask

  // Offers on every AXI4-Lite channel while the cfg logic is in reset, to
  // show that none is accepted, and withdraws them before the reset ends.
  task automatic offer_during_cfg_reset(input real until_ns);
    repeat (RESET_REACH + 1) begin
      @(posedge clk_core);
    end
    s_axil_awvalid = 1'b1;
    s_axil_wvalid = 1'b1;
    s_axil_arvalid = 1'b1;
    #(until_ns - time_ns() - 0.001);
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    s_axil_arvalid = 1'b0;
  endtask

  task automatic pulse_core_reset(input int length_cycles, input bit arm);
    random_point();
    core_reset_from_here(length_cycles, arm);
  endtask

  task automatic core_reset_from_here(input int length_cycles, input bit arm);
    real release_ns;
    assert_core_reset();
    reset_offer = 1'b1;
    release_ns = time_ns() + length_cycles * period_ps / 1000.0;
    #(release_ns - time_ns());
    reset_offer = 1'b0;
    if (arm) begin
      stream_armed = 1'b1;
    end
    core_rst_n = 1'b1;
  endtask

  task automatic pulse_cfg_reset(input int length_cycles);
    random_point();
    cfg_reset_from_here(length_cycles);
  endtask

  task automatic cfg_reset_from_here(input int length_cycles);
    real release_ns;
    assert_cfg_reset();
    release_ns = time_ns() + length_cycles * period_ps / 1000.0;
    offer_during_cfg_reset(release_ns);
    #(release_ns - time_ns());
    cfg_rst_n = 1'b1;
  endtask

  task automatic pulse_tx_reset(input int lane, input int length_ps);
    int index;
    @(posedge clk_tx[lane]);
    #(random_between(1, 2 * period_ps - 1) / 1000.0);
    index = open_excuse(lane, now - CUT_CYCLES);
    tx_rst_n[lane] = 1'b0;
    #(length_ps / 1000.0);
    tx_rst_n[lane] = 1'b1;
    close_excuse(lane, index, now + RESUME_CYCLES);
  endtask

  // Every reset port at once, each released at its own minimum length
  // (16 clk_core cycles for core and cfg, 4 clk_tx cycles for clk_tx).
  task automatic pulse_all_resets(input bit arm, input bit same_length);
    real start_ns;
    random_point();
    start_ns = time_ns();
    assert_core_reset();
    assert_cfg_reset();
    set_tx_resets(1'b0);
    reset_offer = 1'b1;
    fork
      offer_during_cfg_reset(start_ns + 16 * period_ps / 1000.0);
    join_none
    if (!same_length) begin
      #(start_ns + 8 * period_ps / 1000.0 - time_ns());
      set_tx_resets(1'b1);
    end
    #(start_ns + 16 * period_ps / 1000.0 - time_ns());
    reset_offer = 1'b0;
    if (arm) begin
      stream_armed = 1'b1;
    end
    set_tx_resets(1'b1);
    cfg_rst_n = 1'b1;
    core_rst_n = 1'b1;
  endtask

  // Every reset port at once in scan mode. The functional clocks stop low,
  // scan_clk clocks every domain, and each lane must send the idle byte
  // before scan_mode falls. The ports are then released at their minimum
  // lengths on the functional clocks.
  task automatic scan_mode_resets();
    real start_ns;
    clocks_held = 1'b1;
    #(3 * period_ps / 1000.0);
    scan_mode = 1'b1;
    assert_core_reset();
    assert_cfg_reset();
    set_tx_resets(1'b0);
    reset_offer = 1'b1;
    for (int edge_count = 1; edge_count <= SCAN_EDGES; edge_count++) begin
      #(SCAN_HALF_PS / 1000.0);
      scan_clk = 1'b1;
      #(SCAN_HALF_PS / 1000.0);
      scan_clk = 1'b0;
      for (int lane = 0; lane < LANES; lane++) begin
        if (edge_count >= SCAN_RESET_REACH && tx_data[lane] != IDLE_BYTE) begin
          fail($sformatf("lane %0d sends 0x%02h %0d scan_clk edges into a reset in scan mode",
                         lane, tx_data[lane], edge_count));
        end
      end
    end
    #(SCAN_HALF_PS / 1000.0);
    scan_mode = 1'b0;
    clocks_held = 1'b0;

    start_ns = time_ns();
    #(8 * period_ps / 1000.0);
    set_tx_resets(1'b1);
    #(start_ns + 16 * period_ps / 1000.0 - time_ns());
    reset_offer = 1'b0;
    cfg_rst_n = 1'b1;
    core_rst_n = 1'b1;
  endtask

  // Waits for a clk_core cycle in which every lane sends a byte other than
  // idle, so that a lane whose clk_tx side misses scan_clk keeps that byte.
  task automatic wait_every_lane_sending();
    bit sending;
    for (int cycle = 0; cycle < 64; cycle++) begin
      @(posedge clk_core);
      sending = 1'b1;
      for (int lane = 0; lane < LANES; lane++) begin
        if (tx_data[lane] == IDLE_BYTE) begin
          sending = 1'b0;
        end
      end
      if (sending) begin
        return;
      end
    end
    fail("no cycle in which every lane sends a block byte");
  endtask

  // FIRST ACCESSES AFTER A RESET
  // A beat is offered from the first cycle after core_rst_n rises, and an
  // AXI4-Lite read from the first clk_cfg cycle.
  task automatic first_accesses_after_core_reset(input string what);
    longint rise;
    rise = now;
    junk_taken = 1'b0;
    junk_offer = 1'b1;
    read_across_core_reset(lane_address(0, GAIN_OFFSET), 32'h800, {what, ", first read"});
    wait_until(rise + FIRST_BEAT_CYCLES + 1);
    if (!junk_taken) begin
      fail($sformatf("%s: a beat offered as core_rst_n rose was not taken within %0d cycles", what, FIRST_BEAT_CYCLES));
      junk_offer = 1'b0;
    end
  endtask

  // POWER-ON
  task automatic power_on(input bit arm);
    core_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    set_tx_resets(1'b0);
    clocks_on = 1'b1;
    wait_cycles(20);
    monitor_on = 1'b1;
    wait_cycles(20);
    for (int lane = 0; lane < LANES; lane++) begin
      #(random_between(1, 2 * period_ps) / 1000.0);
      tx_rst_n[lane] = 1'b1;
    end
    #(random_between(1, 2 * period_ps) / 1000.0);
    cfg_rst_n = 1'b1;
    #(random_between(1, 2 * period_ps) / 1000.0);
    stream_armed = arm;
    core_rst_n = 1'b1;
  endtask

  // STREAMS
  task automatic timed_writes();
    for (int i = 0; i < case_write_count; i++) begin
      longint cycle;
      cycle = longint'(case_writes[i][63:48]);
      if (cycle != 0) begin
        wait_until(base + cycle);
        expect_write(case_writes[i][43:32], case_writes[i][31:0], $sformatf("timed write %0d", i));
        if (now > base + cycle + 40) begin
          fail($sformatf("timed write %0d of %s ended in cycle %0d, planned for %0d", i, case_name, now - base, cycle));
        end
      end
    end
  endtask

  task automatic start_stream(input bit expected = 1'b1);
    deadline = now + 4000;
    while (!base_known) begin
      @(posedge clk_core);
    end
    if (expected) begin
      add_segment(base);
    end
    $display("%s starts: cycle 0 is %0d cycles after core_rst_n rose", case_name, zero_delay);
    deadline = base + case_stop + 8000;
    for (int i = 0; i < case_write_count; i++) begin
      if (case_writes[i][63:48] == 0) begin
        expect_write(case_writes[i][43:32], case_writes[i][31:0], $sformatf("setup write %0d", i));
      end
    end
    if (now - base >= longint'(case_offers[0])) begin
      fail($sformatf("setup writes of %s ended in cycle %0d, after the first offer", case_name, now - base));
    end
    fork
      timed_writes();
    join_none
  endtask

  task automatic finish_stream();
    wait_until(base + case_stop);
    if (beats_taken != case_beat_count) begin
      fail($sformatf("%s: %0d of %0d beats taken by the stop cycle", case_name, beats_taken, case_beat_count));
    end
    stream_running = 1'b0;
  endtask

  // COUNTERS AND INTERRUPTS
  // The counters are compared once here. Clearing on read and STATUS
  // write-one-to-clear are checked by the registers run.
  task automatic check_counters();
    logic [31:0] irq_status;
    irq_status = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      irq_status[lane] = |(case_status[lane][2:0] & shadow_lane_irq_enable[lane]);
      irq_status[8 + lane] = case_counts[lane][15:0] != 0;
    end
    expect_read(IRQ_STATUS_ADDRESS, irq_status, {case_name, " IRQ_STATUS at the end"});
    expect_write(IRQ_ENABLE_ADDRESS, 32'hFF00, "late-block interrupt enables");
    expect_read(IRQ_STATUS_ADDRESS, irq_status, {case_name, " IRQ_STATUS with the late flags enabled"});

    for (int lane = 0; lane < LANES; lane++) begin
      string what;
      what = $sformatf("%s lane %0d", case_name, lane);
      expect_read(lane_address(lane, STATUS_OFFSET), {24'd0, case_status[lane]}, {what, " STATUS"});
      expect_read(lane_address(lane, REPLAY_COUNT_OFFSET), {16'd0, case_counts[lane][63:48]}, {what, " REPLAY_COUNT"});
      expect_read(lane_address(lane, LOOP_RESET_COUNT_OFFSET), {16'd0, case_counts[lane][47:32]}, {what, " LOOP_RESET_COUNT"});
      expect_read(lane_address(lane, BLOCK_COUNT_OFFSET), {16'd0, case_counts[lane][31:16]}, {what, " BLOCK_COUNT"});
      expect_read(late_count_address(lane), {16'd0, case_counts[lane][15:0]}, {what, " LATE_COUNT"});
    end
    expect_read(IRQ_STATUS_ADDRESS, {16'd0, 8'd0, irq_status[7:0]}, {case_name, " IRQ_STATUS after the late counts"});
  endtask

  // SERDES CHECK
  function automatic int history_length(int lane);
    return history_count[lane] > MAX_BYTES ? MAX_BYTES : history_count[lane];
  endfunction

  function automatic int first_at(int lane, longint cycle);
    int low;
    int high;
    low = 0;
    high = history_length(lane);
    while (low < high) begin
      int middle;
      middle = (low + high) / 2;
      if (history_cycle[lane][middle] < cycle) begin
        low = middle + 1;
      end else begin
        high = middle;
      end
    end
    return low;
  endfunction

  function automatic bit block_at(int lane, int position, logic [511:0] data);
    if (position + BLOCK_BYTES > history_length(lane)) begin
      return 1'b0;
    end
    for (int b = 0; b < block_bytes; b++) begin
      if (history_byte[lane][position + b] != data[8 * b +: 8]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic int find_block(int lane, logic [511:0] data, longint from, longint to);
    for (int p = first_at(lane, from); p < history_length(lane) && history_cycle[lane][p] <= to; p++) begin
      if (block_at(lane, p, data)) begin
        return p;
      end
    end
    return -1;
  endfunction

  real lowest_rate = 1.0e9;

  function automatic void check_serdes(bit measure);
    for (int lane = 0; lane < lane_count; lane++) begin
      longint offset_low [MAX_SEGMENTS];
      longint offset_first [MAX_SEGMENTS];
      int     moved_block [MAX_SEGMENTS];  // first block whose delay differs from the first one's
      longint offset_high [MAX_SEGMENTS];
      int     delivered [MAX_SEGMENTS];
      int     strays;
      int     window_blocks;
      int     window_missing;
      longint window_first_ps;
      longint window_last_ps;
      for (int s = 0; s < MAX_SEGMENTS; s++) begin
        offset_low[s] = 64'h7FFF_FFFF_FFFF_FFFF;
        moved_block[s] = -1;
        offset_high[s] = -64'sd1;
        delivered[s] = 0;
      end
      window_blocks = 0;
      window_missing = 0;
      window_first_ps = -1;
      window_last_ps = -1;

      // Each block at its release cycle
      for (int j = 0; j < expect_total[lane]; j++) begin
        longint release_cycle;
        int     segment;
        int     found;
        bit     optional;
        release_cycle = expect_release[lane][j];
        segment = expect_segment[lane][j];
        optional = expect_dropped[lane][j]
                   || overlaps_excuse(lane, release_cycle, release_cycle + RELEASE_LAST + 2 * BLOCK_BYTES);
        found = find_block(lane, expect_data[lane][j], release_cycle + RELEASE_FIRST, release_cycle + RELEASE_LAST);
        if (expect_in_time[lane][j] && found >= 0) begin
          longint offset;
          offset = history_cycle[lane][found] - release_cycle;
          for (int b = 0; b < block_bytes; b++) begin
            history_block[lane][found + b] = 1'b1;
          end
          if (delivered[segment] == 0) begin
            offset_first[segment] = offset;
          end else if (offset != offset_first[segment] && moved_block[segment] < 0) begin
            moved_block[segment] = expect_block[lane][j];
          end
          delivered[segment]++;
          if (offset < offset_low[segment]) begin
            offset_low[segment] = offset;
          end
          if (offset > offset_high[segment]) begin
            offset_high[segment] = offset;
          end
        end else if (expect_in_time[lane][j] && !optional) begin
          // The search stays inside the block's own stream, since a run can play one stream many times
          int     wide;
          longint wide_first;
          longint wide_last;
          wide_first = release_cycle - 4000;
          wide_last = release_cycle + 4000;
          if (wide_first < segment_base[segment]) begin
            wide_first = segment_base[segment];
          end
          if (segment + 1 < segment_count && wide_last > segment_base[segment + 1]) begin
            wide_last = segment_base[segment + 1];
          end
          wide = find_block(lane, expect_data[lane][j], wide_first, wide_last);
          if (wide >= 0) begin
            fail($sformatf("lane %0d block %0d of %s starts on the pins %0d cycles after T(k), outside %0d to %0d",
                           lane, expect_block[lane][j], segment_case[segment], history_cycle[lane][wide] - release_cycle,
                           RELEASE_FIRST, RELEASE_LAST));
          end else begin
            fail($sformatf("lane %0d block %0d of %s (T(k) = cycle %0d of the stream) never reaches the pins intact",
                           lane, expect_block[lane][j], segment_case[segment], release_cycle - segment_base[segment]));
          end
        end else if (!expect_in_time[lane][j] && found >= 0 && !optional) begin
          fail($sformatf("lane %0d sends late block %0d of %s", lane, expect_block[lane][j], segment_case[segment]));
        end

        if (measure && segment == 0 && expect_block[lane][j] >= WINDOW_FIRST_BLOCK) begin
          window_blocks++;
          if (expect_in_time[lane][j] && found >= 0) begin
            if (window_first_ps < 0) begin
              window_first_ps = history_ps[lane][found];
            end
            window_last_ps = history_ps[lane][found];
          end else begin
            window_missing++;
          end
        end
      end

      // Idle everywhere else
      strays = 0;
      for (int p = 0; p < history_length(lane); p++) begin
        if (history_byte[lane][p] != IDLE_BYTE && !history_block[lane][p] && !excused(lane, history_cycle[lane][p])) begin
          strays++;
          if (strays <= 2) begin
            fail($sformatf("lane %0d sends 0x%02h in cycle %0d outside every expected block",
                           lane, history_byte[lane][p], history_cycle[lane][p]));
          end
        end
      end
      if (strays > 2) begin
        fail($sformatf("lane %0d sends %0d stray bytes in all", lane, strays));
      end

      for (int s = 0; s < segment_count; s++) begin
        if (delivered[s] > 0) begin
          $display("lane %0d, %s: %0d blocks on the pins, %0d to %0d cycles after T(k)",
                   lane, segment_case[s], delivered[s], offset_low[s], offset_high[s]);
          if (offset_high[s] - offset_low[s] > segment_spread[s]) begin
            fail($sformatf("lane %0d, %s: delay from T(k) to the pins varies by %0d cycles, first %0d, then %0d from block %0d",
                           lane, segment_case[s], offset_high[s] - offset_low[s], offset_first[s],
                           offset_first[s] == offset_low[s] ? offset_high[s] : offset_low[s], moved_block[s]));
          end
        end
      end

      // Delivered bits per clk_core cycle from the first byte of the first
      // block of the window to the last byte of the last.
      if (measure) begin
        if (window_blocks < 2 || window_first_ps < 0 || window_last_ps <= window_first_ps) begin
          fail($sformatf("lane %0d: no throughput window", lane));
          lowest_rate = 0.0;
        end else begin
          real span_cycles;
          real rate;
          span_cycles = real'(window_last_ps - window_first_ps + BLOCK_BYTES * 2 * period_ps) / period_ps;
          rate = real'((window_blocks - window_missing) * BLOCK_BYTES * 8) / span_cycles;
          $display("lane %0d: %0d bits in %0.1f clk_core cycles, %0.4f bits per cycle",
                   lane, (window_blocks - window_missing) * BLOCK_BYTES * 8, span_cycles, rate);
          if (rate < lowest_rate) begin
            lowest_rate = rate;
          end
          if (lane == 0) begin
            $display("FIGURE window_start_ns %0.3f", window_first_ps / 1000.0);
            $display("FIGURE window_end_ns %0.3f", (window_last_ps + BLOCK_BYTES * 2 * period_ps) / 1000.0);
          end
        end
      end
    end
    if (measure) begin
      $display("FIGURE tx_bits_per_cycle %0.4f", lowest_rate);
    end
  endfunction

  // END OF RUN
  bit measure_throughput = 1'b0;

  // The single place that ends a run, so that the checks are built once
  initial begin : finish_bench
    wait (stop_request);
    check_serdes(measure_throughput);
    if (axi_violations != 0) begin
      fail($sformatf("%0d AXI4-Lite protocol violations", axi_violations));
    end
    $display("%0d clk_core cycles, %0d AXI4-Lite writes and %0d reads answered", now, writes_answered, reads_answered);
    if (errors != 0) begin
      $display("BENCH FAIL %s: %0d errors", test_name, errors);
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

  initial begin : watchdog
    wait (clocks_on);
    forever begin
      @(posedge clk_core);
      if (now > deadline && !stop_request) begin
        fail($sformatf("watchdog: %s still running at cycle %0d", test_name, now));
        stop_request = 1'b1;
      end
      if (errors > 200) begin
        stop_request = 1'b1;
      end
    end
  end

  // RUN: ONE CASE
  task automatic run_case(input string name);
    load_case(name);
    power_on(1'b1);
    start_stream();
    finish_stream();
    check_counters();
  endtask

  // RUN: GAPS
  // Each clk_tx takes three phase steps that add up to zero and never lead
  // or lag by a whole clk_tx cycle.
  task automatic phase_steps(input int lane);
    int first;
    int second;
    longint span;
    span = case_stop - case_offers[0] - 600;
    first = random_between(200, 900);
    second = random_between(200, 900);
    wait_until(base + case_offers[0] + 200 + random_between(0, int'(span / 3)));
    tx_step_ps[lane] = first;
    wait_until(now + 300 + random_between(0, int'(span / 3)));
    tx_step_ps[lane] = second;
    wait_until(now + 300 + random_between(0, int'(span / 3)));
    tx_step_ps[lane] = -(first + second);
  endtask

  task automatic run_gaps();
    load_case("gaps");
    extra_spread = 2;
    power_on(1'b1);
    start_stream();
    phase_steps_on = 1'b1;
    finish_stream();
    check_counters();
  endtask

  // RUN: REGISTERS
  logic [31:0] taken_count [int];  // counts already read from clear-on-read registers

  task automatic read_counter_during_stream(input logic [11:0] address);
    logic [31:0] value;
    logic [1:0]  response;
    bit          completed;
    axil_access(1'b0, address, '0, value, response, completed);
    if (!completed || response != OKAY) begin
      fail($sformatf("read of 0x%03h during the stream failed", address));
    end else begin
      if (!taken_count.exists(int'(address))) begin
        taken_count[int'(address)] = '0;
      end
      taken_count[int'(address)] += value;
    end
  endtask

  // Clear-on-read counters read at random points of the stream. Their sums
  // must reach the model's totals, which fails if an access reaches a lane
  // twice or an event is lost to a clearing read.
  task automatic counters_during_stream();
    int lane;
    while (now < base + case_stop - 200) begin
      wait_cycles(random_between(20, 90));
      lane = random_between(0, LANES - 1);
      case (random_between(0, 3))
        0: read_counter_during_stream(lane_address(lane, BLOCK_COUNT_OFFSET));
        1: read_counter_during_stream(lane_address(lane, REPLAY_COUNT_OFFSET));
        2: read_counter_during_stream(lane_address(lane, LOOP_RESET_COUNT_OFFSET));
        default: begin
          if (case_counts[lane][15:0] == 0) begin
            read_counter_during_stream(late_count_address(lane));
          end
        end
      endcase
    end
  endtask

  task automatic register_reset_values(input string when);
    expect_read(ID_ADDRESS, ID_VALUE, {when, " ID"});
    expect_read(RELEASE_LATENCY_ADDRESS, LATENCY_RESET, {when, " RELEASE_LATENCY"});
    expect_read(IRQ_STATUS_ADDRESS, '0, {when, " IRQ_STATUS"});
    expect_read(IRQ_ENABLE_ADDRESS, '0, {when, " IRQ_ENABLE"});
    expect_read(CORE_STATUS_ADDRESS, 32'd1, {when, " CORE_STATUS"});
    for (int lane = 0; lane < LANES; lane++) begin
      expect_read(late_count_address(lane), '0, {when, " LATE_COUNT"});
      expect_read(lane_address(lane, GAIN_OFFSET), 32'h800, {when, " GAIN0"});
      expect_read(lane_address(lane, GAIN_OFFSET + 4), 32'h600, {when, " GAIN1"});
      expect_read(lane_address(lane, GAIN_OFFSET + 8), 32'h400, {when, " GAIN2"});
      expect_read(lane_address(lane, GAIN_OFFSET + 12), 32'h300, {when, " GAIN3"});
      expect_read(lane_address(lane, SOFT_LIMIT_OFFSET), SOFT_LIMIT_RESET, {when, " SOFT_LIMIT"});
      expect_read(lane_address(lane, HARD_LIMIT_OFFSET), HARD_LIMIT_RESET, {when, " HARD_LIMIT"});
      expect_read(lane_address(lane, REPLAY_COUNT_OFFSET), '0, {when, " REPLAY_COUNT"});
      expect_read(lane_address(lane, LOOP_RESET_COUNT_OFFSET), '0, {when, " LOOP_RESET_COUNT"});
      expect_read(lane_address(lane, BLOCK_COUNT_OFFSET), '0, {when, " BLOCK_COUNT"});
      expect_read(lane_address(lane, STATUS_OFFSET), '0, {when, " STATUS"});
      expect_read(lane_address(lane, LANE_IRQ_ENABLE_OFFSET), '0, {when, " lane IRQ_ENABLE"});
    end
  endtask

  task automatic read_write_pattern(input logic [11:0] address, input logic [31:0] mask, input string what);
    logic [31:0] pattern;
    pattern = $urandom;
    expect_write(address, 32'hFFFF_FFFF, what);
    expect_read(address, mask, {what, " all ones"});
    expect_write(address, pattern, what);
    expect_read(address, pattern & mask, {what, " pattern"});
  endtask

  task automatic register_accesses();
    logic [11:0] unlisted [12];
    unlisted = '{12'h014, 12'h018, 12'h0FC, 12'h120, 12'h3FC, 12'h42C, 12'h47C, 12'h4AC,
                 12'h7FC, 12'h800, 12'hA40, 12'hFFC};

    // Read and write
    read_write_pattern(RELEASE_LATENCY_ADDRESS, 32'h7FF, "RELEASE_LATENCY");
    read_write_pattern(IRQ_ENABLE_ADDRESS, 32'hFFFF, "IRQ_ENABLE");
    for (int lane = 0; lane < LANES; lane++) begin
      for (int step = 0; step < 4; step++) begin
        read_write_pattern(lane_address(lane, GAIN_OFFSET + 12'(4 * step)), 32'hFFF, $sformatf("lane %0d GAIN%0d", lane, step));
      end
      read_write_pattern(lane_address(lane, SOFT_LIMIT_OFFSET), 32'hFFFF, $sformatf("lane %0d SOFT_LIMIT", lane));
      read_write_pattern(lane_address(lane, HARD_LIMIT_OFFSET), 32'hFFFF, $sformatf("lane %0d HARD_LIMIT", lane));
      read_write_pattern(lane_address(lane, LANE_IRQ_ENABLE_OFFSET), 32'h7, $sformatf("lane %0d IRQ_ENABLE", lane));
    end

    // Read-only, write-one-to-clear with nothing set, and unlisted addresses
    expect_write(ID_ADDRESS, 32'h0, "write to ID");
    expect_read(ID_ADDRESS, ID_VALUE, "ID after a write");
    expect_write(IRQ_STATUS_ADDRESS, 32'hFFFF_FFFF, "write to IRQ_STATUS");
    expect_read(IRQ_STATUS_ADDRESS, '0, "IRQ_STATUS after a write");
    expect_write(CORE_STATUS_ADDRESS, 32'h0, "write to CORE_STATUS");
    expect_read(CORE_STATUS_ADDRESS, 32'd1, "CORE_STATUS after a write");
    expect_write(lane_address(3, STATUS_OFFSET), 32'hFFFF_FFFF, "STATUS clear with nothing set");
    expect_read(lane_address(3, STATUS_OFFSET), '0, "STATUS after the clear");
    foreach (unlisted[i]) begin
      expect_write(unlisted[i], 32'hFFFF_FFFF, "write to an unlisted address");
      expect_read(unlisted[i], '0, "unlisted address");
    end

    // Global registers back to their reset values, as the case expects. The
    // lane registers keep their patterns until the core reset.
    expect_write(RELEASE_LATENCY_ADDRESS, LATENCY_RESET, "RELEASE_LATENCY restore");
    expect_write(IRQ_ENABLE_ADDRESS, 32'h0, "IRQ_ENABLE restore");
  endtask

  task automatic registers_during_core_reset();
    expect_read(CORE_STATUS_ADDRESS, 32'd0, "CORE_STATUS in a core reset");
    expect_read(ID_ADDRESS, ID_VALUE, "ID in a core reset");
    expect_read(RELEASE_LATENCY_ADDRESS, LATENCY_RESET, "RELEASE_LATENCY in a core reset");
    expect_read(12'h800, '0, "unlisted address in a core reset");
    for (int lane = 0; lane < LANES; lane++) begin
      expect_error(1'b0, lane_address(lane, random_between(0, 10) * 4), "lane read in a core reset");
      expect_error(1'b0, late_count_address(lane), "LATE_COUNT read in a core reset");
    end
    expect_error(1'b1, lane_address(3, GAIN_OFFSET), "lane write in a core reset");
    expect_error(1'b1, late_count_address(2), "LATE_COUNT write in a core reset");
  endtask

  // The model's accesses after the stop cycle. Clear-on-read counters
  // already read during the stream are taken off their first read.
  task automatic case_accesses_after_stop();
    for (int i = 0; i < case_access_count; i++) begin
      bit          write;
      logic [11:0] address;
      logic [31:0] value;
      write = case_accesses[i][63:60] == 0;
      address = case_accesses[i][43:32];
      value = case_accesses[i][31:0];
      if (write) begin
        expect_write(address, value, $sformatf("access %0d", i));
      end else begin
        if (taken_count.exists(int'(address)) && value != 0) begin
          if (taken_count[int'(address)] > value) begin
            fail($sformatf("counter 0x%03h read %0d during the stream, above its total %0d",
                           address, taken_count[int'(address)], value));
          end
          value -= taken_count[int'(address)];
          taken_count.delete(int'(address));
        end
        expect_read(address, value, $sformatf("access %0d", i));
      end
    end
    foreach (taken_count[address]) begin
      if (taken_count[address] != 0) begin
        fail($sformatf("counter 0x%03h read %0d during the stream, where the model counts none", address, taken_count[address]));
      end
    end
  endtask

  task automatic run_registers();
    load_case("registers");
    power_on(1'b0);
    deadline = now + 20000;
    wait_cycles(40);
    register_reset_values("after power-on");
    register_accesses();

    // Long core reset, then the case
    random_point();
    assert_core_reset();
    reset_offer = 1'b1;
    wait_cycles(RESET_REACH + 2);
    registers_during_core_reset();
    reset_offer = 1'b0;
    stream_armed = 1'b1;
    core_rst_n = 1'b1;
    while (!base_known) begin
      @(posedge clk_core);
    end
    expect_read(lane_address(0, GAIN_OFFSET), 32'h800, "GAIN0 after a core reset");
    expect_read(lane_address(3, GAIN_OFFSET), 32'h800, "GAIN0 written in a core reset");
    start_stream();
    deadline = base + case_stop + 20000;
    counters_during_stream();
    finish_stream();
    case_accesses_after_stop();
  endtask

  // RUN: CLK_TX RESETS AND CFG RESETS
  // Neither may change the stream, so every block outside the clk_tx
  // resets' own windows is checked, and the counters at the end.
  //
  // Lane L is reset at T(k) + L + 8r - 1 for k = 3, 7, 11, 15 (r = 0 to 3),
  // so that the 32 resets fall in every clk_core cycle of the first words'
  // transfer through the gearbox FIFO. Lane 5 holds one of them for 400
  // cycles, and lane 2 takes one more from a random start.
  task automatic tx_reset_sequence(input int lane);
    for (int r = 0; r < 4; r++) begin
      int block;
      int length_ps;
      block = 3 + 4 * r;
      length_ps = 8 * period_ps;
      if (lane == 5 && r == 2) begin
        length_ps = 400 * period_ps;
      end
      wait_until(base + case_release(block) + lane + 8 * r - 1);
      pulse_tx_reset(lane, length_ps);
    end
    if (lane == 2) begin
      wait_until(base + case_release(17) + random_between(0, 100));
      pulse_tx_reset(lane, 8 * period_ps);
    end
  endtask

  task automatic pending_read(input logic [11:0] address, input logic [31:0] expected);
    logic [31:0] value;
    logic [1:0]  response;
    bit          completed;
    axil_access(1'b0, address, '0, value, response, completed);
    if (completed && (response != OKAY || value != expected)) begin
      fail($sformatf("read of 0x%03h across a reset answered %0d with 0x%08h", address, response, value));
    end
  endtask

  task automatic cfg_reset_sequence();
    // Mid-traffic, with a read under way
    wait_until(base + case_release(5) + random_between(0, 100));
    fork
      pending_read(lane_address(1, GAIN_OFFSET), 32'h780);
    join_none
    wait_cycles(random_between(1, 6));
    pulse_cfg_reset(16);
    expect_read(ID_ADDRESS, ID_VALUE, "first read after a cfg reset");
    expect_read(RELEASE_LATENCY_ADDRESS, LATENCY_RESET, "RELEASE_LATENCY after a cfg reset");
    expect_read(IRQ_ENABLE_ADDRESS, '0, "IRQ_ENABLE after a cfg reset");
    expect_read(CORE_STATUS_ADDRESS, 32'd1, "CORE_STATUS after a cfg reset");
    expect_read(lane_address(1, GAIN_OFFSET), 32'h780, "lane register after a cfg reset");

    // From random starts, each with a first access of another kind
    wait_until(base + case_release(9) + random_between(0, 100));
    pulse_cfg_reset(16);
    expect_write(IRQ_ENABLE_ADDRESS, 32'h0F0F, "first write after a cfg reset");
    expect_read(IRQ_ENABLE_ADDRESS, 32'h0F0F, "IRQ_ENABLE written first after a cfg reset");
    wait_until(base + case_release(21) + random_between(0, 100));
    pulse_cfg_reset(16);
    expect_read(lane_address(6, GAIN_OFFSET), 32'h740, "first lane read after a cfg reset");
  endtask

  // Each lane also takes one clk_tx reset alone, at T(k) + 0 to 100 of its
  // own block. The blocks are two apart and clear of the cfg resets, so every
  // other lane is checked through it.
  localparam int ALONE_BLOCK [LANES] = '{1, 3, 7, 11, 13, 15, 17, 19};

  function automatic void check_alone(int lane);
    bit others;
    others = !core_rst_n || !cfg_rst_n;
    for (int other = 0; other < lane_count; other++) begin
      if (other != lane && !tx_rst_n[other]) begin
        others = 1'b1;
      end
    end
    if (others) begin
      fail($sformatf("the clk_tx reset of lane %0d meets another reset", lane));
    end
  endfunction

  task automatic tx_reset_alone(input int lane);
    wait_until(base + case_release(ALONE_BLOCK[lane]) + random_between(0, 100));
    check_alone(lane);
    $display("lane %0d: clk_tx reset alone in cycle %0d of %s", lane, now - base, case_name);
    pulse_tx_reset(lane, 8 * period_ps);
    check_alone(lane);
  endtask

  // CFG RESETS ACROSS THE REGISTER BRIDGE
  // From a clk_cfg edge E, the master raises a lane register read at the
  // second clk_cfg edge, and cfg_rst_n falls after the (j + 1)th clk_core edge
  // for j = 0 to 19. The reset then reaches the slave before the read is
  // taken, in every clk_core cycle of its way through the bridge, or after its
  // response. The same is done with a write. An answered access must be
  // right, a write cut after the slave took it may or may not reach the lane,
  // and a read of another lane after the reset must return that lane's value.
  localparam int BRIDGE_OFFSETS = 20;

  function automatic logic [31:0] sweep_gain(int lane);
    return 32'h600 + 32'(lane * 'h23);
  endfunction

  task automatic cfg_reset_bridge_sweep();
    string       kinds [2] = '{"read", "write"};
    logic [31:0] written [LANES];
    for (int lane = 0; lane < LANES; lane++) begin
      written[lane] = 32'h400;
      expect_write(lane_address(lane, GAIN_OFFSET + 4), sweep_gain(lane), "GAIN1 before the bridge sweep");
    end

    for (int kind = 0; kind < 2; kind++) begin
      int answered;
      int cut_before;
      int cut_after;
      bit first_cut_after;
      bit last_answered;
      string outcomes;     // a answered, b cut before the slave took it, c cut after
      outcomes = "";
      answered = 0;
      cut_before = 0;
      cut_after = 0;
      for (int offset = 0; offset < BRIDGE_OFFSETS; offset++) begin
        int          lane;
        logic [11:0] address;
        logic [31:0] data;
        logic [31:0] value;
        logic [1:0]  response;
        bit          completed;
        bit          taken;
        string       what;
        lane = offset % LANES;
        what = $sformatf("%s of lane %0d with a cfg reset at offset %0d", kinds[kind], lane, offset);
        address = lane_address(lane, kind ? GAIN_OFFSET + 8 : GAIN_OFFSET + 4);
        data = kind ? 32'h400 ^ 32'((offset + 1) * 'h11) : '0;

        @(posedge clk_cfg_out);
        @(negedge clk_core);
        fork
          begin
            @(posedge clk_cfg_out);
            @(negedge clk_core);
            axil_access(kind[0], address, data, value, response, completed);
            taken = reply_taken;
          end
          begin
            repeat (offset + 1) begin
              @(posedge clk_core);
            end
            #(random_between(1, period_ps - 1) / 1000.0);
            cfg_reset_from_here(16);
          end
        join

        outcomes = {outcomes, completed ? "a" : taken ? "c" : "b"};
        if (completed) begin
          answered++;
          if (response != OKAY) begin
            fail($sformatf("%s: answered %0d", what, response));
          end else if (!kind && value != sweep_gain(lane)) begin
            fail($sformatf("%s: read 0x%08h, expected 0x%08h", what, value, sweep_gain(lane)));
          end
        end else if (taken) begin
          cut_after++;
        end else begin
          cut_before++;
        end
        if (offset == 0) begin
          first_cut_after = !completed && taken;
        end
        last_answered = completed;

        // What the lane holds after the reset, then a read of another lane
        if (kind) begin
          logic [31:0] held;
          logic [1:0]  held_response;
          bit          held_completed;
          axil_access(1'b0, address, '0, held, held_response, held_completed);
          if (!held_completed || held_response != OKAY) begin
            fail($sformatf("%s: read back not answered OKAY", what));
          end else if (completed ? held != data : held != data && held != written[lane]) begin
            fail($sformatf("%s: read back 0x%08h, written 0x%08h, held 0x%08h before", what, held, data, written[lane]));
          end
          written[lane] = held;
        end
        expect_read(lane_address((lane + 3) % LANES, GAIN_OFFSET + 4), sweep_gain((lane + 3) % LANES),
                    {what, ", next read of another lane"});
      end
      $display("cfg reset sweep of a bridged %s: %s (%0d answered, %0d cut before the slave took it, %0d cut after)",
               kinds[kind], outcomes, answered, cut_before, cut_after);
      if (cut_after == 0 || first_cut_after || !last_answered) begin
        fail($sformatf("the cfg reset sweep of a bridged %s does not span its transfer", kinds[kind]));
      end
    end
  endtask

  task automatic run_reset_tx();
    load_case("resets");
    power_on(1'b1);
    start_stream();
    tx_resets_on = 1'b1;
    finish_stream();
    check_counters();
  endtask

  task automatic run_reset_cfg();
    load_case("resets");
    power_on(1'b1);
    start_stream();
    tx_alone_on = 1'b1;
    cfg_reset_sequence();
    finish_stream();
    check_counters();
    cfg_reset_bridge_sweep();
    latency_sweep();
  endtask

  // RUN: CORE RESETS
  task automatic core_reset_with_read(input int lead, input int length_cycles, input bit arm, input string what);
    fork
      begin
        if (lead < 0) begin
          wait_cycles(1 - lead);
        end
        read_across_core_reset(lane_address(0, GAIN_OFFSET), 32'h800, what);
      end
      begin
        if (lead > 0) begin
          wait_cycles(lead);
        end
        pulse_core_reset(length_cycles, arm);
      end
    join
  endtask

  // FIFO SWEEP
  // With +sweep, a core reset of the minimum length falls in cycle T(2) + d of
  // a resets_cut stream for d = -1 to 30, so that the 32 resets meet every
  // clk_core cycle of the first words' transfer through the gearbox FIFOs.
  // Every lane must be idle from CORE_IDLE_CYCLES after the fall until the
  // next stream, whose block 0 must be bit-exact. The last reset starts
  // resets_after.
  localparam int SWEEP_FIRST = -1;
  localparam int SWEEP_LAST = 30;

  function automatic longint last_busy_byte(int lane, longint from, longint to);
    longint latest;
    latest = from;
    for (int p = first_at(lane, from); p < history_length(lane) && history_cycle[lane][p] < to; p++) begin
      if (history_byte[lane][p] != IDLE_BYTE) begin
        latest = history_cycle[lane][p];
      end
    end
    return latest;
  endfunction

  task automatic core_reset_sweep();
    longint idle_after;
    idle_after = 0;
    for (int offset = SWEEP_FIRST; offset <= SWEEP_LAST; offset++) begin
      longint target;
      longint fall;
      target = base + case_release(2) + offset;
      wait_until(target - 2);
      random_point();
      fall = now;
      if (fall != target) begin
        fail($sformatf("sweep reset %0d falls in cycle %0d, planned for %0d", offset, fall, target));
      end

      // The stream check frees every block near a reset, so block 0 is looked for here
      for (int lane = 0; lane < LANES; lane++) begin
        longint release_cycle;
        release_cycle = base + case_release(0);
        if (find_block(lane, case_expect[lane][0][511:0], release_cycle + RELEASE_FIRST, release_cycle + RELEASE_LAST) < 0) begin
          fail($sformatf("lane %0d: block 0 of the stream before sweep reset %0d is not on the pins", lane, offset));
        end
      end
      for (int lane = 0; lane < LANES; lane++) begin
        close_excuse(lane, open_excuse(lane, fall - CUT_CYCLES), fall + CORE_IDLE_CYCLES);
      end
      if (offset == SWEEP_LAST) begin
        load_case("resets_after");
      end
      core_reset_from_here(16, 1'b1);
      start_stream();
      for (int lane = 0; lane < LANES; lane++) begin
        longint busy;
        busy = last_busy_byte(lane, fall, base) - fall;
        if (busy > idle_after) begin
          idle_after = busy;
        end
      end
    end
    $display("core reset sweep: %0d resets from T(2) %0d to T(2) + %0d, last byte other than idle %0d cycles after a fall",
             SWEEP_LAST - SWEEP_FIRST + 1, SWEEP_FIRST, SWEEP_LAST, idle_after);
  endtask

  // The first part of resets is cut after block 2 has gone out, and
  // resets_after follows the last of several core resets, or the FIFO sweep.
  task automatic run_reset_core();
    int excuses [LANES];
    load_case("resets");
    power_on(1'b1);
    start_stream();

    // Mid-traffic at the minimum length, with a read under way
    wait_until(base + case_release(2) + random_between(0, 127));
    for (int lane = 0; lane < LANES; lane++) begin
      excuses[lane] = open_excuse(lane, now - CUT_CYCLES);
    end
    deadline = now + 20000;
    core_reset_with_read(random_between(-3, 3), 16, 1'b0, "read across a core reset");
    first_accesses_after_core_reset("mid-traffic core reset");

    // Long reset: lane addresses answer SLVERR, and writes are lost
    wait_cycles(random_between(20, 60));
    random_point();
    assert_core_reset();
    reset_offer = 1'b1;
    wait_cycles(RESET_REACH + 2);
    registers_during_core_reset();
    reset_offer = 1'b0;
    core_rst_n = 1'b1;
    first_accesses_after_core_reset("long core reset");
    expect_read(lane_address(3, GAIN_OFFSET), 32'h800, "GAIN0 written in a core reset");

    // Reads at every distance from the fall of a minimum-length reset
    for (int lead = -4; lead <= 7; lead++) begin
      wait_cycles(random_between(10, 40));
      core_reset_with_read(lead, 16, 1'b0, $sformatf("read %0d cycles before a core reset", lead));
    end

    load_case(fifo_sweep ? "resets_cut" : "resets_after");
    wait_cycles(random_between(10, 40));
    pulse_core_reset(16, 1'b1);
    start_stream();
    for (int lane = 0; lane < LANES; lane++) begin
      close_excuse(lane, excuses[lane], base);
    end
    if (fifo_sweep) begin
      core_reset_sweep();
    end
    finish_stream();
    check_counters();
  endtask

  // RUN: ALL RESETS TOGETHER
  // The first part of resets is cut after block 2, and late follows the
  // last of several resets of every port together.
  task automatic run_reset_all();
    int excuses [LANES];
    load_case("resets");
    power_on(1'b1);
    start_stream();

    // Mid-traffic, with a read under way
    wait_until(base + case_release(2) + random_between(0, 127));
    deadline = now + 20000;
    fork
      pending_read(ID_ADDRESS, ID_VALUE);
    join_none
    wait_cycles(random_between(1, 4));
    for (int lane = 0; lane < LANES; lane++) begin
      excuses[lane] = open_excuse(lane, now - CUT_CYCLES);
    end
    if (scan_entry) begin
      wait_every_lane_sending();
      scan_mode_resets();
    end else begin
      pulse_all_resets(1'b0, 1'b0);
    end
    fork
      first_accesses_after_core_reset("all resets together");
      expect_read(ID_ADDRESS, ID_VALUE, "first ID read after all resets");
    join
    expect_read(RELEASE_LATENCY_ADDRESS, LATENCY_RESET, "RELEASE_LATENCY after all resets");

    // From random starts, once with every port released at the same time
    wait_cycles(random_between(20, 200));
    pulse_all_resets(1'b0, 1'b1);
    first_accesses_after_core_reset("all resets of one length");
    wait_cycles(random_between(20, 200));
    pulse_all_resets(1'b0, 1'b0);
    first_accesses_after_core_reset("all resets again");

    load_case("late");
    wait_cycles(random_between(10, 40));
    pulse_all_resets(1'b1, 1'b0);
    start_stream();
    for (int lane = 0; lane < LANES; lane++) begin
      close_excuse(lane, excuses[lane], base);
    end
    finish_stream();
    check_counters();
  endtask

  // RUN: HITS LATE IN A PASS
  // tail_hits carries one hard-limit hit in each of its hit blocks, the same
  // on every lane. After each action of lane 0 the bench reads the replay and
  // loop reset counts and STATUS of lane 0 and of one other lane in turn, and
  // clears STATUS, so that every action is checked on its own. The counts
  // read are taken off the totals that the stop cycle expects.
  localparam int ACTION_SETTLE = 8;         // cycles from an action cycle to the first counter read

  logic [63:0] case_actions [0:MAX_ACTIONS-1];
  int          case_action_count;
  longint      checked_until [LANES];       // actions up to this cycle are in the counts read

  task automatic load_actions();
    for (int i = 0; i < MAX_ACTIONS; i++) begin
      case_actions[i] = '1;
    end
    $readmemh({cases_folder, "/", case_name, "/actions.hex"}, case_actions);
    case_action_count = 0;
    while (case_action_count < MAX_ACTIONS && case_actions[case_action_count] != '1) begin
      case_action_count++;
    end
    if (case_action_count == 0 || case_action_count == MAX_ACTIONS) begin
      load_failed($sformatf("actions.hex holds %0d actions", case_action_count));
    end
    for (int lane = 0; lane < LANES; lane++) begin
      checked_until[lane] = -1;
    end
  endtask

  function automatic longint action_cycle(int i);
    return longint'(case_actions[i][63:32]);
  endfunction

  function automatic int action_lane(int i);
    return int'(case_actions[i][31:28]);
  endfunction

  function automatic string action_name(int replays, int loop_resets, logic [2:0] status);
    if (replays == 1 && loop_resets == 0 && status == 3'b001) begin
      return "replay";
    end else if (replays == 0 && loop_resets == 1 && status == 3'b110) begin
      return "refused";
    end else if (replays == 0 && loop_resets == 1 && status == 3'b010) begin
      return "loop_reset";
    end else if (replays == 0 && loop_resets == 0) begin
      return "none";
    end
    return "other";
  endfunction

  // Reads what the lane counted since its last check, against the actions of
  // the file up to cycle, and clears STATUS.
  task automatic check_lane_actions(input int lane, input longint cycle, output string seen);
    int          replays;
    int          loop_resets;
    logic [2:0]  status;
    logic [31:0] value;
    logic [1:0]  response;
    bit          completed;
    string       what;
    replays = 0;
    loop_resets = 0;
    status = '0;
    for (int i = 0; i < case_action_count; i++) begin
      if (action_lane(i) == lane && action_cycle(i) > checked_until[lane] && action_cycle(i) <= cycle) begin
        replays += int'(case_actions[i][15:12] == 4'h1);
        loop_resets += int'(case_actions[i][13]);
        status |= case_actions[i][14:12];
      end
    end
    checked_until[lane] = cycle;
    what = $sformatf("%s lane %0d actions to cycle %0d", case_name, lane, cycle);

    axil_access(1'b0, lane_address(lane, REPLAY_COUNT_OFFSET), '0, value, response, completed);
    if (!completed || response != OKAY || value != 32'(replays)) begin
      fail($sformatf("%s: REPLAY_COUNT reads %0d (response %0d), expected %0d", what, value, response, replays));
    end
    case_counts[lane][63:48] -= 16'(value);
    replays = int'(value);

    axil_access(1'b0, lane_address(lane, LOOP_RESET_COUNT_OFFSET), '0, value, response, completed);
    if (!completed || response != OKAY || value != 32'(loop_resets)) begin
      fail($sformatf("%s: LOOP_RESET_COUNT reads %0d (response %0d), expected %0d", what, value, response, loop_resets));
    end
    case_counts[lane][47:32] -= 16'(value);
    loop_resets = int'(value);

    axil_access(1'b0, lane_address(lane, STATUS_OFFSET), '0, value, response, completed);
    if (!completed || response != OKAY || value != 32'(status)) begin
      fail($sformatf("%s: STATUS reads 0x%0h (response %0d), expected 0x%0h", what, value, response, status));
    end
    seen = action_name(replays, loop_resets, value[2:0]);
    if (seen == "other") begin
      seen = $sformatf("%0d_replays_%0d_loop_resets_status_%0h", replays, loop_resets, value[2:0]);
    end
    expect_write(lane_address(lane, STATUS_OFFSET), 32'h7, {what, ", STATUS clear"});

    // STATUS at the stop cycle holds only what the later actions set
    case_status[lane] = '0;
    for (int i = 0; i < case_action_count; i++) begin
      if (action_lane(i) == lane && action_cycle(i) > cycle) begin
        case_status[lane][2:0] |= case_actions[i][14:12];
      end
    end
  endtask

  task automatic check_hit_actions();
    int checks;
    checks = 0;
    for (int i = 0; i < case_action_count; i++) begin
      if (action_lane(i) == 0) begin
        longint cycle;
        longint next_cycle;
        int     block;
        int     other;
        int     loop_cycle;
        string  seen;
        string  seen_other;
        cycle = action_cycle(i);
        block = int'(case_actions[i][23:16]);
        loop_cycle = int'(case_actions[i][11:0]);
        other = 1 + checks % (LANES - 1);
        next_cycle = 64'h7FFF_FFFF_FFFF_FFFF;
        for (int j = 0; j < case_action_count; j++) begin
          if ((action_lane(j) == 0 || action_lane(j) == other) && action_cycle(j) > cycle && action_cycle(j) < next_cycle) begin
            next_cycle = action_cycle(j);
          end
        end
        wait_until(base + cycle + ACTION_SETTLE);
        check_lane_actions(0, cycle, seen);
        check_lane_actions(other, cycle, seen_other);
        if (next_cycle != 64'h7FFF_FFFF_FFFF_FFFF && now >= base + next_cycle) begin
          fail($sformatf("counter reads after block %0d end in cycle %0d, after the next action in %0d",
                         block, now - base, next_cycle));
        end
        $display("lane 0 block %0d: hit on x[%0d] at gain step %0d with %0d cycles left: %s (lane %0d: %s), reads done %0d cycles after the action",
                 block, loop_cycle - 2, case_actions[i][27:24], case_release(block) - cycle, seen, other, seen_other,
                 now - base - cycle);
        $display("FIGURE tail_hit_x%0d_%s %0d", loop_cycle - 2, seen, case_release(block) - cycle);
        checks++;
      end
    end
  endtask

  task automatic run_tail_hits(input bit after_stream);
    load_case("tail_hits");
    load_actions();
    if (after_stream) begin
      wait_cycles(random_between(10, 40));
      pulse_core_reset(16, 1'b1);
    end else begin
      power_on(1'b1);
    end
    start_stream();
    check_hit_actions();
    finish_stream();
    check_counters();
  endtask

  // RUN: A CASE AFTER A CORE RESET
  // backlog queues blocks four deep on every lane, and two blocks that waited
  // third in the queue replay with exactly the replay reserve left.
  task automatic run_case_after_reset(input string name);
    load_case(name);
    wait_cycles(random_between(10, 40));
    pulse_core_reset(16, 1'b1);
    start_stream();
    finish_stream();
    check_counters();
  endtask

  // RUN: CFG RESETS AT THE ANNOUNCEMENT OF A BLOCK
  // cfg_reset_before and cfg_reset_after hold one stream at L = 1,144, in which the reset
  // latency reaches the lanes in R(3) or in R(3) + 1 (cfg_reset.hex of each). Block 3 hits
  // first on x[511], so its replay is admitted at 1,144 with 593 cycles left and refused at
  // 1,136. The stream is played once for every fall of cfg_rst_n from R(3) + LATENCY_FIRST
  // to R(3) + LATENCY_LAST, with clk_cfg_out low and then high in the cycle of the fall, and
  // a core reset before each. The counts and STATUS of every lane must match one of the two
  // folders, the same on every lane, and the stream is then checked against that folder.
  // A fall LATENCY_REACH cycles before R(3) must give the reset latency, and in each phase
  // the outcome may change only once, from the reset latency to 1,144.
  localparam int LATENCY_FIRST = -11;
  localparam int LATENCY_LAST = -7;
  localparam int LATENCY_BLOCK = 3;
  localparam int REPLAY_RESERVE = 593;      // least remaining time that admits a replay

  longint      latency_ready;               // R(3)
  logic [63:0] outcome_counts [2][LANES];   // 0 for cfg_reset_before, 1 for cfg_reset_after
  logic [7:0]  outcome_status [2][LANES];
  longint      outcome_release [2];         // T(3)
  bit          cfg_level = 1'b0;            // clk_cfg_out in the cycle under way
  longint      cfg_level_cycle = -1;

  localparam string LATENCY_CASES [2] = '{"cfg_reset_before", "cfg_reset_after"};

  always @(negedge clk_core) begin
    cfg_level = clk_cfg_out;
    cfg_level_cycle = now;
  end

  // Level of clk_cfg_out in a later cycle, while the divider runs on
  function automatic bit cfg_level_in(longint cycle);
    return cfg_level ^ bit'((cycle - cfg_level_cycle) & 1);
  endfunction

  task automatic load_latency_cases();
    logic [31:0] ready [0:1];
    for (int outcome = 0; outcome < 2; outcome++) begin
      load_case(LATENCY_CASES[outcome]);
      ready = '{'1, '1};
      $readmemh({cases_folder, "/", case_name, "/cfg_reset.hex"}, ready);
      if (ready[0] == '1 || ready[1] != '1) begin
        load_failed("cfg_reset.hex does not hold one cycle");
      end
      if (outcome == 0) begin
        latency_ready = longint'(ready[0]);
      end else if (longint'(ready[0]) != latency_ready + 1) begin
        load_failed("the two cfg reset folders are not one cycle apart");
      end
      for (int lane = 0; lane < LANES; lane++) begin
        outcome_counts[outcome][lane] = case_counts[lane];
        outcome_status[outcome][lane] = case_status[lane];
      end
      outcome_release[outcome] = case_release(LATENCY_BLOCK);
    end
  endtask

  task automatic read_register(input logic [11:0] address, input string what, output logic [31:0] value);
    logic [1:0] response;
    bit         completed;
    axil_access(1'b0, address, '0, value, response, completed);
    if (!completed || response != OKAY) begin
      fail($sformatf("%s: read of 0x%03h not answered OKAY", what, address));
    end
  endtask

  // One stream with the cfg reset falling in cycle R(3) + offset. Returns the folder that
  // the lanes followed, or -1.
  task automatic latency_stream(input int offset, input bit phase, inout bit start_level, output int outcome);
    longint      fall;
    longint      stream_end;
    logic [31:0] value;
    int          seen [LANES];
    string       what;
    what = $sformatf("cfg reset falling in R(%0d) %0d with clk_cfg_out %0d", LATENCY_BLOCK, offset, phase);
    outcome = -1;

    // The core reset starts in a cycle with clk_cfg_out at start_level, which sets the
    // phase of clk_cfg against cycle 0. It is moved by one cycle if the fall gets the wrong one.
    for (int attempt = 0; attempt < 2; attempt++) begin
      do begin
        @(negedge clk_core);
      end while (clk_cfg_out != start_level);
      #(random_between(1, period_ps / 2 - 1) / 1000.0);
      core_reset_from_here(16, 1'b1);
      while (!base_known) begin
        @(posedge clk_core);
      end
      @(negedge clk_core);
      fall = base + latency_ready + offset;
      if (cfg_level_in(fall) == phase) begin
        break;
      end
      start_level = !start_level;
    end
    if (cfg_level_in(fall) != phase) begin
      fail($sformatf("%s: clk_cfg takes the other phase", what));
      return;
    end
    start_stream(1'b0);

    wait_until(fall - 2);
    random_point();
    if (now != fall || clk_cfg_out != phase) begin
      fail($sformatf("%s: falls in cycle %0d with clk_cfg_out %0b, planned for %0d", what, now - base, clk_cfg_out, fall - base));
    end
    cfg_reset_from_here(16);
    expect_read(RELEASE_LATENCY_ADDRESS, LATENCY_RESET, {what, ", RELEASE_LATENCY"});

    // Which latency block 3 took, from the counts and STATUS of every lane
    wait_until(base + outcome_release[1] - REPLAY_RESERVE + ACTION_SETTLE);
    for (int lane = 0; lane < LANES; lane++) begin
      logic [15:0] replays;
      logic [15:0] loop_resets;
      read_register(lane_address(lane, REPLAY_COUNT_OFFSET), what, value);
      replays = value[15:0];
      read_register(lane_address(lane, LOOP_RESET_COUNT_OFFSET), what, value);
      loop_resets = value[15:0];
      read_register(lane_address(lane, STATUS_OFFSET), what, value);
      seen[lane] = -1;
      for (int choice = 0; choice < 2; choice++) begin
        if (replays == outcome_counts[choice][lane][63:48] && loop_resets == outcome_counts[choice][lane][47:32]
            && value[7:0] == outcome_status[choice][lane]) begin
          seen[lane] = choice;
        end
      end
      if (seen[lane] < 0) begin
        fail($sformatf("%s: lane %0d counts %0d replays and %0d loop resets with STATUS 0x%0h, which neither folder gives",
                       what, lane, replays, loop_resets, value));
      end else if (seen[lane] != seen[0]) begin
        fail($sformatf("%s: lane %0d follows %s, lane 0 %s", what, lane, LATENCY_CASES[seen[lane]],
                       seen[0] < 0 ? "neither" : LATENCY_CASES[seen[0]]));
      end
    end
    outcome = seen[0];
    if (outcome < 0) begin
      return;
    end
    if (offset + LATENCY_REACH <= 0 && outcome != 0) begin
      fail($sformatf("%s: block %0d keeps %0d", what, LATENCY_BLOCK, case_latency));
    end

    // Late counts once every block has fallen due, then the SerDes check at the end of the run
    load_case(LATENCY_CASES[outcome]);
    add_segment(base);
    stream_end = base + case_release(case_block_count - 1);
    wait_until(stream_end + ACTION_SETTLE);
    value = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      value[8 + lane] = case_counts[lane][15:0] != 0;
    end
    expect_read(IRQ_STATUS_ADDRESS, value, {what, ", IRQ_STATUS"});
    for (int lane = 0; lane < LANES; lane++) begin
      expect_read(late_count_address(lane), {16'd0, case_counts[lane][15:0]}, $sformatf("%s, lane %0d LATE_COUNT", what, lane));
    end
    wait_until(stream_end + RELEASE_LAST + 2 * BLOCK_BYTES + 1);
    if (beats_taken != case_beat_count) begin
      fail($sformatf("%s: %0d of %0d beats taken", what, beats_taken, case_beat_count));
    end
  endtask

  task automatic latency_sweep();
    bit start_level;
    start_level = 1'b0;
    load_latency_cases();
    for (int phase = 0; phase < 2; phase++) begin
      string outcomes;    // b or a for the folder that the lanes followed, x for neither
      int    changes;
      int    previous;
      outcomes = "";
      changes = 0;
      previous = 0;
      for (int offset = LATENCY_FIRST; offset <= LATENCY_LAST; offset++) begin
        int outcome;
        latency_stream(offset, phase[0], start_level, outcome);
        outcomes = {outcomes, outcome == 0 ? "b" : outcome == 1 ? "a" : "x"};
        changes += int'(outcome != previous);
        previous = outcome;
      end
      $display("cfg reset falling in R(%0d) %0d to R(%0d) %0d with clk_cfg_out %0d: %s (b: block %0d takes 1136, a: it keeps 1144)",
               LATENCY_BLOCK, LATENCY_FIRST, LATENCY_BLOCK, LATENCY_LAST, phase, outcomes, LATENCY_BLOCK);
      if (changes != 1 || previous != 1) begin
        fail($sformatf("the cfg reset sweep with clk_cfg_out %0d does not go once from 1136 to 1144", phase));
      end
    end
    stream_running = 1'b0;
  endtask

  // PER-LANE SEQUENCES
  // One static process per lane. A task forked from a loop would share its
  // arguments between the processes once Verilator has inlined it.
  bit phase_steps_on = 1'b0;
  bit tx_resets_on = 1'b0;
  bit tx_alone_on = 1'b0;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane_sequences
    initial begin
      wait (phase_steps_on);
      phase_steps(lane);
    end

    initial begin
      wait (tx_resets_on);
      tx_reset_sequence(lane);
    end

    initial begin
      wait (tx_alone_on);
      tx_reset_alone(lane);
    end
  end

  // MAIN
  initial begin : main
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("cases=%s", cases_folder)) begin
      cases_folder = "tests/cases";
    end
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.941;
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("trace_lane=%d", trace_lane)) begin
      trace_lane = -1;
    end
    scan_entry = $test$plusargs("scan");
    fifo_sweep = $test$plusargs("sweep");
    void'($urandom(seed));
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    core_high_ps = period_ps / 2;
    tx_half_ps = period_ps;
    for (int lane = 0; lane < LANES; lane++) begin
      tx_phase_ps[lane] = random_between(0, 2 * period_ps - 1);
      tx_step_ps[lane] = 0;
      shadow_lane_irq_enable[lane] = '0;
      expect_total[lane] = 0;
      excuse_count[lane] = 0;
      history_count[lane] = 0;
      tx_low_edges[lane] = 0;
      tx_high_edges[lane] = 0;
    end
    $display("test %s, seed %0d, clk_core %0d ps, clk_tx %0d ps", test_name, seed, period_ps, 2 * tx_half_ps);
    for (int lane = 0; lane < LANES; lane++) begin
      $display("clk_tx%0d starts %0d ps after clk_core", lane, tx_phase_ps[lane]);
    end

    case (test_name)
      "workload": begin
        measure_throughput = 1'b1;
        run_case("workload");
      end
      "overload": begin
        run_case("overload");
        run_tail_hits(1'b1);
        run_case_after_reset("backlog");
      end
      "tail_hits": run_tail_hits(1'b0);
      "gaps": run_gaps();
      "registers": run_registers();
      "reset_tx": run_reset_tx();
      "reset_cfg": run_reset_cfg();
      "reset_core": run_reset_core();
      "reset_all": run_reset_all();
      default: run_case(test_name);
    endcase
    wait_cycles(20);
    stop_request = 1'b1;
  end

endmodule
