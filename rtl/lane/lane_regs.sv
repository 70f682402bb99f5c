// Lane registers on the register bus, with the overload counters and the lane interrupt.
module lane_regs
  import dsm_loop_pkg::*;
#(
  parameter int SUBMODS = 6
) (
  input  logic               clk,
  input  logic               reset,

  input  logic               cfg_valid,
  input  logic               cfg_write,
  input  logic [4:0]         cfg_addr,
  input  logic [31:0]        cfg_wdata,
  output logic [31:0]        cfg_rdata,
  output logic               irq_level,

  output logic [3:0][11:0]   gains,
  output logic [15:0]        soft_limit,
  output logic [15:0]        hard_limit,

  input  logic [SUBMODS-1:0] replay_event,
  input  logic [SUBMODS-1:0] loop_reset_event,
  input  logic [SUBMODS-1:0] replay_refused_event,
  input  logic [SUBMODS-1:0] pass_done
);

  localparam logic [4:0] GAIN0 = 5'd0;
  localparam logic [4:0] GAIN1 = 5'd1;
  localparam logic [4:0] GAIN2 = 5'd2;
  localparam logic [4:0] GAIN3 = 5'd3;
  localparam logic [4:0] SOFT_LIMIT = 5'd4;
  localparam logic [4:0] HARD_LIMIT = 5'd5;
  localparam logic [4:0] REPLAY_COUNT = 5'd6;
  localparam logic [4:0] LOOP_RESET_COUNT = 5'd7;
  localparam logic [4:0] BLOCK_COUNT = 5'd8;
  localparam logic [4:0] STATUS = 5'd9;
  localparam logic [4:0] IRQ_ENABLE = 5'd10;

  function automatic logic [2:0] ones(input logic [SUBMODS-1:0] pulses);
    logic [2:0] total;
    total = '0;
    for (int index = 0; index < SUBMODS; index++) begin
      total = total + 3'(pulses[index]);
    end
    return total;
  endfunction

  function automatic logic [15:0] saturated_sum(input logic [15:0] count, input logic [2:0] increment);
    logic [16:0] sum;
    sum = {1'b0, count} + 17'(increment);
    return sum[16] ? 16'hFFFF : sum[15:0];
  endfunction

  // PORT REGISTERS
  // No field is wider than 16 bits, so the upper write data bits are not registered.
  logic        unused_wdata;
  logic        access_valid;
  logic        access_write;
  logic [4:0]  access_index;
  logic [15:0] access_wdata;

  always_ff @(posedge clk) begin
    if (reset) begin
      access_valid <= 1'b0;
      access_write <= 1'b0;
      access_index <= '0;
      access_wdata <= '0;
    end else begin
      access_valid <= cfg_valid;
      access_write <= cfg_write;
      access_index <= cfg_addr;
      access_wdata <= cfg_wdata[15:0];
    end
  end

  assign unused_wdata = ^cfg_wdata[31:16];

  logic read_access;
  logic write_access;

  assign read_access = access_valid && !access_write;
  assign write_access = access_valid && access_write;

  // EVENT REGISTERS
  logic [2:0] replays;
  logic [2:0] loop_resets;
  logic [2:0] blocks;
  logic       refused_any;

  always_ff @(posedge clk) begin
    if (reset) begin
      replays <= '0;
      loop_resets <= '0;
      blocks <= '0;
      refused_any <= 1'b0;
    end else begin
      replays <= ones(replay_event);
      loop_resets <= ones(loop_reset_event);
      blocks <= ones(pass_done);
      refused_any <= replay_refused_event != '0;
    end
  end

  // CONFIGURATION REGISTERS
  logic [2:0] irq_enable;

  always_ff @(posedge clk) begin
    if (reset) begin
      gains[0] <= GAIN0_RESET;
      gains[1] <= GAIN1_RESET;
      gains[2] <= GAIN2_RESET;
      gains[3] <= GAIN3_RESET;
      soft_limit <= SOFT_LIMIT_RESET;
      hard_limit <= HARD_LIMIT_RESET;
      irq_enable <= '0;
    end else if (write_access) begin
      for (int step = 0; step < 4; step++) begin
        if (access_index == GAIN0 + 5'(step)) begin
          gains[step] <= access_wdata[11:0];
        end
      end
      if (access_index == SOFT_LIMIT) begin
        soft_limit <= access_wdata[15:0];
      end
      if (access_index == HARD_LIMIT) begin
        hard_limit <= access_wdata[15:0];
      end
      if (access_index == IRQ_ENABLE) begin
        irq_enable <= access_wdata[2:0];
      end
    end
  end

  // COUNTERS
  // A clearing read returns the count before this cycle's events, which start the new count.
  logic [15:0] replay_count;
  logic [15:0] loop_reset_count;
  logic [15:0] block_count;

  always_ff @(posedge clk) begin
    if (reset) begin
      replay_count <= '0;
      loop_reset_count <= '0;
      block_count <= '0;
    end else begin
      if (read_access && access_index == REPLAY_COUNT) begin
        replay_count <= 16'(replays);
      end else begin
        replay_count <= saturated_sum(replay_count, replays);
      end
      if (read_access && access_index == LOOP_RESET_COUNT) begin
        loop_reset_count <= 16'(loop_resets);
      end else begin
        loop_reset_count <= saturated_sum(loop_reset_count, loop_resets);
      end
      if (read_access && access_index == BLOCK_COUNT) begin
        block_count <= 16'(blocks);
      end else begin
        block_count <= saturated_sum(block_count, blocks);
      end
    end
  end

  // STATUS AND INTERRUPT
  // An event in the cycle of a clearing write sets its bit again.
  logic [2:0] status;
  logic [2:0] status_events;
  logic [2:0] status_kept;

  assign status_events = {refused_any, loop_resets != '0, replays != '0};
  assign status_kept = (write_access && access_index == STATUS) ? status & ~access_wdata[2:0] : status;

  always_ff @(posedge clk) begin
    if (reset) begin
      status <= '0;
      irq_level <= 1'b0;
    end else begin
      status <= status_kept | status_events;
      irq_level <= (status & irq_enable) != '0;
    end
  end

  // READ DATA
  logic [31:0] read_value;

  always_comb begin
    read_value = '0;
    case (access_index)
      GAIN0: read_value = 32'(gains[0]);
      GAIN1: read_value = 32'(gains[1]);
      GAIN2: read_value = 32'(gains[2]);
      GAIN3: read_value = 32'(gains[3]);
      SOFT_LIMIT: read_value = 32'(soft_limit);
      HARD_LIMIT: read_value = 32'(hard_limit);
      REPLAY_COUNT: read_value = 32'(replay_count);
      LOOP_RESET_COUNT: read_value = 32'(loop_reset_count);
      BLOCK_COUNT: read_value = 32'(block_count);
      STATUS: read_value = 32'(status);
      IRQ_ENABLE: read_value = 32'(irq_enable);
      default: read_value = '0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      cfg_rdata <= '0;
    end else if (read_access) begin
      cfg_rdata <= read_value;
    end
  end

endmodule
