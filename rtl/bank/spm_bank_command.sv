// Map unit commands, the clearing sweep after reset and the phase-end sweep.
module spm_bank_command
  import spm_pkg::*;
  import spm_bank_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // MAP COMMANDS
  input  logic mu_cmd_valid,
  input  logic [2:0] mu_cmd_op,
  input  logic [BANK_PAGE_BITS-1:0] mu_cmd_page,
  input  logic [MAP_BITS-1:0] mu_cmd_map,
  input  logic [PA_PAGE_BITS-1:0] mu_cmd_pa_page,
  output logic mu_cmd_done,
  output logic [1:0] mu_cmd_status,
  output logic mu_ready,
  output logic open,

  // REVERSE TAG
  input  logic port_free,
  input  logic [255:0] tag_read_data,
  output logic rt_select,
  output logic rt_write,
  output logic [5:0] rt_address,
  output logic [255:0] rt_write_data,
  output logic rt_waiting,

  // BANK SLOT
  output logic command_valid,
  output bank_op_t command_op,
  output logic [BANK_LINE_BITS-1:0] command_line,
  output logic [BANK_LINE_BITS-1:0] retire_line,
  output logic command_tag_write,
  output logic [63:0] command_tag_data,
  input  logic command_grant,

  // PAGE FLAGS
  output logic install,
  output logic retire_start,
  output logic retire_end,
  output logic [BANK_PAGE_BITS-1:0] page,
  output logic [MAP_BITS-1:0] map,

  // RETIRE
  input  logic [PA_PAGE_BITS-1:0] retire_pa,
  input  logic writeback_busy,
  input  logic drain_pending,

  // PHASE
  output logic phase_mark,
  output logic phase_running,
  input  logic queue_empty,
  input  logic buffers_busy,
  input  logic core_busy,
  input  logic [2:0] register_count,
  input  logic register_pop,
  output logic sweep_valid,
  output logic [ROW_BITS-1:0] sweep_row,
  output logic sweeping,
  input  logic sweep_grant
);

  typedef enum logic [4:0] {
    CLEARING,
    OPENING,
    IDLE,
    PROBE_READ,
    PROBE_CHECK,
    INSTALL_READ,
    INSTALL_CHECK,
    INSTALL_ROW0,
    INSTALL_ROW1,
    INSTALL_TAG_READ,
    INSTALL_TAG_WRITE,
    RETIRE_LINE,
    RETIRE_SETTLE,
    RETIRE_FLUSH,
    RETIRE_TAG_READ,
    RETIRE_TAG_WRITE,
    RETIRE_FORWARD,
    RETIRE_DRAIN,
    PHASE_DRAIN,
    PHASE_REGISTERS,
    PHASE_SWEEP,
    PHASE_FINISH
  } command_state_t;

  command_state_t state;
  logic request_valid;
  logic [2:0] request_op;
  logic [ROW_BITS-1:0] row;
  logic [1:0] sub_line;
  logic [BANK_PAGE_BITS-1:0] retire_page;
  logic [2:0] registers_left;
  logic [1:0] finish_wait;
  logic phase_open;
  logic [PA_PAGE_BITS-1:0] pa_page;
  logic [5:0] set;

  logic [3:0] way_valid;
  logic [3:0] way_match;
  logic [3:0] way_retire;
  logic [1:0] free_way;
  logic finish;
  logic [1:0] finish_status;
  logic waiting;

  // REVERSE TAG WAYS
  assign set = pa_page[7:2] ^ pa_page[13:8];

  always_comb begin
    free_way = '0;
    for (int w = 0; w < 4; w++) begin
      way_valid[w] = tag_read_data[64*w+63];
      way_match[w] = way_valid[w] && tag_read_data[64*w+7+:PA_PAGE_BITS] == pa_page;
      way_retire[w] = way_match[w] && tag_read_data[64*w+:BANK_PAGE_BITS] == page;
    end
    for (int w = 3; w >= 0; w--)
      if (!way_valid[w])
        free_way = 2'(w);
  end

  always_comb begin
    rt_write_data = tag_read_data;
    for (int w = 0; w < 4; w++) begin
      if (state == INSTALL_TAG_WRITE && free_way == 2'(w))
        rt_write_data[64*w+:64] = {1'b1, 24'd0, pa_page, page};
      if (state == RETIRE_TAG_WRITE && way_retire[w])
        rt_write_data[64*w+63] = 1'b0;
    end
    if (state == CLEARING)
      rt_write_data = '0;
  end

  always_comb begin
    rt_select = 1'b0;
    rt_write = 1'b0;
    rt_address = set;
    case (state)
      CLEARING: begin
        rt_select = 1'b1;
        rt_write = 1'b1;
        rt_address = row[5:0];
      end
      PROBE_READ,
      INSTALL_READ,
      INSTALL_TAG_READ,
      RETIRE_TAG_READ: rt_select = port_free;
      INSTALL_TAG_WRITE,
      RETIRE_TAG_WRITE: begin
        rt_select = port_free;
        rt_write = port_free;
      end
      default: rt_select = 1'b0;
    endcase
  end

  assign rt_waiting = state inside {PROBE_READ, INSTALL_READ, INSTALL_TAG_READ, INSTALL_TAG_WRITE, RETIRE_TAG_READ, RETIRE_TAG_WRITE};

  // BANK SLOT
  always_comb begin
    command_valid = 1'b0;
    command_op = OP_NONE;
    command_line = {retire_page, sub_line};
    command_tag_write = 1'b0;
    command_tag_data = '0;
    case (state)
      CLEARING: begin
        command_valid = 1'b1;
        command_op = OP_CLEAR;
        command_line = {row, 1'b0};
      end
      INSTALL_ROW0: begin
        command_valid = 1'b1;
        command_op = OP_INSTALL_ROW;
        command_line = {page, 2'b00};
        command_tag_write = 1'b1;
        command_tag_data = {25'd0, 1'b1, map, pa_page};
      end
      INSTALL_ROW1: begin
        command_valid = 1'b1;
        command_op = OP_INSTALL_ROW;
        command_line = {page, 2'b10};
      end
      // The issue stage holds a retire step until the writeback buffer is free.
      RETIRE_LINE: begin
        command_valid = 1'b1;
        command_op = OP_RETIRE_LINE;
      end
      RETIRE_FORWARD: begin
        command_valid = 1'b1;
        command_op = OP_TAG_CLEAR;
      end
      default: command_valid = 1'b0;
    endcase
  end

  // The line of a retire step comes straight from registers, for the line match and the hazard check,
  // which only a retire step needs. Its page has a copy of its own, apart from the page that the page
  // flags and the lookup entries compare with.
  assign retire_line = {retire_page, sub_line};

  // PAGE FLAGS
  assign install = state == INSTALL_ROW0 && command_grant;
  assign retire_start = state == IDLE && request_valid && request_op == CMD_RETIRE;
  assign retire_end = state == RETIRE_FORWARD && command_grant;
  assign phase_mark = state == IDLE && request_valid && request_op == CMD_PHASE;
  assign open = state == OPENING;

  // PHASE END IN PROGRESS
  // The bank cannot see the phase end finish, since the map unit still waits for REG_ACKs after the
  // sweeps. Core requests reach the bank again only after the phase end, so the first one after the
  // drain closes the window.
  always_ff @(posedge clk) begin
    if (!rst_n)
      phase_open <= 1'b0;
    else if (phase_mark)
      phase_open <= 1'b1;
    else if (!queue_empty && !(state inside {PHASE_DRAIN, PHASE_REGISTERS, PHASE_SWEEP, PHASE_FINISH}))
      phase_open <= 1'b0;
  end

  assign phase_running = phase_mark || phase_open;

  // PHASE SWEEP
  assign sweep_valid = state == PHASE_SWEEP;
  assign sweep_row = row;
  assign sweeping = state == PHASE_SWEEP || state == PHASE_FINISH;

  // COMMAND REGISTER
  // A command is registered on entry and starts in the next cycle. Its fields go straight into the
  // command's own registers, which no step reads while the bank is idle. They load the ports in every
  // idle cycle, so mu_cmd_valid sets request_valid alone and opens no clock gate. The map unit sends a
  // command only while the bank is idle, since it waits for mu_cmd_done.
  assign waiting = state == IDLE && !request_valid;

  always_ff @(posedge clk) begin
    if (!rst_n)
      request_valid <= 1'b0;
    else
      request_valid <= mu_cmd_valid;
  end

  always_ff @(posedge clk) begin
    if (waiting)
      request_op <= mu_cmd_op;
  end

  // SEQUENCE
  always_comb begin
    finish = 1'b0;
    finish_status = CMD_OK;
    case (state)
      PROBE_CHECK: begin
        finish = 1'b1;
        if (|way_match)
          finish_status = CMD_PRESENT;
        else if (&way_valid)
          finish_status = CMD_SET_FULL;
      end
      INSTALL_CHECK: begin
        finish = &way_valid;
        finish_status = CMD_SET_FULL;
      end
      INSTALL_TAG_WRITE: finish = port_free;
      RETIRE_DRAIN: finish = !drain_pending;
      PHASE_FINISH: finish = finish_wait == '0;
      default: finish = 1'b0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= CLEARING;
      row <= '0;
      mu_ready <= 1'b0;
      mu_cmd_done <= 1'b0;
      mu_cmd_status <= CMD_OK;
    end else begin
      mu_cmd_done <= finish;
      if (finish)
        mu_cmd_status <= finish_status;
      case (state)
        CLEARING: begin
          if (command_grant) begin
            row <= row + 8'd1;
            if (row == '1)
              state <= OPENING;
          end
        end
        OPENING: begin
          mu_ready <= 1'b1;
          state <= IDLE;
        end
        IDLE: begin
          if (request_valid) begin
            case (request_op)
              CMD_PROBE: state <= PROBE_READ;
              CMD_INSTALL: state <= INSTALL_READ;
              CMD_RETIRE: state <= RETIRE_LINE;
              CMD_PHASE: state <= PHASE_DRAIN;
              default: state <= IDLE;
            endcase
          end
        end
        PROBE_READ: begin
          if (port_free)
            state <= PROBE_CHECK;
        end
        INSTALL_READ: begin
          if (port_free)
            state <= INSTALL_CHECK;
        end
        INSTALL_CHECK: begin
          if (!finish)
            state <= INSTALL_ROW0;
        end
        INSTALL_ROW0: begin
          if (command_grant)
            state <= INSTALL_ROW1;
        end
        INSTALL_ROW1: begin
          if (command_grant)
            state <= INSTALL_TAG_READ;
        end
        INSTALL_TAG_READ: begin
          if (port_free)
            state <= INSTALL_TAG_WRITE;
        end
        INSTALL_TAG_WRITE: begin
          if (!port_free)
            state <= INSTALL_TAG_READ;
        end
        RETIRE_LINE: begin
          if (command_grant)
            state <= RETIRE_SETTLE;
        end
        RETIRE_SETTLE: begin
          state <= sub_line == 2'd0 ? RETIRE_FLUSH : RETIRE_LINE;
        end
        RETIRE_FLUSH: begin
          if (!writeback_busy)
            state <= RETIRE_TAG_READ;
        end
        RETIRE_TAG_READ: begin
          if (port_free)
            state <= RETIRE_TAG_WRITE;
        end
        RETIRE_TAG_WRITE: begin
          state <= port_free ? RETIRE_FORWARD : RETIRE_TAG_READ;
        end
        RETIRE_FORWARD: begin
          if (command_grant)
            state <= RETIRE_DRAIN;
        end
        PHASE_DRAIN: begin
          if (queue_empty && !buffers_busy && !core_busy)
            state <= PHASE_REGISTERS;
        end
        PHASE_REGISTERS: begin
          if (registers_left == '0) begin
            row <= '0;
            state <= PHASE_SWEEP;
          end
        end
        PHASE_SWEEP: begin
          if (sweep_grant) begin
            row <= row + 8'd1;
            if (row == '1)
              state <= PHASE_FINISH;
          end
        end
        default: begin
        end
      endcase
      if (finish)
        state <= IDLE;
    end
  end

  // COMMAND FIELDS
  always_ff @(posedge clk) begin
    if (waiting) begin
      page <= mu_cmd_page;
      retire_page <= mu_cmd_page;
      map <= mu_cmd_map;
      pa_page <= mu_cmd_pa_page;
    end
    if (state == IDLE && request_valid)
      sub_line <= '0;
    if (state == RETIRE_LINE && command_grant)
      sub_line <= sub_line + 2'd1;
    if (state == RETIRE_SETTLE)
      pa_page <= retire_pa;
  end

  // REGISTERS BEFORE THE SWEEP
  // Only the REGISTERs queued when the drain ends are waited for, so DMA writes during the phase
  // end cannot hold the sweep back.
  always_ff @(posedge clk) begin
    if (state == PHASE_DRAIN)
      registers_left <= register_count - 3'(register_pop);
    else if (register_pop && registers_left != '0)
      registers_left <= registers_left - 3'd1;
  end

  always_ff @(posedge clk) begin
    if (state == PHASE_SWEEP)
      finish_wait <= 2'd3;
    else if (finish_wait != '0)
      finish_wait <= finish_wait - 2'd1;
  end

  // ASSERTIONS
  always_ff @(posedge clk) begin
    if (rst_n && mu_cmd_valid)
      assert (waiting);
  end

endmodule
