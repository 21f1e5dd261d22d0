// Four input slots for crossbar requests, returned to the crossbar as credits.
module spm_bank_input_queue
  import spm_pkg::*;
  import spm_bank_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic open,

  // CROSSBAR REQUESTS
  input  logic xb_req_valid,
  input  logic xb_req_write,
  input  logic [BANK_LINE_BITS-1:0] xb_req_line,
  input  logic [MAP_BITS-1:0] xb_req_map,
  input  logic [1:0] xb_req_core,
  input  logic [ID_BITS-1:0] xb_req_id,
  input  logic [LINE_BITS-1:0] xb_req_wdata,
  input  logic [BE_BITS-1:0] xb_req_be,
  output logic xb_req_credit,

  // HEAD
  output logic head_valid,
  output logic head_write,
  output logic [BANK_LINE_BITS-1:0] head_line,
  output logic [MAP_BITS-1:0] head_map,
  output logic [1:0] head_core,
  output logic [ID_BITS-1:0] head_id,
  output logic [BE_BITS-1:0] head_be,
  output logic [LINE_BITS-1:0] head_wdata,
  output logic [1:0] head_slot,
  input  logic pop,
  output logic empty,

  // ACCESS STAGE READ
  input  logic [1:0] read_slot,
  output logic [LINE_BITS-1:0] read_wdata,
  output logic [BE_BITS-1:0] read_be
);

  logic [1:0] write_pointer;
  logic [1:0] read_pointer;
  logic [2:0] count;
  logic [2:0] credits_owed;
  logic [SLOTS-1:0] slot_clk;

  logic slot_write [SLOTS];
  logic [BANK_LINE_BITS-1:0] slot_line [SLOTS];
  logic [MAP_BITS-1:0] slot_map [SLOTS];
  logic [1:0] slot_core [SLOTS];
  logic [ID_BITS-1:0] slot_id [SLOTS];
  logic [BE_BITS-1:0] slot_be [SLOTS];
  logic [LINE_BITS-1:0] slot_wdata [SLOTS];

  // SLOT STORAGE
  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    spm_clock_gate u_gate (
      .clk       (clk),
      .enable    (xb_req_valid && write_pointer == 2'(s)),
      .scan_en   (scan_en),
      .gated_clk (slot_clk[s])
    );

    logic write_q;
    logic [BANK_LINE_BITS-1:0] line_q;
    logic [MAP_BITS-1:0] map_q;
    logic [1:0] core_q;
    logic [ID_BITS-1:0] id_q;
    logic [BE_BITS-1:0] be_q;
    logic [LINE_BITS-1:0] wdata_q;

    always_ff @(posedge slot_clk[s]) begin
      write_q <= xb_req_write;
      line_q <= xb_req_line;
      map_q <= xb_req_map;
      core_q <= xb_req_core;
      id_q <= xb_req_id;
      be_q <= xb_req_be;
      wdata_q <= xb_req_wdata;
    end

    assign slot_write[s] = write_q;
    assign slot_line[s] = line_q;
    assign slot_map[s] = map_q;
    assign slot_core[s] = core_q;
    assign slot_id[s] = id_q;
    assign slot_be[s] = be_q;
    assign slot_wdata[s] = wdata_q;
  end

  // POINTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (xb_req_valid)
        write_pointer <= write_pointer + 2'd1;
      if (pop)
        read_pointer <= read_pointer + 2'd1;
      count <= count + 3'(xb_req_valid) - 3'(pop);
    end
  end

  // CREDITS
  // Four credits are granted once the clearing sweep has ended, then one for each slot that frees.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits_owed <= '0;
      xb_req_credit <= 1'b0;
    end else begin
      credits_owed <= credits_owed - 3'(credits_owed != '0) + 3'(pop) + (open ? 3'(SLOTS) : 3'd0);
      xb_req_credit <= credits_owed != '0;
    end
  end

  // HEAD
  assign head_valid = count != '0;
  assign empty = count == '0;
  assign head_slot = read_pointer;
  assign head_write = slot_write[read_pointer];
  assign head_line = slot_line[read_pointer];
  assign head_map = slot_map[read_pointer];
  assign head_core = slot_core[read_pointer];
  assign head_id = slot_id[read_pointer];
  assign head_be = slot_be[read_pointer];
  assign head_wdata = slot_wdata[read_pointer];

  // ACCESS STAGE READ
  assign read_wdata = slot_wdata[read_slot];
  assign read_be = slot_be[read_slot];

endmodule
