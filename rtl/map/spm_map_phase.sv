// Phase end sequence with the crossbar hold.
module spm_map_phase
  import spm_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic start,
  output logic busy,

  // CROSSBAR
  output logic xb_hold,
  input  logic xb_drained,

  // BANKS
  output logic command_valid,
  input  logic [BANKS-1:0] command_done,
  output logic [BANKS-1:0] bank_done,

  // REGISTER ACKNOWLEDGEMENTS
  input  logic older_registers,
  output logic epoch_flip
);

  typedef enum logic [2:0] {
    IDLE,
    HOLD,
    ISSUE,
    SWEEP,
    ACKNOWLEDGE
  } state_t;

  // The top registers xb_hold before its crossbar sees it, so xb_drained is trusted only from the
  // third cycle of the hold on.
  localparam logic [1:0] HOLD_CYCLES = 2'd3;

  state_t state;
  logic [1:0] hold_count;
  logic drained;

  assign command_valid = (state == ISSUE);
  assign epoch_flip = (state == ACKNOWLEDGE) && !older_registers;

  // DRAIN INPUT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drained <= 1'b0;
    end else begin
      drained <= xb_drained;
    end
  end

  // SEQUENCE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      busy <= 1'b0;
      xb_hold <= 1'b0;
      hold_count <= '0;
      bank_done <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            busy <= 1'b1;
            xb_hold <= 1'b1;
            hold_count <= '0;
            bank_done <= '0;
            state <= HOLD;
          end
        end
        HOLD: begin
          if (hold_count != HOLD_CYCLES) begin
            hold_count <= hold_count + 2'd1;
          end else if (drained) begin
            state <= ISSUE;
          end
        end
        ISSUE: begin
          state <= SWEEP;
        end
        SWEEP: begin
          bank_done <= bank_done | command_done;
          if (&(bank_done | command_done)) begin
            state <= ACKNOWLEDGE;
          end
        end
        ACKNOWLEDGE: begin
          if (!older_registers) begin
            busy <= 1'b0;
            xb_hold <= 1'b0;
            bank_done <= '0;
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

endmodule
