// Sequencer that probes all banks and installs one page at a time.
module spm_map_install
  import spm_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic enable,
  input  logic [MAP_BITS-1:0] map,

  // GENERATOR PAGES
  input  logic [BANKS-1:0] page_valid,
  input  logic [BANKS-1:0][BANK_PAGE_BITS-1:0] page_bank_page,
  input  logic [BANKS-1:0][PA_PAGE_BITS-1:0] page_pa,
  output logic [BANKS-1:0] page_installed,

  // BANK COMMANDS
  output logic probe_valid,
  output logic [BANKS-1:0] install_valid,
  output logic [BANK_PAGE_BITS-1:0] command_page,
  output logic [MAP_BITS-1:0] command_map,
  output logic [PA_PAGE_BITS-1:0] command_pa_page,
  input  logic [BANKS-1:0] command_done,
  input  logic [BANKS-1:0][1:0] command_status,

  // REFUSAL
  output logic refuse,
  output logic [1:0] refuse_cause,
  output logic [1:0] refuse_bank,
  output logic [5:0] refuse_set
);

  typedef enum logic [2:0] {
    IDLE,
    PROBE,
    PROBE_WAIT,
    DECIDE,
    INSTALL,
    INSTALL_WAIT,
    HALT
  } state_t;

  state_t state;
  logic [1:0] target;
  logic [1:0] priority_bank;
  logic [1:0] pick;
  logic [BANKS-1:0] rotated;
  logic [BANKS-1:0] answered;
  logic [BANKS-1:0] present;
  logic target_full;

  // GENERATOR PICK
  always_comb begin
    for (int i = 0; i < BANKS; i++) begin
      rotated[i] = page_valid[2'(i) + priority_bank];
    end
    pick = priority_bank + 2'd3;
    for (int i = BANKS - 1; i >= 0; i--) begin
      if (rotated[i]) begin
        pick = priority_bank + 2'(i);
      end
    end
  end

  // SEQUENCE
  always_ff @(posedge clk) begin
    if (!rst_n || !enable) begin
      state <= IDLE;
      priority_bank <= 2'd0;
    end else begin
      case (state)
        IDLE: begin
          if (|page_valid) begin
            target <= pick;
            priority_bank <= pick + 2'd1;
            state <= PROBE;
          end
        end
        PROBE: begin
          state <= PROBE_WAIT;
        end
        PROBE_WAIT: begin
          if (&(answered | command_done)) begin
            state <= DECIDE;
          end
        end
        DECIDE: begin
          state <= (|present || target_full) ? HALT : INSTALL;
        end
        INSTALL: begin
          state <= INSTALL_WAIT;
        end
        INSTALL_WAIT: begin
          if (command_done[target]) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= HALT;
        end
      endcase
    end
  end

  // PROBE ANSWERS
  always_ff @(posedge clk) begin
    if (state == PROBE) begin
      answered <= '0;
      present <= '0;
      target_full <= 1'b0;
    end else if (state == PROBE_WAIT) begin
      answered <= answered | command_done;
      for (int b = 0; b < BANKS; b++) begin
        if (command_done[b] && command_status[b] == CMD_PRESENT) begin
          present[b] <= 1'b1;
        end
        if (command_done[b] && command_status[b] == CMD_SET_FULL && 2'(b) == target) begin
          target_full <= 1'b1;
        end
      end
    end
  end

  // COMMANDS
  assign probe_valid = (state == PROBE);

  always_comb begin
    install_valid = '0;
    install_valid[target] = (state == INSTALL);
    page_installed = '0;
    page_installed[target] = (state == INSTALL_WAIT) && command_done[target];
  end

  assign command_page = page_bank_page[target];
  assign command_map = map;
  assign command_pa_page = page_pa[target];

  // REFUSAL
  assign refuse = (state == DECIDE) && (|present || target_full);
  assign refuse_cause = (|present) ? 2'd1 : 2'd2;
  assign refuse_bank = target;
  assign refuse_set = command_pa_page[7:2] ^ command_pa_page[13:8];

endmodule
