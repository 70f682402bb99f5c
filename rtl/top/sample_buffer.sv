// Sample slots of one lane, with warm-up copies and word requests from the lane.
module sample_buffer #(
  parameter int SUBMODS = 5
) (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_enable,
  input  logic        sample_valid,
  input  logic [15:0] sample_data,
  output logic        lane_accept,
  input  logic        smp_req_valid,
  input  logic [3:0]  smp_req_slot,
  input  logic [4:0]  smp_req_word,
  input  logic [2:0]  smp_req_tag,
  output logic        smp_rsp_valid,
  output logic [63:0] smp_rsp_data,
  output logic [2:0]  smp_rsp_tag,
  output logic        blk_ready_valid,
  output logic [3:0]  blk_ready_slot,
  output logic [3:0]  blk_ready_num,
  input  logic        blk_free_valid,
  input  logic [3:0]  blk_free_slot
);

  localparam int SLOTS = 2 * SUBMODS;
  localparam int QUEUE_DEPTH = 4;

  // Lane port registers
  logic       request_valid;
  logic [3:0] request_slot;
  logic [4:0] request_word;
  logic [2:0] request_tag;
  logic       free_valid;
  logic [3:0] free_slot;

  // Packing and slot state
  logic [1:0]       sample_index;
  logic [47:0]      packed_samples;
  logic [4:0]       word_index;       // 1 to 16
  logic [3:0]       current_slot;
  logic [7:0]       slot_base;        // 17 * current_slot
  logic [3:0]       block_number;
  logic [SLOTS-1:0] slot_free;
  logic             copy_waiting;

  // RAM port registers
  logic        ram_enable;
  logic        ram_write;
  logic [7:0]  ram_address;
  logic [63:0] ram_write_data;
  logic [63:0] ram_read_data;
  logic        last_word_write;       // the write in the RAM registers is word 16
  logic        ram_read;
  logic [2:0]  ram_read_tag;
  logic        read_return;
  logic [2:0]  return_tag;

  // Request queue
  logic [7:0] queue_address [QUEUE_DEPTH];
  logic [2:0] queue_tag [QUEUE_DEPTH];
  logic [1:0] queue_head;
  logic [1:0] queue_tail;
  logic [2:0] queue_count;

  logic [SLOTS-1:0] freed;
  logic [SLOTS-1:0] available;
  logic [SLOTS-1:0] allocated;
  logic [3:0]       lowest_free;
  logic             any_free;
  logic [7:0]       copy_address;
  logic [7:0]       request_address;
  logic             word_complete;
  logic             copy_due;
  logic             copy_now;
  logic             read_issue;
  logic             write_data_clock;
  logic             response_clock;

  // LANE PORT REGISTERS
  always_ff @(posedge clk) begin
    if (reset) begin
      request_valid <= 1'b0;
      request_slot <= '0;
      request_word <= '0;
      request_tag <= '0;
      free_valid <= 1'b0;
      free_slot <= '0;
    end else begin
      request_valid <= smp_req_valid;
      request_slot <= smp_req_slot;
      request_word <= smp_req_word;
      request_tag <= smp_req_tag;
      free_valid <= blk_free_valid;
      free_slot <= blk_free_slot;
    end
  end

  // SLOT POOL
  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      freed[slot] = free_valid && (free_slot == 4'(slot));
    end
  end

  assign available = slot_free | freed;
  assign any_free = |available;

  always_comb begin
    lowest_free = '0;
    for (int slot = SLOTS - 1; slot >= 0; slot--) begin
      if (available[slot]) begin
        lowest_free = 4'(slot);
      end
    end
  end

  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      allocated[slot] = copy_now && (lowest_free == 4'(slot));
    end
  end

  assign copy_address = {lowest_free, 4'b0000} + {4'b0000, lowest_free};

  // PORT ARBITRATION
  // Word writes cannot meet the copy, since the next word needs four more beats.
  // Writes take the port in at most two cycles of any eight, so a read waits at
  // most two cycles, which the lane's seven-cycle answer bound relies on.
  assign word_complete = sample_valid && (sample_index == 2'd3);
  assign copy_due = last_word_write || copy_waiting;
  assign copy_now = copy_due && any_free && !word_complete;
  assign read_issue = !word_complete && !copy_now && (queue_count != '0);

  // A stall is raised in cycle R(k) already when no slot will be free for the copy,
  // so that no beat is taken from R(k)+1 until the copy is written.
  assign lane_accept = !copy_waiting && !(last_word_write && !any_free);

  // SAMPLE PACKING
  always_ff @(posedge clk) begin
    if (reset) begin
      sample_index <= '0;
      packed_samples <= '0;
      word_index <= 5'd1;
    end else if (sample_valid) begin
      sample_index <= sample_index + 2'd1;
      packed_samples <= {sample_data, packed_samples[47:16]};
      if (word_complete) begin
        word_index <= (word_index == 5'd16) ? 5'd1 : word_index + 5'd1;
      end
    end
  end

  // SLOTS AND BLOCKS
  always_ff @(posedge clk) begin
    if (reset) begin
      current_slot <= '0;
      slot_base <= '0;
      slot_free <= {{(SLOTS - 1){1'b1}}, 1'b0};
      copy_waiting <= 1'b0;
      block_number <= '0;
      blk_ready_valid <= 1'b0;
      blk_ready_slot <= '0;
      blk_ready_num <= '0;
    end else begin
      slot_free <= available & ~allocated;
      copy_waiting <= copy_due && !copy_now;
      if (copy_now) begin
        current_slot <= lowest_free;
        slot_base <= copy_address;
      end
      blk_ready_valid <= last_word_write;
      if (last_word_write) begin
        blk_ready_slot <= current_slot;
        blk_ready_num <= block_number;
        block_number <= block_number + 4'd1;
      end
    end
  end

  // REQUEST QUEUE
  assign request_address = {request_slot, 4'b0000} + {4'b0000, request_slot} + {3'b000, request_word};

  always_ff @(posedge clk) begin
    if (reset) begin
      for (int entry = 0; entry < QUEUE_DEPTH; entry++) begin
        queue_address[entry] <= '0;
        queue_tag[entry] <= '0;
      end
      queue_head <= '0;
      queue_tail <= '0;
      queue_count <= '0;
    end else begin
      if (request_valid) begin
        queue_address[queue_tail] <= request_address;
        queue_tag[queue_tail] <= request_tag;
        queue_tail <= queue_tail + 2'd1;
      end
      if (read_issue) begin
        queue_head <= queue_head + 2'd1;
      end
      queue_count <= queue_count + {2'b00, request_valid} - {2'b00, read_issue};
    end
  end

  // RAM PORT REGISTERS
  // The reset state is a write of zeros to word 0 of slot 0, which lands in the first cycle after reset.
  always_ff @(posedge clk) begin
    if (reset) begin
      ram_enable <= 1'b1;
      ram_write <= 1'b1;
      ram_address <= '0;
      last_word_write <= 1'b0;
      ram_read <= 1'b0;
      ram_read_tag <= '0;
    end else if (word_complete) begin
      ram_enable <= 1'b1;
      ram_write <= 1'b1;
      ram_address <= slot_base + {3'b000, word_index};
      last_word_write <= word_index == 5'd16;
      ram_read <= 1'b0;
    end else if (copy_now) begin
      ram_enable <= 1'b1;
      ram_write <= 1'b1;
      ram_address <= copy_address;
      last_word_write <= 1'b0;
      ram_read <= 1'b0;
    end else if (read_issue) begin
      ram_enable <= 1'b1;
      ram_write <= 1'b0;
      ram_address <= queue_address[queue_head];
      last_word_write <= 1'b0;
      ram_read <= 1'b1;
      ram_read_tag <= queue_tag[queue_head];
    end else begin
      ram_enable <= 1'b0;
      ram_write <= 1'b0;
      last_word_write <= 1'b0;
      ram_read <= 1'b0;
    end
  end

  // The copy rewrites the data of word 16, which is still in the write data register.
  clock_gate u_write_data_gate (
    .clk         (clk),
    .enable      (word_complete || reset),
    .scan_enable (scan_enable),
    .gated_clk   (write_data_clock)
  );

  always_ff @(posedge write_data_clock) begin
    if (reset) begin
      ram_write_data <= '0;
    end else begin
      ram_write_data <= {sample_data, packed_samples};
    end
  end

  sample_ram u_sample_ram (
    .clk          (clk),
    .chip_enable  (ram_enable),
    .write_enable (ram_write),
    .address      (ram_address),
    .write_data   (ram_write_data),
    .read_data    (ram_read_data)
  );

  // RESPONSES
  always_ff @(posedge clk) begin
    if (reset) begin
      read_return <= 1'b0;
      return_tag <= '0;
      smp_rsp_valid <= 1'b0;
      smp_rsp_tag <= '0;
    end else begin
      read_return <= ram_read;
      return_tag <= ram_read_tag;
      smp_rsp_valid <= read_return;
      smp_rsp_tag <= return_tag;
    end
  end

  clock_gate u_response_gate (
    .clk         (clk),
    .enable      (read_return || reset),
    .scan_enable (scan_enable),
    .gated_clk   (response_clock)
  );

  always_ff @(posedge response_clock) begin
    if (reset) begin
      smp_rsp_data <= '0;
    end else begin
      smp_rsp_data <= ram_read_data;
    end
  end

endmodule
