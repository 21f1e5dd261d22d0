// Line buffers that hold misses until their fill has been written.
module spm_bank_line_buffers
  import spm_pkg::*;
  import spm_bank_pkg::*;
#(
  parameter int ENTRIES = 19
) (
  input  logic clk,
  input  logic rst_n,

  // FILL BEATS
  input  logic fb_fill_valid,
  input  logic [LB_INDEX_BITS-1:0] fb_fill_tag,
  input  logic fb_fill_beat,
  input  logic [BEAT_BITS-1:0] fb_fill_data,

  // ALLOCATION
  input  logic alloc_prepare,
  input  logic alloc_valid,
  input  logic [BANK_LINE_BITS-1:0] alloc_line,
  input  logic [PA_LINE_BITS-1:0] alloc_pa,
  input  logic [WORDS-1:0] alloc_fill_mask,
  input  logic [WORDS-1:0] alloc_response_mask,
  input  owner_t alloc_owner,
  input  logic [1:0] alloc_core,
  input  logic [ID_BITS-1:0] alloc_id,
  input  logic [LK_TAG_BITS-1:0] alloc_tag,
  input  logic [MAP_BITS-1:0] alloc_map,
  input  logic [BE_BITS-1:0] alloc_write_be,
  input  logic [WORDS-1:0] alloc_written,
  input  logic [LINE_BITS-1:0] alloc_data,
  output logic [LB_INDEX_BITS-1:0] free_count,

  // RELEASE
  input  logic release_valid,

  // FILLED LINE
  input  logic [BANK_LINE_BITS-1:0] block_line,
  input  logic block,
  input  logic block_row,
  output logic fill_valid,
  output logic fill_blocked,
  output logic [BANK_LINE_BITS-1:0] fill_line,
  output owner_t fill_owner,
  input  logic fill_issue,

  // READ REQUEST
  output logic read_valid,
  output logic [LB_INDEX_BITS-1:0] read_index,
  output logic [PA_LINE_BITS-1:0] read_pa,
  output logic [WORDS-1:0] read_mask,
  input  logic read_sent,
  input  logic [2:0] register_count,
  input  logic register_pop,

  // LINE MATCH
  input  logic [BANK_LINE_BITS-1:0] core_line,
  input  logic [LOOKUPS-1:0][BANK_LINE_BITS-1:0] lookup_line,
  input  logic [BANK_LINE_BITS-1:0] retire_line,
  output logic core_match,
  output logic [LOOKUPS-1:0] lookup_match,
  output logic command_match,

  // PHASE
  input  logic phase_mark,
  input  logic phase_running,
  output logic drain_busy,

  // ACCESS STAGE READ
  output logic [LINE_BITS-1:0] buffer_data,
  output logic [BE_BITS-1:0] buffer_write_be,
  output logic [WORDS-1:0] buffer_written,
  output logic [WORDS-1:0] buffer_fill_mask,
  output logic [WORDS-1:0] buffer_response_mask,
  output logic [WORDS-1:0] buffer_load_words,
  output owner_t buffer_owner,
  output logic [1:0] buffer_core,
  output logic [ID_BITS-1:0] buffer_id,
  output logic [LK_TAG_BITS-1:0] buffer_tag,
  output logic [MAP_BITS-1:0] buffer_map,
  output logic [PA_LINE_BITS-1:0] buffer_pa,
  output logic buffer_phase
);

  localparam int ENTRY_BITS = $clog2(ENTRIES);

  logic [ENTRIES-1:0] busy;
  logic [ENTRIES-1:0] read_pending;
  logic [ENTRIES-1:0] beat0_in;
  logic [ENTRIES-1:0] beat1_in;
  logic [ENTRIES-1:0] issued;
  logic [ENTRIES-1:0] phase;
  logic [ENTRIES-1:0] phase_miss;
  logic [2:0] registers_ahead [ENTRIES];
  logic [ENTRIES-1:0] read_held;
  logic [2:0] registers_queued;
  logic [ENTRIES-1:0] alloc_here;
  logic [ENTRIES-1:0] fill_here;
  logic [ENTRIES-1:0] filled;
  logic [ENTRIES-1:0] fill_pick;
  logic [ENTRIES-1:0] blocked;
  logic [ENTRIES-1:0] fill_entry;
  logic [ENTRIES-1:0] fill_select;
  logic [LINE_BITS-1:0] picked_data;
  logic [BE_BITS-1:0] picked_write_be;
  logic [WORDS-1:0] picked_written;
  logic [WORDS-1:0] picked_fill_mask;
  logic [WORDS-1:0] picked_response_mask;
  owner_t picked_owner;
  logic picked_phase_miss;
  logic buffer_phase_miss;
  logic [1:0] picked_core;
  logic [ID_BITS-1:0] picked_id;
  logic [LK_TAG_BITS-1:0] picked_tag;
  logic [MAP_BITS-1:0] picked_map;
  logic [PA_LINE_BITS-1:0] picked_pa;
  logic [ENTRIES-1:0] free_pick;
  logic [LB_INDEX_BITS-1:0] free_released;
  logic beat_valid;
  logic [LB_INDEX_BITS-1:0] beat_tag;
  logic beat_number;
  logic [BEAT_BITS-1:0] beat_data;

  logic [BANK_LINE_BITS-1:0] entry_line [ENTRIES];
  logic [PA_LINE_BITS-1:0] entry_pa [ENTRIES];
  logic [WORDS-1:0] entry_fill_mask [ENTRIES];
  logic [WORDS-1:0] entry_response_mask [ENTRIES];
  owner_t entry_owner [ENTRIES];
  logic [1:0] entry_core [ENTRIES];
  logic [ID_BITS-1:0] entry_id [ENTRIES];
  logic [LK_TAG_BITS-1:0] entry_tag [ENTRIES];
  logic [MAP_BITS-1:0] entry_map [ENTRIES];
  logic [BE_BITS-1:0] entry_write_be [ENTRIES];
  logic [WORDS-1:0] entry_written [ENTRIES];
  logic [LINE_BITS-1:0] entry_data [ENTRIES];

  // FILL BEAT REGISTER
  // Fill beats are registered on entry and written into their line buffer in the next cycle. The beat
  // register takes the port in every cycle: a clock gate opened by fb_fill_valid gets its clock a
  // subtree's depth ahead of the registers, and the port's budget leaves no room for that.
  always_ff @(posedge clk) begin
    if (!rst_n)
      beat_valid <= 1'b0;
    else
      beat_valid <= fb_fill_valid;
  end

  always_ff @(posedge clk) begin
    beat_tag <= fb_fill_tag;
    beat_number <= fb_fill_beat;
    beat_data <= fb_fill_data;
  end

  // FREE ENTRY
  // The lowest free entry, as a one-hot word.
  assign free_pick = ~busy & (busy + ENTRIES'(1));

  // ENTRY STORAGE
  // A fill beat writes the bytes that the owner's store does not write, so the entry ends up holding
  // the merged line. Beats come only to busy entries and allocations only to free ones, so the beat
  // alone tells the two writes apart.
  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    assign alloc_here[i] = alloc_prepare && free_pick[i];
    assign fill_here[i] = beat_valid && beat_tag == LB_INDEX_BITS'(i);

    logic [BANK_LINE_BITS-1:0] line_q;
    logic [PA_LINE_BITS-1:0] pa_q;
    logic [WORDS-1:0] fill_mask_q;
    logic [WORDS-1:0] response_mask_q;
    owner_t owner_q;
    logic [1:0] core_q;
    logic [ID_BITS-1:0] id_q;
    logic [LK_TAG_BITS-1:0] tag_q;
    logic [MAP_BITS-1:0] map_q;
    logic [BE_BITS-1:0] write_be_q;
    logic [WORDS-1:0] written_q;
    logic [LINE_BITS-1:0] data_q;

    always_ff @(posedge clk) begin
      if (alloc_here[i] && !fill_here[i]) begin
        line_q <= alloc_line;
        pa_q <= alloc_pa;
        fill_mask_q <= alloc_fill_mask;
        response_mask_q <= alloc_response_mask;
        owner_q <= alloc_owner;
        core_q <= alloc_core;
        id_q <= alloc_id;
        tag_q <= alloc_tag;
        map_q <= alloc_map;
        write_be_q <= alloc_write_be;
        written_q <= alloc_written;
        data_q <= alloc_data;
      end else if (fill_here[i]) begin
        // Both beats are spelled out, so no part-select on the left has a variable start. Yosys writes
        // such a select back out with a negative offset, which Verilator places at bit 0.
        for (int beat = 0; beat < 2; beat++) begin
          for (int b = 0; b < 32; b++) begin
            if (beat_number == 1'(beat) && !write_be_q[32*beat+b])
              data_q[256*beat+8*b+:8] <= beat_data[8*b+:8];
          end
        end
      end
    end

    assign entry_line[i] = line_q;
    assign entry_pa[i] = pa_q;
    assign entry_fill_mask[i] = fill_mask_q;
    assign entry_response_mask[i] = response_mask_q;
    assign entry_owner[i] = owner_q;
    assign entry_core[i] = core_q;
    assign entry_id[i] = id_q;
    assign entry_tag[i] = tag_q;
    assign entry_map[i] = map_q;
    assign entry_write_be[i] = write_be_q;
    assign entry_written[i] = written_q;
    assign entry_data[i] = data_q;
  end

  // ENTRY STATE
  // The counters add their early terms first, so the late term from the access stage only chooses
  // between two sums.
  assign free_released = free_count + LB_INDEX_BITS'(release_valid);

  // A miss counts the REGISTERs queued before it, and its READ waits until they have left, so the
  // messages of one line leave in the order the bank made them. No access that allocates also queues a
  // REGISTER, so the count is the queue after this cycle's pop. The count is loaded with every
  // allocation and needs no reset, and the READ choice reads a flag of its own rather than the count.
  assign registers_queued = register_count - 3'(register_pop);

  always_ff @(posedge clk) begin
    for (int i = 0; i < ENTRIES; i++) begin
      if (alloc_valid && alloc_here[i])
        registers_ahead[i] <= registers_queued;
      else if (register_pop && registers_ahead[i] != '0)
        registers_ahead[i] <= registers_ahead[i] - 3'd1;
    end
  end

  // A DMA miss taken while a phase end may still run has its own phase bit, which leaves its fetched
  // words Invalid as the PHASE command's bit does, because its READ can reach the L2 before a write that
  // belongs to the ending phase. The drain does not wait for it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= '0;
      read_pending <= '0;
      beat0_in <= '0;
      beat1_in <= '0;
      issued <= '0;
      phase <= '0;
      phase_miss <= '0;
      read_held <= '0;
      free_count <= LB_INDEX_BITS'(ENTRIES);
    end else begin
      free_count <= alloc_valid ? free_released - LB_INDEX_BITS'(1) : free_released;
      for (int i = 0; i < ENTRIES; i++) begin
        if (phase_mark && busy[i])
          phase[i] <= 1'b1;
        if (alloc_valid && alloc_here[i]) begin
          busy[i] <= 1'b1;
          read_pending[i] <= 1'b1;
          beat0_in[i] <= 1'b0;
          beat1_in[i] <= 1'b0;
          issued[i] <= 1'b0;
          phase[i] <= 1'b0;
          phase_miss[i] <= phase_running && alloc_owner[1];
          read_held[i] <= registers_queued != '0;
        end else if (register_pop && registers_ahead[i] != '0) begin
          read_held[i] <= registers_ahead[i] != 3'd1;
        end
        if (read_sent && read_index == LB_INDEX_BITS'(i))
          read_pending[i] <= 1'b0;
        if (fill_here[i] && !beat_number)
          beat0_in[i] <= 1'b1;
        if (fill_here[i] && beat_number)
          beat1_in[i] <= 1'b1;
        if (fill_issue && fill_pick[i])
          issued[i] <= 1'b1;
        if (release_valid && fill_entry[i])
          busy[i] <= 1'b0;
      end
    end
  end

  // FILLED LINE
  // The lowest filled entry is picked as a one-hot word, which selects its fields.
  assign filled = busy & beat0_in & beat1_in & ~issued;
  assign fill_pick = filled & (~filled + ENTRIES'(1));
  assign fill_valid = |filled;

  // Every entry's line is checked against the line that the access stage blocks, in parallel with the
  // pick, so the picked fill's hazard is known soon after the pick.
  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      if (block_row)
        blocked[i] = block_line[BANK_LINE_BITS-1:1] == entry_line[i][BANK_LINE_BITS-1:1];
      else
        blocked[i] = block && block_line == entry_line[i];
    end
  end

  assign fill_blocked = |(fill_pick & blocked);

  always_comb begin
    fill_line = '0;
    fill_owner = OWNER_LOAD;
    for (int i = 0; i < ENTRIES; i++) begin
      fill_line = fill_line | ({BANK_LINE_BITS{fill_pick[i]}} & entry_line[i]);
      fill_owner = owner_t'(fill_owner | ({2{fill_pick[i]}} & entry_owner[i]));
    end
  end

  // READ REQUEST
  always_comb begin
    read_valid = 1'b0;
    read_index = '0;
    for (int i = ENTRIES - 1; i >= 0; i--) begin
      if (busy[i] && read_pending[i] && !read_held[i]) begin
        read_valid = 1'b1;
        read_index = LB_INDEX_BITS'(i);
      end
    end
  end

  assign read_pa = entry_pa[ENTRY_BITS'(read_index)];
  assign read_mask = entry_fill_mask[ENTRY_BITS'(read_index)];

  // LINE MATCH
  always_comb begin
    core_match = 1'b0;
    lookup_match = '0;
    command_match = 1'b0;
    drain_busy = 1'b0;
    for (int i = 0; i < ENTRIES; i++) begin
      core_match = core_match || (busy[i] && entry_line[i] == core_line);
      for (int e = 0; e < LOOKUPS; e++)
        lookup_match[e] = lookup_match[e] || (busy[i] && entry_line[i] == lookup_line[e]);
      command_match = command_match || (busy[i] && entry_line[i] == retire_line);
      drain_busy = drain_busy || (busy[i] && (phase[i] || !entry_owner[i][1]));
    end
  end

  // ACCESS STAGE READ
  // The pick comes from registers alone, so the picked entry's fields are loaded into registers of
  // their own in the issue cycle, and the access stage reads them without a multiplexer over all
  // entries. A filled entry takes no beat and no allocation, so the registers hold what the entry
  // holds in the access stage. The phase bit can still be set then, so it is read through a
  // registered copy of the pick, as is the release of the entry.
  always_ff @(posedge clk) begin
    fill_entry <= fill_pick;
    fill_select <= fill_pick;
  end

  always_comb begin
    picked_data = '0;
    picked_write_be = '0;
    picked_written = '0;
    picked_fill_mask = '0;
    picked_response_mask = '0;
    picked_owner = OWNER_LOAD;
    picked_phase_miss = 1'b0;
    picked_core = '0;
    picked_id = '0;
    picked_tag = '0;
    picked_map = '0;
    picked_pa = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      picked_data = picked_data | ({LINE_BITS{fill_pick[i]}} & entry_data[i]);
      picked_write_be = picked_write_be | ({BE_BITS{fill_pick[i]}} & entry_write_be[i]);
      picked_written = picked_written | ({WORDS{fill_pick[i]}} & entry_written[i]);
      picked_fill_mask = picked_fill_mask | ({WORDS{fill_pick[i]}} & entry_fill_mask[i]);
      picked_response_mask = picked_response_mask | ({WORDS{fill_pick[i]}} & entry_response_mask[i]);
      picked_owner = owner_t'(picked_owner | ({2{fill_pick[i]}} & entry_owner[i]));
      picked_phase_miss = picked_phase_miss | (fill_pick[i] && phase_miss[i]);
      picked_core = picked_core | ({2{fill_pick[i]}} & entry_core[i]);
      picked_id = picked_id | ({ID_BITS{fill_pick[i]}} & entry_id[i]);
      picked_tag = picked_tag | ({LK_TAG_BITS{fill_pick[i]}} & entry_tag[i]);
      picked_map = picked_map | ({MAP_BITS{fill_pick[i]}} & entry_map[i]);
      picked_pa = picked_pa | ({PA_LINE_BITS{fill_pick[i]}} & entry_pa[i]);
    end
  end

  always_ff @(posedge clk) begin
    if (fill_valid) begin
      buffer_data <= picked_data;
      buffer_write_be <= picked_write_be;
      buffer_written <= picked_written;
      buffer_fill_mask <= picked_fill_mask;
      buffer_response_mask <= picked_response_mask;
      buffer_load_words <= picked_owner == OWNER_LOAD ? picked_response_mask : '0;
      buffer_owner <= picked_owner;
      buffer_phase_miss <= picked_phase_miss;
      buffer_core <= picked_core;
      buffer_id <= picked_id;
      buffer_tag <= picked_tag;
      buffer_map <= picked_map;
      buffer_pa <= picked_pa;
    end
  end

  assign buffer_phase = buffer_phase_miss || |(fill_select & phase);

endmodule
