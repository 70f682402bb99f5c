// Four-word asynchronous FIFO from released words on clk_core to SerDes bytes on clk_tx.
module gearbox (
  input  logic        clk_core,
  input  logic        reset,
  input  logic        scan_enable,
  input  logic        rel_valid,
  input  logic [63:0] rel_data,
  output logic        rel_credit,
  output logic        rel_tx_reset,
  input  logic        clk_tx,
  input  logic        tx_reset,
  output logic [7:0]  tx_data
);

  localparam logic [7:0] IDLE_BYTE = 8'h55;

  function automatic logic [2:0] gray(input logic [2:0] binary);
    return binary ^ (binary >> 1);
  endfunction

  logic        core_up;
  logic        core_run;
  logic        tx_run;
  logic        tx_active;
  logic        tx_run_seen;
  logic        core_up_seen;
  logic        core_run_seen;
  logic [2:0]  write_binary;
  logic [2:0]  write_gray;
  logic [2:0]  write_gray_seen;
  logic [2:0]  read_binary;
  logic [2:0]  read_gray;
  logic [2:0]  read_gray_seen;
  logic [63:0] entry [4];

  // CLK_CORE PORT REGISTERS
  logic        write_valid;
  logic [63:0] write_data;

  always_ff @(posedge clk_core) begin
    if (reset) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= rel_valid;
    end
  end

  always_ff @(posedge clk_core) begin
    write_data <= rel_data;
  end

  // CLK_CORE RESET HANDSHAKE
  // The two sides run a four-phase handshake, so that neither pointer is cleared while the
  // other side still uses it. core_up stays low after a core reset until the clk_tx side
  // has answered by dropping tx_run, and tx_run stays low after a clk_tx reset until the
  // clk_core side has answered by dropping core_run.
  // A reset must still outlast what the other side does before it sees the reset. At the
  // start of a core reset the clk_tx side can see core_run low before core_up and raise
  // tx_run for a clk_tx cycle, so reset must be held for 12 clk_core cycles, until that
  // pulse has passed the synchronizer. tx_reset must be held for 2 clk_tx cycles, so that
  // the clk_core side sees tx_run low.
  synchronizer u_tx_run_sync (
    .clk      (clk_core),
    .reset    (1'b0),
    .data_in  (tx_run),
    .data_out (tx_run_seen)
  );

  always_ff @(posedge clk_core) begin
    if (reset) begin
      core_up <= 1'b0;
      core_run <= 1'b0;
      rel_tx_reset <= 1'b1;
    end else begin
      core_up <= core_up || !tx_run_seen;
      core_run <= core_up && tx_run_seen;
      rel_tx_reset <= !(core_up && tx_run_seen);
    end
  end

  // WRITE SIDE
  // A core reset alone does not clear the write pointer, because the clk_tx side would read
  // the jump as stale words. It is cleared once tx_run is seen low.
  logic write_enable;

  assign write_enable = write_valid && core_run;

  always_ff @(posedge clk_core) begin
    if (!tx_run_seen) begin
      write_binary <= '0;
      write_gray <= '0;
    end else if (write_enable) begin
      write_binary <= write_binary + 1'b1;
      write_gray <= gray(write_binary + 1'b1);
    end
  end

  // The entries have no reset, so their gates are not forced on in reset. A forced load during a
  // core reset would overwrite a word that the clk_tx side may still be taking.
  for (genvar index = 0; index < 4; index++) begin : g_entry
    logic        entry_clock;
    logic [63:0] word;

    clock_gate u_entry_gate (
      .clk         (clk_core),
      .enable      (write_enable && write_binary[1:0] == 2'(index)),
      .scan_enable (scan_enable),
      .gated_clk   (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      word <= write_data;
    end

    assign entry[index] = word;
  end

  // CREDIT RETURN
  logic [2:0] read_gray_last;

  synchronizer #(
    .WIDTH (3)
  ) u_read_pointer_sync (
    .clk      (clk_core),
    .reset    (reset),
    .data_in  (read_gray),
    .data_out (read_gray_seen)
  );

  always_ff @(posedge clk_core) begin
    if (reset) begin
      read_gray_last <= '0;
      rel_credit <= 1'b0;
    end else begin
      read_gray_last <= read_gray_seen;
      rel_credit <= core_run && read_gray_seen != read_gray_last;
    end
  end

  // CLK_TX RESET HANDSHAKE
  // tx_run rises only after the clk_core side has been seen stopped and the read pointer is
  // already zero. The clear then reaches the clk_core side a clk_tx cycle ahead of tx_run,
  // so a late-resolving pointer synchronizer cannot turn the clear into a credit.
  synchronizer u_core_up_sync (
    .clk      (clk_tx),
    .reset    (1'b0),
    .data_in  (core_up),
    .data_out (core_up_seen)
  );

  synchronizer u_core_run_sync (
    .clk      (clk_tx),
    .reset    (1'b0),
    .data_in  (core_run),
    .data_out (core_run_seen)
  );

  always_ff @(posedge clk_tx) begin
    if (tx_reset) begin
      tx_run <= 1'b0;
      tx_active <= 1'b0;
    end else begin
      tx_run <= core_up_seen && (tx_run || (!core_run_seen && read_binary == '0));
      tx_active <= tx_run && core_run_seen;
    end
  end

  // READ SIDE
  logic        word_waiting;
  logic        take;
  logic [2:0]  bytes_left;
  logic [55:0] word_rest;

  synchronizer #(
    .WIDTH (3)
  ) u_write_pointer_sync (
    .clk      (clk_tx),
    .reset    (tx_reset),
    .data_in  (write_gray),
    .data_out (write_gray_seen)
  );

  assign word_waiting = read_gray != write_gray_seen;
  assign take = tx_active && bytes_left == '0 && word_waiting;

  always_ff @(posedge clk_tx) begin
    if (!core_run_seen) begin
      read_binary <= '0;
      read_gray <= '0;
    end else if (take) begin
      read_binary <= read_binary + 1'b1;
      read_gray <= gray(read_binary + 1'b1);
    end
  end

  // BYTE OUTPUT
  always_ff @(posedge clk_tx) begin
    if (tx_reset || !tx_active) begin
      bytes_left <= '0;
      tx_data <= IDLE_BYTE;
    end else if (take) begin
      bytes_left <= 3'd7;
      tx_data <= entry[read_binary[1:0]][7:0];
    end else if (bytes_left != '0) begin
      bytes_left <= bytes_left - 1'b1;
      tx_data <= word_rest[7:0];
    end else begin
      tx_data <= IDLE_BYTE;
    end
  end

  always_ff @(posedge clk_tx) begin
    if (take) begin
      word_rest <= entry[read_binary[1:0]][63:8];
    end else begin
      word_rest <= word_rest >> 8;
    end
  end

endmodule
