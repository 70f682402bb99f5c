// Protocol checks at the AXI4-Lite port of dsm_top, seen from outside.
module axi_lite_checker #(
  parameter int RESET_REACH = 4
) (
  input  logic        clk_core,
  input  logic        clk_cfg,
  input  logic        active,           // outputs are judged once the power-on reset has acted
  input  logic        cfg_rst_n,
  input  logic [11:0] awaddr,
  input  logic        awvalid,
  input  logic        awready,
  input  logic [31:0] wdata,
  input  logic        wvalid,
  input  logic        wready,
  input  logic [1:0]  bresp,
  input  logic        bvalid,
  input  logic        bready,
  input  logic [11:0] araddr,
  input  logic        arvalid,
  input  logic        arready,
  input  logic [31:0] rdata,
  input  logic [1:0]  rresp,
  input  logic        rvalid,
  input  logic        rready,
  output int          violations,
  output int          writes_answered,
  output int          reads_answered
);

  int core_violations = 0;
  int cfg_violations = 0;
  int writes_done = 0;
  int reads_done = 0;
  int reset_epoch = 0;
  int low_edges = 0;

  assign violations = core_violations + cfg_violations;
  assign writes_answered = writes_done;
  assign reads_answered = reads_done;

  function automatic void report(string message);
    $display("BENCH FAIL [%0t] AXI4-Lite: %s", $realtime, message);
  endfunction

  // NO READY IN RESET
  // The clk_cfg divider may stop during a cfg reset, so the readies are
  // sampled on clk_core.
  always @(posedge clk_core) begin
    if (!cfg_rst_n) begin
      low_edges <= low_edges + 1;
      reset_epoch <= reset_epoch + 1;
      if (active && low_edges + 1 >= RESET_REACH && (awready || wready || arready)) begin
        core_violations <= core_violations + 1;
        report($sformatf("ready during cfg reset (awready %0b wready %0b arready %0b)", awready, wready, arready));
      end
    end else begin
      low_edges <= 0;
    end
  end

  // HANDSHAKES AND RESPONSES
  int          seen_epoch = -1;
  logic        last_valid_state = 1'b0;
  logic        last_awvalid;
  logic        last_awready;
  logic [11:0] last_awaddr;
  logic        last_wvalid;
  logic        last_wready;
  logic [31:0] last_wdata;
  logic        last_bvalid;
  logic        last_bready;
  logic [1:0]  last_bresp;
  logic        last_arvalid;
  logic        last_arready;
  logic [11:0] last_araddr;
  logic        last_rvalid;
  logic        last_rready;
  logic [31:0] last_rdata;
  logic [1:0]  last_rresp;
  logic        address_taken = 1'b0;
  logic        data_taken = 1'b0;
  logic        write_open = 1'b0;
  logic        read_open = 1'b0;

  always @(posedge clk_cfg) begin
    int found;
    found = 0;

    if (reset_epoch != seen_epoch || !cfg_rst_n || !active) begin
      // A cfg reset drops whatever was under way, on both sides.
      seen_epoch = reset_epoch;
      last_valid_state = 1'b0;
      address_taken = 1'b0;
      data_taken = 1'b0;
      write_open = 1'b0;
      read_open = 1'b0;
    end else begin
      // Stable until accepted
      if (last_valid_state) begin
        if (last_awvalid && !last_awready && (!awvalid || awaddr != last_awaddr)) begin
          found++;
          report("AWVALID or AWADDR changed before AWREADY");
        end
        if (last_wvalid && !last_wready && (!wvalid || wdata != last_wdata)) begin
          found++;
          report("WVALID or WDATA changed before WREADY");
        end
        if (last_arvalid && !last_arready && (!arvalid || araddr != last_araddr)) begin
          found++;
          report("ARVALID or ARADDR changed before ARREADY");
        end
        if (last_bvalid && !last_bready && (!bvalid || bresp != last_bresp)) begin
          found++;
          report("BVALID or BRESP changed before BREADY");
        end
        if (last_rvalid && !last_rready && (!rvalid || rdata != last_rdata || rresp != last_rresp)) begin
          found++;
          report("RVALID, RDATA or RRESP changed before RREADY");
        end
      end

      // One response per request, one transaction at a time
      if (bvalid && !write_open) begin
        found++;
        report("BVALID without an accepted write");
      end
      if (rvalid && !read_open) begin
        found++;
        report("RVALID without an accepted read");
      end
      if (bvalid && bready && write_open) begin
        write_open = 1'b0;
        writes_done++;
      end
      if (rvalid && rready && read_open) begin
        read_open = 1'b0;
        reads_done++;
      end
      if (awvalid && awready) begin
        if (address_taken || write_open || read_open) begin
          found++;
          report("write address accepted while a transaction is open");
        end
        address_taken = 1'b1;
      end
      if (wvalid && wready) begin
        if (data_taken || write_open || read_open) begin
          found++;
          report("write data accepted while a transaction is open");
        end
        data_taken = 1'b1;
      end
      if (address_taken && data_taken) begin
        address_taken = 1'b0;
        data_taken = 1'b0;
        write_open = 1'b1;
      end
      if (arvalid && arready) begin
        if (read_open || write_open || address_taken || data_taken) begin
          found++;
          report("read address accepted while a transaction is open");
        end
        read_open = 1'b1;
      end
      last_valid_state = 1'b1;
    end

    last_awvalid = awvalid;
    last_awready = awready;
    last_awaddr = awaddr;
    last_wvalid = wvalid;
    last_wready = wready;
    last_wdata = wdata;
    last_bvalid = bvalid;
    last_bready = bready;
    last_bresp = bresp;
    last_arvalid = arvalid;
    last_arready = arready;
    last_araddr = araddr;
    last_rvalid = rvalid;
    last_rready = rready;
    last_rdata = rdata;
    last_rresp = rresp;
    cfg_violations <= cfg_violations + found;
  end

endmodule
