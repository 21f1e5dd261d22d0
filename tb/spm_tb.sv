module spm_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import spm_tb_pkg::*;
  import spm_tb_core_pkg::*;
  import spm_tb_l2_pkg::*;
  import spm_tb_dma_pkg::*;
  import spm_tb_tests_pkg::*;

  // CLOCKS AND RESETS
  logic clk;
  logic ctrl_clk;
  logic rst_n;
  logic ctrl_rst_n;
  real period_ns;
  int cycles_out_of_reset;
  bit unknown_reported;
  longint watchdog_cycles;
  string test_name;
  spm_tb_tests tests;

  initial begin
    period_ns = 0.814;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk = 0;
    ctrl_clk = 0;
    forever begin
      #(period_ns / 2.0);
      clk = 1;
      ctrl_clk = ~ctrl_clk;
      #(period_ns / 2.0);
      clk = 0;
    end
  end

  initial begin
    rst_n = 0;
    ctrl_rst_n = 0;
    cycle = 0;
    rst_n_request = 0;
    ctrl_rst_n_request = 0;
    armed = 0;
    cycles_out_of_reset = 0;
    unknown_reported = 0;
  end

  // DESIGN
  logic [21:0] scan_out;
  logic core_req_valid [4];
  logic core_req_ready [4];
  logic core_req_write [4];
  logic [16:0] core_req_offset [4];
  logic [5:0] core_req_map [4];
  logic [3:0] core_req_id [4];
  logic [511:0] core_req_wdata [4];
  logic [63:0] core_req_be [4];
  logic core_rsp_valid [4];
  logic [3:0] core_rsp_id [4];
  logic core_rsp_err [4];
  logic [511:0] core_rsp_rdata [4];
  logic l2_req_valid;
  logic [66:0] l2_req_hdr;
  logic [255:0] l2_req_data;
  logic l2_req_credit;
  logic l2_rsp_valid;
  logic [66:0] l2_rsp_hdr;
  logic [255:0] l2_rsp_data;
  logic l2_rsp_credit;
  logic l2_snp_valid;
  logic [66:0] l2_snp_hdr;
  logic l2_snp_credit;
  logic l2_snprsp_valid;
  logic [66:0] l2_snprsp_hdr;
  logic [255:0] l2_snprsp_data;
  logic l2_snprsp_credit;
  logic dma_awvalid;
  logic dma_awready;
  logic [3:0] dma_awid;
  logic [39:0] dma_awaddr;
  logic [7:0] dma_awlen;
  logic [2:0] dma_awsize;
  logic [1:0] dma_awburst;
  logic dma_wvalid;
  logic dma_wready;
  logic [255:0] dma_wdata;
  logic [31:0] dma_wstrb;
  logic dma_wlast;
  logic dma_bvalid;
  logic dma_bready;
  logic [3:0] dma_bid;
  logic [1:0] dma_bresp;
  logic dma_arvalid;
  logic dma_arready;
  logic [3:0] dma_arid;
  logic [39:0] dma_araddr;
  logic [7:0] dma_arlen;
  logic [2:0] dma_arsize;
  logic [1:0] dma_arburst;
  logic dma_rvalid;
  logic dma_rready;
  logic [3:0] dma_rid;
  logic [255:0] dma_rdata;
  logic [1:0] dma_rresp;
  logic dma_rlast;
  logic csr_awvalid;
  logic csr_awready;
  logic [11:0] csr_awaddr;
  logic csr_wvalid;
  logic csr_wready;
  logic [31:0] csr_wdata;
  logic [3:0] csr_wstrb;
  logic csr_bvalid;
  logic csr_bready;
  logic [1:0] csr_bresp;
  logic csr_arvalid;
  logic csr_arready;
  logic [11:0] csr_araddr;
  logic csr_rvalid;
  logic csr_rready;
  logic [31:0] csr_rdata;
  logic [1:0] csr_rresp;
  logic csr_irq;

  spm_top dut (
    .clk              (clk),
    .ctrl_clk         (ctrl_clk),
    .rst_n            (rst_n),
    .ctrl_rst_n       (ctrl_rst_n),
    .scan_en          (1'b0),
    .test_mode        (1'b0),
    .scan_in          (22'd0),
    .scan_out         (scan_out),
    .core0_req_valid  (core_req_valid[0]),
    .core0_req_ready  (core_req_ready[0]),
    .core0_req_write  (core_req_write[0]),
    .core0_req_offset (core_req_offset[0]),
    .core0_req_map    (core_req_map[0]),
    .core0_req_id     (core_req_id[0]),
    .core0_req_wdata  (core_req_wdata[0]),
    .core0_req_be     (core_req_be[0]),
    .core0_rsp_valid  (core_rsp_valid[0]),
    .core0_rsp_id     (core_rsp_id[0]),
    .core0_rsp_err    (core_rsp_err[0]),
    .core0_rsp_rdata  (core_rsp_rdata[0]),
    .core1_req_valid  (core_req_valid[1]),
    .core1_req_ready  (core_req_ready[1]),
    .core1_req_write  (core_req_write[1]),
    .core1_req_offset (core_req_offset[1]),
    .core1_req_map    (core_req_map[1]),
    .core1_req_id     (core_req_id[1]),
    .core1_req_wdata  (core_req_wdata[1]),
    .core1_req_be     (core_req_be[1]),
    .core1_rsp_valid  (core_rsp_valid[1]),
    .core1_rsp_id     (core_rsp_id[1]),
    .core1_rsp_err    (core_rsp_err[1]),
    .core1_rsp_rdata  (core_rsp_rdata[1]),
    .core2_req_valid  (core_req_valid[2]),
    .core2_req_ready  (core_req_ready[2]),
    .core2_req_write  (core_req_write[2]),
    .core2_req_offset (core_req_offset[2]),
    .core2_req_map    (core_req_map[2]),
    .core2_req_id     (core_req_id[2]),
    .core2_req_wdata  (core_req_wdata[2]),
    .core2_req_be     (core_req_be[2]),
    .core2_rsp_valid  (core_rsp_valid[2]),
    .core2_rsp_id     (core_rsp_id[2]),
    .core2_rsp_err    (core_rsp_err[2]),
    .core2_rsp_rdata  (core_rsp_rdata[2]),
    .core3_req_valid  (core_req_valid[3]),
    .core3_req_ready  (core_req_ready[3]),
    .core3_req_write  (core_req_write[3]),
    .core3_req_offset (core_req_offset[3]),
    .core3_req_map    (core_req_map[3]),
    .core3_req_id     (core_req_id[3]),
    .core3_req_wdata  (core_req_wdata[3]),
    .core3_req_be     (core_req_be[3]),
    .core3_rsp_valid  (core_rsp_valid[3]),
    .core3_rsp_id     (core_rsp_id[3]),
    .core3_rsp_err    (core_rsp_err[3]),
    .core3_rsp_rdata  (core_rsp_rdata[3]),
    .l2_req_valid     (l2_req_valid),
    .l2_req_hdr       (l2_req_hdr),
    .l2_req_data      (l2_req_data),
    .l2_req_credit    (l2_req_credit),
    .l2_rsp_valid     (l2_rsp_valid),
    .l2_rsp_hdr       (l2_rsp_hdr),
    .l2_rsp_data      (l2_rsp_data),
    .l2_rsp_credit    (l2_rsp_credit),
    .l2_snp_valid     (l2_snp_valid),
    .l2_snp_hdr       (l2_snp_hdr),
    .l2_snp_credit    (l2_snp_credit),
    .l2_snprsp_valid  (l2_snprsp_valid),
    .l2_snprsp_hdr    (l2_snprsp_hdr),
    .l2_snprsp_data   (l2_snprsp_data),
    .l2_snprsp_credit (l2_snprsp_credit),
    .dma_awvalid      (dma_awvalid),
    .dma_awready      (dma_awready),
    .dma_awid         (dma_awid),
    .dma_awaddr       (dma_awaddr),
    .dma_awlen        (dma_awlen),
    .dma_awsize       (dma_awsize),
    .dma_awburst      (dma_awburst),
    .dma_wvalid       (dma_wvalid),
    .dma_wready       (dma_wready),
    .dma_wdata        (dma_wdata),
    .dma_wstrb        (dma_wstrb),
    .dma_wlast        (dma_wlast),
    .dma_bvalid       (dma_bvalid),
    .dma_bready       (dma_bready),
    .dma_bid          (dma_bid),
    .dma_bresp        (dma_bresp),
    .dma_arvalid      (dma_arvalid),
    .dma_arready      (dma_arready),
    .dma_arid         (dma_arid),
    .dma_araddr       (dma_araddr),
    .dma_arlen        (dma_arlen),
    .dma_arsize       (dma_arsize),
    .dma_arburst      (dma_arburst),
    .dma_rvalid       (dma_rvalid),
    .dma_rready       (dma_rready),
    .dma_rid          (dma_rid),
    .dma_rdata        (dma_rdata),
    .dma_rresp        (dma_rresp),
    .dma_rlast        (dma_rlast),
    .csr_awvalid      (csr_awvalid),
    .csr_awready      (csr_awready),
    .csr_awaddr       (csr_awaddr),
    .csr_wvalid       (csr_wvalid),
    .csr_wready       (csr_wready),
    .csr_wdata        (csr_wdata),
    .csr_wstrb        (csr_wstrb),
    .csr_bvalid       (csr_bvalid),
    .csr_bready       (csr_bready),
    .csr_bresp        (csr_bresp),
    .csr_arvalid      (csr_arvalid),
    .csr_arready      (csr_arready),
    .csr_araddr       (csr_araddr),
    .csr_rvalid       (csr_rvalid),
    .csr_rready       (csr_rready),
    .csr_rdata        (csr_rdata),
    .csr_rresp        (csr_rresp),
    .csr_irq          (csr_irq)
  );

  // TIME BASE
  // Resets follow the tests' requests at clock edges; the tests and the port models see the cycle count
  // advance 1 ps after each rising edge.
  always @(posedge clk) begin
    rst_n <= rst_n_request;
    #0.001;
    rst_n_level = rst_n;
    irq_level = csr_irq;
    cycle++;
    ->tick_event;
  end

  always @(posedge ctrl_clk) begin
    ctrl_rst_n <= ctrl_rst_n_request;
    #0.001;
    ctrl_rst_n_level = ctrl_rst_n;
    ->ctrl_tick_event;
  end

  // PORT MODELS
  spm_core_agent u_core0 (
    .clk (clk), .rst_n (rst_n), .number (2'd0),
    .req_valid (core_req_valid[0]), .req_ready (core_req_ready[0]), .req_write (core_req_write[0]),
    .req_offset (core_req_offset[0]), .req_map (core_req_map[0]), .req_id (core_req_id[0]),
    .req_wdata (core_req_wdata[0]), .req_be (core_req_be[0]), .rsp_valid (core_rsp_valid[0]),
    .rsp_id (core_rsp_id[0]), .rsp_err (core_rsp_err[0]), .rsp_rdata (core_rsp_rdata[0])
  );

  spm_core_agent u_core1 (
    .clk (clk), .rst_n (rst_n), .number (2'd1),
    .req_valid (core_req_valid[1]), .req_ready (core_req_ready[1]), .req_write (core_req_write[1]),
    .req_offset (core_req_offset[1]), .req_map (core_req_map[1]), .req_id (core_req_id[1]),
    .req_wdata (core_req_wdata[1]), .req_be (core_req_be[1]), .rsp_valid (core_rsp_valid[1]),
    .rsp_id (core_rsp_id[1]), .rsp_err (core_rsp_err[1]), .rsp_rdata (core_rsp_rdata[1])
  );

  spm_core_agent u_core2 (
    .clk (clk), .rst_n (rst_n), .number (2'd2),
    .req_valid (core_req_valid[2]), .req_ready (core_req_ready[2]), .req_write (core_req_write[2]),
    .req_offset (core_req_offset[2]), .req_map (core_req_map[2]), .req_id (core_req_id[2]),
    .req_wdata (core_req_wdata[2]), .req_be (core_req_be[2]), .rsp_valid (core_rsp_valid[2]),
    .rsp_id (core_rsp_id[2]), .rsp_err (core_rsp_err[2]), .rsp_rdata (core_rsp_rdata[2])
  );

  spm_core_agent u_core3 (
    .clk (clk), .rst_n (rst_n), .number (2'd3),
    .req_valid (core_req_valid[3]), .req_ready (core_req_ready[3]), .req_write (core_req_write[3]),
    .req_offset (core_req_offset[3]), .req_map (core_req_map[3]), .req_id (core_req_id[3]),
    .req_wdata (core_req_wdata[3]), .req_be (core_req_be[3]), .rsp_valid (core_rsp_valid[3]),
    .rsp_id (core_rsp_id[3]), .rsp_err (core_rsp_err[3]), .rsp_rdata (core_rsp_rdata[3])
  );

  spm_l2_model u_l2 (
    .clk (clk), .rst_n (rst_n),
    .req_valid (l2_req_valid), .req_hdr (l2_req_hdr), .req_data (l2_req_data), .req_credit (l2_req_credit),
    .rsp_valid (l2_rsp_valid), .rsp_hdr (l2_rsp_hdr), .rsp_data (l2_rsp_data), .rsp_credit (l2_rsp_credit),
    .snp_valid (l2_snp_valid), .snp_hdr (l2_snp_hdr), .snp_credit (l2_snp_credit),
    .snprsp_valid (l2_snprsp_valid), .snprsp_hdr (l2_snprsp_hdr), .snprsp_data (l2_snprsp_data),
    .snprsp_credit (l2_snprsp_credit)
  );

  spm_dma_master u_dma (
    .clk (clk), .rst_n (rst_n),
    .awvalid (dma_awvalid), .awready (dma_awready), .awid (dma_awid), .awaddr (dma_awaddr),
    .awlen (dma_awlen), .awsize (dma_awsize), .awburst (dma_awburst),
    .wvalid (dma_wvalid), .wready (dma_wready), .wdata (dma_wdata), .wstrb (dma_wstrb), .wlast (dma_wlast),
    .bvalid (dma_bvalid), .bready (dma_bready), .bid (dma_bid), .bresp (dma_bresp),
    .arvalid (dma_arvalid), .arready (dma_arready), .arid (dma_arid), .araddr (dma_araddr),
    .arlen (dma_arlen), .arsize (dma_arsize), .arburst (dma_arburst),
    .rvalid (dma_rvalid), .rready (dma_rready), .rid (dma_rid), .rdata (dma_rdata), .rresp (dma_rresp),
    .rlast (dma_rlast)
  );

  spm_csr_master u_csr (
    .ctrl_clk (ctrl_clk), .ctrl_rst_n (ctrl_rst_n),
    .awvalid (csr_awvalid), .awready (csr_awready), .awaddr (csr_awaddr),
    .wvalid (csr_wvalid), .wready (csr_wready), .wdata (csr_wdata), .wstrb (csr_wstrb),
    .bvalid (csr_bvalid), .bready (csr_bready), .bresp (csr_bresp),
    .arvalid (csr_arvalid), .arready (csr_arready), .araddr (csr_araddr),
    .rvalid (csr_rvalid), .rready (csr_rready), .rdata (csr_rdata), .rresp (csr_rresp),
    .irq (csr_irq)
  );

  // DESIGN ASSERTIONS
  // The design's flops start unknown or random, and its assertions are disabled by registered copies of
  // rst_n that are themselves random until rst_n has been low for a few edges. They are switched on once
  // reset has been applied, when the port checks are armed, and stay on through later resets.
  initial begin
    $assertoff;
    wait (armed);
    $asserton;
  end

  // UNKNOWN CONTROL OUTPUTS
  // Only a four-state simulator can see these; a register that reset never reaches shows up here first.
  always @(tick_event) begin
    cycles_out_of_reset = rst_n_level === 1'b1 ? cycles_out_of_reset + 1 : 0;
    if (armed && cycles_out_of_reset > RESET_ENTRY_CYCLES && !unknown_reported
        && $isunknown({core_req_ready[0], core_req_ready[1], core_req_ready[2], core_req_ready[3],
                       core_rsp_valid[0], core_rsp_valid[1], core_rsp_valid[2], core_rsp_valid[3],
                       l2_req_valid, l2_rsp_credit, l2_snp_credit, l2_snprsp_valid,
                       dma_awready, dma_wready, dma_bvalid, dma_arready, dma_rvalid,
                       csr_awready, csr_wready, csr_bvalid, csr_arready, csr_rvalid, csr_irq})) begin
      unknown_reported = 1;
      fail("unknown_output", $sformatf("cycle %0d a control output of the design is unknown", cycle));
    end
  end

  // WATCHDOG
  always @(tick_event)
    if (!finished && cycle > watchdog_cycles) begin
      fail("watchdog", $sformatf("run %s passed %0d cycles", test_name, watchdog_cycles));
      finish_run();
    end

  // FINISH
  function automatic void summary();
    longint compared;
    compared = 0;
    foreach (cores[c])
      compared += cores[c].compared_total;
    $display("CHECK core_responses ok %0d compared", compared);
    $display("CHECK dma_bursts ok %0d finished", dma.bursts_done);
    $display("CHECK l2_messages ok %0d READ %0d REGISTER %0d WRITEBACK", l2.reads, l2.registers, l2.writebacks);
  endfunction

  task automatic finish_run();
    finished = 1;
    if (failures == 0) begin
      summary();
      $display("BENCH PASS");
    end
    else begin
      $display("BENCH FAIL %0d failures in run %s", failures, test_name);
      $error("run %s failed", test_name);
    end
    $finish;
  endtask

  // RUN
  initial begin
    int unsigned seed;
    finished = 0;
    failures = 0;
    checks = 0;
    keep_going = $test$plusargs("keep_going");
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    seed_random(seed);
    if (!$value$plusargs("test=%s", test_name))
      test_name = "basic";
    watchdog_cycles = 150000;
    void'($value$plusargs("watchdog_cycles=%d", watchdog_cycles));
    spm_ref_pkg::model = new();
    spm_ref_pkg::model.init();
    tests = new();
    @(tick_event);
    tests.run(test_name);
    finish_run();
  end

endmodule
