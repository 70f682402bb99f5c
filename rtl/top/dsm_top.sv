// Top level of Zoanthid-DSM: ingest, sample and release buffers, control and eight lanes.
module dsm_top (
  input  logic         clk_core,
  input  logic         core_rst_n,
  input  logic         cfg_rst_n,
  output logic         clk_cfg_out,
  input  logic [127:0] s_axis_tdata,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,
  input  logic [11:0]  s_axil_awaddr,
  input  logic         s_axil_awvalid,
  output logic         s_axil_awready,
  input  logic [31:0]  s_axil_wdata,
  input  logic [3:0]   s_axil_wstrb,
  input  logic         s_axil_wvalid,
  output logic         s_axil_wready,
  output logic [1:0]   s_axil_bresp,
  output logic         s_axil_bvalid,
  input  logic         s_axil_bready,
  input  logic [11:0]  s_axil_araddr,
  input  logic         s_axil_arvalid,
  output logic         s_axil_arready,
  output logic [31:0]  s_axil_rdata,
  output logic [1:0]   s_axil_rresp,
  output logic         s_axil_rvalid,
  input  logic         s_axil_rready,
  output logic         irq,
  input  logic         clk_tx0,
  input  logic         clk_tx1,
  input  logic         clk_tx2,
  input  logic         clk_tx3,
  input  logic         clk_tx4,
  input  logic         clk_tx5,
  input  logic         clk_tx6,
  input  logic         clk_tx7,
  input  logic         tx0_rst_n,
  input  logic         tx1_rst_n,
  input  logic         tx2_rst_n,
  input  logic         tx3_rst_n,
  input  logic         tx4_rst_n,
  input  logic         tx5_rst_n,
  input  logic         tx6_rst_n,
  input  logic         tx7_rst_n,
  output logic [7:0]   tx0_data,
  output logic [7:0]   tx1_data,
  output logic [7:0]   tx2_data,
  output logic [7:0]   tx3_data,
  output logic [7:0]   tx4_data,
  output logic [7:0]   tx5_data,
  output logic [7:0]   tx6_data,
  output logic [7:0]   tx7_data,
  input  logic         scan_clk,
  input  logic         scan_mode,
  input  logic         scan_en,
  input  logic [17:0]  scan_in,
  output logic [17:0]  scan_out
);

  localparam int SUBMODS = 5;

  // Clocks and resets
  logic core_clock;
  logic cfg_clock;
  logic core_reset;
  logic core_reset_next;
  logic core_reset_status;
  logic cfg_reset;
  logic cfg_reset_ahead;
  logic cfg_phase;

  // Ingest
  logic [7:0]       lane_accept;
  logic [7:0]       sample_valid;
  logic [127:0]     sample_data;

  // Lane ports
  logic [7:0]       smp_req_valid;
  logic [7:0][3:0]  smp_req_slot;
  logic [7:0][4:0]  smp_req_word;
  logic [7:0][2:0]  smp_req_tag;
  logic [7:0]       smp_rsp_valid;
  logic [7:0][63:0] smp_rsp_data;
  logic [7:0][2:0]  smp_rsp_tag;
  logic [7:0]       blk_ready_valid;
  logic [7:0][3:0]  blk_ready_slot;
  logic [7:0][3:0]  blk_ready_num;
  logic [10:0]      blk_latency;
  logic [7:0][10:0] lane_latency;     // one copy per lane column
  logic [7:0]       blk_free_valid;
  logic [7:0][3:0]  blk_free_slot;
  logic [7:0]       bits_valid;
  logic [7:0][63:0] bits_data;
  logic [7:0][3:0]  bits_num;
  logic [7:0][2:0]  bits_word;
  logic [7:0]       rel_valid;
  logic [7:0][63:0] rel_data;
  logic [7:0]       rel_credit;
  logic [7:0]       rel_tx_reset;
  logic [7:0]       cfg_valid;
  logic             cfg_write;
  logic [4:0]       cfg_addr;
  logic [31:0]      cfg_wdata;
  logic [7:0][31:0] cfg_rdata;
  logic [7:0]       irq_level;

  // Register bus
  logic             bridge_valid;
  logic             bridge_write;
  logic [10:2]      bridge_address;
  logic [31:0]      bridge_wdata;
  logic [31:0]      bridge_rdata;
  logic [10:0]      release_latency;
  logic [15:0]      irq_status;
  logic [7:0]       late_read;
  logic [7:0][15:0] late_count;
  logic [7:0]       late_flag;

  // CLOCKS AND RESETS
  clock_reset u_clock_reset (
    .clk_core          (clk_core),
    .scan_clk          (scan_clk),
    .scan_mode         (scan_mode),
    .core_rst_n        (core_rst_n),
    .cfg_rst_n         (cfg_rst_n),
    .core_clock        (core_clock),
    .cfg_clock         (cfg_clock),
    .clk_cfg_out       (clk_cfg_out),
    .core_reset        (core_reset),
    .core_reset_next   (core_reset_next),
    .core_reset_status (core_reset_status),
    .cfg_reset         (cfg_reset),
    .cfg_reset_ahead   (cfg_reset_ahead),
    .cfg_phase         (cfg_phase)
  );

  // INGEST
  stream_ingest u_stream_ingest (
    .clk           (core_clock),
    .reset         (core_reset),
    .reset_next    (core_reset_next),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .lane_accept   (lane_accept),
    .sample_valid  (sample_valid),
    .sample_data   (sample_data)
  );

  // CONTROL
  control_regs u_control_regs (
    .clk               (cfg_clock),
    .reset             (cfg_reset),
    .reset_ahead       (cfg_reset_ahead),
    .s_axil_awaddr     (s_axil_awaddr),
    .s_axil_awvalid    (s_axil_awvalid),
    .s_axil_awready    (s_axil_awready),
    .s_axil_wdata      (s_axil_wdata),
    .s_axil_wstrb      (s_axil_wstrb),
    .s_axil_wvalid     (s_axil_wvalid),
    .s_axil_wready     (s_axil_wready),
    .s_axil_bresp      (s_axil_bresp),
    .s_axil_bvalid     (s_axil_bvalid),
    .s_axil_bready     (s_axil_bready),
    .s_axil_araddr     (s_axil_araddr),
    .s_axil_arvalid    (s_axil_arvalid),
    .s_axil_arready    (s_axil_arready),
    .s_axil_rdata      (s_axil_rdata),
    .s_axil_rresp      (s_axil_rresp),
    .s_axil_rvalid     (s_axil_rvalid),
    .s_axil_rready     (s_axil_rready),
    .irq               (irq),
    .bridge_valid      (bridge_valid),
    .bridge_write      (bridge_write),
    .bridge_address    (bridge_address),
    .bridge_wdata      (bridge_wdata),
    .bridge_rdata      (bridge_rdata),
    .core_reset_status (core_reset_status),
    .irq_status_core   (irq_status),
    .release_latency   (release_latency)
  );

  register_bridge u_register_bridge (
    .clk             (core_clock),
    .reset           (core_reset),
    .cfg_phase       (cfg_phase),
    .bridge_valid    (bridge_valid),
    .bridge_write    (bridge_write),
    .bridge_address  (bridge_address),
    .bridge_wdata    (bridge_wdata),
    .bridge_rdata    (bridge_rdata),
    .release_latency (release_latency),
    .blk_latency     (blk_latency),
    .irq_status      (irq_status),
    .cfg_valid       (cfg_valid),
    .cfg_write       (cfg_write),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .cfg_rdata       (cfg_rdata),
    .irq_level       (irq_level),
    .late_read       (late_read),
    .late_count      (late_count),
    .late_flag       (late_flag)
  );

  // TOP SCAN CHAINS
  // Chains 0 and 1 are stitched after placement.
  assign scan_out[1:0] = 2'b00;

  // LATENCY COPIES
  // blk_latency crosses the whole top band, so each lane column takes a registered copy.
  // The lane and its release buffer read the same copy, and (* keep *) stops synthesis
  // from merging the equal registers.
  for (genvar lane = 0; lane < 8; lane++) begin : g_latency
    logic [10:0] held;

    (* keep *)
    always_ff @(posedge core_clock) begin
      if (core_reset) begin
        held <= 11'd1136;
      end else begin
        held <= blk_latency;
      end
    end

    assign lane_latency[lane] = held;
  end

  // LANE 0
  sample_buffer #(
    .SUBMODS (SUBMODS)
  ) u_sample_buffer0 (
    .clk             (core_clock),
    .reset           (core_reset),
    .scan_enable     (scan_en),
    .sample_valid    (sample_valid[0]),
    .sample_data     (sample_data[15:0]),
    .lane_accept     (lane_accept[0]),
    .smp_req_valid   (smp_req_valid[0]),
    .smp_req_slot    (smp_req_slot[0]),
    .smp_req_word    (smp_req_word[0]),
    .smp_req_tag     (smp_req_tag[0]),
    .smp_rsp_valid   (smp_rsp_valid[0]),
    .smp_rsp_data    (smp_rsp_data[0]),
    .smp_rsp_tag     (smp_rsp_tag[0]),
    .blk_ready_valid (blk_ready_valid[0]),
    .blk_ready_slot  (blk_ready_slot[0]),
    .blk_ready_num   (blk_ready_num[0]),
    .blk_free_valid  (blk_free_valid[0]),
    .blk_free_slot   (blk_free_slot[0])
  );

  release_buffer u_release_buffer0 (
    .clk          (core_clock),
    .reset        (core_reset),
    .latency      (lane_latency[0]),
    .block_ready  (blk_ready_valid[0]),
    .bits_valid   (bits_valid[0]),
    .bits_data    (bits_data[0]),
    .bits_num     (bits_num[0]),
    .bits_word    (bits_word[0]),
    .rel_valid    (rel_valid[0]),
    .rel_data     (rel_data[0]),
    .rel_credit   (rel_credit[0]),
    .rel_tx_reset (rel_tx_reset[0]),
    .late_read    (late_read[0]),
    .late_count   (late_count[0]),
    .late_flag    (late_flag[0])
  );

  dsm_lane u_lane0 (
    .clk_core        (core_clock),
    .core_reset      (core_reset),
    .smp_req_valid   (smp_req_valid[0]),
    .smp_req_slot    (smp_req_slot[0]),
    .smp_req_word    (smp_req_word[0]),
    .smp_req_tag     (smp_req_tag[0]),
    .smp_rsp_valid   (smp_rsp_valid[0]),
    .smp_rsp_data    (smp_rsp_data[0]),
    .smp_rsp_tag     (smp_rsp_tag[0]),
    .blk_ready_valid (blk_ready_valid[0]),
    .blk_ready_slot  (blk_ready_slot[0]),
    .blk_ready_num   (blk_ready_num[0]),
    .blk_latency     (lane_latency[0]),
    .blk_free_valid  (blk_free_valid[0]),
    .blk_free_slot   (blk_free_slot[0]),
    .bits_valid      (bits_valid[0]),
    .bits_data       (bits_data[0]),
    .bits_num        (bits_num[0]),
    .bits_word       (bits_word[0]),
    .rel_valid       (rel_valid[0]),
    .rel_data        (rel_data[0]),
    .rel_credit      (rel_credit[0]),
    .rel_tx_reset    (rel_tx_reset[0]),
    .cfg_valid       (cfg_valid[0]),
    .cfg_write       (cfg_write),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .cfg_rdata       (cfg_rdata[0]),
    .irq_level       (irq_level[0]),
    .clk_tx          (clk_tx0),
    .tx_rst_n        (tx0_rst_n),
    .tx_data         (tx0_data),
    .scan_mode       (scan_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[3:2]),
    .scan_out        (scan_out[3:2])
  );

  // LANE 1
  sample_buffer #(
    .SUBMODS (SUBMODS)
  ) u_sample_buffer1 (
    .clk             (core_clock),
    .reset           (core_reset),
    .scan_enable     (scan_en),
    .sample_valid    (sample_valid[1]),
    .sample_data     (sample_data[31:16]),
    .lane_accept     (lane_accept[1]),
    .smp_req_valid   (smp_req_valid[1]),
    .smp_req_slot    (smp_req_slot[1]),
    .smp_req_word    (smp_req_word[1]),
    .smp_req_tag     (smp_req_tag[1]),
    .smp_rsp_valid   (smp_rsp_valid[1]),
    .smp_rsp_data    (smp_rsp_data[1]),
    .smp_rsp_tag     (smp_rsp_tag[1]),
    .blk_ready_valid (blk_ready_valid[1]),
    .blk_ready_slot  (blk_ready_slot[1]),
    .blk_ready_num   (blk_ready_num[1]),
    .blk_free_valid  (blk_free_valid[1]),
    .blk_free_slot   (blk_free_slot[1])
  );

  release_buffer u_release_buffer1 (
    .clk          (core_clock),
    .reset        (core_reset),
    .latency      (lane_latency[1]),
    .block_ready  (blk_ready_valid[1]),
    .bits_valid   (bits_valid[1]),
    .bits_data    (bits_data[1]),
    .bits_num     (bits_num[1]),
    .bits_word    (bits_word[1]),
    .rel_valid    (rel_valid[1]),
    .rel_data     (rel_data[1]),
    .rel_credit   (rel_credit[1]),
    .rel_tx_reset (rel_tx_reset[1]),
    .late_read    (late_read[1]),
    .late_count   (late_count[1]),
    .late_flag    (late_flag[1])
  );

  dsm_lane u_lane1 (
    .clk_core        (core_clock),
    .core_reset      (core_reset),
    .smp_req_valid   (smp_req_valid[1]),
    .smp_req_slot    (smp_req_slot[1]),
    .smp_req_word    (smp_req_word[1]),
    .smp_req_tag     (smp_req_tag[1]),
    .smp_rsp_valid   (smp_rsp_valid[1]),
    .smp_rsp_data    (smp_rsp_data[1]),
    .smp_rsp_tag     (smp_rsp_tag[1]),
    .blk_ready_valid (blk_ready_valid[1]),
    .blk_ready_slot  (blk_ready_slot[1]),
    .blk_ready_num   (blk_ready_num[1]),
    .blk_latency     (lane_latency[1]),
    .blk_free_valid  (blk_free_valid[1]),
    .blk_free_slot   (blk_free_slot[1]),
    .bits_valid      (bits_valid[1]),
    .bits_data       (bits_data[1]),
    .bits_num        (bits_num[1]),
    .bits_word       (bits_word[1]),
    .rel_valid       (rel_valid[1]),
    .rel_data        (rel_data[1]),
    .rel_credit      (rel_credit[1]),
    .rel_tx_reset    (rel_tx_reset[1]),
    .cfg_valid       (cfg_valid[1]),
    .cfg_write       (cfg_write),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .cfg_rdata       (cfg_rdata[1]),
    .irq_level       (irq_level[1]),
    .clk_tx          (clk_tx1),
    .tx_rst_n        (tx1_rst_n),
    .tx_data         (tx1_data),
    .scan_mode       (scan_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[5:4]),
    .scan_out        (scan_out[5:4])
  );

  // LANE 2
  sample_buffer #(
    .SUBMODS (SUBMODS)
  ) u_sample_buffer2 (
    .clk             (core_clock),
    .reset           (core_reset),
    .scan_enable     (scan_en),
    .sample_valid    (sample_valid[2]),
    .sample_data     (sample_data[47:32]),
    .lane_accept     (lane_accept[2]),
    .smp_req_valid   (smp_req_valid[2]),
    .smp_req_slot    (smp_req_slot[2]),
    .smp_req_word    (smp_req_word[2]),
    .smp_req_tag     (smp_req_tag[2]),
    .smp_rsp_valid   (smp_rsp_valid[2]),
    .smp_rsp_data    (smp_rsp_data[2]),
    .smp_rsp_tag     (smp_rsp_tag[2]),
    .blk_ready_valid (blk_ready_valid[2]),
    .blk_ready_slot  (blk_ready_slot[2]),
    .blk_ready_num   (blk_ready_num[2]),
    .blk_free_valid  (blk_free_valid[2]),
    .blk_free_slot   (blk_free_slot[2])
  );

  release_buffer u_release_buffer2 (
    .clk          (core_clock),
    .reset        (core_reset),
    .latency      (lane_latency[2]),
    .block_ready  (blk_ready_valid[2]),
    .bits_valid   (bits_valid[2]),
    .bits_data    (bits_data[2]),
    .bits_num     (bits_num[2]),
    .bits_word    (bits_word[2]),
    .rel_valid    (rel_valid[2]),
    .rel_data     (rel_data[2]),
    .rel_credit   (rel_credit[2]),
    .rel_tx_reset (rel_tx_reset[2]),
    .late_read    (late_read[2]),
    .late_count   (late_count[2]),
    .late_flag    (late_flag[2])
  );

  dsm_lane u_lane2 (
    .clk_core        (core_clock),
    .core_reset      (core_reset),
    .smp_req_valid   (smp_req_valid[2]),
    .smp_req_slot    (smp_req_slot[2]),
    .smp_req_word    (smp_req_word[2]),
    .smp_req_tag     (smp_req_tag[2]),
    .smp_rsp_valid   (smp_rsp_valid[2]),
    .smp_rsp_data    (smp_rsp_data[2]),
    .smp_rsp_tag     (smp_rsp_tag[2]),
    .blk_ready_valid (blk_ready_valid[2]),
    .blk_ready_slot  (blk_ready_slot[2]),
    .blk_ready_num   (blk_ready_num[2]),
    .blk_latency     (lane_latency[2]),
    .blk_free_valid  (blk_free_valid[2]),
    .blk_free_slot   (blk_free_slot[2]),
    .bits_valid      (bits_valid[2]),
    .bits_data       (bits_data[2]),
    .bits_num        (bits_num[2]),
    .bits_word       (bits_word[2]),
    .rel_valid       (rel_valid[2]),
    .rel_data        (rel_data[2]),
    .rel_credit      (rel_credit[2]),
    .rel_tx_reset    (rel_tx_reset[2]),
    .cfg_valid       (cfg_valid[2]),
    .cfg_write       (cfg_write),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .cfg_rdata       (cfg_rdata[2]),
    .irq_level       (irq_level[2]),
    .clk_tx          (clk_tx2),
    .tx_rst_n        (tx2_rst_n),
    .tx_data         (tx2_data),
    .scan_mode       (scan_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[7:6]),
    .scan_out        (scan_out[7:6])
  );

  // LANE 3
  sample_buffer #(
    .SUBMODS (SUBMODS)
  ) u_sample_buffer3 (
    .clk             (core_clock),
    .reset           (core_reset),
    .scan_enable     (scan_en),
    .sample_valid    (sample_valid[3]),
    .sample_data     (sample_data[63:48]),
    .lane_accept     (lane_accept[3]),
    .smp_req_valid   (smp_req_valid[3]),
    .smp_req_slot    (smp_req_slot[3]),
    .smp_req_word    (smp_req_word[3]),
    .smp_req_tag     (smp_req_tag[3]),
    .smp_rsp_valid   (smp_rsp_valid[3]),
    .smp_rsp_data    (smp_rsp_data[3]),
    .smp_rsp_tag     (smp_rsp_tag[3]),
    .blk_ready_valid (blk_ready_valid[3]),
    .blk_ready_slot  (blk_ready_slot[3]),
    .blk_ready_num   (blk_ready_num[3]),
    .blk_free_valid  (blk_free_valid[3]),
    .blk_free_slot   (blk_free_slot[3])
  );

  release_buffer u_release_buffer3 (
    .clk          (core_clock),
    .reset        (core_reset),
    .latency      (lane_latency[3]),
    .block_ready  (blk_ready_valid[3]),
    .bits_valid   (bits_valid[3]),
    .bits_data    (bits_data[3]),
    .bits_num     (bits_num[3]),
    .bits_word    (bits_word[3]),
    .rel_valid    (rel_valid[3]),
    .rel_data     (rel_data[3]),
    .rel_credit   (rel_credit[3]),
    .rel_tx_reset (rel_tx_reset[3]),
    .late_read    (late_read[3]),
    .late_count   (late_count[3]),
    .late_flag    (late_flag[3])
  );

  dsm_lane u_lane3 (
    .clk_core        (core_clock),
    .core_reset      (core_reset),
    .smp_req_valid   (smp_req_valid[3]),
    .smp_req_slot    (smp_req_slot[3]),
    .smp_req_word    (smp_req_word[3]),
    .smp_req_tag     (smp_req_tag[3]),
    .smp_rsp_valid   (smp_rsp_valid[3]),
    .smp_rsp_data    (smp_rsp_data[3]),
    .smp_rsp_tag     (smp_rsp_tag[3]),
    .blk_ready_valid (blk_ready_valid[3]),
    .blk_ready_slot  (blk_ready_slot[3]),
    .blk_ready_num   (blk_ready_num[3]),
    .blk_latency     (lane_latency[3]),
    .blk_free_valid  (blk_free_valid[3]),
    .blk_free_slot   (blk_free_slot[3]),
    .bits_valid      (bits_valid[3]),
    .bits_data       (bits_data[3]),
    .bits_num        (bits_num[3]),
    .bits_word       (bits_word[3]),
    .rel_valid       (rel_valid[3]),
    .rel_data        (rel_data[3]),
    .rel_credit      (rel_credit[3]),
    .rel_tx_reset    (rel_tx_reset[3]),
    .cfg_valid       (cfg_valid[3]),
    .cfg_write       (cfg_write),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .cfg_rdata       (cfg_rdata[3]),
    .irq_level       (irq_level[3]),
    .clk_tx          (clk_tx3),
    .tx_rst_n        (tx3_rst_n),
    .tx_data         (tx3_data),
    .scan_mode       (scan_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[9:8]),
    .scan_out        (scan_out[9:8])
  );

  // LANE 4
  sample_buffer #(
    .SUBMODS (SUBMODS)
  ) u_sample_buffer4 (
    .clk             (core_clock),
    .reset           (core_reset),
    .scan_enable     (scan_en),
    .sample_valid    (sample_valid[4]),
    .sample_data     (sample_data[79:64]),
    .lane_accept     (lane_accept[4]),
    .smp_req_valid   (smp_req_valid[4]),
    .smp_req_slot    (smp_req_slot[4]),
    .smp_req_word    (smp_req_word[4]),
    .smp_req_tag     (smp_req_tag[4]),
    .smp_rsp_valid   (smp_rsp_valid[4]),
    .smp_rsp_data    (smp_rsp_data[4]),
    .smp_rsp_tag     (smp_rsp_tag[4]),
    .blk_ready_valid (blk_ready_valid[4]),
    .blk_ready_slot  (blk_ready_slot[4]),
    .blk_ready_num   (blk_ready_num[4]),
    .blk_free_valid  (blk_free_valid[4]),
    .blk_free_slot   (blk_free_slot[4])
  );

  release_buffer u_release_buffer4 (
    .clk          (core_clock),
    .reset        (core_reset),
    .latency      (lane_latency[4]),
    .block_ready  (blk_ready_valid[4]),
    .bits_valid   (bits_valid[4]),
    .bits_data    (bits_data[4]),
    .bits_num     (bits_num[4]),
    .bits_word    (bits_word[4]),
    .rel_valid    (rel_valid[4]),
    .rel_data     (rel_data[4]),
    .rel_credit   (rel_credit[4]),
    .rel_tx_reset (rel_tx_reset[4]),
    .late_read    (late_read[4]),
    .late_count   (late_count[4]),
    .late_flag    (late_flag[4])
  );

  dsm_lane u_lane4 (
    .clk_core        (core_clock),
    .core_reset      (core_reset),
    .smp_req_valid   (smp_req_valid[4]),
    .smp_req_slot    (smp_req_slot[4]),
    .smp_req_word    (smp_req_word[4]),
    .smp_req_tag     (smp_req_tag[4]),
    .smp_rsp_valid   (smp_rsp_valid[4]),
    .smp_rsp_data    (smp_rsp_data[4]),
    .smp_rsp_tag     (smp_rsp_tag[4]),
    .blk_ready_valid (blk_ready_valid[4]),
    .blk_ready_slot  (blk_ready_slot[4]),
    .blk_ready_num   (blk_ready_num[4]),
    .blk_latency     (lane_latency[4]),
    .blk_free_valid  (blk_free_valid[4]),
    .blk_free_slot   (blk_free_slot[4]),
    .bits_valid      (bits_valid[4]),
    .bits_data       (bits_data[4]),
    .bits_num        (bits_num[4]),
    .bits_word       (bits_word[4]),
    .rel_valid       (rel_valid[4]),
    .rel_data        (rel_data[4]),
    .rel_credit      (rel_credit[4]),
    .rel_tx_reset    (rel_tx_reset[4]),
    .cfg_valid       (cfg_valid[4]),
    .cfg_write       (cfg_write),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .cfg_rdata       (cfg_rdata[4]),
    .irq_level       (irq_level[4]),
    .clk_tx          (clk_tx4),
    .tx_rst_n        (tx4_rst_n),
    .tx_data         (tx4_data),
    .scan_mode       (scan_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[11:10]),
    .scan_out        (scan_out[11:10])
  );

  // LANE 5
  sample_buffer #(
    .SUBMODS (SUBMODS)
  ) u_sample_buffer5 (
    .clk             (core_clock),
    .reset           (core_reset),
    .scan_enable     (scan_en),
    .sample_valid    (sample_valid[5]),
    .sample_data     (sample_data[95:80]),
    .lane_accept     (lane_accept[5]),
    .smp_req_valid   (smp_req_valid[5]),
    .smp_req_slot    (smp_req_slot[5]),
    .smp_req_word    (smp_req_word[5]),
    .smp_req_tag     (smp_req_tag[5]),
    .smp_rsp_valid   (smp_rsp_valid[5]),
    .smp_rsp_data    (smp_rsp_data[5]),
    .smp_rsp_tag     (smp_rsp_tag[5]),
    .blk_ready_valid (blk_ready_valid[5]),
    .blk_ready_slot  (blk_ready_slot[5]),
    .blk_ready_num   (blk_ready_num[5]),
    .blk_free_valid  (blk_free_valid[5]),
    .blk_free_slot   (blk_free_slot[5])
  );

  release_buffer u_release_buffer5 (
    .clk          (core_clock),
    .reset        (core_reset),
    .latency      (lane_latency[5]),
    .block_ready  (blk_ready_valid[5]),
    .bits_valid   (bits_valid[5]),
    .bits_data    (bits_data[5]),
    .bits_num     (bits_num[5]),
    .bits_word    (bits_word[5]),
    .rel_valid    (rel_valid[5]),
    .rel_data     (rel_data[5]),
    .rel_credit   (rel_credit[5]),
    .rel_tx_reset (rel_tx_reset[5]),
    .late_read    (late_read[5]),
    .late_count   (late_count[5]),
    .late_flag    (late_flag[5])
  );

  dsm_lane u_lane5 (
    .clk_core        (core_clock),
    .core_reset      (core_reset),
    .smp_req_valid   (smp_req_valid[5]),
    .smp_req_slot    (smp_req_slot[5]),
    .smp_req_word    (smp_req_word[5]),
    .smp_req_tag     (smp_req_tag[5]),
    .smp_rsp_valid   (smp_rsp_valid[5]),
    .smp_rsp_data    (smp_rsp_data[5]),
    .smp_rsp_tag     (smp_rsp_tag[5]),
    .blk_ready_valid (blk_ready_valid[5]),
    .blk_ready_slot  (blk_ready_slot[5]),
    .blk_ready_num   (blk_ready_num[5]),
    .blk_latency     (lane_latency[5]),
    .blk_free_valid  (blk_free_valid[5]),
    .blk_free_slot   (blk_free_slot[5]),
    .bits_valid      (bits_valid[5]),
    .bits_data       (bits_data[5]),
    .bits_num        (bits_num[5]),
    .bits_word       (bits_word[5]),
    .rel_valid       (rel_valid[5]),
    .rel_data        (rel_data[5]),
    .rel_credit      (rel_credit[5]),
    .rel_tx_reset    (rel_tx_reset[5]),
    .cfg_valid       (cfg_valid[5]),
    .cfg_write       (cfg_write),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .cfg_rdata       (cfg_rdata[5]),
    .irq_level       (irq_level[5]),
    .clk_tx          (clk_tx5),
    .tx_rst_n        (tx5_rst_n),
    .tx_data         (tx5_data),
    .scan_mode       (scan_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[13:12]),
    .scan_out        (scan_out[13:12])
  );

  // LANE 6
  sample_buffer #(
    .SUBMODS (SUBMODS)
  ) u_sample_buffer6 (
    .clk             (core_clock),
    .reset           (core_reset),
    .scan_enable     (scan_en),
    .sample_valid    (sample_valid[6]),
    .sample_data     (sample_data[111:96]),
    .lane_accept     (lane_accept[6]),
    .smp_req_valid   (smp_req_valid[6]),
    .smp_req_slot    (smp_req_slot[6]),
    .smp_req_word    (smp_req_word[6]),
    .smp_req_tag     (smp_req_tag[6]),
    .smp_rsp_valid   (smp_rsp_valid[6]),
    .smp_rsp_data    (smp_rsp_data[6]),
    .smp_rsp_tag     (smp_rsp_tag[6]),
    .blk_ready_valid (blk_ready_valid[6]),
    .blk_ready_slot  (blk_ready_slot[6]),
    .blk_ready_num   (blk_ready_num[6]),
    .blk_free_valid  (blk_free_valid[6]),
    .blk_free_slot   (blk_free_slot[6])
  );

  release_buffer u_release_buffer6 (
    .clk          (core_clock),
    .reset        (core_reset),
    .latency      (lane_latency[6]),
    .block_ready  (blk_ready_valid[6]),
    .bits_valid   (bits_valid[6]),
    .bits_data    (bits_data[6]),
    .bits_num     (bits_num[6]),
    .bits_word    (bits_word[6]),
    .rel_valid    (rel_valid[6]),
    .rel_data     (rel_data[6]),
    .rel_credit   (rel_credit[6]),
    .rel_tx_reset (rel_tx_reset[6]),
    .late_read    (late_read[6]),
    .late_count   (late_count[6]),
    .late_flag    (late_flag[6])
  );

  dsm_lane u_lane6 (
    .clk_core        (core_clock),
    .core_reset      (core_reset),
    .smp_req_valid   (smp_req_valid[6]),
    .smp_req_slot    (smp_req_slot[6]),
    .smp_req_word    (smp_req_word[6]),
    .smp_req_tag     (smp_req_tag[6]),
    .smp_rsp_valid   (smp_rsp_valid[6]),
    .smp_rsp_data    (smp_rsp_data[6]),
    .smp_rsp_tag     (smp_rsp_tag[6]),
    .blk_ready_valid (blk_ready_valid[6]),
    .blk_ready_slot  (blk_ready_slot[6]),
    .blk_ready_num   (blk_ready_num[6]),
    .blk_latency     (lane_latency[6]),
    .blk_free_valid  (blk_free_valid[6]),
    .blk_free_slot   (blk_free_slot[6]),
    .bits_valid      (bits_valid[6]),
    .bits_data       (bits_data[6]),
    .bits_num        (bits_num[6]),
    .bits_word       (bits_word[6]),
    .rel_valid       (rel_valid[6]),
    .rel_data        (rel_data[6]),
    .rel_credit      (rel_credit[6]),
    .rel_tx_reset    (rel_tx_reset[6]),
    .cfg_valid       (cfg_valid[6]),
    .cfg_write       (cfg_write),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .cfg_rdata       (cfg_rdata[6]),
    .irq_level       (irq_level[6]),
    .clk_tx          (clk_tx6),
    .tx_rst_n        (tx6_rst_n),
    .tx_data         (tx6_data),
    .scan_mode       (scan_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[15:14]),
    .scan_out        (scan_out[15:14])
  );

  // LANE 7
  sample_buffer #(
    .SUBMODS (SUBMODS)
  ) u_sample_buffer7 (
    .clk             (core_clock),
    .reset           (core_reset),
    .scan_enable     (scan_en),
    .sample_valid    (sample_valid[7]),
    .sample_data     (sample_data[127:112]),
    .lane_accept     (lane_accept[7]),
    .smp_req_valid   (smp_req_valid[7]),
    .smp_req_slot    (smp_req_slot[7]),
    .smp_req_word    (smp_req_word[7]),
    .smp_req_tag     (smp_req_tag[7]),
    .smp_rsp_valid   (smp_rsp_valid[7]),
    .smp_rsp_data    (smp_rsp_data[7]),
    .smp_rsp_tag     (smp_rsp_tag[7]),
    .blk_ready_valid (blk_ready_valid[7]),
    .blk_ready_slot  (blk_ready_slot[7]),
    .blk_ready_num   (blk_ready_num[7]),
    .blk_free_valid  (blk_free_valid[7]),
    .blk_free_slot   (blk_free_slot[7])
  );

  release_buffer u_release_buffer7 (
    .clk          (core_clock),
    .reset        (core_reset),
    .latency      (lane_latency[7]),
    .block_ready  (blk_ready_valid[7]),
    .bits_valid   (bits_valid[7]),
    .bits_data    (bits_data[7]),
    .bits_num     (bits_num[7]),
    .bits_word    (bits_word[7]),
    .rel_valid    (rel_valid[7]),
    .rel_data     (rel_data[7]),
    .rel_credit   (rel_credit[7]),
    .rel_tx_reset (rel_tx_reset[7]),
    .late_read    (late_read[7]),
    .late_count   (late_count[7]),
    .late_flag    (late_flag[7])
  );

  dsm_lane u_lane7 (
    .clk_core        (core_clock),
    .core_reset      (core_reset),
    .smp_req_valid   (smp_req_valid[7]),
    .smp_req_slot    (smp_req_slot[7]),
    .smp_req_word    (smp_req_word[7]),
    .smp_req_tag     (smp_req_tag[7]),
    .smp_rsp_valid   (smp_rsp_valid[7]),
    .smp_rsp_data    (smp_rsp_data[7]),
    .smp_rsp_tag     (smp_rsp_tag[7]),
    .blk_ready_valid (blk_ready_valid[7]),
    .blk_ready_slot  (blk_ready_slot[7]),
    .blk_ready_num   (blk_ready_num[7]),
    .blk_latency     (lane_latency[7]),
    .blk_free_valid  (blk_free_valid[7]),
    .blk_free_slot   (blk_free_slot[7]),
    .bits_valid      (bits_valid[7]),
    .bits_data       (bits_data[7]),
    .bits_num        (bits_num[7]),
    .bits_word       (bits_word[7]),
    .rel_valid       (rel_valid[7]),
    .rel_data        (rel_data[7]),
    .rel_credit      (rel_credit[7]),
    .rel_tx_reset    (rel_tx_reset[7]),
    .cfg_valid       (cfg_valid[7]),
    .cfg_write       (cfg_write),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .cfg_rdata       (cfg_rdata[7]),
    .irq_level       (irq_level[7]),
    .clk_tx          (clk_tx7),
    .tx_rst_n        (tx7_rst_n),
    .tx_data         (tx7_data),
    .scan_mode       (scan_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[17:16]),
    .scan_out        (scan_out[17:16])
  );

endmodule
