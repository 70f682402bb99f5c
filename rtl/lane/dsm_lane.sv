// One modulator lane: block scheduler, sub-modulators, bit writer, registers and gearbox.
module dsm_lane #(
  parameter int SUBMODS = 5
) (
  input  logic        clk_core,
  input  logic        core_reset,

  output logic        smp_req_valid,
  output logic [3:0]  smp_req_slot,
  output logic [4:0]  smp_req_word,
  output logic [2:0]  smp_req_tag,
  input  logic        smp_rsp_valid,
  input  logic [63:0] smp_rsp_data,
  input  logic [2:0]  smp_rsp_tag,

  input  logic        blk_ready_valid,
  input  logic [3:0]  blk_ready_slot,
  input  logic [3:0]  blk_ready_num,
  input  logic [10:0] blk_latency,
  output logic        blk_free_valid,
  output logic [3:0]  blk_free_slot,

  output logic        bits_valid,
  output logic [63:0] bits_data,
  output logic [3:0]  bits_num,
  output logic [2:0]  bits_word,

  input  logic        rel_valid,
  input  logic [63:0] rel_data,
  output logic        rel_credit,
  output logic        rel_tx_reset,

  input  logic        cfg_valid,
  input  logic        cfg_write,
  input  logic [4:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic [31:0] cfg_rdata,
  output logic        irq_level,

  input  logic        clk_tx,
  input  logic        tx_rst_n,
  output logic [7:0]  tx_data,

  input  logic        scan_mode,
  input  logic        scan_en,
  input  logic [1:0]  scan_in,
  output logic [1:0]  scan_out
);

  // CLK_CORE RESET
  // The top drives core_reset from a flop. It is registered again here so that the lane's
  // own reset tree gets a whole cycle.
  logic reset;

  always_ff @(posedge clk_core) begin
    reset <= core_reset;
  end

  // CLK_TX AND ITS RESET
  // In shift mode the top drives scan_clk into clk_core, so the clk_tx registers take it
  // from there and both trees share one path down to this mux.
  logic tx_clock;
  logic tx_rst_n_synced;
  logic tx_reset;

  clock_mux u_tx_mux (
    .clk_functional (clk_tx),
    .clk_scan       (clk_core),
    .scan_mode      (scan_mode),
    .clk_out        (tx_clock)
  );

  synchronizer u_tx_reset_sync (
    .clk      (tx_clock),
    .reset    (1'b0),
    .data_in  (tx_rst_n),
    .data_out (tx_rst_n_synced)
  );

  always_ff @(posedge tx_clock) begin
    tx_reset <= !tx_rst_n_synced;
  end

  // SCAN
  // Both chains are stitched after placement.
  logic unused_scan;

  assign unused_scan = ^scan_in;
  assign scan_out = 2'b00;

  // SCHEDULER
  logic [SUBMODS-1:0]       dispatch;
  logic [SUBMODS-1:0]       replay_allowed;
  logic [SUBMODS-1:0]       busy;
  logic [SUBMODS-1:0]       loop_start;
  logic [SUBMODS-1:0]       word_request;
  logic [SUBMODS-1:0][4:0]  word_index;
  logic [SUBMODS-1:0]       word_valid;
  logic [63:0]              word_data;
  logic [SUBMODS-1:0]       pass_done;
  logic [SUBMODS-1:0][3:0]  block_number;

  block_scheduler #(
    .SUBMODS (SUBMODS)
  ) u_block_scheduler (
    .clk             (clk_core),
    .reset           (reset),
    .scan_enable     (scan_en),
    .blk_ready_valid (blk_ready_valid),
    .blk_ready_slot  (blk_ready_slot),
    .blk_ready_num   (blk_ready_num),
    .blk_latency     (blk_latency),
    .blk_free_valid  (blk_free_valid),
    .blk_free_slot   (blk_free_slot),
    .smp_req_valid   (smp_req_valid),
    .smp_req_slot    (smp_req_slot),
    .smp_req_word    (smp_req_word),
    .smp_req_tag     (smp_req_tag),
    .smp_rsp_valid   (smp_rsp_valid),
    .smp_rsp_data    (smp_rsp_data),
    .smp_rsp_tag     (smp_rsp_tag),
    .dispatch        (dispatch),
    .replay_allowed  (replay_allowed),
    .busy            (busy),
    .loop_start      (loop_start),
    .word_request    (word_request),
    .word_index      (word_index),
    .word_valid      (word_valid),
    .word_data       (word_data),
    .pass_done       (pass_done),
    .block_number    (block_number)
  );

  // SUB-MODULATORS
  logic [3:0][11:0]         gains;
  logic [15:0]              soft_limit;
  logic [15:0]              hard_limit;
  logic [SUBMODS-1:0]       bit_valid;
  logic [SUBMODS-1:0][63:0] bit_data;
  logic [SUBMODS-1:0][2:0]  bit_word;
  logic [SUBMODS-1:0]       replay_event;
  logic [SUBMODS-1:0]       loop_reset_event;
  logic [SUBMODS-1:0]       replay_refused_event;

  sub_modulator u_submod [SUBMODS-1:0] (
    .clk                  (clk_core),
    .reset                (reset),
    .scan_enable          (scan_en),
    .dispatch             (dispatch),
    .replay_allowed       (replay_allowed),
    .busy                 (busy),
    .loop_start           (loop_start),
    .word_request         (word_request),
    .word_index           (word_index),
    .word_valid           (word_valid),
    .word_data            (word_data),
    .pass_done            (pass_done),
    .gains                (gains),
    .soft_limit           (soft_limit),
    .hard_limit           (hard_limit),
    .bit_valid            (bit_valid),
    .bit_data             (bit_data),
    .bit_word             (bit_word),
    .replay_event         (replay_event),
    .loop_reset_event     (loop_reset_event),
    .replay_refused_event (replay_refused_event)
  );

  // BIT WORDS
  bit_writer #(
    .SUBMODS (SUBMODS)
  ) u_bit_writer (
    .clk          (clk_core),
    .reset        (reset),
    .scan_enable  (scan_en),
    .word_valid   (bit_valid),
    .word_data    (bit_data),
    .word_number  (bit_word),
    .block_number (block_number),
    .bits_valid   (bits_valid),
    .bits_data    (bits_data),
    .bits_num     (bits_num),
    .bits_word    (bits_word)
  );

  // REGISTERS
  lane_regs #(
    .SUBMODS (SUBMODS)
  ) u_lane_regs (
    .clk                  (clk_core),
    .reset                (reset),
    .cfg_valid            (cfg_valid),
    .cfg_write            (cfg_write),
    .cfg_addr             (cfg_addr),
    .cfg_wdata            (cfg_wdata),
    .cfg_rdata            (cfg_rdata),
    .irq_level            (irq_level),
    .gains                (gains),
    .soft_limit           (soft_limit),
    .hard_limit           (hard_limit),
    .replay_event         (replay_event),
    .loop_reset_event     (loop_reset_event),
    .replay_refused_event (replay_refused_event),
    .pass_done            (pass_done)
  );

  // GEARBOX
  gearbox u_gearbox (
    .clk_core     (clk_core),
    .reset        (reset),
    .scan_enable  (scan_en),
    .rel_valid    (rel_valid),
    .rel_data     (rel_data),
    .rel_credit   (rel_credit),
    .rel_tx_reset (rel_tx_reset),
    .clk_tx       (tx_clock),
    .tx_reset     (tx_reset),
    .tx_data      (tx_data)
  );

endmodule
