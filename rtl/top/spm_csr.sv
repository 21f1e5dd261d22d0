// Control registers on ctrl_clk behind the AXI4-Lite port.
module spm_csr
  import spm_pkg::*;
  import spm_top_pkg::*;
(
  input  logic ctrl_clk,
  input  logic ctrl_rst_n,

  // AXI4-LITE PORT
  input  logic csr_awvalid,
  output logic csr_awready,
  input  logic [11:0] csr_awaddr,
  input  logic csr_wvalid,
  output logic csr_wready,
  input  logic [31:0] csr_wdata,
  output logic csr_bvalid,
  input  logic csr_bready,
  output logic [1:0] csr_bresp,
  input  logic csr_arvalid,
  output logic csr_arready,
  input  logic [11:0] csr_araddr,
  output logic csr_rvalid,
  input  logic csr_rready,
  output logic [31:0] csr_rdata,
  output logic [1:0] csr_rresp,
  output logic csr_irq,

  // PHASE REFERENCE
  output logic toggle,

  // COMMANDS TOWARDS THE CORE DOMAIN
  output logic command_descriptor,
  output logic command_tlb,
  output logic command_phase_end,
  output logic descriptor_enable,
  output logic [MAP_BITS-1:0] descriptor_index,
  output logic [255:0] descriptor_data,
  output logic [63:0] tlb_data,
  output logic [5:0] tlb_set,
  output logic [1:0] tlb_way,
  output logic [MAP_BITS-1:0] dirty_index,

  // STATUS FROM THE CORE DOMAIN
  input  logic status_ready,
  input  logic status_busy,
  input  logic status_install_busy,
  input  logic status_phase_busy,
  input  logic status_tlb_miss,
  input  logic status_refused,
  input  logic [31:0] status_refuse_info,
  input  logic [35:0] status_tlb_miss_vpn,
  input  logic [15:0] status_dirty_count
);

  // REGISTER OFFSETS
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_REFUSE_INFO = 12'h00C;
  localparam logic [11:0] ADDR_TLB_MISS_VPN_LO = 12'h010;
  localparam logic [11:0] ADDR_TLB_MISS_VPN_HI = 12'h014;
  localparam logic [11:0] ADDR_DESC_STAGE = 12'h020;
  localparam logic [11:0] ADDR_DESC_COMMIT = 12'h040;
  localparam logic [11:0] ADDR_DIRTY_SELECT = 12'h044;
  localparam logic [11:0] ADDR_DIRTY = 12'h048;
  localparam logic [11:0] ADDR_TLB_STAGE_LO = 12'h050;
  localparam logic [11:0] ADDR_TLB_STAGE_HI = 12'h054;
  localparam logic [11:0] ADDR_TLB_STAGE_PA = 12'h058;
  localparam logic [11:0] ADDR_TLB_WRITE = 12'h05C;
  localparam logic [31:0] BLOCK_ID = 32'h5350_4D01;
  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  logic toggle_q;
  logic aw_ready_q;
  logic aw_held_q;
  logic [11:0] write_addr_q;
  logic w_ready_q;
  logic w_held_q;
  logic [31:0] write_data_q;
  logic b_valid_q;
  logic [1:0] b_resp_q;
  logic ar_ready_q;
  logic ar_held_q;
  logic [11:0] read_addr_q;
  logic r_valid_q;
  logic [31:0] r_data_q;
  logic irq_q;
  logic aw_handshake;
  logic w_handshake;
  logic ar_handshake;
  logic aw_is_command;
  logic perform;
  logic respond;
  logic busy_view;
  logic [31:0] read_value;

  // STAGED WORDS AND COMMANDS
  logic [7:0][31:0] descriptor_stage_q;
  logic [31:0] tlb_stage_low_q;
  logic [4:0] tlb_stage_high_q;
  logic [27:0] tlb_stage_pa_q;
  logic [MAP_BITS-1:0] dirty_select_q;
  logic command_descriptor_q;
  logic command_tlb_q;
  logic command_phase_end_q;
  logic descriptor_enable_q;
  logic [MAP_BITS-1:0] descriptor_index_q;
  logic [1:0] tlb_way_q;
  logic [1:0] settle_q;
  logic settle_phase_q;
  logic [1:0] dirty_settle_q;

  // PHASE REFERENCE
  // The clk side samples this toggle to learn which of its edges are ctrl_clk edges.
  always_ff @(posedge ctrl_clk) begin
    if (!ctrl_rst_n) begin
      toggle_q <= 1'b0;
    end else begin
      toggle_q <= ~toggle_q;
    end
  end

  assign toggle = toggle_q;

  // WRITE ADDRESS AND DATA
  // Command addresses are not taken while the core domain is in reset or its clearing sweep.
  assign aw_handshake = csr_awvalid & aw_ready_q;
  assign w_handshake = csr_wvalid & w_ready_q;
  assign aw_is_command = (csr_awaddr == ADDR_CTRL) | (csr_awaddr == ADDR_DESC_COMMIT) | (csr_awaddr == ADDR_TLB_WRITE);
  assign perform = aw_held_q & w_held_q & ~b_valid_q;

  always_ff @(posedge ctrl_clk) begin
    if (!ctrl_rst_n) begin
      aw_ready_q <= 1'b0;
      aw_held_q <= 1'b0;
      w_ready_q <= 1'b0;
      w_held_q <= 1'b0;
    end else begin
      aw_ready_q <= csr_awvalid & ~aw_held_q & ~aw_handshake & (~aw_is_command | status_ready);
      w_ready_q <= csr_wvalid & ~w_held_q & ~w_handshake;
      if (aw_handshake) begin
        aw_held_q <= 1'b1;
      end else if (perform) begin
        aw_held_q <= 1'b0;
      end
      if (w_handshake) begin
        w_held_q <= 1'b1;
      end else if (perform) begin
        w_held_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge ctrl_clk) begin
    if (aw_handshake) begin
      write_addr_q <= csr_awaddr;
    end
    if (w_handshake) begin
      write_data_q <= csr_wdata;
    end
  end

  assign csr_awready = aw_ready_q;
  assign csr_wready = w_ready_q;

  // REGISTER WRITES AND COMMANDS
  // A command leaves its window open for a few cycles, until the core domain's busy level can be seen here.
  assign busy_view = status_busy | (settle_q != '0);

  always_ff @(posedge ctrl_clk) begin
    if (!ctrl_rst_n) begin
      descriptor_stage_q <= '0;
      tlb_stage_low_q <= '0;
      tlb_stage_high_q <= '0;
      tlb_stage_pa_q <= '0;
      dirty_select_q <= '0;
      command_descriptor_q <= 1'b0;
      command_tlb_q <= 1'b0;
      command_phase_end_q <= 1'b0;
      descriptor_enable_q <= 1'b0;
      descriptor_index_q <= '0;
      tlb_way_q <= '0;
      settle_q <= '0;
      settle_phase_q <= 1'b0;
      dirty_settle_q <= '0;
      b_valid_q <= 1'b0;
      b_resp_q <= RESP_OKAY;
    end else begin
      command_descriptor_q <= 1'b0;
      command_tlb_q <= 1'b0;
      command_phase_end_q <= 1'b0;
      if (settle_q != '0) begin
        settle_q <= settle_q - 1'b1;
      end
      if (dirty_settle_q != '0) begin
        dirty_settle_q <= dirty_settle_q - 1'b1;
      end
      if (b_valid_q && csr_bready) begin
        b_valid_q <= 1'b0;
      end
      if (perform) begin
        b_valid_q <= 1'b1;
        b_resp_q <= RESP_OKAY;
        case (write_addr_q)
          ADDR_CTRL: begin
            if (write_data_q[0]) begin
              if (busy_view || !status_ready) begin
                b_resp_q <= RESP_SLVERR;
              end else begin
                command_phase_end_q <= 1'b1;
                settle_q <= 2'(SETTLE_CYCLES);
                settle_phase_q <= 1'b1;
              end
            end
          end
          ADDR_DESC_COMMIT: begin
            if (busy_view || !status_ready) begin
              b_resp_q <= RESP_SLVERR;
            end else begin
              command_descriptor_q <= 1'b1;
              descriptor_enable_q <= write_data_q[8];
              descriptor_index_q <= write_data_q[MAP_BITS-1:0];
              settle_q <= 2'(SETTLE_CYCLES);
              settle_phase_q <= 1'b0;
            end
          end
          ADDR_TLB_WRITE: begin
            if (!status_ready) begin
              b_resp_q <= RESP_SLVERR;
            end else begin
              command_tlb_q <= 1'b1;
              tlb_way_q <= write_data_q[1:0];
            end
          end
          ADDR_DIRTY_SELECT: begin
            dirty_select_q <= write_data_q[MAP_BITS-1:0];
            dirty_settle_q <= 2'(SETTLE_CYCLES);
          end
          ADDR_TLB_STAGE_LO: begin
            tlb_stage_low_q <= write_data_q;
          end
          ADDR_TLB_STAGE_HI: begin
            tlb_stage_high_q <= {write_data_q[31], write_data_q[3:0]};
          end
          ADDR_TLB_STAGE_PA: begin
            tlb_stage_pa_q <= write_data_q[27:0];
          end
          default: begin
            if (write_addr_q[11:5] == ADDR_DESC_STAGE[11:5] && write_addr_q[1:0] == 2'b00) begin
              descriptor_stage_q[write_addr_q[4:2]] <= write_data_q;
            end
          end
        endcase
      end
    end
  end

  // The master resets on the edge that samples ctrl_rst_n low, and this port one edge later, so a write
  // performed or a read answered on that edge is held from the master until the reset clears it.
  assign csr_bvalid = b_valid_q & ctrl_rst_n;
  assign csr_bresp = b_resp_q;

  // COMMAND OUTPUTS
  assign command_descriptor = command_descriptor_q;
  assign command_tlb = command_tlb_q;
  assign command_phase_end = command_phase_end_q;
  assign descriptor_enable = descriptor_enable_q;
  assign descriptor_index = descriptor_index_q;
  assign descriptor_data = descriptor_stage_q;
  assign tlb_data = {tlb_stage_high_q[4], 5'd0, tlb_stage_high_q[3:0], tlb_stage_low_q[31:6], tlb_stage_pa_q};
  assign tlb_set = tlb_stage_low_q[5:0];
  assign tlb_way = tlb_way_q;
  assign dirty_index = dirty_select_q;

  // READ ADDRESS
  assign ar_handshake = csr_arvalid & ar_ready_q;
  assign respond = ar_held_q & ~r_valid_q & ~((read_addr_q == ADDR_DIRTY) & (dirty_settle_q != '0));

  always_ff @(posedge ctrl_clk) begin
    if (!ctrl_rst_n) begin
      ar_ready_q <= 1'b0;
      ar_held_q <= 1'b0;
    end else begin
      ar_ready_q <= csr_arvalid & ~ar_held_q & ~ar_handshake;
      if (ar_handshake) begin
        ar_held_q <= 1'b1;
      end else if (respond) begin
        ar_held_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge ctrl_clk) begin
    if (ar_handshake) begin
      read_addr_q <= csr_araddr;
    end
  end

  assign csr_arready = ar_ready_q;

  // READ DATA
  always_comb begin
    read_value = '0;
    case (read_addr_q)
      ADDR_ID: read_value = BLOCK_ID;
      ADDR_STATUS: begin
        read_value[0] = status_ready;
        read_value[1] = status_install_busy | ((settle_q != '0) & ~settle_phase_q);
        read_value[2] = status_phase_busy | ((settle_q != '0) & settle_phase_q);
        read_value[3] = status_tlb_miss;
        read_value[4] = status_refused;
      end
      ADDR_REFUSE_INFO: read_value = status_refuse_info;
      ADDR_TLB_MISS_VPN_LO: read_value = status_tlb_miss_vpn[31:0];
      ADDR_TLB_MISS_VPN_HI: read_value[3:0] = status_tlb_miss_vpn[35:32];
      ADDR_DIRTY_SELECT: read_value[MAP_BITS-1:0] = dirty_select_q;
      ADDR_DIRTY: read_value[15:0] = status_dirty_count;
      ADDR_TLB_STAGE_LO: read_value = tlb_stage_low_q;
      ADDR_TLB_STAGE_HI: begin
        read_value[31] = tlb_stage_high_q[4];
        read_value[3:0] = tlb_stage_high_q[3:0];
      end
      ADDR_TLB_STAGE_PA: read_value[27:0] = tlb_stage_pa_q;
      default: begin
        if (read_addr_q[11:5] == ADDR_DESC_STAGE[11:5] && read_addr_q[1:0] == 2'b00) begin
          read_value = descriptor_stage_q[read_addr_q[4:2]];
        end
      end
    endcase
  end

  always_ff @(posedge ctrl_clk) begin
    if (!ctrl_rst_n) begin
      r_valid_q <= 1'b0;
      r_data_q <= '0;
    end else if (respond) begin
      r_valid_q <= 1'b1;
      r_data_q <= read_value;
    end else if (r_valid_q && csr_rready) begin
      r_valid_q <= 1'b0;
    end
  end

  assign csr_rvalid = r_valid_q & ctrl_rst_n;
  assign csr_rdata = r_data_q;
  assign csr_rresp = RESP_OKAY;

  // INTERRUPT
  always_ff @(posedge ctrl_clk) begin
    if (!ctrl_rst_n) begin
      irq_q <= 1'b0;
    end else begin
      irq_q <= status_tlb_miss;
    end
  end

  assign csr_irq = irq_q;

endmodule
