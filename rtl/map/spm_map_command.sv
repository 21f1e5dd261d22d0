// Command register towards one bank and the registered answer.
module spm_map_command
  import spm_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // SOURCES, AT MOST ONE AT A TIME
  input  logic probe_valid,
  input  logic install_valid,
  input  logic [BANK_PAGE_BITS-1:0] install_page,
  input  logic [MAP_BITS-1:0] install_map,
  input  logic [PA_PAGE_BITS-1:0] install_pa_page,
  input  logic retire_valid,
  input  logic [BANK_PAGE_BITS-1:0] retire_page,
  input  logic [MAP_BITS-1:0] retire_map,
  input  logic phase_valid,

  // BANK PORT
  output logic cmd_valid,
  output logic [2:0] cmd_op,
  output logic [BANK_PAGE_BITS-1:0] cmd_page,
  output logic [MAP_BITS-1:0] cmd_map,
  output logic [PA_PAGE_BITS-1:0] cmd_pa_page,
  input  logic cmd_done,
  input  logic [1:0] cmd_status,

  // ANSWER
  output logic done,
  output logic [1:0] status
);

  // COMMAND
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_valid <= 1'b0;
    end else begin
      cmd_valid <= probe_valid || install_valid || retire_valid || phase_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (probe_valid || install_valid) begin
      cmd_op <= install_valid ? CMD_INSTALL : CMD_PROBE;
      cmd_page <= install_page;
      cmd_map <= install_map;
      cmd_pa_page <= install_pa_page;
    end else if (retire_valid) begin
      cmd_op <= CMD_RETIRE;
      cmd_page <= retire_page;
      cmd_map <= retire_map;
      cmd_pa_page <= '0;
    end else if (phase_valid) begin
      cmd_op <= CMD_PHASE;
      cmd_page <= '0;
      cmd_map <= '0;
      cmd_pa_page <= '0;
    end
  end

  // ANSWER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done <= 1'b0;
    end else begin
      done <= cmd_done;
    end
  end

  always_ff @(posedge clk) begin
    status <= cmd_status;
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_n && (probe_valid || install_valid))
      assert (!retire_valid && !phase_valid);
    if (rst_n && retire_valid)
      assert (!phase_valid);
  end

endmodule
