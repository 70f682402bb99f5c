// Lane register accesses, clear-on-read counters, write-one-to-clear status and refused replays.
`timescale 1ps / 1ps
module lane_regs_tb;

  localparam int SUBMODS = 6;
  localparam int GAIN0 = 0;
  localparam int SOFT_LIMIT = 4;
  localparam int HARD_LIMIT = 5;
  localparam int REPLAY_COUNT = 6;
  localparam int LOOP_RESET_COUNT = 7;
  localparam int BLOCK_COUNT = 8;
  localparam int STATUS = 9;
  localparam int IRQ_ENABLE = 10;

  logic               clk = 1'b0;
  logic               reset = 1'b1;
  logic               cfg_valid = 1'b0;
  logic               cfg_write = 1'b0;
  logic [4:0]         cfg_addr = '0;
  logic [31:0]        cfg_wdata = '0;
  logic [31:0]        cfg_rdata;
  logic               irq_level;
  logic [3:0][11:0]   gains;
  logic [15:0]        soft_limit;
  logic [15:0]        hard_limit;
  logic [SUBMODS-1:0] replay_event = '0;
  logic [SUBMODS-1:0] loop_reset_event = '0;
  logic [SUBMODS-1:0] replay_refused_event = '0;
  logic [SUBMODS-1:0] pass_done = '0;

  lane_regs #(
    .SUBMODS (SUBMODS)
  ) dut (
    .clk                  (clk),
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

  always #470 clk = !clk;

  int checks = 0;

  task automatic fail(input string message);
    $display("FAIL at %0t ps: %s", $time, message);
    $fatal(1);
  endtask

  // Every step below takes one cycle, starting just after a rising edge.
  task automatic next_cycle();
    @(posedge clk);
    #1;
    cfg_valid = 1'b0;
    replay_event = '0;
    loop_reset_event = '0;
    replay_refused_event = '0;
    pass_done = '0;
  endtask

  task automatic wait_cycles(input int cycles);
    repeat (cycles) next_cycle();
  endtask

  task automatic start_access(input logic write, input int index, input logic [31:0] data);
    cfg_valid = 1'b1;
    cfg_write = write;
    cfg_addr = 5'(index);
    cfg_wdata = data;
  endtask

  task automatic write_register(input int index, input logic [31:0] data);
    start_access(1'b1, index, data);
    wait_cycles(3);
  endtask

  // The read data must be the old value in the cycle after the access and the new one,
  // held, from the second cycle on.
  task automatic read_register(input int index, output logic [31:0] value);
    logic [31:0] previous;
    previous = cfg_rdata;
    start_access(1'b0, index, 32'hDEAD_BEEF);
    next_cycle();
    if (cfg_rdata != previous) begin
      fail($sformatf("read data of register %0d changed one cycle after the access", index));
    end
    next_cycle();
    value = cfg_rdata;
    next_cycle();
    if (cfg_rdata != value) begin
      fail($sformatf("read data of register %0d was not held", index));
    end
    checks++;
  endtask

  task automatic read_check(input int index, input logic [31:0] expected);
    logic [31:0] value;
    read_register(index, value);
    if (value != expected) begin
      fail($sformatf("register %0d read %08h, expected %08h", index, value, expected));
    end
  endtask

  // Reads STATUS and clears it.
  task automatic status_check(input logic [2:0] expected, input string name);
    logic [31:0] value;
    read_register(STATUS, value);
    if (value != 32'(expected)) begin
      fail($sformatf("%s: STATUS read %0h, expected %0h", name, value, expected));
    end
    write_register(STATUS, 32'h7);
    read_check(STATUS, 32'h0);
  endtask

  int unsigned gain_reset [4];
  int unsigned soft_reset;
  int unsigned hard_reset;

  initial begin
    if (!$value$plusargs("gain0=%d", gain_reset[0]) || !$value$plusargs("gain1=%d", gain_reset[1])
        || !$value$plusargs("gain2=%d", gain_reset[2]) || !$value$plusargs("gain3=%d", gain_reset[3])
        || !$value$plusargs("soft=%d", soft_reset) || !$value$plusargs("hard=%d", hard_reset)) begin
      fail("reset values not given");
    end

    wait_cycles(3);
    reset = 1'b0;
    next_cycle();

    // RESET VALUES
    for (int step = 0; step < 4; step++) begin
      read_check(GAIN0 + step, gain_reset[step]);
    end
    read_check(SOFT_LIMIT, soft_reset);
    read_check(HARD_LIMIT, hard_reset);
    for (int index = REPLAY_COUNT; index < 32; index++) begin
      read_check(index, 32'h0);
    end
    if (irq_level !== 1'b0) begin
      fail("irq_level is not low after reset");
    end

    // READ AND WRITE
    write_register(GAIN0 + 2, 32'hFFFF_F123);
    read_check(GAIN0 + 2, 32'h123);
    write_register(SOFT_LIMIT, 32'h1234_ABCD);
    read_check(SOFT_LIMIT, 32'hABCD);
    write_register(HARD_LIMIT, 32'h0000_0765);
    read_check(HARD_LIMIT, 32'h765);
    if (gains[2] != 12'h123 || soft_limit != 16'hABCD || hard_limit != 16'h0765) begin
      fail("register outputs do not follow the writes");
    end
    write_register(IRQ_ENABLE, 32'hFFFF_FFFF);
    read_check(IRQ_ENABLE, 32'h7);
    write_register(IRQ_ENABLE, 32'h0);
    write_register(12, 32'hFFFF_FFFF);
    read_check(12, 32'h0);
    write_register(31, 32'hFFFF_FFFF);
    read_check(31, 32'h0);

    // COUNTERS
    replay_event = 6'b100101;
    next_cycle();
    wait_cycles(2);
    write_register(REPLAY_COUNT, 32'h0);
    read_check(REPLAY_COUNT, 32'h3);
    read_check(REPLAY_COUNT, 32'h0);

    // An event in the cycle previous the read is returned. One in the cycle of the read is
    // counted after the clear.
    pass_done = 6'b000011;
    next_cycle();
    pass_done = 6'b010000;
    read_check(BLOCK_COUNT, 32'h2);
    read_check(BLOCK_COUNT, 32'h1);
    read_check(BLOCK_COUNT, 32'h0);

    // Saturation
    for (int cycle = 0; cycle < 11000; cycle++) begin
      loop_reset_event = '1;
      next_cycle();
    end
    wait_cycles(2);
    read_check(LOOP_RESET_COUNT, 32'hFFFF);
    read_check(LOOP_RESET_COUNT, 32'h0);
    status_check(3'b011, "counters");

    // STATUS AND INTERRUPT
    write_register(IRQ_ENABLE, 32'h2);
    replay_event[1] = 1'b1;
    next_cycle();
    wait_cycles(3);
    if (irq_level !== 1'b0) begin
      fail("irq_level raised by a disabled status bit");
    end
    loop_reset_event[4] = 1'b1;
    replay_refused_event[4] = 1'b1;
    next_cycle();
    wait_cycles(3);
    if (irq_level !== 1'b1) begin
      fail("irq_level not raised by an enabled status bit");
    end
    read_check(STATUS, 32'h7);
    read_check(STATUS, 32'h7);
    write_register(STATUS, 32'h0);
    read_check(STATUS, 32'h7);
    write_register(STATUS, 32'h2);
    read_check(STATUS, 32'h5);
    if (irq_level !== 1'b0) begin
      fail("irq_level not cleared with its status bit");
    end
    write_register(STATUS, 32'h7);

    // A replay in the cycle of the clearing write sets its bit again.
    replay_event[2] = 1'b1;
    next_cycle();
    wait_cycles(2);
    start_access(1'b1, STATUS, 32'h1);
    replay_event[2] = 1'b1;
    next_cycle();
    wait_cycles(2);
    read_check(STATUS, 32'h1);
    write_register(STATUS, 32'h1);
    read_check(STATUS, 32'h0);
    write_register(IRQ_ENABLE, 32'h0);

    // REFUSED REPLAYS
    // Only the refused pulse sets STATUS[2]. It comes with the loop reset of the same action,
    // which is counted once.
    read_check(LOOP_RESET_COUNT, 32'h1);
    loop_reset_event[3] = 1'b1;
    next_cycle();
    wait_cycles(2);
    status_check(3'b010, "loop reset without a refusal");

    loop_reset_event[3] = 1'b1;
    replay_refused_event[3] = 1'b1;
    next_cycle();
    wait_cycles(2);
    status_check(3'b110, "refused replay");

    loop_reset_event[0] = 1'b1;
    replay_refused_event[0] = 1'b1;
    loop_reset_event[5] = 1'b1;
    replay_refused_event[5] = 1'b1;
    next_cycle();
    wait_cycles(2);
    read_check(LOOP_RESET_COUNT, 32'h4);
    status_check(3'b110, "refused replays on two sub-modulators");

    // A refusal in the cycle of the clearing write sets its bit again.
    loop_reset_event[2] = 1'b1;
    replay_refused_event[2] = 1'b1;
    next_cycle();
    wait_cycles(2);
    start_access(1'b1, STATUS, 32'h4);
    loop_reset_event[2] = 1'b1;
    replay_refused_event[2] = 1'b1;
    next_cycle();
    wait_cycles(2);
    read_check(STATUS, 32'h6);
    write_register(STATUS, 32'h7);
    read_check(STATUS, 32'h0);

    $display("lane_regs_tb PASS %0d reads checked", checks);
    $finish;
  end

endmodule
