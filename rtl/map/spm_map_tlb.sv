// Four-way TLB held in one macro.
module spm_map_tlb
  import spm_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // CLEARING SWEEP
  input  logic sweep_active,
  input  logic [5:0] sweep_row,

  // LOOKUPS
  input  logic [BANKS-1:0] lookup_valid,
  input  logic [BANKS-1:0][35:0] lookup_vpn,
  output logic [BANKS-1:0] lookup_grant,
  output logic [BANKS-1:0] result_valid,
  output logic result_hit,
  output logic [27:0] result_pa,
  output logic retry,

  // ENTRY WRITES
  input  logic write_valid,
  input  logic [5:0] write_set,
  input  logic [1:0] write_way,
  input  logic [63:0] write_data,

  // MISS STATUS
  input  logic install_active,
  output logic miss,
  output logic [35:0] miss_vpn
);

  localparam int WAYS = 4;

  logic sram_ce;
  logic sram_we;
  logic [5:0] sram_addr;
  logic [255:0] sram_wdata;
  logic [255:0] sram_rdata;

  logic write_pending;
  logic write_merge;
  logic write_read;
  logic [5:0] pending_set;
  logic [1:0] pending_way;
  logic [63:0] pending_data;
  logic [255:0] merged_row;

  logic lookup_enable;
  logic lookup_issue;
  logic [1:0] priority_bank;
  logic [1:0] grant_bank;
  logic [BANKS-1:0] rotated;

  logic stage_valid;
  logic [1:0] stage_bank;
  logic [35:0] stage_vpn;

  logic [WAYS-1:0] way_hit;
  logic any_hit;
  logic [27:0] hit_pa;

  logic answer_valid;
  logic [1:0] answer_bank;
  logic [35:0] answer_vpn;

  // MACRO
  spm_sram_64x256 u_tlb_sram (
    .clk(clk),
    .select(sram_ce),
    .write(sram_we),
    .address(sram_addr),
    .write_data(sram_wdata),
    .read_data(sram_rdata)
  );

  // ENTRY WRITE
  // An entry write reads its row in one cycle and writes it merged in the next, since the macro has no
  // write mask. Control writes come at least two cycles apart, so the held entry never changes in between.
  assign write_read = write_pending && !write_merge && !sweep_active;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pending <= 1'b0;
      write_merge <= 1'b0;
      retry <= 1'b0;
    end else begin
      write_merge <= write_read;
      retry <= write_merge;
      if (write_valid) begin
        write_pending <= 1'b1;
      end else if (write_merge) begin
        write_pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (write_valid) begin
      pending_set <= write_set;
      pending_way <= write_way;
      pending_data <= write_data;
    end
  end

  // Each way is written through a constant part-select under a compare. A variable offset here comes
  // out of synthesis as a part-select from a negative offset, which some simulators read wrongly.
  always_comb begin
    merged_row = sram_rdata;
    for (int w = 0; w < WAYS; w++) begin
      if (pending_way == 2'(w)) begin
        merged_row[64*w +: 64] = pending_data;
      end
    end
  end

  // LOOKUP ARBITRATION
  assign lookup_enable = !sweep_active && !write_read && !write_merge;

  always_comb begin
    for (int i = 0; i < BANKS; i++) begin
      rotated[i] = lookup_valid[2'(i) + priority_bank];
    end
    grant_bank = priority_bank + 2'd3;
    for (int i = BANKS - 1; i >= 0; i--) begin
      if (rotated[i]) begin
        grant_bank = priority_bank + 2'(i);
      end
    end
  end

  assign lookup_issue = lookup_enable && (|lookup_valid);

  always_comb begin
    lookup_grant = '0;
    lookup_grant[grant_bank] = lookup_issue;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      priority_bank <= 2'd0;
    end else if (lookup_issue) begin
      priority_bank <= grant_bank + 2'd1;
    end
  end

  // MACRO PORT
  always_comb begin
    sram_ce = sweep_active || write_read || write_merge || lookup_issue;
    sram_we = sweep_active || write_merge;
    if (sweep_active) begin
      sram_addr = sweep_row;
    end else if (write_read || write_merge) begin
      sram_addr = pending_set;
    end else begin
      sram_addr = lookup_vpn[grant_bank][5:0];
    end
    sram_wdata = sweep_active ? '0 : merged_row;
  end

  // TAG COMPARE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= lookup_issue;
    end
  end

  always_ff @(posedge clk) begin
    if (lookup_issue) begin
      stage_bank <= grant_bank;
      stage_vpn <= lookup_vpn[grant_bank];
    end
  end

  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      way_hit[w] = sram_rdata[64*w + 63] && (sram_rdata[64*w + 28 +: 30] == stage_vpn[35:6]);
    end
    any_hit = |way_hit;
    hit_pa = '0;
    for (int w = WAYS - 1; w >= 0; w--) begin
      if (way_hit[w]) begin
        hit_pa = sram_rdata[64*w +: 28];
      end
    end
  end

  // ANSWER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      answer_valid <= 1'b0;
    end else begin
      answer_valid <= stage_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (stage_valid) begin
      answer_bank <= stage_bank;
      answer_vpn <= stage_vpn;
      result_hit <= any_hit;
      result_pa <= hit_pa;
    end
  end

  always_comb begin
    result_valid = '0;
    result_valid[answer_bank] = answer_valid;
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_n && write_valid)
      assert (!write_read);
  end

  // MISS STATUS
  always_ff @(posedge clk) begin
    if (!rst_n || retry || !install_active) begin
      miss <= 1'b0;
    end else if (answer_valid && !result_hit) begin
      miss <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      miss_vpn <= '0;
    end else if (answer_valid && !result_hit && !miss) begin
      miss_vpn <= answer_vpn;
    end
  end

endmodule
