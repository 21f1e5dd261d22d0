module spm_reset_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int RESET_CYCLES = 16;
  localparam int CHECK_CYCLES = 400;
  localparam int CONTROLS = 23;

  // CLOCKS
  // ctrl_clk toggles on every rising edge of clk, so its rising edges fall on every other clk edge.
  logic clk;
  logic ctrl_clk;
  logic rst_n;
  logic ctrl_rst_n;

  initial begin
    clk = 1'b0;
    ctrl_clk = 1'b0;
    forever begin
      #0.407;
      clk = 1'b1;
      ctrl_clk = ~ctrl_clk;
      #0.407;
      clk = 1'b0;
    end
  end

  // OUTPUTS
  logic core_req_ready [4];
  logic core_rsp_valid [4];
  logic [3:0] core_rsp_id [4];
  logic core_rsp_err [4];
  logic [511:0] core_rsp_rdata [4];
  logic l2_req_valid;
  logic [66:0] l2_req_hdr;
  logic [255:0] l2_req_data;
  logic l2_rsp_credit;
  logic l2_snp_credit;
  logic l2_snprsp_valid;
  logic [66:0] l2_snprsp_hdr;
  logic [255:0] l2_snprsp_data;
  logic dma_awready;
  logic dma_wready;
  logic dma_bvalid;
  logic [3:0] dma_bid;
  logic [1:0] dma_bresp;
  logic dma_arready;
  logic dma_rvalid;
  logic [3:0] dma_rid;
  logic [255:0] dma_rdata;
  logic [1:0] dma_rresp;
  logic dma_rlast;
  logic csr_awready;
  logic csr_wready;
  logic csr_bvalid;
  logic [1:0] csr_bresp;
  logic csr_arready;
  logic csr_rvalid;
  logic [31:0] csr_rdata;
  logic [1:0] csr_rresp;
  logic csr_irq;
  logic [21:0] scan_out;

  // DESIGN
  // Every input is idle: no valid, no credit, zero payload, and the masters ready for responses.
  spm_top dut (
    .clk                 (clk),
    .ctrl_clk            (ctrl_clk),
    .rst_n               (rst_n),
    .ctrl_rst_n          (ctrl_rst_n),
    .scan_en             (1'b0),
    .test_mode           (1'b0),
    .scan_in             ('0),
    .scan_out            (scan_out),

    .core0_req_valid   (1'b0),
    .core0_req_ready   (core_req_ready[0]),
    .core0_req_write   (1'b0),
    .core0_req_offset  ('0),
    .core0_req_map     ('0),
    .core0_req_id      ('0),
    .core0_req_wdata   ('0),
    .core0_req_be      ('0),
    .core0_rsp_valid   (core_rsp_valid[0]),
    .core0_rsp_id      (core_rsp_id[0]),
    .core0_rsp_err     (core_rsp_err[0]),
    .core0_rsp_rdata   (core_rsp_rdata[0]),

    .core1_req_valid   (1'b0),
    .core1_req_ready   (core_req_ready[1]),
    .core1_req_write   (1'b0),
    .core1_req_offset  ('0),
    .core1_req_map     ('0),
    .core1_req_id      ('0),
    .core1_req_wdata   ('0),
    .core1_req_be      ('0),
    .core1_rsp_valid   (core_rsp_valid[1]),
    .core1_rsp_id      (core_rsp_id[1]),
    .core1_rsp_err     (core_rsp_err[1]),
    .core1_rsp_rdata   (core_rsp_rdata[1]),

    .core2_req_valid   (1'b0),
    .core2_req_ready   (core_req_ready[2]),
    .core2_req_write   (1'b0),
    .core2_req_offset  ('0),
    .core2_req_map     ('0),
    .core2_req_id      ('0),
    .core2_req_wdata   ('0),
    .core2_req_be      ('0),
    .core2_rsp_valid   (core_rsp_valid[2]),
    .core2_rsp_id      (core_rsp_id[2]),
    .core2_rsp_err     (core_rsp_err[2]),
    .core2_rsp_rdata   (core_rsp_rdata[2]),

    .core3_req_valid   (1'b0),
    .core3_req_ready   (core_req_ready[3]),
    .core3_req_write   (1'b0),
    .core3_req_offset  ('0),
    .core3_req_map     ('0),
    .core3_req_id      ('0),
    .core3_req_wdata   ('0),
    .core3_req_be      ('0),
    .core3_rsp_valid   (core_rsp_valid[3]),
    .core3_rsp_id      (core_rsp_id[3]),
    .core3_rsp_err     (core_rsp_err[3]),
    .core3_rsp_rdata   (core_rsp_rdata[3]),

    .l2_req_valid        (l2_req_valid),
    .l2_req_hdr          (l2_req_hdr),
    .l2_req_data         (l2_req_data),
    .l2_req_credit       (1'b0),
    .l2_rsp_valid        (1'b0),
    .l2_rsp_hdr          ('0),
    .l2_rsp_data         ('0),
    .l2_rsp_credit       (l2_rsp_credit),
    .l2_snp_valid        (1'b0),
    .l2_snp_hdr          ('0),
    .l2_snp_credit       (l2_snp_credit),
    .l2_snprsp_valid     (l2_snprsp_valid),
    .l2_snprsp_hdr       (l2_snprsp_hdr),
    .l2_snprsp_data      (l2_snprsp_data),
    .l2_snprsp_credit    (1'b0),

    .dma_awvalid         (1'b0),
    .dma_awready         (dma_awready),
    .dma_awid            ('0),
    .dma_awaddr          ('0),
    .dma_awlen           ('0),
    .dma_awsize          ('0),
    .dma_awburst         ('0),
    .dma_wvalid          (1'b0),
    .dma_wready          (dma_wready),
    .dma_wdata           ('0),
    .dma_wstrb           ('0),
    .dma_wlast           (1'b0),
    .dma_bvalid          (dma_bvalid),
    .dma_bready          (1'b1),
    .dma_bid             (dma_bid),
    .dma_bresp           (dma_bresp),
    .dma_arvalid         (1'b0),
    .dma_arready         (dma_arready),
    .dma_arid            ('0),
    .dma_araddr          ('0),
    .dma_arlen           ('0),
    .dma_arsize          ('0),
    .dma_arburst         ('0),
    .dma_rvalid          (dma_rvalid),
    .dma_rready          (1'b1),
    .dma_rid             (dma_rid),
    .dma_rdata           (dma_rdata),
    .dma_rresp           (dma_rresp),
    .dma_rlast           (dma_rlast),

    .csr_awvalid         (1'b0),
    .csr_awready         (csr_awready),
    .csr_awaddr          ('0),
    .csr_wvalid          (1'b0),
    .csr_wready          (csr_wready),
    .csr_wdata           ('0),
    .csr_wstrb           ('0),
    .csr_bvalid          (csr_bvalid),
    .csr_bready          (1'b1),
    .csr_bresp           (csr_bresp),
    .csr_arvalid         (1'b0),
    .csr_arready         (csr_arready),
    .csr_araddr          ('0),
    .csr_rvalid          (csr_rvalid),
    .csr_rready          (1'b1),
    .csr_rdata           (csr_rdata),
    .csr_rresp           (csr_rresp),
    .csr_irq             (csr_irq)
  );

  // CONTROL OUTPUTS
  // Outputs that the other end reads in every cycle: valids, readies, credits and the interrupt. Headers,
  // data, ids and responses are read only with their valid and may stay unknown.
  logic [CONTROLS-1:0] controls;
  string control_names [CONTROLS];

  assign controls = {
    core_req_ready[0], core_rsp_valid[0], core_req_ready[1], core_rsp_valid[1],
    core_req_ready[2], core_rsp_valid[2], core_req_ready[3], core_rsp_valid[3],
    l2_req_valid, l2_rsp_credit, l2_snp_credit, l2_snprsp_valid,
    dma_awready, dma_wready, dma_bvalid, dma_arready, dma_rvalid,
    csr_awready, csr_wready, csr_bvalid, csr_arready, csr_rvalid, csr_irq
  };

  initial begin
    control_names = '{
      "core0_req_ready", "core0_rsp_valid", "core1_req_ready", "core1_rsp_valid",
      "core2_req_ready", "core2_rsp_valid", "core3_req_ready", "core3_rsp_valid",
      "l2_req_valid", "l2_rsp_credit", "l2_snp_credit", "l2_snprsp_valid",
      "dma_awready", "dma_wready", "dma_bvalid", "dma_arready", "dma_rvalid",
      "csr_awready", "csr_wready", "csr_bvalid", "csr_arready", "csr_rvalid", "csr_irq"
    };
  end

  // RESET AND CHECK
  // Both resets are held for RESET_CYCLES and released together on an edge where ctrl_clk rises. Cycle 1 is
  // the first cycle after that edge; outputs are sampled at each falling edge of clk.
  int first_unknown [CONTROLS];
  int unknown_cycles [CONTROLS];
  int rises [CONTROLS];
  int first_rise [CONTROLS];
  logic [CONTROLS-1:0] previous;

  initial begin
    bit failed;
    int bit_index;

    rst_n = 1'b0;
    ctrl_rst_n = 1'b0;
    for (int index = 0; index < CONTROLS; index++) begin
      first_unknown[index] = 0;
      unknown_cycles[index] = 0;
      rises[index] = 0;
      first_rise[index] = 0;
    end
    repeat (RESET_CYCLES) @(posedge clk);
    while (ctrl_clk !== 1'b1)
      @(posedge clk);
    rst_n <= 1'b1;
    ctrl_rst_n <= 1'b1;
    $display("RESET RELEASED at %0d ps", longint'($realtime * 1000.0));
    previous = '0;

    for (int cycle = 1; cycle <= CHECK_CYCLES; cycle++) begin
      @(negedge clk);
      for (int index = 0; index < CONTROLS; index++) begin
        bit_index = CONTROLS - 1 - index;
        if ($isunknown(controls[bit_index])) begin
          if (first_unknown[index] == 0)
            first_unknown[index] = cycle;
          unknown_cycles[index]++;
        end else if (controls[bit_index] && !previous[bit_index]) begin
          rises[index]++;
          if (first_rise[index] == 0)
            first_rise[index] = cycle;
        end
      end
      previous = controls;
    end

    // REPORT
    failed = 0;
    for (int index = 0; index < CONTROLS; index++) begin
      bit_index = CONTROLS - 1 - index;
      if (unknown_cycles[index] != 0) begin
        failed = 1;
        $display("UNKNOWN %s in %0d of %0d cycles, first in cycle %0d", control_names[index],
                 unknown_cycles[index], CHECK_CYCLES, first_unknown[index]);
      end else begin
        $display("KNOWN %s ends at %b, rose %0d times, first in cycle %0d", control_names[index],
                 controls[bit_index], rises[index], first_rise[index]);
      end
    end
    $display("payload unknown at cycle %0d (allowed, read only with its valid):%s%s%s%s%s%s%s",
             CHECK_CYCLES,
             $isunknown(core_rsp_id[0]) || $isunknown(core_rsp_err[0]) ? " core responses" : "",
             $isunknown(l2_req_hdr) || $isunknown(l2_req_data) ? " l2_req" : "",
             $isunknown(l2_snprsp_hdr) || $isunknown(l2_snprsp_data) ? " l2_snprsp" : "",
             $isunknown(dma_bid) || $isunknown(dma_bresp) ? " dma_b" : "",
             $isunknown(dma_rid) || $isunknown(dma_rdata) || $isunknown(dma_rresp) || $isunknown(dma_rlast) ?
               " dma_r" : "",
             $isunknown(csr_bresp) || $isunknown(csr_rdata) || $isunknown(csr_rresp) ? " csr" : "",
             $isunknown(scan_out) ? " scan_out" : "");
    if (failed) begin
      $display("FOUR STATE FAIL");
      $error("a control output is unknown after reset");
    end else begin
      $display("FOUR STATE PASS: %0d control outputs known in every cycle from 1 to %0d after reset",
               CONTROLS, CHECK_CYCLES);
    end
    $finish;
  end

endmodule
