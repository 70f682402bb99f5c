// Bit words of one lane, released to the gearbox in block order at T(k) = R(k) + L.
module release_buffer (
  input  logic        clk,
  input  logic        reset,
  input  logic [10:0] latency,
  input  logic        block_ready,
  input  logic        bits_valid,
  input  logic [63:0] bits_data,
  input  logic [3:0]  bits_num,
  input  logic [2:0]  bits_word,
  output logic        rel_valid,
  output logic [63:0] rel_data,
  input  logic        rel_credit,
  input  logic        rel_tx_reset,
  input  logic        late_read,
  output logic [15:0] late_count,
  output logic        late_flag
);

  localparam int ENTRIES = 16;

  // Lane port registers
  logic        word_valid;
  logic [63:0] word_data;
  logic [3:0]  word_block;
  logic [2:0]  word_index;
  logic        credit_seen;
  logic        tx_reset_seen;

  // Bit word held back by a first-word read
  logic        held_valid;
  logic [63:0] held_data;
  logic [3:0]  held_block;
  logic [2:0]  held_index;

  // Schedule
  logic [10:0] cycle_count;
  logic [10:0] due_time [ENTRIES];
  logic [ENTRIES-1:0] pending;
  logic [3:0] push_entry;
  logic [3:0] due_head;

  // Entry state
  logic [ENTRIES-1:0] full;
  logic [ENTRIES-1:0] discard;
  logic [ENTRIES-1:0] release_ready;
  logic [ENTRIES-1:0] full_next;
  logic [ENTRIES-1:0] discard_next;
  logic [ENTRIES-1:0] release_ready_next;

  // Sending
  logic [3:0] send_entry;
  logic [2:0] send_word;
  logic [2:0] credits;

  // RAM port registers
  logic        ram_enable;
  logic        ram_write;
  logic [6:0]  ram_address;
  logic [63:0] ram_write_data;
  logic [63:0] ram_read_data;
  logic        ram_read;
  logic        read_return;

  logic due_now;
  logic last_word_write;
  logic late_event;
  logic send_now;
  logic skip_entry;

  // LANE PORT REGISTERS
  always_ff @(posedge clk) begin
    if (reset) begin
      word_valid <= 1'b0;
      word_data <= '0;
      word_block <= '0;
      word_index <= '0;
      credit_seen <= 1'b0;
      tx_reset_seen <= 1'b0;
    end else begin
      word_valid <= bits_valid;
      word_data <= bits_data;
      word_block <= bits_num;
      word_index <= bits_word;
      credit_seen <= rel_credit;
      tx_reset_seen <= rel_tx_reset;
    end
  end

  // SCHEDULE
  // The lane's scheduler forms T(k) from the latency of cycle R(k), so the latency is taken
  // here through one register as well, and both levels agree on T(k) when it changes.
  logic [10:0] latency_seen;

  always_ff @(posedge clk) begin
    latency_seen <= latency;
  end

  // block_ready is high in R(k)+1, so the due cycle is the count then, plus L, minus one.
  assign due_now = pending[due_head] && (due_time[due_head] == cycle_count);

  always_ff @(posedge clk) begin
    if (reset) begin
      cycle_count <= '0;
      for (int entry = 0; entry < ENTRIES; entry++) begin
        due_time[entry] <= '0;
      end
      pending <= '0;
      push_entry <= '0;
      due_head <= '0;
    end else begin
      cycle_count <= cycle_count + 11'd1;
      if (block_ready) begin
        due_time[push_entry] <= cycle_count + latency_seen - 11'd1;
        push_entry <= push_entry + 4'd1;
      end
      pending <= (pending & ~(ENTRIES'(due_now) << due_head)) | (ENTRIES'(block_ready) << push_entry);
      if (due_now) begin
        due_head <= due_head + 4'd1;
      end
    end
  end

  // ENTRY FLAGS
  // Word 7 is written in the cycle after the lane port register takes it. An entry found late
  // in the same cycle as its word 7 is written counts as late, and the word only clears its mark.
  assign last_word_write = ram_write && (ram_address[2:0] == 3'd7);
  assign late_event = due_now && !full[due_head] && !tx_reset_seen;
  // The first word of a block wins the RAM port over a bit word, because the gearbox FIFO is
  // nearly empty at a block boundary and a read one cycle late sends an idle byte and slips
  // every later block. The bit word waits one cycle in the hold register.
  assign send_now = release_ready[send_entry] && (credits != '0) && !tx_reset_seen && !held_valid
                 && (!word_valid || (send_word == 3'd0));
  assign skip_entry = !release_ready[send_entry] && (send_entry != due_head);

  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      logic due_here;
      logic last_here;
      due_here = due_now && (due_head == 4'(entry));
      last_here = last_word_write && (ram_address[6:3] == 4'(entry));
      full_next[entry] = full[entry];
      discard_next[entry] = discard[entry];
      release_ready_next[entry] = release_ready[entry];
      if (due_here) begin
        if (full[entry]) begin
          full_next[entry] = 1'b0;
          release_ready_next[entry] = !tx_reset_seen;
        end else begin
          discard_next[entry] = !last_here;
        end
      end else if (last_here) begin
        if (discard[entry]) begin
          discard_next[entry] = 1'b0;
        end else begin
          full_next[entry] = 1'b1;
        end
      end
      if (send_now && (send_word == 3'd7) && (send_entry == 4'(entry))) begin
        release_ready_next[entry] = 1'b0;
      end
      if (tx_reset_seen) begin
        release_ready_next[entry] = 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      full <= '0;
      discard <= '0;
      release_ready <= '0;
    end else begin
      full <= full_next;
      discard <= discard_next;
      release_ready <= release_ready_next;
    end
  end

  // SENDING
  // Entries that fell due without a release are stepped over, one per cycle.
  always_ff @(posedge clk) begin
    if (reset) begin
      send_entry <= '0;
      send_word <= '0;
      credits <= 3'd4;
    end else if (tx_reset_seen) begin
      send_entry <= due_head;
      send_word <= '0;
      credits <= 3'd4;
    end else begin
      if (send_now) begin
        send_word <= send_word + 3'd1;
        if (send_word == 3'd7) begin
          send_entry <= send_entry + 4'd1;
        end
      end else if (skip_entry) begin
        send_entry <= send_entry + 4'd1;
      end
      credits <= credits - {2'b00, send_now} + {2'b00, credit_seen};
    end
  end

  // LATE COUNT
  // A late block in the cycle of a clearing read is counted after the clear.
  always_ff @(posedge clk) begin
    if (reset) begin
      late_count <= '0;
      late_flag <= 1'b0;
    end else if (late_read) begin
      late_count <= {15'd0, late_event};
      late_flag <= late_event;
    end else if (late_event) begin
      if (late_count != 16'hFFFF) begin
        late_count <= late_count + 16'd1;
      end
      late_flag <= 1'b1;
    end
  end

  // HOLD REGISTER
  // Bit words keep passing through the hold register until a cycle without one, since the
  // lane has no ready for them.
  always_ff @(posedge clk) begin
    if (reset) begin
      held_valid <= 1'b0;
    end else if (held_valid) begin
      held_valid <= word_valid;
    end else begin
      held_valid <= word_valid && send_now;
    end
  end

  always_ff @(posedge clk) begin
    if (word_valid && (held_valid || send_now)) begin
      held_data <= word_data;
      held_block <= word_block;
      held_index <= word_index;
    end
  end

  // RAM PORT REGISTERS
  // Bit words win the port, apart from the first word of a block.
  always_ff @(posedge clk) begin
    if (reset) begin
      ram_enable <= 1'b0;
      ram_write <= 1'b0;
      ram_address <= '0;
      ram_write_data <= '0;
      ram_read <= 1'b0;
    end else if (held_valid) begin
      ram_enable <= 1'b1;
      ram_write <= 1'b1;
      ram_address <= {held_block, held_index};
      ram_write_data <= held_data;
      ram_read <= 1'b0;
    end else if (send_now) begin
      ram_enable <= 1'b1;
      ram_write <= 1'b0;
      ram_address <= {send_entry, send_word};
      ram_read <= 1'b1;
    end else if (word_valid) begin
      ram_enable <= 1'b1;
      ram_write <= 1'b1;
      ram_address <= {word_block, word_index};
      ram_write_data <= word_data;
      ram_read <= 1'b0;
    end else begin
      ram_enable <= 1'b0;
      ram_write <= 1'b0;
      ram_read <= 1'b0;
    end
  end

  release_ram u_release_ram (
    .clk          (clk),
    .chip_enable  (ram_enable),
    .write_enable (ram_write),
    .address      (ram_address),
    .write_data   (ram_write_data),
    .read_data    (ram_read_data)
  );

  // RELEASED WORDS
  // Reads in flight are dropped while rel_tx_reset is seen, so that no word sent before the
  // reset reaches the FIFO after it and overruns the four credits reloaded then. The last
  // word that can pass is on rel_valid two cycles after rel_tx_reset rises.
  always_ff @(posedge clk) begin
    if (reset) begin
      read_return <= 1'b0;
      rel_valid <= 1'b0;
      rel_data <= '0;
    end else begin
      read_return <= ram_read && !tx_reset_seen;
      rel_valid <= read_return && !tx_reset_seen;
      if (read_return) begin
        rel_data <= ram_read_data;
      end
    end
  end

endmodule
