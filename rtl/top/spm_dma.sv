// AXI4 DMA slave: one burst at a time, split into line lookups, with read data and the write response in order.
module spm_dma
  import spm_pkg::*;
  import spm_top_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic sys_ready,

  // WRITE ADDRESS
  input  logic dma_awvalid,
  output logic dma_awready,
  input  logic [ID_BITS-1:0] dma_awid,
  input  logic [PA_BITS-1:0] dma_awaddr,
  input  logic [7:0] dma_awlen,
  input  logic [2:0] dma_awsize,
  input  logic [1:0] dma_awburst,

  // WRITE DATA
  input  logic dma_wvalid,
  output logic dma_wready,
  input  logic [BEAT_BITS-1:0] dma_wdata,
  input  logic [31:0] dma_wstrb,
  input  logic dma_wlast,

  // WRITE RESPONSE
  output logic dma_bvalid,
  input  logic dma_bready,
  output logic [ID_BITS-1:0] dma_bid,
  output logic [1:0] dma_bresp,

  // READ ADDRESS
  input  logic dma_arvalid,
  output logic dma_arready,
  input  logic [ID_BITS-1:0] dma_arid,
  input  logic [PA_BITS-1:0] dma_araddr,
  input  logic [7:0] dma_arlen,
  input  logic [2:0] dma_arsize,
  input  logic [1:0] dma_arburst,

  // READ DATA
  output logic dma_rvalid,
  input  logic dma_rready,
  output logic [ID_BITS-1:0] dma_rid,
  output logic [BEAT_BITS-1:0] dma_rdata,
  output logic [1:0] dma_rresp,
  output logic dma_rlast,

  // LOOKUPS
  output logic lk_valid,
  output logic lk_claim,
  output logic [1:0] lk_op,
  output logic [PA_LINE_BITS-1:0] lk_addr,
  output logic [WORDS-1:0] lk_mask,
  output logic lk_line_ready,
  output logic [LINE_BITS-1:0] lk_wdata,
  output logic [BE_BITS-1:0] lk_be,
  output logic [1:0] lk_slot,
  input  logic lk_grant,
  input  logic resolve_valid,
  input  logic [LK_TAG_BITS-1:0] resolve_tag,
  input  logic [BANKS-1:0] resolve_hit,
  input  lookup_answer_t [BANKS-1:0] answer
);

  localparam logic [1:0] BURST_INCR = 2'b01;
  localparam logic [2:0] SIZE_32_BYTES = 3'd5;
  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;
  localparam logic [1:0] RESP_DECERR = 2'b11;
  localparam int HALF_BE_BITS = BE_BITS / 2;

  typedef struct packed {
    logic write;
    logic send_low;
    logic send_high;
    logic last_line;
  } line_info_t;

  // ADDRESS CHANNELS
  logic aw_ready_q;
  logic ar_ready_q;
  logic [ID_BITS-1:0] ar_id_q;
  logic [PA_LINE_BITS-1:0] ar_line_q;
  logic ar_beat_q;
  logic [7:0] ar_len_q;
  logic ar_supported_q;
  logic read_turn_q;
  logic aw_handshake;
  logic ar_handshake;
  logic address_free;

  // BURST
  logic busy_q;
  logic write_q;
  logic unsupported_q;
  logic [ID_BITS-1:0] id_q;
  logic [PA_LINE_BITS-1:0] line_q;
  logic beat_q;
  logic [8:0] remaining_q;
  logic decode_error_q;
  logic burst_done;

  // WRITE ASSEMBLY
  logic w_ready_q;
  logic w_handshake;
  logic w_line_ends;
  logic [BEAT_BITS-1:0] low_data_q;
  logic [BEAT_BITS-1:0] high_data_q;
  logic [HALF_BE_BITS-1:0] low_strobe_q;
  logic [HALF_BE_BITS-1:0] high_strobe_q;
  logic low_written_q;
  logic high_written_q;
  logic line_full_q;
  logic line_ready_q;
  logic line_last_q;

  // READ LINES
  logic read_pending;
  logic read_two;
  logic read_last_line;
  logic error_pending;

  // LOOKUP
  logic slot_free;
  logic ar_two;
  line_info_t ar_info;
  line_info_t lookup_info;
  logic [BE_BITS-1:0] write_be;
  logic [WORDS-1:0] write_mask;

  // ANSWERS
  logic head_valid;
  logic head_beat;
  logic head_nohit;
  logic [1:0] head_status;
  logic [BEAT_BITS-1:0] head_data;
  line_info_t head_info;
  logic head_take;
  logic head_last;
  logic head_send;
  logic write_answer;
  logic write_answer_last;

  // READ AND WRITE RESPONSE REGISTERS
  logic r_valid_q;
  logic [BEAT_BITS-1:0] r_data_q;
  logic [1:0] r_resp_q;
  logic r_last_q;
  logic r_free;
  logic r_error_load;
  logic answer_ready;
  logic answer_ok;
  logic read_load;
  logic [BEAT_BITS-1:0] r_data_next;
  logic [1:0] r_resp_next;
  logic r_last_next;
  logic b_valid_q;
  logic [1:0] b_resp_q;

  // NEXT STATE
  logic busy_next;
  logic write_next;
  logic beat_next;
  logic [8:0] remaining_next;
  logic [8:0] write_remaining_next;
  logic line_full_next;

  // ADDRESS CHANNELS
  // AW and AR take turns when both wait. A ready rises only for a valid already seen, so never both at once.
  // AXI4 holds arvalid and the read address until the handshake, so a raised arready is the handshake, and
  // the read address registers, which follow the pins until arready rises, hold its payload. The first
  // line's lookup then leaves from registers.
  assign aw_handshake = dma_awvalid & aw_ready_q;
  assign ar_handshake = ar_ready_q;
  assign address_free = sys_ready & ~busy_q & ~aw_handshake & ~ar_handshake;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      aw_ready_q <= 1'b0;
      ar_ready_q <= 1'b0;
      read_turn_q <= 1'b0;
    end else begin
      aw_ready_q <= address_free & dma_awvalid & (~dma_arvalid | ~read_turn_q);
      ar_ready_q <= address_free & dma_arvalid & (~dma_awvalid | read_turn_q);
      if (aw_handshake) begin
        read_turn_q <= 1'b1;
      end else if (ar_handshake) begin
        read_turn_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!ar_ready_q) begin
      ar_id_q <= dma_arid;
      ar_line_q <= dma_araddr[PA_BITS-1:6];
      ar_beat_q <= dma_araddr[5];
      ar_len_q <= dma_arlen;
      ar_supported_q <= (dma_arburst == BURST_INCR) & (dma_arsize == SIZE_32_BYTES);
    end
  end

  assign dma_awready = aw_ready_q;
  assign dma_arready = ar_ready_q;

  // READ LINES
  assign read_pending = busy_q & ~write_q & ~unsupported_q & (remaining_q != '0);
  assign read_two = ~beat_q & (remaining_q > 9'd1);
  assign read_last_line = read_two ? (remaining_q == 9'd2) : (remaining_q == 9'd1);
  assign error_pending = busy_q & ~write_q & unsupported_q & (remaining_q != '0);

  // WRITE BEATS
  assign w_handshake = dma_wvalid & w_ready_q;
  assign w_line_ends = beat_q | (remaining_q == 9'd1);

  // BURST STATE
  always_comb begin
    busy_next = busy_q;
    write_next = write_q;
    beat_next = beat_q;
    remaining_next = remaining_q;
    line_full_next = line_full_q;
    if (aw_handshake) begin
      busy_next = 1'b1;
      write_next = 1'b1;
      beat_next = dma_awaddr[5];
      remaining_next = {1'b0, dma_awlen} + 9'd1;
      line_full_next = 1'b0;
    end else if (ar_handshake) begin
      busy_next = 1'b1;
      write_next = 1'b0;
      beat_next = ar_beat_q;
      remaining_next = {1'b0, ar_len_q} + 9'd1;
      line_full_next = 1'b0;
      if (lk_grant) begin
        beat_next = 1'b0;
        remaining_next = {1'b0, ar_len_q} + 9'd1 - (ar_two ? 9'd2 : 9'd1);
      end
    end else begin
      if (lk_grant && !write_q) begin
        beat_next = 1'b0;
        remaining_next = remaining_q - (read_two ? 9'd2 : 9'd1);
      end
      if (r_error_load) begin
        remaining_next = remaining_q - 9'd1;
      end
      if (w_handshake) begin
        beat_next = ~beat_q;
        remaining_next = remaining_q - 9'd1;
        if (!unsupported_q && w_line_ends) begin
          line_full_next = 1'b1;
        end
      end
      if (lk_grant && write_q) begin
        line_full_next = 1'b0;
      end
      if (burst_done) begin
        busy_next = 1'b0;
      end
    end
  end

  // In a write burst only W beats change the count, so wready is taken from them alone and not from
  // the R and B handshakes, whose ready pins arrive late. Like the address readies it rises only for a
  // wvalid already seen, so a master that left a one-cycle reset before this port entered it cannot
  // have a beat taken on the edge on which the port is reset.
  assign write_remaining_next = aw_handshake ? ({1'b0, dma_awlen} + 9'd1) : (w_handshake ? remaining_q - 9'd1 : remaining_q);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy_q <= 1'b0;
      remaining_q <= '0;
      line_full_q <= 1'b0;
      line_ready_q <= 1'b0;
      w_ready_q <= 1'b0;
    end else begin
      busy_q <= busy_next;
      remaining_q <= remaining_next;
      line_full_q <= line_full_next;
      line_ready_q <= line_full_q & line_full_next;
      w_ready_q <= (aw_handshake | (busy_q & write_q)) & (write_remaining_next != '0) & ~line_full_next & dma_wvalid;
    end
  end

  always_ff @(posedge clk) begin
    write_q <= write_next;
    beat_q <= beat_next;
    if (aw_handshake) begin
      id_q <= dma_awid;
      unsupported_q <= (dma_awburst != BURST_INCR) | (dma_awsize != SIZE_32_BYTES);
      line_q <= dma_awaddr[PA_BITS-1:6];
    end else if (ar_handshake) begin
      id_q <= ar_id_q;
      unsupported_q <= ~ar_supported_q;
      line_q <= ar_line_q + {{(PA_LINE_BITS-1){1'b0}}, lk_grant};
    end else if (lk_grant) begin
      line_q <= line_q + 1'b1;
    end
  end

  // WRITE ASSEMBLY
  // A line with only one beat in the burst leaves the other half's byte enables clear.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      low_written_q <= 1'b0;
      high_written_q <= 1'b0;
    end else if (aw_handshake || (lk_grant && write_q)) begin
      low_written_q <= 1'b0;
      high_written_q <= 1'b0;
    end else if (w_handshake && !unsupported_q) begin
      if (beat_q) begin
        high_written_q <= 1'b1;
      end else begin
        low_written_q <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (w_handshake && !beat_q) begin
      low_data_q <= dma_wdata;
      low_strobe_q <= dma_wstrb;
    end
    if (w_handshake && beat_q) begin
      high_data_q <= dma_wdata;
      high_strobe_q <= dma_wstrb;
    end
    if (w_handshake && w_line_ends) begin
      line_last_q <= remaining_q == 9'd1;
    end
  end

  assign dma_wready = w_ready_q;

  // LOOKUP REQUEST
  assign write_be = {high_written_q ? high_strobe_q : '0, low_written_q ? low_strobe_q : '0};

  always_comb begin
    for (int word = 0; word < WORDS; word++) begin
      write_mask[word] = |write_be[4 * word +: 4];
    end
  end

  always_comb begin
    lookup_info.write = write_q;
    lookup_info.send_low = write_q ? 1'b0 : ~beat_q;
    lookup_info.send_high = write_q ? 1'b0 : (beat_q | read_two);
    lookup_info.last_line = write_q ? line_last_q : read_last_line;
  end

  // FIRST LINE OF A READ BURST
  // The first line's lookup leaves from the read address registers at the AR handshake, so that a one-line
  // read keeps within its latency. Later lines leave from the burst registers.
  assign ar_two = ~ar_beat_q & (ar_len_q != 8'd0);

  always_comb begin
    ar_info.write = 1'b0;
    ar_info.send_low = ~ar_beat_q;
    ar_info.send_high = ar_beat_q | ar_two;
    ar_info.last_line = ar_two ? (ar_len_q == 8'd1) : (ar_len_q == 8'd0);
  end

  // A full write line waits one cycle before its lookup, so that the two write data stages on the way to
  // the banks hold it when the banks take the lookup.
  assign lk_valid = busy_q ? ((read_pending | line_ready_q) & slot_free) : (ar_handshake & ar_supported_q & slot_free);

  // A raised arready means a handshake in this cycle, since AXI4 holds arvalid until it, so the claim on
  // the lookup bus comes from registers alone.
  assign lk_claim = busy_q ? ((read_pending | line_ready_q) & slot_free) : (ar_ready_q & slot_free);
  assign lk_op = (busy_q & write_q) ? LK_DMA_WRITE : LK_DMA_READ;
  assign lk_addr = busy_q ? line_q : ar_line_q;
  assign lk_mask = busy_q ? (write_q ? write_mask : {{8{lookup_info.send_high}}, {8{lookup_info.send_low}}}) : {{8{ar_info.send_high}}, {8{ar_info.send_low}}};
  assign lk_line_ready = line_ready_q;
  assign lk_wdata = {high_data_q, low_data_q};
  assign lk_be = write_be;

  // ANSWER SLOTS
  spm_answer #(
    .TAG_HIGH(1'b1),
    .INFO_BITS($bits(line_info_t))
  ) u_answer (
    .clk(clk),
    .rst_n(rst_n),
    .slot_free(slot_free),
    .slot(lk_slot),
    .reserve(lk_grant),
    .reserve_info(busy_q ? lookup_info : ar_info),
    .resolve_valid(resolve_valid),
    .resolve_tag(resolve_tag),
    .resolve_hit(resolve_hit),
    .answer(answer),
    .head_valid(head_valid),
    .head_beat(head_beat),
    .head_nohit(head_nohit),
    .head_status(head_status),
    .head_mask(),
    .head_data(head_data),
    .head_info(head_info),
    .head_follows(),
    .head_take(head_take),
    .head_last(head_last)
  );

  // ANSWER CONSUMPTION
  // A read line answers with both beats; a beat outside the burst is taken and dropped.
  assign r_free = ~r_valid_q | dma_rready;
  assign head_send = head_beat ? head_info.send_high : head_info.send_low;
  assign head_take = head_valid & (head_info.write | ~head_send | r_free);
  assign head_last = head_info.write | head_beat;
  // A write's answer is taken whatever rready, so rready stays out of the write response register.
  assign write_answer = head_valid & head_info.write;
  assign write_answer_last = write_answer & head_info.last_line;
  assign r_error_load = error_pending & r_free;

  always_ff @(posedge clk) begin
    if (aw_handshake || ar_handshake) begin
      decode_error_q <= 1'b0;
    end else if (write_answer && (head_nohit || head_status == LKR_NACK)) begin
      decode_error_q <= 1'b1;
    end
  end

  // READ DATA REGISTER
  // The beat to load comes from registered state alone and rready enters only the load enable, to keep
  // the late ready pin out of the data select of every bit. An answer goes ahead of an error beat.
  assign answer_ready = head_valid & ~head_info.write & head_send;
  assign read_load = r_free & (answer_ready | error_pending);

  // A bank answers NACK when the page was retired while the access waited, so the line is installed
  // nowhere by the time it is answered.
  assign answer_ok = ~head_nohit & (head_status == LKR_DATA);

  assign r_data_next = (answer_ready & answer_ok) ? head_data : '0;
  assign r_resp_next = answer_ready ? (answer_ok ? RESP_OKAY : RESP_DECERR) : RESP_SLVERR;
  assign r_last_next = answer_ready ? (head_info.last_line & (head_beat | ~head_info.send_high)) : (remaining_q == 9'd1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r_valid_q <= 1'b0;
    end else if (r_free) begin
      r_valid_q <= answer_ready | error_pending;
    end
  end

  always_ff @(posedge clk) begin
    if (read_load) begin
      r_data_q <= r_data_next;
      r_resp_q <= r_resp_next;
      r_last_q <= r_last_next;
    end
  end

  assign dma_rvalid = r_valid_q;
  assign dma_rid = id_q;
  assign dma_rdata = r_data_q;
  assign dma_rresp = r_resp_q;
  assign dma_rlast = r_last_q;

  // WRITE RESPONSE REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      b_valid_q <= 1'b0;
    end else if (dma_bvalid && dma_bready) begin
      b_valid_q <= 1'b0;
    end else if (write_answer_last || (w_handshake && unsupported_q && remaining_q == 9'd1)) begin
      b_valid_q <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (write_answer_last) begin
      b_resp_q <= (decode_error_q | head_nohit | (head_status == LKR_NACK)) ? RESP_DECERR : RESP_OKAY;
    end else if (w_handshake && unsupported_q && remaining_q == 9'd1) begin
      b_resp_q <= RESP_SLVERR;
    end
  end

  assign dma_bvalid = b_valid_q;
  assign dma_bid = id_q;
  assign dma_bresp = b_resp_q;

  // BURST END
  assign burst_done = (dma_rvalid & dma_rready & dma_rlast) | (dma_bvalid & dma_bready);

  // CHECKS
  wlast_on_last_beat: assert property (@(posedge clk) disable iff (!rst_n) !w_handshake || (dma_wlast == (remaining_q == 9'd1)));
  read_answers_data: assert property (@(posedge clk) disable iff (!rst_n) !(read_load && answer_ready) || head_nohit || (head_status != LKR_ACK));
  one_address_at_a_time: assert property (@(posedge clk) disable iff (!rst_n) !(aw_ready_q && ar_ready_q));
  read_address_held: assert property (@(posedge clk) disable iff (!rst_n) !ar_ready_q
    || (dma_arvalid && dma_arid == ar_id_q && dma_araddr[PA_BITS-1:5] == {ar_line_q, ar_beat_q} && dma_arlen == ar_len_q
        && ar_supported_q == ((dma_arburst == BURST_INCR) && (dma_arsize == SIZE_32_BYTES))));
  write_count_alone: assert property (@(posedge clk) disable iff (!rst_n) !(busy_next && write_next) || (write_remaining_next == remaining_next));

endmodule
