// Moves control commands into clk as single-cycle strobes and holds core-domain status for the next ctrl_clk edge.
module spm_csr_bridge
  import spm_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // FROM THE CONTROL REGISTERS
  input  logic ctrl_toggle,
  input  logic command_descriptor,
  input  logic command_tlb,
  input  logic command_phase_end,
  input  logic descriptor_enable,
  input  logic [MAP_BITS-1:0] descriptor_index,
  input  logic [255:0] descriptor_data,
  input  logic [63:0] tlb_data,
  input  logic [5:0] tlb_set,
  input  logic [1:0] tlb_way,
  input  logic [MAP_BITS-1:0] dirty_index,

  // TOWARDS THE CONTROL REGISTERS
  output logic status_ready,
  output logic status_busy,
  output logic status_install_busy,
  output logic status_phase_busy,
  output logic status_tlb_miss,
  output logic status_refused,
  output logic [31:0] status_refuse_info,
  output logic [35:0] status_tlb_miss_vpn,
  output logic [15:0] status_dirty_count,

  // MAP UNIT
  output logic cfg_desc_valid,
  output logic cfg_desc_enable,
  output logic [MAP_BITS-1:0] cfg_desc_index,
  output logic [255:0] cfg_desc_data,
  output logic cfg_tlb_valid,
  output logic [5:0] cfg_tlb_set,
  output logic [1:0] cfg_tlb_way,
  output logic [63:0] cfg_tlb_data,
  output logic cfg_phase_end,
  output logic [MAP_BITS-1:0] cfg_dirty_index,
  input  logic cfg_busy,
  input  logic cfg_ready,
  input  logic cfg_install_busy,
  input  logic cfg_phase_busy,
  input  logic cfg_refused,
  input  logic [31:0] cfg_refuse_info,
  input  logic cfg_tlb_miss,
  input  logic [35:0] cfg_tlb_miss_vpn,
  input  logic [15:0] cfg_dirty_count
);

  logic toggle_sample_q;
  logic toggle_delay_q;
  logic ctrl_edge_next;
  logic take_descriptor;
  logic take_tlb;
  logic take_phase_end;
  logic desc_valid_q;
  logic desc_enable_q;
  logic [MAP_BITS-1:0] desc_index_q;
  logic [255:0] desc_data_q;
  logic tlb_valid_q;
  logic [5:0] tlb_set_q;
  logic [1:0] tlb_way_q;
  logic [63:0] tlb_data_q;
  logic phase_end_q;
  logic [MAP_BITS-1:0] dirty_index_q;
  logic ready_q;
  logic busy_q;
  logic install_busy_q;
  logic phase_busy_q;
  logic tlb_miss_q;
  logic refused_q;
  logic [31:0] refuse_info_q;
  logic [35:0] tlb_miss_vpn_q;
  logic [15:0] dirty_count_q;

  // CTRL_CLK PHASE
  // The toggle flips on every ctrl_clk edge, and the sample changes after the clk edge between two of them,
  // so sample and delay differ exactly in the clk cycles that end on a ctrl_clk edge.
  always_ff @(posedge clk) begin
    toggle_sample_q <= ctrl_toggle;
    toggle_delay_q <= toggle_sample_q;
  end

  assign ctrl_edge_next = toggle_sample_q ^ toggle_delay_q;

  // COMMAND STROBES
  // A command register stays high for one ctrl_clk cycle, two clk cycles; only the first of them gives the strobe.
  assign take_descriptor = command_descriptor & ~ctrl_edge_next;
  assign take_tlb = command_tlb & ~ctrl_edge_next;
  assign take_phase_end = command_phase_end & ~ctrl_edge_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      desc_valid_q <= 1'b0;
      tlb_valid_q <= 1'b0;
      phase_end_q <= 1'b0;
    end else begin
      desc_valid_q <= take_descriptor;
      tlb_valid_q <= take_tlb;
      phase_end_q <= take_phase_end;
    end
  end

  always_ff @(posedge clk) begin
    if (take_descriptor) begin
      desc_enable_q <= descriptor_enable;
      desc_index_q <= descriptor_index;
      desc_data_q <= descriptor_data;
    end
    if (take_tlb) begin
      tlb_set_q <= tlb_set;
      tlb_way_q <= tlb_way;
      tlb_data_q <= tlb_data;
    end
    dirty_index_q <= dirty_index;
  end

  assign cfg_desc_valid = desc_valid_q;
  assign cfg_desc_enable = desc_enable_q;
  assign cfg_desc_index = desc_index_q;
  assign cfg_desc_data = desc_data_q;
  assign cfg_tlb_valid = tlb_valid_q;
  assign cfg_tlb_set = tlb_set_q;
  assign cfg_tlb_way = tlb_way_q;
  assign cfg_tlb_data = tlb_data_q;
  assign cfg_phase_end = phase_end_q;
  assign cfg_dirty_index = dirty_index_q;

  // STATUS HOLD
  // A level seen high in either clk cycle of a ctrl_clk cycle is held until that cycle's closing edge has taken it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
      busy_q <= 1'b0;
      install_busy_q <= 1'b0;
      phase_busy_q <= 1'b0;
      tlb_miss_q <= 1'b0;
      refused_q <= 1'b0;
    end else begin
      ready_q <= cfg_ready;
      busy_q <= cfg_busy | (busy_q & ~ctrl_edge_next);
      install_busy_q <= cfg_install_busy | (install_busy_q & ~ctrl_edge_next);
      phase_busy_q <= cfg_phase_busy | (phase_busy_q & ~ctrl_edge_next);
      tlb_miss_q <= cfg_tlb_miss | (tlb_miss_q & ~ctrl_edge_next);
      refused_q <= cfg_refused | (refused_q & ~ctrl_edge_next);
    end
  end

  always_ff @(posedge clk) begin
    refuse_info_q <= cfg_refuse_info;
    tlb_miss_vpn_q <= cfg_tlb_miss_vpn;
    dirty_count_q <= cfg_dirty_count;
  end

  assign status_ready = ready_q;
  assign status_busy = busy_q;
  assign status_install_busy = install_busy_q;
  assign status_phase_busy = phase_busy_q;
  assign status_tlb_miss = tlb_miss_q;
  assign status_refused = refused_q;
  assign status_refuse_info = refuse_info_q;
  assign status_tlb_miss_vpn = tlb_miss_vpn_q;
  assign status_dirty_count = dirty_count_q;

  // CHECKS
  one_strobe_a_command: assert property (@(posedge clk) disable iff (!rst_n) !$past(desc_valid_q) || !desc_valid_q);

endmodule
