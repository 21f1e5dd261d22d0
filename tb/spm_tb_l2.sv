package spm_tb_l2_pkg;
  import spm_tb_pkg::*;
  import spm_ref_pkg::*;

  localparam int RSP_CREDITS = 8;
  localparam int SNP_CREDITS = 4;
  localparam int REVOKE_WRITEBACK_BOUND = 1000;

  typedef struct {
    longint due;
    int kind;
    logic [7:0] tid;
    logic [33:0] addr;
    logic [15:0] mask;
    logic [511:0] data;
    int bank;
  } message_t;

  typedef struct {
    int tag;
    int kind;
    logic [7:0] tid;
    logic [33:0] addr;
    logic [15:0] mask;
    bit measure;
    int answer;
    logic [15:0] answer_mask;
    logic [511:0] answer_data;
    logic [15:0] either_mask;
    longint taken;
  } snoop_t;

  // One message of a line must reach the L2 before another of that line
  typedef struct {
    longint line;
    int first_kind;
    logic [15:0] first_mask;
    int then_kind;
    logic [15:0] then_mask;
    string name;
  } order_rule_t;

class spm_tb_l2;

  // PORT OUTPUTS FOR THE NEXT CYCLE
  bit req_credit;
  bit rsp_valid;
  logic [66:0] rsp_hdr;
  logic [255:0] rsp_data;
  bit snp_valid;
  logic [66:0] snp_hdr;
  bit snprsp_credit;

  // SETTINGS
  int read_latency;
  int ack_latency;
  int req_grant;
  int snprsp_grant;
  int grant_delay;
  bit withhold_req_credits;
  bit withhold_snprsp_credits;
  bit hold_snoops;
  longint release_snoops_at;

  // MEMORY AND DIRECTORY
  logic [31:0] memory [longint];
  bit owned [longint];
  int revoke_watch [longint];
  longint revoke_answered [longint];

  // CHANNEL STATE
  message_t responses [$];
  message_t current;
  bit second_beat;
  snoop_t snoop_queue [$];
  snoop_t snoop_outstanding [$];
  int rsp_credits;
  int snp_credits;
  int req_credits_held;
  int req_credits_owed;
  int req_credits_withheld;
  int snprsp_credits_held;
  int snprsp_credits_owed;
  int snprsp_credits_withheld;
  bit writeback_second;
  header_t writeback_header;
  logic [255:0] writeback_beat0;
  bit snprsp_second;
  header_t snprsp_header0;
  logic [255:0] snprsp_beat0;
  int grant_wait;
  bit granted;
  int reset_cycles;
  logic [7:0] next_snoop_tid;
  int next_snoop_tag;

  // STATISTICS
  longint reads;
  longint registers;
  longint writebacks;
  longint dropped_words;
  int register_per_map [64];
  int reads_of_line [longint];
  int unacked_registers;
  longint last_reg_ack_cycle;
  longint first_writeback_cycle;
  longint first_credit_cycle;
  longint first_message_cycle;
  int writebacks_of_page [longint];
  bit fill_log;
  longint fill_times [4][$];
  int snoop_max_latency;
  int snoop_answer [int];
  int snoop_latency [int];
  longint snoop_answer_cycle [int];

  // ORDER OF ONE LINE'S MESSAGES
  order_rule_t order_rules [$];

  function new();
    read_latency = 160;
    ack_latency = 16;
    req_grant = 8;
    snprsp_grant = 8;
    grant_delay = 2;
    withhold_req_credits = 0;
    withhold_snprsp_credits = 0;
    hold_snoops = 0;
    release_snoops_at = -1;
    req_credit = 0;
    rsp_valid = 0;
    rsp_hdr = '0;
    rsp_data = '0;
    snp_valid = 0;
    snp_hdr = '0;
    snprsp_credit = 0;
    next_snoop_tid = 8'h40;
    next_snoop_tag = 1;
    reads = 0;
    registers = 0;
    writebacks = 0;
    dropped_words = 0;
    snoop_max_latency = 0;
    fill_log = 0;
    reset_cycles = 0;
    for (int m = 0; m < 64; m++)
      register_per_map[m] = 0;
    clear_channels();
  endfunction

  function void clear_channels();
    responses.delete();
    snoop_queue.delete();
    snoop_outstanding.delete();
    second_beat = 0;
    rsp_credits = 0;
    snp_credits = 0;
    req_credits_held = 0;
    req_credits_owed = 0;
    req_credits_withheld = 0;
    snprsp_credits_held = 0;
    snprsp_credits_owed = 0;
    snprsp_credits_withheld = 0;
    writeback_second = 0;
    snprsp_second = 0;
    grant_wait = 0;
    granted = 0;
    unacked_registers = 0;
    last_reg_ack_cycle = -1;
    first_writeback_cycle = -1;
    first_credit_cycle = -1;
    first_message_cycle = -1;
    revoke_watch.delete();
    revoke_answered.delete();
    order_rules.delete();
  endfunction

  // MEMORY
  function logic [31:0] memory_word(longint pa_word);
    if (memory.exists(pa_word))
      return memory[pa_word];
    return initial_word(pa_word);
  endfunction

  function void other_write(longint pa_word, logic [31:0] value);
    if (owned.exists(pa_word))
      fail("l2_other_write", $sformatf("word %0h is registered by the cluster", pa_word));
    memory[pa_word] = value;
    model.other_write(pa_word, value);
  endfunction

  // TEST INTERFACE
  function int send_snoop(int kind, logic [33:0] addr, logic [15:0] mask, bit measure = 0);
    snoop_t s;
    s.tag = next_snoop_tag;
    s.kind = kind;
    s.addr = addr;
    s.mask = mask;
    s.measure = measure;
    next_snoop_tag++;
    snoop_queue.push_back(s);
    // A REVOKE follows another agent's REGISTER, which the directory takes at once.
    if (kind == REVOKE)
      for (int w = 0; w < WORDS; w++)
        if (mask[w])
          owned.delete(longint'(addr) * 16 + w);
    return s.tag;
  endfunction

  function bit snoop_done(int tag);
    return snoop_answer.exists(tag);
  endfunction

  function int snoop_kind(int tag);
    if (snoop_answer.exists(tag))
      return snoop_answer[tag];
    return -1;
  endfunction

  function int snoop_latency_of(int tag);
    if (snoop_latency.exists(tag))
      return snoop_latency[tag];
    return -1;
  endfunction

  function longint snoop_answered_at(int tag);
    if (snoop_answer_cycle.exists(tag))
      return snoop_answer_cycle[tag];
    return -1;
  endfunction

  // After a REVOKE's answer the directory may name the cluster owner of a word that the block holds
  // Invalid only until the WRITEBACK of the revoked word arrives.
  function void revoke_owner_check(longint pa_word);
    if (owned.exists(pa_word) && !model.registered(pa_word))
      fail("l2_revoke_owner", $sformatf("cycle %0d directory names the cluster owner of word %0h, which the block holds Invalid since its REVOKE answer at cycle %0d, and no WRITEBACK of it followed",
                                        cycle, pa_word, revoke_answered[pa_word]));
    revoke_watch.delete(pa_word);
    revoke_answered.delete(pa_word);
  endfunction

  function bit revoke_owner_pending();
    foreach (revoke_watch[pa_word])
      if (owned.exists(pa_word) && !model.registered(pa_word))
        return 1;
    return 0;
  endfunction

  function void revoke_check();
    longint words [$];
    foreach (revoke_watch[pa_word])
      words.push_back(pa_word);
    foreach (words[i])
      revoke_owner_check(words[i]);
  endfunction

  // The test knows that the bank made the first message before the second, for example a REGISTER of a
  // store answered before a load of the same line was taken.
  function void expect_order(string name, longint line, int first_kind, logic [15:0] first_mask,
                             int then_kind, logic [15:0] then_mask);
    order_rule_t r;
    r.line = line;
    r.first_kind = first_kind;
    r.first_mask = first_mask;
    r.then_kind = then_kind;
    r.then_mask = then_mask;
    r.name = name;
    order_rules.push_back(r);
  endfunction

  function int order_rules_open();
    return order_rules.size();
  endfunction

  function string request_name(int kind);
    case (kind)
      READ: return "READ";
      REGISTER: return "REGISTER";
      WRITEBACK: return "WRITEBACK";
      default: return $sformatf("kind %0d", kind);
    endcase
  endfunction

  function void check_order(int kind, longint line, logic [15:0] mask);
    for (int i = order_rules.size() - 1; i >= 0; i--) begin
      if (order_rules[i].line != line)
        continue;
      if (kind == order_rules[i].first_kind && (mask & order_rules[i].first_mask) != 0)
        order_rules.delete(i);
      else if (kind == order_rules[i].then_kind && (mask & order_rules[i].then_mask) != 0) begin
        fail(order_rules[i].name, $sformatf("cycle %0d %s of line %0h mask %04h arrived before %s mask %04h of that line",
                                            cycle, request_name(kind), line, mask, request_name(order_rules[i].first_kind),
                                            order_rules[i].first_mask));
        order_rules.delete(i);
      end
    end
  endfunction

  function int writebacks_to(longint pa_page);
    if (writebacks_of_page.exists(pa_page))
      return writebacks_of_page[pa_page];
    return 0;
  endfunction

  function bit is_owned(longint pa_word);
    return owned.exists(pa_word);
  endfunction

  function int reads_pending();
    int count;
    count = 0;
    foreach (responses[i])
      if (responses[i].kind == DATA)
        count++;
    return count;
  endfunction

  function longint next_due();
    if (responses.size() == 0)
      return -1;
    return responses[0].due;
  endfunction

  function void release_credits();
    withhold_req_credits = 0;
    req_credits_owed += req_credits_withheld;
    req_credits_withheld = 0;
    withhold_snprsp_credits = 0;
    snprsp_credits_owed += snprsp_credits_withheld;
    snprsp_credits_withheld = 0;
  endfunction

  function bit idle();
    return responses.size() == 0 && !second_beat && snoop_queue.size() == 0 && snoop_outstanding.size() == 0
           && !writeback_second && !snprsp_second && unacked_registers == 0 && !revoke_owner_pending();
  endfunction

  function string directory_check();
    longint words [$];
    int mismatches;
    string first;
    mismatches = 0;
    first = "";
    foreach (owned[pa_word])
      if (!model.registered(pa_word)) begin
        if (mismatches == 0)
          first = $sformatf("word %0h owned at the directory but not Registered in the model", pa_word);
        mismatches++;
      end
    model.registered_words(words);
    foreach (words[i])
      if (!owned.exists(words[i])) begin
        if (mismatches == 0)
          first = $sformatf("word %0h Registered in the model but not owned at the directory", words[i]);
        mismatches++;
      end
    if (mismatches == 0)
      return "";
    return $sformatf("%0d mismatches, first: %s", mismatches, first);
  endfunction

  function string credits_check();
    if (rsp_credits != RSP_CREDITS || snp_credits != SNP_CREDITS)
      return $sformatf("idle credits l2_rsp %0d (expected %0d), l2_snp %0d (expected %0d)",
                       rsp_credits, RSP_CREDITS, snp_credits, SNP_CREDITS);
    return "";
  endfunction

  // REQUESTS FROM THE BLOCK
  function void schedule(message_t m);
    int position;
    position = responses.size();
    while (position > 0 && responses[position - 1].due > m.due)
      position--;
    responses.insert(position, m);
  endfunction

  function void accept_read(header_t h);
    message_t m;
    if ($test$plusargs("trace"))
      $display("TRACE cycle %0d READ line %0h mask %04h", cycle, h.addr, h.mask);
    if (h.mask == 0)
      fail("l2_read", $sformatf("cycle %0d READ of line %0h with an empty mask", cycle, h.addr));
    check_order(READ, longint'(h.addr), h.mask);
    if (h.map != 0)
      fail("l2_read", $sformatf("cycle %0d READ with map field %0d", cycle, h.map));
    for (int w = 0; w < WORDS; w++)
      if (h.mask[w] && owned.exists(longint'(h.addr) * 16 + w))
        fail("l2_read", $sformatf("cycle %0d READ of word %0h that the directory names the cluster owner of", cycle, longint'(h.addr) * 16 + w));
    m.due = cycle + read_latency;
    m.kind = DATA;
    m.tid = h.tid;
    m.addr = h.addr;
    m.mask = h.mask;
    for (int w = 0; w < WORDS; w++)
      m.data[32*w +: 32] = h.mask[w] ? memory_word(longint'(h.addr) * 16 + w) : ~initial_word(longint'(h.addr) * 16 + w);
    m.bank = model.bank_of_line(longint'(h.addr));
    reads++;
    if (reads_of_line.exists(longint'(h.addr)))
      reads_of_line[longint'(h.addr)]++;
    else
      reads_of_line[longint'(h.addr)] = 1;
    schedule(m);
  endfunction

  function void accept_register(header_t h);
    message_t m;
    int expected_map;
    if ($test$plusargs("trace"))
      $display("TRACE cycle %0d REGISTER line %0h mask %04h map %0d", cycle, h.addr, h.mask, h.map);
    expected_map = model.map_of_pa(longint'(h.addr) >> 2);
    if (h.mask == 0)
      fail("l2_register", $sformatf("cycle %0d REGISTER of line %0h with an empty mask", cycle, h.addr));
    check_order(REGISTER, longint'(h.addr), h.mask);
    if (expected_map != int'(h.map))
      fail("l2_register", $sformatf("cycle %0d REGISTER of line %0h names map %0d, page installed for map %0d",
                                    cycle, h.addr, h.map, expected_map));
    for (int w = 0; w < WORDS; w++)
      if (h.mask[w])
        owned[longint'(h.addr) * 16 + w] = 1;
    registers++;
    register_per_map[h.map]++;
    unacked_registers++;
    m.due = cycle + ack_latency;
    m.kind = REG_ACK;
    m.tid = h.tid;
    m.addr = h.addr;
    m.mask = h.mask;
    m.data = '0;
    m.bank = -1;
    schedule(m);
  endfunction

  function void accept_writeback(header_t h, logic [511:0] data);
    message_t m;
    longint pa_word;
    int verdict;
    if (h.map != 0)
      fail("l2_writeback", $sformatf("cycle %0d WRITEBACK with map field %0d", cycle, h.map));
    check_order(WRITEBACK, longint'(h.addr), h.mask);

    // The L2 takes the words that the directory names this cluster owner of and drops the others, which
    // another agent has registered since.
    for (int w = 0; w < WORDS; w++) begin
      if (!h.mask[w])
        continue;
      pa_word = longint'(h.addr) * 16 + w;
      if (model.revoke_due(pa_word))
        verdict = model.revoke_writeback_check(pa_word, data[32*w +: 32]);
      else
        verdict = model.writeback_check(pa_word, data[32*w +: 32]);
      if (verdict == 1)
        fail("l2_writeback", $sformatf("cycle %0d WRITEBACK of word %0h that no retire or REVOKE gives up", cycle, pa_word));
      else if (verdict == 2)
        fail("l2_writeback", $sformatf("cycle %0d WRITEBACK of word %0h carries %08h", cycle, pa_word, data[32*w +: 32]));
      if (owned.exists(pa_word)) begin
        owned.delete(pa_word);
        memory[pa_word] = data[32*w +: 32];
      end
      else
        dropped_words++;
      model.l2_value(pa_word, memory_word(pa_word));
      revoke_watch.delete(pa_word);
      revoke_answered.delete(pa_word);
    end
    if ($test$plusargs("trace"))
      $display("TRACE cycle %0d WRITEBACK line %0h mask %04h", cycle, h.addr, h.mask);
    writebacks++;
    if (writebacks_of_page.exists(longint'(h.addr) >> 2))
      writebacks_of_page[longint'(h.addr) >> 2]++;
    else
      writebacks_of_page[longint'(h.addr) >> 2] = 1;
    if (first_writeback_cycle < 0)
      first_writeback_cycle = cycle;
    m.due = cycle + ack_latency;
    m.kind = WB_ACK;
    m.tid = h.tid;
    m.addr = h.addr;
    m.mask = h.mask;
    m.data = '0;
    m.bank = -1;
    schedule(m);
  endfunction

  // SNOOP ANSWERS
  function void accept_snoop_answer(header_t h, logic [511:0] data);
    int index;
    int latency;
    snoop_t s;
    bit ok;
    string reason;
    index = -1;
    foreach (snoop_outstanding[i])
      if (snoop_outstanding[i].tid == h.tid) begin
        index = i;
        break;
      end
    if (index < 0) begin
      fail("l2_snoop_answer", $sformatf("cycle %0d snoop answer with tid %0h matches no snoop", cycle, h.tid));
      return;
    end
    s = snoop_outstanding[index];
    snoop_outstanding.delete(index);

    // An answer is taken here with its last beat, so a SNP_DATA counts to its second beat, as a DMA read
    // counts to its last R beat.
    latency = int'(cycle - 1 - s.taken);
    snoop_answer[s.tag] = int'(h.kind);
    snoop_latency[s.tag] = latency;
    snoop_answer_cycle[s.tag] = cycle;
    if (s.measure && latency > snoop_max_latency)
      snoop_max_latency = latency;
    ok = 1;
    reason = "";
    if (h.addr != s.addr || h.map != 0) begin
      ok = 0;
      reason = $sformatf("header addr %0h map %0d, snoop addr %0h", h.addr, h.map, s.addr);
    end
    else if (s.either_mask != 0 && int'(h.kind) == SNP_NACK) begin
      ok = 1;
    end
    else if (int'(h.kind) != s.answer && !(s.either_mask != 0 && int'(h.kind) == (s.kind == FWD_READ ? SNP_DATA : SNP_ACK))) begin
      ok = 0;
      reason = $sformatf("kind %0d, expected %0d", h.kind, s.answer);
    end
    else if (int'(h.kind) != SNP_NACK && (h.mask & ~(s.answer_mask | s.either_mask)) != 0) begin
      ok = 0;
      reason = $sformatf("mask %04h, expected %04h", h.mask, s.answer_mask);
    end
    else if (int'(h.kind) != SNP_NACK && s.either_mask == 0 && h.mask != s.answer_mask) begin
      ok = 0;
      reason = $sformatf("mask %04h, expected %04h", h.mask, s.answer_mask);
    end
    else if (int'(h.kind) == SNP_DATA) begin
      for (int w = 0; w < WORDS; w++)
        if (h.mask[w] && data[32*w +: 32] !== s.answer_data[32*w +: 32]) begin
          ok = 0;
          reason = $sformatf("word %0d carries %08h, expected %08h", w, data[32*w +: 32], s.answer_data[32*w +: 32]);
          break;
        end
    end
    if (!ok)
      fail("l2_snoop_answer", $sformatf("cycle %0d %s of line %0h: %s", cycle, s.kind == FWD_READ ? "FWD_READ" : "REVOKE", s.addr, reason));
    if (s.kind == REVOKE)
      for (int w = 0; w < WORDS; w++)
        if (s.mask[w]) begin
          revoke_watch[longint'(s.addr) * 16 + w] = 0;
          revoke_answered[longint'(s.addr) * 16 + w] = cycle;
        end
  endfunction

  // ONE RISING EDGE OF CLK
  function void step(logic rst_n, logic req_valid, logic [66:0] req_hdr, logic [255:0] req_data, logic rsp_credit,
                     logic snp_credit, logic snprsp_valid, logic [66:0] snprsp_hdr, logic [255:0] snprsp_data);
    header_t h;
    message_t m;
    snoop_t s;
    if (!rst_n) begin
      reset_cycles++;
      if (armed && reset_cycles > RESET_ENTRY_CYCLES) begin
        if (req_valid === 1'b1 || snprsp_valid === 1'b1)
          fail("l2_reset", $sformatf("cycle %0d message from the block while rst_n is low", cycle));
        if (rsp_credit === 1'b1 || snp_credit === 1'b1)
          fail("l2_reset", $sformatf("cycle %0d credit from the block while rst_n is low", cycle));
      end

      // The router resets with the cluster, and the SoC releases the cluster's registrations.
      clear_channels();
      owned.delete();
      req_credit = 0;
      rsp_valid = 0;
      snp_valid = 0;
      snprsp_credit = 0;
    end
    else begin
      reset_cycles = 0;

      // Request channel
      if (req_valid === 1'b1) begin
        if (first_message_cycle < 0)
          first_message_cycle = cycle;
        if (req_credits_held <= 0)
          fail("l2_req_credit", $sformatf("cycle %0d l2_req beat without a credit", cycle));
        else
          req_credits_held--;
        if (withhold_req_credits)
          req_credits_withheld++;
        else
          req_credits_owed++;
        if (writeback_second) begin
          accept_writeback(writeback_header, {req_data, writeback_beat0});
          writeback_second = 0;
        end
        else begin
          h = header_t'(req_hdr);
          case (int'(h.kind))
            READ: accept_read(h);
            REGISTER: accept_register(h);
            WRITEBACK: begin
              writeback_header = h;
              writeback_beat0 = req_data;
              writeback_second = 1;
            end
            default: fail("l2_req_kind", $sformatf("cycle %0d message kind %0d", cycle, h.kind));
          endcase
        end
      end
      else if (writeback_second) begin
        fail("l2_writeback", $sformatf("cycle %0d WRITEBACK second beat missing", cycle));
        writeback_second = 0;
      end

      // Credits from the block
      if (rsp_credit === 1'b1) begin
        rsp_credits++;
        if (first_credit_cycle < 0)
          first_credit_cycle = cycle;
        if (rsp_credits > RSP_CREDITS)
          fail("l2_rsp_credit", $sformatf("cycle %0d block holds %0d l2_rsp credits free, more than %0d", cycle, rsp_credits, RSP_CREDITS));
      end
      if (snp_credit === 1'b1) begin
        snp_credits++;
        if (first_credit_cycle < 0)
          first_credit_cycle = cycle;
        if (snp_credits > SNP_CREDITS)
          fail("l2_snp_credit", $sformatf("cycle %0d block holds %0d l2_snp credits free, more than %0d", cycle, snp_credits, SNP_CREDITS));
      end

      // Snoop answers
      if (snprsp_valid === 1'b1) begin
        if (first_message_cycle < 0)
          first_message_cycle = cycle;
        if (snprsp_credits_held <= 0)
          fail("l2_snprsp_credit", $sformatf("cycle %0d l2_snprsp beat without a credit", cycle));
        else
          snprsp_credits_held--;
        if (withhold_snprsp_credits)
          snprsp_credits_withheld++;
        else
          snprsp_credits_owed++;
        if (snprsp_second) begin
          accept_snoop_answer(snprsp_header0, {snprsp_data, snprsp_beat0});
          snprsp_second = 0;
        end
        else begin
          h = header_t'(snprsp_hdr);
          if (int'(h.kind) == SNP_DATA) begin
            snprsp_header0 = h;
            snprsp_beat0 = snprsp_data;
            snprsp_second = 1;
          end
          else if (int'(h.kind) == SNP_ACK || int'(h.kind) == SNP_NACK)
            accept_snoop_answer(h, '0);
          else
            fail("l2_snprsp_kind", $sformatf("cycle %0d snoop answer kind %0d", cycle, h.kind));
        end
      end
      else if (snprsp_second) begin
        fail("l2_snoop_answer", $sformatf("cycle %0d SNP_DATA second beat missing", cycle));
        snprsp_second = 0;
      end

      // Credits granted after reset
      // With a delay of 1 the first credit pulse is in the cycle after the first edge that samples rst_n high.
      if (!granted) begin
        grant_wait++;
        if (grant_wait >= grant_delay) begin
          granted = 1;
          req_credits_owed += req_grant;
          snprsp_credits_owed += snprsp_grant;
        end
      end

      // Credit returns
      if (req_credits_owed > 0) begin
        req_credits_owed--;
        req_credits_held++;
        req_credit = 1;
      end
      else
        req_credit = 0;
      if (snprsp_credits_owed > 0) begin
        snprsp_credits_owed--;
        snprsp_credits_held++;
        snprsp_credit = 1;
      end
      else
        snprsp_credit = 0;

      // Responses
      if (second_beat) begin
        rsp_valid = 1;
        rsp_hdr = ~rsp_hdr;
        rsp_data = current.data[511:256];
        rsp_credits--;
        second_beat = 0;
      end
      else if (responses.size() > 0 && responses[0].due <= cycle && rsp_credits >= (responses[0].kind == DATA ? 2 : 1)) begin
        m = responses.pop_front();
        h.kind = 3'(m.kind);
        h.tid = m.tid;
        h.addr = m.addr;
        h.mask = m.mask;
        h.map = '0;
        rsp_valid = 1;
        rsp_hdr = h;
        rsp_credits--;
        if (m.kind == DATA) begin
          rsp_data = m.data[255:0];
          current = m;
          second_beat = 1;
          model.fill_delivered(longint'(m.addr), m.mask);
          if (fill_log && m.bank >= 0)
            fill_times[m.bank].push_back(cycle);
        end
        else begin
          rsp_data = {8{random32()}};
          if (m.kind == REG_ACK) begin
            unacked_registers--;
            last_reg_ack_cycle = cycle;
          end
        end
      end
      else begin
        rsp_valid = 0;
        rsp_hdr = {3'd0, 64'(random32()) << 32 | 64'(random32())};
        rsp_data = {8{random32()}};
      end

      // Revoked words without their WRITEBACK
      // Their age counts only while the block has l2_req credits coming.
      if (!withhold_req_credits) begin
        longint expired [$];
        foreach (revoke_watch[pa_word]) begin
          revoke_watch[pa_word]++;
          if (revoke_watch[pa_word] > REVOKE_WRITEBACK_BOUND)
            expired.push_back(pa_word);
        end
        foreach (expired[i])
          revoke_owner_check(expired[i]);
      end

      // Snoops
      // A held snoop stands for one that the network delays.
      if (hold_snoops && release_snoops_at >= 0 && cycle >= release_snoops_at) begin
        hold_snoops = 0;
        release_snoops_at = -1;
      end
      if (snoop_queue.size() > 0 && snp_credits > 0 && !hold_snoops) begin
        s = snoop_queue.pop_front();
        s.tid = next_snoop_tid;
        next_snoop_tid++;
        model.snoop(s.kind, longint'(s.addr), s.mask, s.answer, s.answer_mask, s.answer_data, s.either_mask);
        s.taken = cycle + 1;
        h.kind = 3'(s.kind);
        h.tid = s.tid;
        h.addr = s.addr;
        h.mask = s.mask;
        h.map = '0;
        snp_valid = 1;
        snp_hdr = h;
        snp_credits--;
        snoop_outstanding.push_back(s);
      end
      else begin
        snp_valid = 0;
        snp_hdr = {3'd0, 64'(random32())};
      end
    end
  endfunction

endclass

  // The bench's L2, made by its port module before the first clock edge
  spm_tb_l2 l2;

endpackage
