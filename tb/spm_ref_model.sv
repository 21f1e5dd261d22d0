package spm_ref_pkg;
  import spm_tb_pkg::*;

  localparam logic [1:0] INVALID = 2'd0;
  localparam logic [1:0] VALID = 2'd1;
  localparam logic [1:0] REGISTERED = 2'd2;
  localparam int PHASE_GUARD = 40;

  typedef struct {
    bit     valid;
    bit     coherent;
    int     base;
    int     count;
    longint va_page;
    int     field_log2;
    int     row_log2;
    longint object_size;
    longint row_stride;
    longint row_count;
  } descriptor_t;

  typedef logic [31:0] values_t [$];

class spm_ref_model;

  // DESCRIPTORS AND TLB
  descriptor_t descriptors [64];
  descriptor_t pending_descriptor;
  int pending_map;
  longint missing_vpns [$];

  bit tlb_valid [64][4];
  longint tlb_vpn [64][4];
  longint tlb_ppn [64][4];

  // STASH PAGES AND WORDS
  bit page_installed [512];
  int page_map [512];
  longint page_pa [512];
  logic [1:0] word_state [512][64];
  logic [31:0] word_value [512][64];
  bit fill_pending [512][64];
  int set_count [4][64];
  int pa_stash [longint];
  int pa_last_map [longint];

  // L2 CONTENTS AS THE BLOCK SHOULD LEAVE THEM
  logic [31:0] image [longint];
  logic [31:0] writeback_expected [longint];
  values_t revoke_expected [longint];

  // OUTCOME OF THE LAST COMMIT
  bit refused;
  int refuse_cause;
  int refuse_bank;
  int refuse_set;
  int refuse_map;

  // RESET
  function void reset_cluster();
    for (int m = 0; m < 64; m++)
      descriptors[m] = '{default: 0};
    pending_descriptor = '{default: 0};
    pending_map = 0;
    missing_vpns.delete();
    for (int s = 0; s < 64; s++)
      for (int w = 0; w < 4; w++) begin
        tlb_valid[s][w] = 0;
        tlb_vpn[s][w] = 0;
        tlb_ppn[s][w] = 0;
      end
    for (int p = 0; p < STASH_PAGES; p++) begin
      page_installed[p] = 0;
      page_map[p] = 0;
      page_pa[p] = 0;
      for (int i = 0; i < 64; i++) begin
        word_state[p][i] = INVALID;
        word_value[p][i] = 0;
        fill_pending[p][i] = 0;
      end
    end
    for (int b = 0; b < 4; b++)
      for (int s = 0; s < 64; s++)
        set_count[b][s] = 0;
    pa_stash.delete();
    writeback_expected.delete();
    revoke_expected.delete();
    refused = 0;
    refuse_cause = 0;
    refuse_bank = 0;
    refuse_set = 0;
    refuse_map = 0;
    phase_pending = 0;
    phase_command_cycle = 0;
    phase_fill.delete();
    for (int b = 0; b < 4; b++)
      phase_window[b] = 0;
  endfunction

  function void init();
    image.delete();
    pa_last_map.delete();
    reset_cluster();
  endfunction

  // L2 IMAGE
  function logic [31:0] image_word(longint pa_word);
    if (image.exists(pa_word))
      return image[pa_word];
    return initial_word(pa_word);
  endfunction

  function void other_write(longint pa_word, logic [31:0] value);
    image[pa_word] = value;
  endfunction

  // The L2 took or kept this value of the word when a WRITEBACK reached it.
  function void l2_value(longint pa_word, logic [31:0] value);
    image[pa_word] = value;
  endfunction

  // ADDRESS HELPERS
  function int set_of(longint pa_page);
    return int'((pa_page >> 2) & 63) ^ int'((pa_page >> 8) & 63);
  endfunction

  function int stash_of_offset(logic [16:0] offset);
    return int'(offset[16:8]);
  endfunction

  function longint line_of_offset(logic [16:0] offset);
    int page;
    page = int'(offset[16:8]);
    return page_pa[page] * 4 + longint'(offset[7:6]);
  endfunction

  function int bank_of_line(longint line_addr);
    if (pa_stash.exists(line_addr >> 2))
      return pa_stash[line_addr >> 2] & 3;
    return -1;
  endfunction

  function bit line_hit(longint line_addr);
    return pa_stash.exists(line_addr >> 2);
  endfunction

  // TLB
  function void tlb_write(longint vpn, longint ppn, bit valid, int way);
    int set;
    set = int'(vpn & 63);
    tlb_valid[set][way] = valid;
    tlb_vpn[set][way] = vpn;
    tlb_ppn[set][way] = ppn;
  endfunction

  function bit translate(longint va_page, output longint pa_page);
    longint vpn;
    int set;
    vpn = va_page >> 4;
    set = int'(vpn & 63);
    pa_page = 0;
    for (int w = 0; w < 4; w++)
      if (tlb_valid[set][w] && tlb_vpn[set][w] == vpn) begin
        pa_page = (tlb_ppn[set][w] << 4) | (va_page & 15);
        return 1;
      end
    return 0;
  endfunction

  // DESCRIPTORS
  function descriptor_t decode(logic [31:0] words [8]);
    descriptor_t d;
    d.valid = 0;
    d.base = int'(words[0][8:0]);
    d.count = int'(words[0][25:16]);
    d.coherent = words[0][31];
    d.va_page = {words[2][7:0], words[1]};
    d.field_log2 = int'(words[3][3:0]);
    d.row_log2 = int'(words[3][11:8]);
    d.object_size = longint'(words[4][15:0]);
    d.row_stride = longint'(words[5][23:0]);
    d.row_count = longint'(words[6][15:0]);
    return d;
  endfunction

  function longint row_of(descriptor_t d, int k);
    return (longint'(k) >> d.field_log2) >> d.row_log2;
  endfunction

  function longint page_va(descriptor_t d, int k);
    longint f;
    longint o;
    longint c;
    longint r;
    f = longint'(k) & ((64'd1 << d.field_log2) - 1);
    o = longint'(k) >> d.field_log2;
    c = o & ((64'd1 << d.row_log2) - 1);
    r = o >> d.row_log2;
    return d.va_page + r * d.row_stride + c * d.object_size + f;
  endfunction

  function bit overlaps(descriptor_t a, descriptor_t b);
    return a.base < b.base + b.count && b.base < a.base + a.count;
  endfunction

  // PAGE INSTALL AND RETIRE
  function void install_page(int page, int map, longint pa_page);
    page_installed[page] = 1;
    page_map[page] = map;
    page_pa[page] = pa_page;
    for (int i = 0; i < 64; i++) begin
      word_state[page][i] = INVALID;
      fill_pending[page][i] = 0;
    end
    pa_stash[pa_page] = page;
    pa_last_map[pa_page] = map;
    set_count[page & 3][set_of(pa_page)]++;
  endfunction

  function void retire_page(int page);
    longint pa_word;
    if (!page_installed[page])
      return;
    for (int i = 0; i < 64; i++) begin
      if (word_state[page][i] == REGISTERED) begin
        pa_word = page_pa[page] * 64 + i;
        writeback_expected[pa_word] = word_value[page][i];
        image[pa_word] = word_value[page][i];
      end
      word_state[page][i] = INVALID;
      fill_pending[page][i] = 0;
    end
    pa_stash.delete(page_pa[page]);
    set_count[page & 3][set_of(page_pa[page])]--;
    page_installed[page] = 0;
  endfunction

  function void retire_descriptor(int map);
    descriptor_t d;
    d = descriptors[map];
    for (int k = 0; k < d.count; k++)
      if (d.base + k < STASH_PAGES && page_installed[d.base + k] && page_map[d.base + k] == map)
        retire_page(d.base + k);
    descriptors[map].valid = 0;
  endfunction

  function void refuse(int cause, int bank, int set);
    refused = 1;
    refuse_cause = cause;
    refuse_bank = bank;
    refuse_set = set;
    refuse_map = pending_map;
  endfunction

  // Installs the pending descriptor if every page translates; returns 1 while a TLB entry is missing.
  function bit resolve();
    descriptor_t d;
    longint pa_pages [$];
    longint pa_page;
    int installed_now [$];
    int page;
    d = pending_descriptor;
    missing_vpns.delete();
    if (d.count == 0 || d.base + d.count > STASH_PAGES || row_of(d, d.count - 1) >= d.row_count) begin
      refuse(3, 0, 0);
      return 0;
    end
    for (int k = 0; k < d.count; k++) begin
      if (!translate(page_va(d, k), pa_page))
        missing_vpns.push_back(page_va(d, k) >> 4);
      pa_pages.push_back(pa_page);
    end
    if (missing_vpns.size() > 0)
      return 1;
    for (int k = 0; k < d.count; k++) begin
      page = d.base + k;
      if (pa_stash.exists(pa_pages[k])) begin
        refuse(1, page & 3, set_of(pa_pages[k]));
        break;
      end
      if (set_count[page & 3][set_of(pa_pages[k])] >= 4) begin
        refuse(2, page & 3, set_of(pa_pages[k]));
        break;
      end
      install_page(page, pending_map, pa_pages[k]);
      installed_now.push_back(page);
    end
    if (refused) begin
      foreach (installed_now[i])
        retire_page(installed_now[i]);
      return 0;
    end
    descriptors[pending_map] = d;
    descriptors[pending_map].valid = 1;
    return 0;
  endfunction

  // Applies an accepted DESC_COMMIT; returns 1 when the install waits for a TLB entry.
  function bit commit(int map, logic [31:0] words [8], bit enable);
    descriptor_t d;
    d = decode(words);
    refused = 0;
    refuse_cause = 0;
    refuse_bank = 0;
    refuse_set = 0;
    refuse_map = 0;
    if (descriptors[map].valid)
      retire_descriptor(map);
    if (!enable)
      return 0;
    for (int m = 0; m < 64; m++)
      if (m != map && descriptors[m].valid && overlaps(descriptors[m], d))
        retire_descriptor(m);
    pending_descriptor = d;
    pending_map = map;
    return resolve();
  endfunction

  // CORE ACCESS
  function void core_access(input bit write, input logic [16:0] offset, input logic [5:0] map,
                                      input logic [511:0] wdata, input logic [63:0] be,
                                      output logic [511:0] rdata, output bit err);
    int page;
    int index;
    logic [3:0] enables;
    logic [31:0] value;
    page = int'(offset[16:8]);
    rdata = '0;
    err = 0;
    if (!phase_pending)
      phase_window[page & 3] = 0;
    if (!page_installed[page] || page_map[page] != int'(map)) begin
      err = 1;
      return;
    end
    for (int w = 0; w < WORDS; w++) begin
      index = int'(offset[7:6]) * 16 + w;
      enables = be[4*w +: 4];
      if (enables == 0)
        continue;
      if (!write) begin
        if (word_state[page][index] == INVALID) begin
          word_value[page][index] = image_word(page_pa[page] * 64 + index);
          word_state[page][index] = VALID;
          fill_pending[page][index] = 1;
        end
        rdata[32*w +: 32] = word_value[page][index];
      end
      else begin
        if (word_state[page][index] == INVALID)
          value = image_word(page_pa[page] * 64 + index);
        else
          value = word_value[page][index];
        for (int b = 0; b < 4; b++)
          if (enables[b])
            value[8*b +: 8] = wdata[32*w + 8*b +: 8];
        word_value[page][index] = value;
        word_state[page][index] = REGISTERED;
      end
    end
  endfunction

  // DMA
  function void dma_write_beat(logic [39:0] addr, logic [255:0] data, logic [31:0] strb);
    longint line_addr;
    int page;
    int index;
    logic [3:0] enables;
    logic [31:0] value;
    line_addr = longint'(addr >> 6);
    if (!line_hit(line_addr))
      return;
    page = pa_stash[line_addr >> 2];
    for (int i = 0; i < 8; i++) begin
      index = int'(line_addr & 3) * 16 + int'(addr[5]) * 8 + i;
      enables = strb[4*i +: 4];
      if (enables == 0)
        continue;
      if (word_state[page][index] == INVALID)
        value = image_word(page_pa[page] * 64 + index);
      else
        value = word_value[page][index];
      for (int b = 0; b < 4; b++)
        if (enables[b])
          value[8*b +: 8] = data[32*i + 8*b +: 8];
      word_value[page][index] = value;
      word_state[page][index] = REGISTERED;
    end
  endfunction

  function logic [255:0] dma_read_beat(logic [39:0] addr);
    logic [255:0] data;
    longint line_addr;
    int page;
    int index;
    data = '0;
    line_addr = longint'(addr >> 6);
    if (!line_hit(line_addr))
      return data;
    page = pa_stash[line_addr >> 2];
    for (int i = 0; i < 8; i++) begin
      index = int'(line_addr & 3) * 16 + int'(addr[5]) * 8 + i;
      if (word_state[page][index] == INVALID && phase_window[page & 3]) begin
        data[32*i +: 32] = image_word(page_pa[page] * 64 + index);
        continue;
      end
      if (word_state[page][index] == INVALID) begin
        word_value[page][index] = image_word(page_pa[page] * 64 + index);
        word_state[page][index] = VALID;
        fill_pending[page][index] = 1;
      end
      data[32*i +: 32] = word_value[page][index];
    end
    return data;
  endfunction

  // SNOOPS
  // Words that a retire in progress is writing back may be answered either way, so they are listed apart.
  function void snoop(input int kind, input longint line_addr, input logic [15:0] mask,
                                output int answer, output logic [15:0] answer_mask,
                                output logic [511:0] answer_data, output logic [15:0] either_mask);
    int page;
    int index;
    longint pa_word;
    answer_mask = '0;
    answer_data = '0;
    either_mask = '0;
    for (int w = 0; w < WORDS; w++) begin
      if (!mask[w])
        continue;
      pa_word = line_addr * 16 + w;
      if (writeback_expected.exists(pa_word)) begin
        either_mask[w] = 1;
        answer_data[32*w +: 32] = writeback_expected[pa_word];
      end
    end
    if (line_hit(line_addr)) begin
      page = pa_stash[line_addr >> 2];
      for (int w = 0; w < WORDS; w++) begin
        index = int'(line_addr & 3) * 16 + w;
        if (mask[w] && word_state[page][index] == REGISTERED) begin
          answer_mask[w] = 1;
          answer_data[32*w +: 32] = word_value[page][index];
          if (kind == REVOKE) begin
            word_state[page][index] = INVALID;
            revoke_expected[line_addr * 16 + w].push_back(word_value[page][index]);
          end
        end
      end
    end
    if (answer_mask == 0)
      answer = SNP_NACK;
    else if (kind == FWD_READ)
      answer = SNP_DATA;
    else
      answer = SNP_ACK;
  endfunction

  // PHASE END AND FILLS
  // The block stops taking core requests a few cycles after the command, so the sweep is applied to the
  // model at the first access well after it, or when the test sees PHASE_BUSY fall. A DMA read of Invalid
  // words leaves them Invalid from the command until the first core request to their bank after the
  // phase end.
  bit phase_pending;
  longint phase_command_cycle;
  bit phase_fill [int];
  bit phase_window [4];

  function void phase_command(longint now);
    phase_pending = 1;
    phase_command_cycle = now;
    phase_fill.delete();
    for (int b = 0; b < 4; b++)
      phase_window[b] = 1;
    for (int p = 0; p < STASH_PAGES; p++)
      if (page_installed[p])
        for (int i = 0; i < 64; i++)
          if (fill_pending[p][i]) begin
            phase_fill[p * 64 + i] = 1;
            fill_pending[p][i] = 0;
          end
  endfunction

  function void phase_apply();
    bit coherent;
    if (!phase_pending)
      return;
    phase_pending = 0;
    for (int p = 0; p < STASH_PAGES; p++) begin
      if (!page_installed[p])
        continue;
      coherent = descriptors[page_map[p]].coherent;
      for (int i = 0; i < 64; i++)
        if (word_state[p][i] == VALID && (coherent || phase_fill.exists(p * 64 + i)))
          word_state[p][i] = INVALID;
    end
    phase_fill.delete();
  endfunction

  function void sync(longint now);
    if (phase_pending && now > phase_command_cycle + PHASE_GUARD)
      phase_apply();
  endfunction

  function void fill_delivered(longint line_addr, logic [15:0] mask);
    int page;
    if (!line_hit(line_addr))
      return;
    page = pa_stash[line_addr >> 2];
    for (int w = 0; w < WORDS; w++)
      if (mask[w])
        fill_pending[page][int'(line_addr & 3) * 16 + w] = 0;
  endfunction

  // WRITEBACKS AND REGISTRATION
  // Returns 0 when the word was due with that value, 1 when it was not due, 2 when its value differs.
  function int writeback_check(longint pa_word, logic [31:0] value);
    logic [31:0] expected;
    if (!writeback_expected.exists(pa_word))
      return 1;
    expected = writeback_expected[pa_word];
    writeback_expected.delete(pa_word);
    return expected === value ? 0 : 2;
  endfunction

  function int writebacks_outstanding();
    return writeback_expected.size();
  endfunction

  // The words that a REVOKE takes are written back after its answer, in the order of the REVOKEs.
  function bit revoke_due(longint pa_word);
    return revoke_expected.exists(pa_word);
  endfunction

  function int revoke_writeback_check(longint pa_word, logic [31:0] value);
    logic [31:0] expected;
    if (!revoke_expected.exists(pa_word))
      return 1;
    expected = revoke_expected[pa_word].pop_front();
    if (revoke_expected[pa_word].size() == 0)
      revoke_expected.delete(pa_word);
    return expected === value ? 0 : 2;
  endfunction

  function int revoke_writebacks_outstanding();
    int count;
    count = 0;
    foreach (revoke_expected[pa_word])
      count += revoke_expected[pa_word].size();
    return count;
  endfunction

  function bit registered(longint pa_word);
    int page;
    if (!pa_stash.exists(pa_word >> 6))
      return 0;
    page = pa_stash[pa_word >> 6];
    return word_state[page][int'(pa_word & 63)] == REGISTERED;
  endfunction

  function void registered_words(ref longint words [$]);
    words.delete();
    for (int p = 0; p < STASH_PAGES; p++)
      if (page_installed[p])
        for (int i = 0; i < 64; i++)
          if (word_state[p][i] == REGISTERED)
            words.push_back(page_pa[p] * 64 + i);
  endfunction

  function int map_of_pa(longint pa_page);
    if (pa_last_map.exists(pa_page))
      return pa_last_map[pa_page];
    return -1;
  endfunction

  function logic [1:0] state_of(logic [16:0] offset, int word);
    return word_state[int'(offset[16:8])][int'(offset[7:6]) * 16 + word];
  endfunction

endclass

  // The bench's one model, made by the top before the first clock edge
  spm_ref_model model;

endpackage
