package spm_tb_tests_pkg;
  import spm_tb_pkg::*;
  import spm_ref_pkg::*;
  import spm_tb_core_pkg::*;
  import spm_tb_l2_pkg::*;
  import spm_tb_dma_pkg::*;
  import spm_tb_csr_pkg::*;

  // BOUNDS AND CONSTANTS OF THE RUNS
  localparam int PHASE_BOUND = 1024;
  localparam int SWEEP_BOUND = 300;
  localparam int REFUSE_SET = 33;

class spm_tb_tests;

  bit install_waits_tlb;

  // STEPS
  task tick(int count = 1);
    repeat (count) @(tick_event);
  endtask

  function logic [16:0] offset_of(int page, int line);
    return 17'((page << 8) | (line << 6));
  endfunction

  function longint line_of(int page, int line);
    return model.page_pa[page] * 4 + line;
  endfunction

  function logic [39:0] address_of(int page, int line);
    return 40'(line_of(page, line) << 6);
  endfunction

  // CORES BY NUMBER
  function int core_push(int core, bit write, logic [16:0] offset, logic [5:0] map,
                         logic [511:0] wdata = '0, logic [63:0] be = '1, bit measure = 0);
    return cores[core].push(write, offset, map, wdata, be, 1, measure);
  endfunction

  function int load(int core, int map, int page, int line, logic [63:0] be = '1, bit measure = 0);
    return core_push(core, 0, offset_of(page, line), 6'(map), '0, be, measure);
  endfunction

  function int store(int core, int map, int page, int line, logic [511:0] data, logic [63:0] be = '1);
    return core_push(core, 1, offset_of(page, line), 6'(map), data, be, 0);
  endfunction

  function int core_pending(int core);
    return cores[core].pending();
  endfunction

  function longint accepted_at(int core, int tag);
    return cores[core].accepted_at(tag);
  endfunction

  function longint responded_at(int core, int tag);
    return cores[core].responded_at(tag);
  endfunction

  function void reuse_ids(bit on);
    foreach (cores[c])
      cores[c].reuse_ids = on;
  endfunction

  function void count_window(longint start, longint stop);
    foreach (cores[c])
      cores[c].clear_window(start, stop);
  endfunction

  function longint window_accepts();
    longint total;
    total = 0;
    foreach (cores[c])
      total += cores[c].window_accepts;
    return total;
  endfunction

  function int max_load_latency();
    int worst;
    worst = 0;
    foreach (cores[c])
      if (cores[c].max_measured_latency > worst)
        worst = cores[c].max_measured_latency;
    return worst;
  endfunction

  function bit cores_idle();
    foreach (cores[c])
      if (cores[c].pending() != 0)
        return 0;
    return 1;
  endfunction

  function bit all_idle();
    return cores_idle() && dma.idle() && l2.idle();
  endfunction

  function int reads_of(longint line_addr);
    return l2.reads_of_line.exists(line_addr) ? l2.reads_of_line[line_addr] : 0;
  endfunction

  // WAITS
  task wait_core(int core, int tag, string name, int timeout = 5000);
    longint start;
    start = cycle;
    while (responded_at(core, tag) < 0) begin
      if (cycle - start > timeout) begin
        fail(name, $sformatf("cycle %0d core %0d request %0d not answered in %0d cycles", cycle, core, tag, timeout));
        return;
      end
      tick();
    end
  endtask

  task wait_accept(int core, int tag, string name, int timeout = 5000);
    longint start;
    start = cycle;
    while (accepted_at(core, tag) < 0) begin
      if (cycle - start > timeout) begin
        fail(name, $sformatf("cycle %0d core %0d request %0d not accepted in %0d cycles", cycle, core, tag, timeout));
        return;
      end
      tick();
    end
  endtask

  task wait_dma(int tag, string name, int timeout = 5000);
    longint start;
    start = cycle;
    while (!dma.done(tag)) begin
      if (cycle - start > timeout) begin
        fail(name, $sformatf("cycle %0d DMA burst %0d not finished in %0d cycles", cycle, tag, timeout));
        return;
      end
      tick();
    end
  endtask

  task wait_snoop(int tag, string name, int timeout = 2000);
    longint start;
    start = cycle;
    while (!l2.snoop_done(tag)) begin
      if (cycle - start > timeout) begin
        fail(name, $sformatf("cycle %0d snoop %0d not answered in %0d cycles", cycle, tag, timeout));
        return;
      end
      tick();
    end
  endtask

  task quiet(string name, int timeout = 20000);
    int calm;
    longint start;
    calm = 0;
    start = cycle;
    while (calm < 4) begin
      tick();
      calm = all_idle() ? calm + 1 : 0;
      if (cycle - start > timeout) begin
        fail(name, $sformatf("cycle %0d traffic still open after %0d cycles (cores %0d %0d %0d %0d, dma %0b, l2 %0b)",
                             cycle, timeout, cores[0].pending(), cores[1].pending(), cores[2].pending(), cores[3].pending(),
                             dma.idle(), l2.idle()));
        return;
      end
    end
  endtask

  // CONTROL PORT
  task csr_access(bit write, logic [11:0] addr, logic [31:0] data, logic [3:0] strb,
                            output int resp, output logic [31:0] read_data);
    int tag;
    tag = csr.push(write, addr, data, strb);
    while (!csr.done(tag))
      tick();
    resp = csr.response(tag);
    read_data = csr.read_data(tag);
  endtask

  task csr_write_resp(logic [11:0] addr, logic [31:0] data, output int resp, input logic [3:0] strb = 4'hF);
    logic [31:0] unused;
    csr_access(1, addr, data, strb, resp, unused);
  endtask

  task csr_write(logic [11:0] addr, logic [31:0] data, string name = "csr_write");
    int resp;
    logic [31:0] unused;
    csr_access(1, addr, data, 4'hF, resp, unused);
    if (resp != int'(OKAY))
      fail(name, $sformatf("cycle %0d write of %03h answered %0d", cycle, addr, resp));
  endtask

  task csr_read(logic [11:0] addr, output logic [31:0] data, input string name = "csr_read");
    int resp;
    csr_access(0, addr, 32'd0, 4'hF, resp, data);
    if (resp != int'(OKAY))
      fail(name, $sformatf("cycle %0d read of %03h answered %0d", cycle, addr, resp));
  endtask

  task wait_status_low(int bit_index, string name, int timeout = 30000);
    logic [31:0] status;
    longint start;
    start = cycle;
    forever begin
      csr_read(REG_STATUS, status, name);
      if (!status[bit_index])
        break;
      if (cycle - start > timeout) begin
        fail(name, $sformatf("cycle %0d STATUS bit %0d still high after %0d cycles", cycle, bit_index, timeout));
        break;
      end
    end
  endtask

  // TLB AND DESCRIPTORS

  function int free_way(longint vpn);
    int set;
    set = int'(vpn & 63);
    for (int w = 0; w < 4; w++)
      if (!model.tlb_valid[set][w] || model.tlb_vpn[set][w] == vpn)
        return w;
    return 0;
  endfunction

  task tlb_entry(longint vpn, longint ppn);
    int way;
    logic [63:0] v;
    logic [63:0] p;
    way = free_way(vpn);
    v = 64'(vpn);
    p = 64'(ppn);
    csr_write(REG_TLB_STAGE_LO, v[31:0]);
    csr_write(REG_TLB_STAGE_HI, {1'b1, 27'd0, v[35:32]});
    csr_write(REG_TLB_STAGE_PA, {4'd0, p[27:0]});
    csr_write(REG_TLB_WRITE, 32'(way));
    model.tlb_write(vpn, ppn, 1, way);
  endtask

  task tlb_write_way(longint vpn, longint ppn, int way, bit valid);
    logic [63:0] v;
    logic [63:0] p;
    v = 64'(vpn);
    p = 64'(ppn);
    csr_write(REG_TLB_STAGE_LO, v[31:0]);
    csr_write(REG_TLB_STAGE_HI, {valid, 27'd0, v[35:32]});
    csr_write(REG_TLB_STAGE_PA, {4'd0, p[27:0]});
    csr_write(REG_TLB_WRITE, 32'(way));
    model.tlb_write(vpn, ppn, valid, way);
  endtask

  // Both bases must agree in their low four bits, as a TLB entry maps 16 pages of 256 bytes.
  task tlb_range(longint va_page, longint pa_page, int count);
    for (longint vpn = va_page >> 4; vpn <= (va_page + count - 1) >> 4; vpn++)
      tlb_entry(vpn, (pa_page >> 4) + (vpn - (va_page >> 4)));
  endtask

  function void linear_words(int base, int count, longint va_page, bit coherent, output logic [31:0] words [8]);
    logic [63:0] va;
    va = 64'(va_page);
    words[0] = 32'(base) | (32'(count) << 16) | (32'(coherent) << 31);
    words[1] = va[31:0];
    words[2] = {24'd0, va[39:32]};
    words[3] = 32'd9;
    words[4] = 32'd1;
    words[5] = 32'd1;
    words[6] = 32'd1;
    words[7] = 32'd0;
  endfunction

  function void strided_words(int base, int count, longint va_page, bit coherent, int field_log2, int row_log2,
                                        int object_size, int row_stride, int row_count, output logic [31:0] words [8]);
    logic [63:0] va;
    va = 64'(va_page);
    words[0] = 32'(base) | (32'(count) << 16) | (32'(coherent) << 31);
    words[1] = va[31:0];
    words[2] = {24'd0, va[39:32]};
    words[3] = 32'(field_log2) | (32'(row_log2) << 8);
    words[4] = 32'(object_size);
    words[5] = 32'(row_stride);
    words[6] = 32'(row_count);
    words[7] = 32'd0;
  endfunction

  task commit(int map, logic [31:0] words [8], bit enable, output int resp, input bit stage = 1);
    if (enable && stage)
      for (int i = 0; i < 8; i++)
        csr_write(REG_DESC_STAGE + 12'(4 * i), words[i]);
    csr_write_resp(REG_DESC_COMMIT, 32'(map) | (32'(enable) << 8), resp);
    if (resp == int'(OKAY)) begin
      install_waits_tlb = model.commit(map, words, enable);
      l2.register_per_map[map] = 0;
    end
  endtask

  task finish_install(string name);
    logic [31:0] status;
    logic [31:0] info;
    string reason;
    wait_status_low(STATUS_INSTALL_BUSY, name);
    csr_read(REG_STATUS, status);
    csr_read(REG_REFUSE_INFO, info);
    reason = "";
    if (install_waits_tlb)
      reason = "install ended while a page has no TLB entry";
    else if (status[STATUS_REFUSED] != model.refused)
      reason = $sformatf("STATUS.REFUSED %0b, expected %0b (cause %0d)", status[STATUS_REFUSED], model.refused,
                         model.refuse_cause);
    else if (!model.refused && info != 0)
      reason = $sformatf("REFUSE_INFO %08h after a commit that was not refused", info);
    else if (model.refused && (int'(info[15:14]) != model.refuse_cause || int'(info[5:0]) != model.refuse_map))
      reason = $sformatf("REFUSE_INFO cause %0d map %0d, expected cause %0d map %0d", info[15:14], info[5:0],
                         model.refuse_cause, model.refuse_map);
    else if (model.refused && model.refuse_cause != 3
             && (int'(info[11:6]) != model.refuse_set || int'(info[13:12]) != model.refuse_bank))
      reason = $sformatf("REFUSE_INFO set %0d bank %0d, expected set %0d bank %0d", info[11:6], info[13:12],
                         model.refuse_set, model.refuse_bank);
    check(reason == "", name, reason);
  endtask

  task install(string name, int map, logic [31:0] words [8]);
    int resp;
    commit(map, words, 1, resp);
    if (resp != int'(OKAY)) begin
      check(0, name, $sformatf("commit of map %0d answered %0d", map, resp));
      return;
    end
    finish_install(name);
  endtask

  task install_linear(string name, int map, int base, int count, longint va_page, longint pa_page, bit coherent);
    logic [31:0] words [8];
    tlb_range(va_page, pa_page, count);
    linear_words(base, count, va_page, coherent, words);
    install(name, map, words);
  endtask

  task unmap(string name, int map);
    logic [31:0] words [8];
    int resp;
    foreach (words[i])
      words[i] = 0;
    commit(map, words, 0, resp);
    if (resp != int'(OKAY))
      check(0, name, $sformatf("unmap of map %0d answered %0d", map, resp));
    else
      finish_install(name);
  endtask

  task wait_tlb_miss(string name, longint vpn);
    logic [31:0] status;
    logic [31:0] low;
    logic [31:0] high;
    status = 0;
    for (int i = 0; i < 50 && !status[STATUS_TLB_MISS]; i++)
      csr_read(REG_STATUS, status);
    csr_read(REG_TLB_MISS_VPN_LO, low);
    csr_read(REG_TLB_MISS_VPN_HI, high);
    check(status[STATUS_TLB_MISS] && {high[3:0], low} == 36'(vpn), name,
          $sformatf("STATUS %08h, TLB_MISS_VPN %0h, expected %0h", status, {high[3:0], low}, vpn));
  endtask

  // PHASE END
  task phase_end(string name, output longint duration, input int bound = 4000);
    int resp;
    longint start;
    logic [31:0] status;
    csr_write_resp(REG_CTRL, 32'd1, resp);
    start = csr.last_w_cycle;
    if (resp != int'(OKAY)) begin
      check(0, name, $sformatf("CTRL.PHASE_END answered %0d", resp));
      duration = 0;
      return;
    end
    model.phase_command(cycle);
    csr_read(REG_STATUS, status);
    if (!status[STATUS_PHASE_BUSY])
      fail(name, $sformatf("cycle %0d STATUS.PHASE_BUSY low in the first read after the command", cycle));
    wait_status_low(STATUS_PHASE_BUSY, name, bound);
    model.phase_apply();
    duration = cycle - start;
  endtask

  // CHECKPOINT
  task checkpoint(string name);
    string reason;
    logic [31:0] status;
    logic [31:0] value;
    int expected;
    quiet(name);
    reason = "";
    for (int m = 0; m < 64; m++)
      if (model.descriptors[m].valid) begin
        csr_write(REG_DIRTY_SELECT, 32'(m));
        csr_read(REG_DIRTY, value);
        expected = l2.register_per_map[m] > 65535 ? 65535 : l2.register_per_map[m];
        if (value[15:0] != 16'(expected) && reason == "")
          reason = $sformatf("map %0d DIRTY %0d, %0d REGISTER messages since its commit", m, value[15:0], expected);
      end
    check(reason == "", {name, "_dirty"}, reason);
    reason = l2.directory_check();
    check(reason == "", {name, "_directory"}, reason);
    reason = l2.credits_check();
    check(reason == "", {name, "_credits"}, reason);
    check(model.writebacks_outstanding() == 0, {name, "_writebacks"},
          $sformatf("%0d Registered words of retired pages never written back", model.writebacks_outstanding()));
    l2.revoke_check();
    check(model.revoke_writebacks_outstanding() == 0, {name, "_revoke_writebacks"},
          $sformatf("%0d words taken by a REVOKE never written back", model.revoke_writebacks_outstanding()));
    csr_read(REG_STATUS, status);
    check(status[STATUS_READY] && !status[STATUS_INSTALL_BUSY] && !status[STATUS_PHASE_BUSY], {name, "_status"},
          $sformatf("STATUS %08h", status));
  endtask

  // RESET
  task reset_both();
    rst_n_request = 0;
    ctrl_rst_n_request = 0;
    tick(8);
    armed = 1;
    tick(8);
    ctrl_rst_n_request = 1;
    @(ctrl_tick_event);
    rst_n_request = 1;
    tick(2);
  endtask

  task wait_ready(string name);
    longint start;
    wait_status_low_inverse(STATUS_READY, name);
    start = cycle;
    while (l2.rsp_credits < 8 || l2.snp_credits < 4) begin
      if (cycle - start > 500) begin
        fail(name, $sformatf("cycle %0d credits after reset l2_rsp %0d l2_snp %0d", cycle, l2.rsp_credits, l2.snp_credits));
        return;
      end
      tick();
    end
  endtask

  task wait_status_low_inverse(int bit_index, string name, int timeout = 2000);
    logic [31:0] status;
    longint start;
    start = cycle;
    forever begin
      csr_read(REG_STATUS, status, name);
      if (status[bit_index])
        break;
      if (cycle - start > timeout) begin
        fail(name, $sformatf("cycle %0d STATUS bit %0d still low after %0d cycles", cycle, bit_index, timeout));
        break;
      end
    end
  endtask


  // SHARED STEPS OF THE RUNS

  function int bank_page(int bank, int index);
    return 4 * index + bank;
  endfunction

  task other_write_line(longint line_addr);
    for (int w = 0; w < WORDS; w++)
      l2.other_write(line_addr * 16 + w, random32());
  endtask

  function int consecutive_run(int core, int tags [$]);
    int run;
    run = tags.size() > 0 ? 1 : 0;
    for (int i = 1; i < tags.size(); i++) begin
      if (accepted_at(core, tags[i]) != accepted_at(core, tags[i - 1]) + 1)
        break;
      run++;
    end
    return run;
  endfunction

  // WORKLOAD
  task test_workload();
    logic [255:0] beats [$];
    logic [31:0] strobes [$];
    int tag;
    int tags [$];
    longint start;
    longint stop;
    longint reads_before;
    longint registers_before;
    real accesses;
    real interval;
    real worst;
    int fills;
    longint first;
    longint last;
    int page;

    install_linear("workload_install", 0, 0, 256, 64'h40000, 64'h20000, 1);

    // Uncontended latencies
    for (int c = 0; c < 4; c++) begin
      tag = load(c, 0, c, 0);
      wait_core(c, tag, "workload_latency");
      tag = load(c, 0, c, 0, '1, 1);
      wait_core(c, tag, "workload_latency");
      tag = store(c, 0, c, 1, random_line());
      wait_core(c, tag, "workload_latency");
    end
    quiet("workload_latency");
    for (int c = 0; c < 4; c++) begin
      tag = l2.send_snoop(FWD_READ, 34'(line_of(c, 1)), 16'hFFFF, 1);
      wait_snoop(tag, "workload_latency");
      tag = dma.read(address_of(c, 0), 2, 1);
      wait_dma(tag, "workload_latency");
      tag = dma.read(address_of(c, 1), 2, 1);
      wait_dma(tag, "workload_latency");
    end

    // Registered lines
    for (int c = 0; c < 4; c++)
      for (int j = 1; j <= 8; j++)
        for (int l = 0; l < 4; l++)
          tag = store(c, 0, bank_page(c, j), l, random_line());
    quiet("workload_register");

    // Stream to own bank
    reads_before = l2.reads;
    registers_before = l2.registers;
    for (int c = 0; c < 4; c++)
      for (int i = 0; i < 700; i++) begin
        page = bank_page(c, 1 + int'(random_below(8)));
        if (random_below(2) == 0)
          tag = load(c, 0, page, int'(random_below(4)));
        else
          tag = store(c, 0, page, int'(random_below(4)), random_line());
      end
    start = cycle + 40;
    stop = start + 500;
    count_window(start, stop);
    while (cycle < stop)
      tick();
    accesses = real'(window_accepts()) / (4.0 * real'(stop - start));
    quiet("workload_stream");
    check(l2.reads == reads_before && l2.registers == registers_before, "workload_registered_lines_no_messages",
          $sformatf("%0d READ and %0d REGISTER for Registered lines", l2.reads - reads_before, l2.registers - registers_before));

    // Miss stream in every bank
    // Ids repeat here, so that a core keeps more misses open than it has ids.
    reuse_ids(1);
    for (int b = 0; b < 4; b++)
      l2.fill_times[b].delete();
    l2.fill_log = 1;
    for (int c = 0; c < 4; c++)
      for (int j = 9; j <= 48; j++)
        for (int l = 0; l < 4; l++)
          tag = load(c, 0, bank_page(c, j), l);
    start = cycle + 400;
    while (cores[0].queued() > 0 && cores[1].queued() > 0 && cores[2].queued() > 0 && cores[3].queued() > 0)
      tick();
    stop = cycle;
    l2.fill_log = 0;
    worst = 0.0;
    for (int b = 0; b < 4; b++) begin
      fills = 0;
      first = -1;
      last = -1;
      for (int i = 0; i < l2.fill_times[b].size(); i++)
        if (l2.fill_times[b][i] >= start && l2.fill_times[b][i] <= stop) begin
          if (first < 0)
            first = l2.fill_times[b][i];
          last = l2.fill_times[b][i];
          fills++;
        end
      if (fills < 2) begin
        fail("workload_fills", $sformatf("bank %0d had %0d fills in the window %0d to %0d", b, fills, start, stop));
        interval = 1.0e6;
      end
      else
        interval = real'(last - first) / real'(fills - 1);
      $display("NOTE bank %0d %0d fills from cycle %0d to %0d, %0.2f cycles apart", b, fills, first, last, interval);
      if (interval > worst)
        worst = interval;
    end
    quiet("workload_misses");
    reuse_ids(0);

    // Mixed traffic
    // Core c takes line c of every page, DMA the pages of indexes 1 to 4 and snoops those of 5 to 8, so no
    // two sources meet on a line and the order the specification leaves free never decides a result.
    for (int c = 0; c < 4; c++)
      for (int i = 0; i < 500; i++) begin
        page = bank_page(int'(random_below(4)), 49 + int'(random_below(15)));
        case (random_below(4))
          0: tag = load(c, 0, page, c);
          1: tag = load(c, 0, page, c, {random32(), random32()});
          2: tag = store(c, 0, page, c, random_line());
          default: tag = store(c, 0, page, c, random_line(), {random32(), random32()});
        endcase
      end
    for (int i = 0; i < 40; i++) begin
      page = bank_page(int'(random_below(4)), 1 + int'(random_below(4)));
      beats.delete();
      strobes.delete();
      for (int b = 0; b < 2 * (1 + int'(random_below(4))); b++) begin
        beats.push_back({8{random32()}});
        strobes.push_back(random_below(3) == 0 ? random32() : 32'hFFFF_FFFF);
      end
      if (random_below(2) == 0)
        tag = dma.write(address_of(page, 0), beats, strobes);
      else
        tag = dma.read(address_of(page, 0), beats.size());
    end
    for (int i = 0; i < 60; i++) begin
      page = bank_page(int'(random_below(4)), 5 + int'(random_below(4)));
      tag = l2.send_snoop(random_below(3) == 0 ? REVOKE : FWD_READ, 34'(line_of(page, int'(random_below(4)))),
                          16'(random32()) | 16'h1);
    end
    quiet("workload_mixed");

    $display("FIGURE bank_accesses_per_cycle %0.3f", accesses);
    $display("FIGURE fill_interval_cycles %0.2f", worst);
    $display("FIGURE load_hit_latency_cycles %0d", max_load_latency());
    $display("FIGURE snoop_hit_latency_cycles %0d", l2.snoop_max_latency);
    $display("FIGURE dma_hit_latency_cycles %0d", dma.max_measured_latency);
    checkpoint("workload_end");
  endtask

  // BASIC ACCESSES
  task test_basic();
    logic [31:0] value;
    logic [31:0] words [8];
    int tag;
    int tags [$];
    longint registers_before;
    longint line;
    longint pushed;
    bit fair;

    // Control registers
    csr_read(REG_ID, value);
    check(value == ID_VALUE, "basic_csr_id", $sformatf("ID %08h", value));
    csr_read(12'h100, value);
    check(value == 0, "basic_csr_unmapped_read", $sformatf("offset 100 reads %08h", value));
    csr_write(12'h104, 32'hFFFF_FFFF, "basic_csr_unmapped_write");
    for (int i = 0; i < 8; i++)
      csr_write(REG_DESC_STAGE + 12'(4 * i), 32'h1000_0001 * (i + 1));
    tags.delete();
    for (int i = 0; i < 8; i++) begin
      csr_read(REG_DESC_STAGE + 12'(4 * i), value);
      if (value != 32'h1000_0001 * (i + 1))
        tags.push_back(i);
    end
    check(tags.size() == 0, "basic_csr_stage_readback", $sformatf("%0d staging words read back wrong", tags.size()));

    // Linear and strided maps
    install_linear("basic_install_linear", 1, 0, 16, 64'h10000, 64'h30000, 1);
    tlb_range(64'h12000, 64'h32000, 64);
    strided_words(16, 16, 64'h12000, 0, 1, 1, 4, 16, 4, words);
    install("basic_install_strided", 2, words);

    // Misses, then hits
    for (int c = 0; c < 4; c++)
      for (int b = 0; b < 4; b++)
        tag = load(c, 1, bank_page(b, c), 0);
    quiet("basic_misses");
    tags.delete();
    for (int c = 0; c < 4; c++)
      for (int b = 0; b < 4; b++)
        if (reads_of(line_of(bank_page(b, c), 0)) != 1)
          tags.push_back(c);
    check(tags.size() == 0, "basic_one_read_a_miss", $sformatf("%0d lines without exactly one READ", tags.size()));
    for (int c = 0; c < 4; c++)
      for (int b = 0; b < 4; b++) begin
        tag = load(c, 1, bank_page(b, c), 0, '1, 1);
        wait_core(c, tag, "basic_hit_latency");
      end
    check(max_load_latency() <= 7, "basic_load_hit_latency", $sformatf("%0d cycles", max_load_latency()));
    $display("FIGURE load_hit_latency_cycles %0d", max_load_latency());

    // Load byte enables
    tag = load(0, 1, 0, 0, 64'h0000_00F0_0000_2000);
    tag = load(1, 1, 1, 0, 64'h0);
    tag = load(2, 1, 2, 0, 64'h8000_0000_0000_0001);

    // Partial and whole stores
    tag = store(1, 1, 1, 0, random_line(), 64'h0000_0000_0050_0000);
    tag = load(1, 1, 1, 0);
    line = line_of(2, 1);
    tag = store(2, 1, 2, 1, random_line(), 64'h0000_0000_8000_0000);
    wait_core(2, tag, "basic_partial_invalid");
    check(reads_of(line) >= 1, "basic_partial_store_fetches", "no READ for a partial store to an Invalid word");
    tag = load(2, 1, 2, 1);
    line = line_of(3, 2);
    tag = store(3, 1, 3, 2, random_line());
    tag = load(3, 1, 3, 2);
    wait_core(3, tag, "basic_full_store");
    check(reads_of(line) == 0, "basic_full_store_no_read", $sformatf("%0d READ for a whole-line store", reads_of(line)));

    // Store then load
    tag = store(0, 1, 4, 3, random_line(), 64'h0000_0000_0000_000F);
    tag = load(0, 1, 4, 3);
    tag = store(0, 1, 4, 3, random_line(), 64'hFFFF_0000_0000_0000);
    tag = load(0, 1, 4, 3);

    // Two misses, one line
    line = line_of(5, 2);
    tag = load(1, 1, 5, 2);
    tag = load(1, 1, 5, 2);
    tag = load(2, 1, 6, 2);
    tag = load(3, 1, 6, 2);
    quiet("basic_same_line");
    check(reads_of(line) == 1 && reads_of(line_of(6, 2)) == 1, "basic_two_misses_one_read",
          $sformatf("%0d and %0d READ", reads_of(line), reads_of(line_of(6, 2))));

    // Four cores, one bank
    for (int l = 1; l < 4; l++)
      tag = load(0, 1, 0, l);
    quiet("basic_round_robin");
    pushed = cycle;
    tags.delete();
    for (int c = 0; c < 4; c++)
      tags.push_back(load(c, 1, 0, c));
    quiet("basic_round_robin");
    fair = 1;
    for (int c = 0; c < 4; c++)
      if (accepted_at(c, tags[c]) - pushed > 8)
        fair = 0;
    check(fair, "basic_round_robin", "a core waited more than 8 cycles with three others on its bank");

    // Wrong map index
    registers_before = l2.registers;
    tag = load(0, 3, 0, 0);
    tag = load(1, 1, 16, 0);
    tag = load(2, 1, 100, 0);
    tag = store(3, 2, 0, 0, random_line());
    tag = store(3, 1, 17, 0, random_line());
    quiet("basic_wrong_map");
    check(l2.registers == registers_before, "basic_wrong_map_no_register",
          $sformatf("%0d REGISTER after refused stores", l2.registers - registers_before));
    tag = load(3, 1, 0, 0);

    // Strided maps
    for (int k = 0; k < 16; k++)
      tag = load(k % 4, 2, 16 + k, k % 4);
    quiet("basic_strided");
    tag = store(1, 2, 17, 1, random_line(), 64'h0F0F);
    tag = load(1, 2, 17, 1);
    tlb_range(64'h14000, 64'h34000, 112);
    strided_words(40, 40, 64'h14000, 1, 2, 2, 6, 40, 3, words);
    install("basic_install_fields", 7, words);
    tlb_range(64'h15000, 64'h35000, 256);
    strided_words(80, 24, 64'h15000, 0, 0, 3, 3, 100, 3, words);
    install("basic_install_objects", 8, words);
    check(model.descriptors[7].valid && model.descriptors[8].valid, "basic_geometry_installed",
          "the bench's strided descriptors were refused");
    for (int k = 0; k < 40; k++)
      tag = load(k % 4, 7, 40 + k, (k / 4) % 4);
    for (int k = 0; k < 24; k++)
      tag = load(k % 4, 8, 80 + k, k % 4);
    quiet("basic_geometry");

    // One core, one filling line
    for (int c = 0; c < 4; c++) begin
      tag = load(c, 7, 44 + c, 3);
      tag = store(c, 7, 44 + c, 3, random_line(), 64'h0000_0000_00F0_0000);
      tag = load(c, 7, 44 + c, 3);
      tag = store(c, 7, 44 + c, 3, random_line(), word_enables(16'h8001));
      tag = load(c, 7, 44 + c, 3, 64'hFFFF_0000_FFFF_0000);
      tag = store(c, 7, 44 + c, 3, random_line());
      tag = load(c, 7, 44 + c, 3);
    end

    checkpoint("basic_end");
  endtask

  // REMAP
  task test_remap();
    logic [31:0] words [8];
    logic [255:0] beats [$];
    logic [31:0] strobes [$];
    logic [511:0] line_data;
    logic [39:0] old_clean;
    logic [39:0] old_dirty;
    logic [39:0] unmapped_address;
    longint old_line;
    int tag;
    int resp;

    install_linear("remap_install", 2, 32, 8, 64'h50000, 64'h51000, 1);
    for (int p = 32; p < 36; p++)
      for (int l = 0; l < 4; l++)
        tag = load(p % 4, 2, p, l);
    tag = store(0, 2, 36, 0, random_line());
    tag = store(1, 2, 37, 1, random_line(), 64'h0000_0000_0000_0500);
    tag = store(2, 2, 38, 2, random_line(), word_enables(16'h00FF));
    tag = store(3, 2, 39, 3, random_line());
    quiet("remap_setup");
    old_clean = address_of(33, 0);
    old_dirty = address_of(36, 0);
    old_line = line_of(32, 0);

    // Staged words alone
    for (int i = 0; i < 4; i++)
      csr_write(REG_DESC_STAGE + 12'(4 * i), random32());
    for (int l = 0; l < 4; l++)
      tag = load(l, 2, 33, l);
    quiet("remap_staged");

    // Remap with loads waiting
    tlb_range(64'h60000, 64'h61000, 8);
    linear_words(32, 8, 64'h60000, 1, words);
    commit(2, words, 1, resp);
    check(resp == int'(OKAY), "remap_commit_okay", $sformatf("commit answered %0d", resp));
    tick(4);
    for (int p = 32; p < 40; p++)
      tag = load(p % 4, 2, p, 0);
    finish_install("remap_commit");
    quiet("remap_new_region");
    check(reads_of(line_of(32, 0)) == 1 && reads_of(old_line) == 1, "remap_loads_fetch_new_region",
          $sformatf("new line %0d READ, old line %0d READ", reads_of(line_of(32, 0)), reads_of(old_line)));

    // Old physical pages
    tag = dma.read(old_clean, 2);
    wait_dma(tag, "remap_old_read");
    check(dma.response(tag) == DECERR, "remap_old_pa_read_decerr", $sformatf("rresp %0d", dma.response(tag)));
    line_data = random_line();
    beats = '{line_data[255:0], line_data[511:256]};
    strobes = '{32'hFFFF_FFFF, 32'hFFFF_FFFF};
    tag = dma.write(old_dirty, beats, strobes);
    wait_dma(tag, "remap_old_write");
    check(dma.response(tag) == DECERR, "remap_old_pa_write_decerr", $sformatf("bresp %0d", dma.response(tag)));
    tag = dma.read(address_of(33, 0), 2);
    wait_dma(tag, "remap_new_read");
    check(dma.response(tag) == OKAY, "remap_new_pa_read_okay", $sformatf("rresp %0d", dma.response(tag)));

    // Overlapping descriptor
    tag = store(2, 2, 38, 0, random_line());
    tag = store(1, 2, 33, 1, random_line(), 64'h0000_FFFF_0000_0000);
    quiet("remap_dirty_again");
    install_linear("remap_overlap", 3, 36, 8, 64'h70000, 64'h71000, 1);
    tag = load(0, 2, 32, 0);
    tag = load(1, 2, 38, 0);
    tag = load(2, 3, 38, 0);
    tag = store(1, 3, 37, 0, random_line());
    quiet("remap_overlap_access");

    // Unmap
    unmapped_address = address_of(37, 0);
    unmap("remap_unmap", 3);
    tag = load(1, 3, 37, 0);
    tag = dma.read(unmapped_address, 2);
    wait_dma(tag, "remap_unmapped_read");
    check(dma.response(tag) == DECERR, "remap_unmapped_read_decerr", $sformatf("rresp %0d", dma.response(tag)));

    // First region again
    install_linear("remap_return", 4, 100, 8, 64'h50000, 64'h51000, 1);
    for (int k = 0; k < 8; k++)
      for (int l = 0; l < 4; l++)
        tag = load((k + l) % 4, 4, 100 + k, l);
    quiet("remap_return_loads");

    // Retired descriptor stays invalid
    // Map 32 loses its stash pages to map 37 and is then committed elsewhere. Being invalid, it has nothing
    // to retire, so map 37 keeps the pages.
    install_linear("remap_taken_first", 32, 120, 4, 64'h90100, 64'h91100, 1);
    tag = store(0, 32, 120, 0, random_line());
    quiet("remap_taken_setup");
    install_linear("remap_taken_over", 37, 120, 4, 64'h92100, 64'h93100, 1);
    for (int p = 120; p < 124; p++)
      tag = store(p % 4, 37, p, 1, random_line());
    quiet("remap_taken_stores");
    install_linear("remap_taken_elsewhere", 32, 140, 4, 64'h90100, 64'h91100, 1);
    for (int p = 120; p < 124; p++) begin
      tag = load(p % 4, 37, p, 1);
      tag = load(p % 4, 37, p, 2);
      tag = load(p % 4, 32, p, 0);
    end
    tag = load(0, 32, 140, 0);
    tag = dma.read(64'h93100 << 8, 2);
    wait_dma(tag, "remap_taken_dma");
    check(dma.response(tag) == OKAY, "remap_taken_pages_kept", $sformatf("rresp %0d", dma.response(tag)));
    checkpoint("remap_end");
  endtask

  // REFUSED DESCRIPTORS

  function longint page_in_set(int j);
    return 64'h80000 | (longint'(9 * j) << 8) | (longint'((9 * j ^ REFUSE_SET) & 63) << 2);
  endfunction

  task test_refuse();
    logic [31:0] words [8];
    longint pa [5];
    longint va [5];
    longint fresh;
    longint even;
    longint spread [8];
    bit spread_ok;
    int decerr;
    int tag;
    bit same_set;

    // Five pages, one set
    same_set = 1;
    for (int j = 0; j < 5; j++) begin
      pa[j] = page_in_set(j);
      va[j] = 64'h90000 | (longint'(j) << 4) | (pa[j] & 15);
      if (model.set_of(pa[j]) != REFUSE_SET)
        same_set = 0;
      tlb_entry(va[j] >> 4, pa[j] >> 4);
    end
    check(same_set, "refuse_bench_set", "the bench's physical pages are not in one set");
    for (int j = 0; j < 5; j++) begin
      linear_words(64 + 4 * j, 1, va[j], 1, words);
      install($sformatf("refuse_set_page%0d", j), 10 + j, words);
    end
    check(model.refused && model.refuse_cause == 2, "refuse_fifth_page_set_full",
          $sformatf("model refused %0b cause %0d", model.refused, model.refuse_cause));

    // Installed pages still served
    for (int j = 0; j < 4; j++) begin
      tag = store(j, 10 + j, 64 + 4 * j, 1, random_line());
      tag = load(j, 10 + j, 64 + 4 * j, 0);
    end
    tag = load(0, 14, 80, 0);
    tag = dma.read(40'(pa[4] << 8), 2);
    wait_dma(tag, "refuse_dma");
    check(dma.response(tag) == DECERR, "refuse_refused_page_decerr", $sformatf("rresp %0d", dma.response(tag)));
    quiet("refuse_served");
    for (int j = 0; j < 4; j++) begin
      tag = l2.send_snoop(FWD_READ, 34'(pa[j] * 4 + 1), 16'hFFFF);
      wait_snoop(tag, "refuse_snoop");
      check(l2.snoop_kind(tag) == SNP_DATA, $sformatf("refuse_snoop_hit%0d", j),
            $sformatf("answer kind %0d", l2.snoop_kind(tag)));
    end

    // Even set beside the full odd set
    even = 64'h80000 | (longint'(50) << 8) | (longint'(50 ^ (REFUSE_SET - 1)) << 2);
    check(model.set_of(even) == REFUSE_SET - 1, "refuse_bench_even_set", "page not in the even set");
    tlb_entry(64'h9105, even >> 4);
    linear_words(88, 1, 64'h91050 | (even & 15), 1, words);
    install("refuse_even_set_taken", 21, words);
    tag = store(0, 21, 88, 2, random_line());
    quiet("refuse_even_set_store");
    tag = dma.read(40'(even << 8) | 40'h80, 2);
    wait_dma(tag, "refuse_even_set_dma");
    check(dma.response(tag) == OKAY, "refuse_even_set_dma_hit", $sformatf("rresp %0d", dma.response(tag)));
    tag = l2.send_snoop(REVOKE, 34'(even * 4 + 2), 16'h00FF);
    wait_snoop(tag, "refuse_even_set_snoop");
    check(l2.snoop_kind(tag) == SNP_ACK, "refuse_even_set_revoke", $sformatf("answer kind %0d", l2.snoop_kind(tag)));

    // Page present elsewhere
    linear_words(96, 1, va[0], 1, words);
    install("refuse_present_elsewhere", 15, words);
    check(model.refused && model.refuse_cause == 1, "refuse_second_stash_page",
          $sformatf("model refused %0b cause %0d", model.refused, model.refuse_cause));
    tag = load(1, 10, 64, 1);
    tag = load(2, 15, 96, 1);

    // Refusal retires installed pages
    fresh = 64'hC0000 | (pa[1] & 15);
    check(model.set_of(fresh) != REFUSE_SET, "refuse_bench_fresh_set", "fresh page in the full set");
    tlb_entry(64'hA000, fresh >> 4);
    tlb_entry(64'hA001, pa[1] >> 4);
    strided_words(100, 2, 64'hA0000 | (pa[1] & 15), 1, 0, 0, 1, 16, 2, words);
    install("refuse_partial_install", 16, words);
    tag = load(0, 16, 100, 0);
    tag = load(1, 11, 68, 1);
    tag = dma.read(40'(fresh << 8), 2);
    wait_dma(tag, "refuse_partial_dma");
    check(dma.response(tag) == DECERR, "refuse_partial_page_retired", $sformatf("rresp %0d", dma.response(tag)));

    // Refusal after installs in every bank
    // Page 5 of eight translates to the physical page of stash page 68, so the refusal comes after pages
    // of every bank are installed, and all of them are retired again.
    spread_ok = 1;
    for (int k = 0; k < 8; k++) begin
      spread[k] = k == 5 ? pa[1] : ((64'hC100 + k) << 4) | (pa[1] & 15);
      if (k != 5 && (model.set_of(spread[k]) == REFUSE_SET || model.line_hit(spread[k] * 4)))
        spread_ok = 0;
      tlb_entry(64'hA100 + k, spread[k] >> 4);
    end
    check(spread_ok, "refuse_bench_spread_pages", "a fresh page is in the full set or already installed");
    strided_words(104, 8, 64'hA1000 | (pa[1] & 15), 1, 0, 0, 1, 16, 8, words);
    install("refuse_after_installs", 23, words);
    check(model.refused && model.refuse_cause == 1, "refuse_after_installs_cause",
          $sformatf("model refused %0b cause %0d", model.refused, model.refuse_cause));
    decerr = 0;
    for (int k = 0; k < 8; k++) begin
      if (k == 5)
        continue;
      tag = dma.read(40'(spread[k] << 8), 2);
      wait_dma(tag, "refuse_after_installs_dma");
      if (dma.response(tag) == DECERR)
        decerr++;
      tag = load(k % 4, 23, 104 + k, 0);
    end
    check(decerr == 7, "refuse_after_installs_retired", $sformatf("%0d of 7 pages answer DECERR", decerr));
    tag = l2.send_snoop(FWD_READ, 34'(pa[1] * 4 + 1), 16'hFFFF);
    wait_snoop(tag, "refuse_after_installs_snoop");
    check(l2.snoop_kind(tag) == SNP_DATA, "refuse_after_installs_owner_kept", $sformatf("answer kind %0d", l2.snoop_kind(tag)));

    // Range errors
    tlb_range(64'hA8000, 64'hA8000, 16);
    linear_words(510, 4, 64'hA8000, 1, words);
    install("refuse_range_end", 17, words);
    linear_words(120, 0, 64'hA8000, 1, words);
    install("refuse_range_zero", 18, words);
    strided_words(120, 4, 64'hA8000, 1, 0, 0, 1, 1, 2, words);
    install("refuse_range_rows", 19, words);
    check(model.refused && model.refuse_cause == 3, "refuse_range_cause",
          $sformatf("model cause %0d", model.refuse_cause));

    // Next commit clears refusal
    install_linear("refuse_cleared", 20, 200, 4, 64'hA8004, 64'hA8004, 1);
    tag = load(0, 20, 200, 0);
    checkpoint("refuse_end");
  endtask

  // DMA
  task test_dma();
    logic [255:0] beats [$];
    logic [31:0] strobes [$];
    logic [511:0] line_data;
    longint registers_before;
    longint writebacks_before;
    int load_tag;
    int page;
    longint line;
    longint pa_page;
    logic [39:0] target;
    longint phase_cycles;
    int tag;
    int resp;
    logic [31:0] words [8];
    bit kept;

    install_linear("dma_install", 5, 128, 8, 64'hB0000, 64'hB1000, 1);
    install_linear("dma_other_map", 6, 140, 2, 64'hB2000, 64'hB3000, 1);

    // DMA into untouched buffer
    beats.delete();
    strobes.delete();
    for (int i = 0; i < 16; i++) begin
      line_data = random_line();
      beats.push_back(line_data[255:0]);
      strobes.push_back(32'hFFFF_FFFF);
    end
    tag = dma.write(address_of(128, 0), beats, strobes);
    wait_dma(tag, "dma_write_new_buffer");
    check(dma.response(tag) == OKAY, "dma_write_new_buffer", $sformatf("bresp %0d", dma.response(tag)));
    beats.delete();
    strobes.delete();
    for (int i = 0; i < 2; i++) begin
      line_data = random_line();
      beats.push_back(line_data[255:0]);
      strobes.push_back(32'h3333_3333);
    end
    tag = dma.write(address_of(130, 0), beats, strobes);
    wait_dma(tag, "dma_write_partial");
    check(dma.response(tag) == OKAY, "dma_write_partial", $sformatf("bresp %0d", dma.response(tag)));
    check(reads_of(line_of(130, 0)) >= 1 && reads_of(line_of(128, 0)) == 0, "dma_write_fetches_partial_words",
          $sformatf("%0d READ for partial words, %0d for whole words", reads_of(line_of(130, 0)), reads_of(line_of(128, 0))));
    for (int p = 128; p < 130; p++)
      for (int l = 0; l < 4; l++)
        tag = load((p + l) % 4, 5, p, l);
    tag = load(2, 5, 130, 0);
    quiet("dma_readback");

    // Wrong map index
    registers_before = l2.registers;
    tag = load(1, 6, 128, 0);
    tag = store(2, 6, 128, 1, random_line());
    quiet("dma_wrong_map");
    check(l2.registers == registers_before, "dma_wrong_map_no_register",
          $sformatf("%0d REGISTER after a refused store", l2.registers - registers_before));
    tag = load(3, 5, 128, 1);

    // DMA read of unfilled line
    line = line_of(131, 2);
    tag = dma.read(address_of(131, 2), 2);
    wait_dma(tag, "dma_read_unfilled");
    check(reads_of(line) == 1, "dma_read_unfilled_fetches", $sformatf("%0d READ", reads_of(line)));
    quiet("dma_read_unfilled");
    other_write_line(line);
    tag = dma.read(address_of(131, 2), 2);
    wait_dma(tag, "dma_read_valid");
    phase_end("dma_phase_end", phase_cycles);
    tag = dma.read(address_of(131, 2), 2);
    wait_dma(tag, "dma_read_after_phase");
    check(reads_of(line) == 2, "dma_read_after_phase_refetches", $sformatf("%0d READ", reads_of(line)));

    // Illegal bursts
    beats = '{256'h1, 256'h2};
    strobes = '{32'hFFFF_FFFF, 32'hFFFF_FFFF};
    tag = dma.write(address_of(132, 0), beats, strobes, 3'd5, 2'd0);
    wait_dma(tag, "dma_fixed_write");
    check(dma.response(tag) == SLVERR, "dma_fixed_write_slverr", $sformatf("bresp %0d", dma.response(tag)));
    tag = dma.write(address_of(132, 1), beats, strobes, 3'd4, 2'd1);
    wait_dma(tag, "dma_narrow_write");
    check(dma.response(tag) == SLVERR, "dma_narrow_write_slverr", $sformatf("bresp %0d", dma.response(tag)));
    tag = dma.read(address_of(132, 2), 2, 0, 3'd5, 2'd2);
    wait_dma(tag, "dma_wrap_read");
    check(dma.response(tag) == SLVERR, "dma_wrap_read_slverr", $sformatf("rresp %0d", dma.response(tag)));
    tag = dma.read(address_of(132, 3), 2, 0, 3'd3, 2'd1);
    wait_dma(tag, "dma_narrow_read");
    check(dma.response(tag) == SLVERR, "dma_narrow_read_slverr", $sformatf("rresp %0d", dma.response(tag)));
    for (int l = 0; l < 4; l++)
      tag = load(l, 5, 132, l);

    // Unmapped addresses
    tag = dma.read(40'hF0_0000_0000, 4);
    wait_dma(tag, "dma_unmapped_read");
    check(dma.response(tag) == DECERR, "dma_unmapped_read_decerr", $sformatf("rresp %0d", dma.response(tag)));
    beats = '{256'h11, 256'h12, 256'h13, 256'h14};
    strobes = '{32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF};
    tag = dma.write(address_of(135, 3), beats, strobes);
    wait_dma(tag, "dma_partly_mapped_write");
    check(dma.response(tag) == DECERR, "dma_partly_mapped_write_decerr", $sformatf("bresp %0d", dma.response(tag)));
    tag = dma.read(address_of(135, 3), 4);
    wait_dma(tag, "dma_partly_mapped_read");
    tag = dma.read(address_of(133, 1) + 40'h13, 3);
    wait_dma(tag, "dma_unaligned_read");
    tag = load(0, 5, 135, 3);
    quiet("dma_bursts");

    // Response backpressure
    dma.ready_percent = 30;
    for (int i = 0; i < 6; i++) begin
      beats.delete();
      strobes.delete();
      for (int b = 0; b < 4; b++) begin
        line_data = random_line();
        beats.push_back(line_data[255:0]);
        strobes.push_back(i % 2 == 0 ? 32'hFFFF_FFFF : random32());
      end
      tag = dma.write(address_of(133, 2 * (i % 2)), beats, strobes);
      tag = dma.read(address_of(133, 0), 8);
    end
    wait_dma(tag, "dma_backpressure", 3000);
    dma.ready_percent = 100;
    quiet("dma_backpressure");

    // DMA write during retire
    // The write goes out once the page's first WRITEBACK is seen, so the page is surely being retired.
    install_linear("dma_retire_install", 7, 150, 1, 64'hB4000, 64'hB5000, 1);
    for (int l = 0; l < 4; l++)
      tag = store(l, 7, 150, l, random_line());
    quiet("dma_retire_dirty");
    pa_page = model.page_pa[150];
    target = address_of(150, 3);
    registers_before = l2.registers;
    foreach (words[i])
      words[i] = 0;
    commit(7, words, 0, resp);
    check(resp == int'(OKAY), "dma_retire_unmap_okay", $sformatf("unmap answered %0d", resp));
    while (l2.writebacks_to(pa_page) == 0 && cycle < csr.last_b_cycle + 2000)
      tick();
    beats = '{256'hDEAD_0001, 256'hDEAD_0002};
    strobes = '{32'hFFFF_FFFF, 32'hFFFF_FFFF};
    tag = dma.write(target, beats, strobes);
    wait_dma(tag, "dma_retire_write");
    $display("NOTE retire of page %0h: first WRITEBACK in cycle %0d, DMA write taken %0d, answered %0d",
             pa_page, l2.first_writeback_cycle, dma.issue_cycle[tag], dma.done_at(tag));
    check(dma.response(tag) == DECERR, "dma_write_to_retiring_page_decerr", $sformatf("bresp %0d", dma.response(tag)));
    finish_install("dma_retire_unmap");
    quiet("dma_retire");
    check(l2.registers == registers_before, "dma_write_to_retiring_page_no_register",
          $sformatf("%0d REGISTER", l2.registers - registers_before));
    kept = 1;
    for (int w = 0; w < WORDS; w++)
      if (l2.memory_word((pa_page * 4 + 3) * 16 + w) !== model.image_word((pa_page * 4 + 3) * 16 + w))
        kept = 0;
    check(kept, "dma_write_to_retiring_page_lost", "the L2 holds other data than the retire wrote back");
    install_linear("dma_retire_return", 8, 154, 1, 64'hB4000, 64'hB5000, 1);
    tag = load(2, 8, 154, 3);

    // Whole-page bursts with one word left out
    // Two bursts of four lines to one bank keep its lookups busy, and in each line word 3 is written in part
    // and word 14 not at all.
    install_linear("dma_page_bursts", 9, 160, 8, 64'hB6000, 64'hB7000, 1);
    beats.delete();
    strobes.delete();
    for (int b = 0; b < 8; b++) begin
      line_data = random_line();
      beats.push_back(line_data[255:0]);
      strobes.push_back(b % 2 == 0 ? 32'hFFFF_3FFF : 32'hF0FF_FFFF);
    end
    tag = dma.write(address_of(160, 0), beats, strobes);
    resp = dma.write(address_of(164, 0), beats, strobes);
    wait_dma(resp, "dma_page_bursts");
    quiet("dma_page_bursts_done");
    for (int p = 160; p <= 164; p += 4)
      for (int l = 0; l < 4; l++) begin
        tag = l2.send_snoop(REVOKE, 34'(line_of(p, l)), 16'h4000);
        wait_snoop(tag, "dma_page_bursts_revoke");
        check(l2.snoop_kind(tag) == SNP_NACK, "dma_unwritten_word_not_registered",
              $sformatf("REVOKE of word 14 of page %0d line %0d answered %0d", p, l, l2.snoop_kind(tag)));
        tag = load(l, 9, p, l);
      end
    quiet("dma_page_bursts_loads");

    // Bursts behind a waiting line
    // Line 0 of a fresh page waits for a slow fill and the burst writes no byte of it, so the other three
    // lines queue behind it in the bank's lookup entries. Word 14 of each is not written at all, and word 3
    // of lines 1 and 2 only in part, so that those two are fetched first and line 3 is written at once.
    // Two fill latencies one cycle apart make the entries wait an odd and an even number of cycles.
    install_linear("dma_behind_fill", 10, 168, 8, 64'hB8000, 64'hB9000, 1);
    for (int round = 0; round < 2; round++) begin
      page = 168 + 4 * round;
      l2.read_latency = 300 + round;
      load_tag = load(0, 10, page, 0);
      while (reads_of(line_of(page, 0)) == 0)
        tick();
      beats.delete();
      strobes.delete();
      for (int b = 0; b < 8; b++) begin
        line_data = random_line();
        beats.push_back(line_data[255:0]);
        if (b < 2)
          strobes.push_back(32'h0000_0000);
        else if (b % 2 == 1)
          strobes.push_back(32'hF0FF_FFFF);
        else
          strobes.push_back(b < 6 ? 32'hFFFF_3FFF : 32'hFFFF_FFFF);
      end
      tag = dma.write(address_of(page, 0), beats, strobes);
      wait_dma(tag, "dma_behind_fill");
      check(dma.response(tag) == OKAY && responded_at(0, load_tag) >= 0, "dma_behind_fill_okay",
            $sformatf("bresp %0d, load answered %0b", dma.response(tag), responded_at(0, load_tag) >= 0));
      l2.read_latency = 160;
      quiet("dma_behind_fill_done");
      for (int l = 1; l < 4; l++) begin
        tag = l2.send_snoop(REVOKE, 34'(line_of(page, l)), 16'h4000);
        wait_snoop(tag, "dma_behind_fill_revoke");
        check(l2.snoop_kind(tag) == SNP_NACK, "dma_behind_fill_unwritten_word",
              $sformatf("REVOKE of word 14 of page %0d line %0d answered %0d", page, l, l2.snoop_kind(tag)));
        tag = load(l, 10, page, l);
      end
      quiet("dma_behind_fill_loads");
    end

    // Bursts across two banks behind a waiting line
    // Each burst starts at line 1 of a page of bank 1 whose line 1 waits for a slow fill, so its three lines
    // there queue in three lookup entries of bank 1, and its last line, in a page of bank 2, takes the
    // fourth entry of bank 1 and misses there. The second burst finds every entry free again, and the unmap
    // that follows retires pages of bank 1.
    for (int round = 0; round < 2; round++) begin
      page = 169 + 4 * round;
      l2.read_latency = 300;
      load_tag = load(1, 10, page, 1);
      while (reads_of(line_of(page, 1)) == 0)
        tick();
      beats.delete();
      strobes.delete();
      for (int b = 0; b < 8; b++) begin
        line_data = random_line();
        beats.push_back(line_data[255:0]);
        if (b < 2)
          strobes.push_back(32'h0000_0000);
        else
          strobes.push_back(b % 2 == 0 ? 32'hFFFF_FFFF : 32'hF0FF_FFFF);
      end
      tag = dma.write(address_of(page, 1), beats, strobes);
      wait_dma(tag, "dma_across_banks");
      check(dma.response(tag) == OKAY, "dma_across_banks_okay", $sformatf("bresp %0d", dma.response(tag)));
      l2.read_latency = 160;
      quiet("dma_across_banks_done");
    end
    unmap("dma_across_banks_unmap", 10);

    // DMA read during retire
    // The read's lookup can still find the page's reverse tag while the WRITEBACKs leave. It waits for the
    // retire and then finds the page installed nowhere.
    for (int l = 0; l < 4; l++)
      tag = store(l, 8, 154, l, random_line());
    quiet("dma_retire_read_dirty");
    pa_page = model.page_pa[154];
    target = address_of(154, 2);
    writebacks_before = l2.writebacks_to(pa_page);
    foreach (words[i])
      words[i] = 0;
    commit(8, words, 0, resp);
    check(resp == int'(OKAY), "dma_retire_read_unmap_okay", $sformatf("unmap answered %0d", resp));
    while (l2.writebacks_to(pa_page) == writebacks_before && cycle < csr.last_b_cycle + 2000)
      tick();
    tag = dma.read(target, 2);
    wait_dma(tag, "dma_retire_read", 2000);
    $display("NOTE DMA read of retiring page %0h taken %0d, answered %0d", pa_page, dma.issue_cycle[tag], dma.done_at(tag));
    check(dma.response(tag) == DECERR, "dma_read_of_retiring_page_decerr", $sformatf("rresp %0d", dma.response(tag)));
    finish_install("dma_retire_read_unmap");

    checkpoint("dma_end");
  endtask

  // PHASE END
  // A phase end while the L2 withholds the l2_req credits for 700 cycles must wait for the REG_ACK of every
  // store accepted before the command. With more than one round of stores the banks' own REGISTER queues
  // still hold entries when the accepted requests have drained.
  task phase_withheld(string name, int first_page, int rounds);
    longint command;
    longint hold_start;
    longint release_cycle;
    longint end_cycle;
    longint registers_at_release;
    longint registers_at_hold;
    longint registers_needed;
    int unacked_at_end;
    bit owned_at_end;
    int probe;
    int resp;
    int tags [$];
    int store_cores [$];
    longint lines [$];
    logic [31:0] status;

    l2.withhold_req_credits = 1;
    hold_start = cycle;
    registers_at_hold = l2.registers;
    tags.delete();
    store_cores.delete();
    lines.delete();
    for (int r = 0; r < rounds; r++)
      for (int c = 1; c < 4; c++)
        for (int l = 0; l < 4; l++) begin
          tags.push_back(store(c, 29, first_page + c + 4 * r, l, random_line()));
          store_cores.push_back(c);
          lines.push_back(line_of(first_page + c + 4 * r, l));
        end
    while ((cores[1].queued() > 0 || cores[2].queued() > 0 || cores[3].queued() > 0) && cycle < hold_start + 300)
      tick();
    csr_write_resp(REG_CTRL, 32'd1, resp);
    command = csr.last_w_cycle;
    check(resp == int'(OKAY), {name, "_command"}, $sformatf("CTRL answered %0d", resp));
    model.phase_command(cycle);
    tick(8);
    probe = load(0, 9, 196, 0);
    while (cycle < hold_start + 600)
      tick();
    csr_read(REG_STATUS, status);
    check(status[STATUS_PHASE_BUSY] && accepted_at(0, probe) < 0, {name, "_busy"},
          $sformatf("STATUS %08h, probe accepted at %0d", status, accepted_at(0, probe)));
    while (cycle < hold_start + 700)
      tick();
    registers_at_release = l2.registers;
    release_cycle = cycle;
    l2.release_credits();
    wait_accept(0, probe, {name, "_probe"}, 4000);
    end_cycle = accepted_at(0, probe);
    unacked_at_end = l2.unacked_registers;
    owned_at_end = 1;
    registers_needed = 0;
    foreach (tags[i])
      if (accepted_at(store_cores[i], tags[i]) >= 0 && accepted_at(store_cores[i], tags[i]) < command) begin
        registers_needed++;
        for (int v = 0; v < WORDS; v++)
          if (!l2.is_owned(lines[i] * 16 + v))
            owned_at_end = 0;
      end
    wait_status_low(STATUS_PHASE_BUSY, {name, "_end"});
    model.phase_apply();
    $display("NOTE %0d stores before the command, %0d REGISTER had left at the release in cycle %0d, phase ended in cycle %0d",
             registers_needed, registers_at_release - registers_at_hold, release_cycle, end_cycle);
    check(registers_at_release - registers_at_hold < registers_needed, {name, "_scenario"},
          "every REGISTER left before the credits were withheld");
    check(end_cycle > release_cycle && unacked_at_end == 0 && owned_at_end && l2.last_reg_ack_cycle < end_cycle,
          {name, "_waits_for_reg_ack"},
          $sformatf("ended %0d, credits released %0d, %0d REGISTER unacknowledged, every word registered %0b",
                    end_cycle, release_cycle, unacked_at_end, owned_at_end));
  endtask

  task test_phase();
    logic [31:0] words [8];
    logic [255:0] beats [$];
    logic [31:0] strobes [$];
    longint x;
    longint y;
    longint z;
    longint w;
    longint phase_cycles;
    int tag;
    int resp;

    install_linear("phase_install", 9, 192, 16, 64'hC0000, 64'hC1000, 1);
    // The non-coherent map is committed over a dirty copy of itself, and its staged coherent bit is set while
    // the L2 holds the retire's WB_ACK. The flag must still come from the staged words at the commit.
    install_linear("phase_install_noncoherent_first", 21, 208, 4, 64'hC2000, 64'hC3000, 0);
    tag = store(0, 21, 209, 1, random_line());
    quiet("phase_noncoherent_dirty");
    linear_words(208, 4, 64'hC2000, 0, words);
    l2.ack_latency = 200;
    commit(21, words, 1, resp);
    check(resp == int'(OKAY), "phase_noncoherent_commit", $sformatf("commit answered %0d", resp));
    csr_write(REG_DESC_STAGE, words[0] | 32'h8000_0000);
    l2.ack_latency = 16;
    finish_install("phase_install_noncoherent");
    install_linear("phase_install_stores", 29, 224, 16, 64'hC4000, 64'hC5000, 1);

    // Fill across the command
    tag = load(1, 9, 193, 0);
    tag = load(0, 21, 208, 0);
    tag = store(2, 9, 194, 0, random_line());
    quiet("phase_setup");
    x = line_of(192, 0);
    y = line_of(193, 0);
    z = line_of(208, 0);
    w = line_of(194, 0);
    tag = load(0, 9, 192, 0);
    while (reads_of(x) == 0)
      tick();
    tick(4);
    other_write_line(x);
    other_write_line(y);
    other_write_line(z);
    phase_end("phase_fill_in_flight", phase_cycles);
    check(responded_at(0, tag) >= 0, "phase_fill_answers_before_end", "the load in flight was not answered when the phase ended");
    tag = load(0, 9, 192, 0);
    tag = load(1, 9, 193, 0);
    tag = load(2, 21, 208, 0);
    tag = load(3, 9, 194, 0);
    quiet("phase_after");
    check(reads_of(x) == 2 && reads_of(y) == 2 && reads_of(z) == 1 && reads_of(w) == 0, "phase_word_states",
          $sformatf("READ counts: fill in flight %0d (2), Valid coherent %0d (2), Valid not coherent %0d (1), Registered %0d (0)",
                    reads_of(x), reads_of(y), reads_of(z), reads_of(w)));

    // Phase end mid-stream
    for (int p = 196; p < 208; p++)
      for (int l = 0; l < 4; l++)
        tag = store(p % 4, 9, p, l, random_line());
    quiet("phase_register");
    for (int c = 0; c < 4; c++)
      for (int i = 0; i < 1200; i++) begin
        if (random_below(2) == 0)
          tag = load(c, 9, 196 + c + 4 * int'(random_below(3)), int'(random_below(4)));
        else
          tag = store(c, 9, 196 + c + 4 * int'(random_below(3)), int'(random_below(4)), random_line());
      end
    tick(200);
    phase_end("phase_mid_stream", phase_cycles, 3000);
    $display("NOTE phase end in a stream took %0d cycles", phase_cycles);
    check(phase_cycles <= PHASE_BOUND, "phase_mid_stream_bound", $sformatf("%0d cycles, bound %0d", phase_cycles, PHASE_BOUND));
    quiet("phase_stream");

    // DMA writes across the sweep
    // The first two rows of bank 0 hold Valid lines, and one-word DMA writes into them run from the phase-end
    // command until after the sweep has passed those rows, so that the writes' read-modify-writes of the
    // state rows meet the sweep. Each word is written once, and every one stays Registered.
    install_linear("phase_dma_install", 11, 0, 4, 64'hC8000, 64'hC9000, 1);
    for (int l = 0; l < 4; l++)
      tag = load(l, 11, 0, l);
    quiet("phase_dma_valid");
    csr_write_resp(REG_CTRL, 32'd1, resp);
    check(resp == int'(OKAY), "phase_dma_command", $sformatf("CTRL answered %0d", resp));
    model.phase_command(cycle);
    for (int w = 0; w < WORDS; w++)
      for (int l = 0; l < 4; l++) begin
        beats.delete();
        strobes.delete();
        beats.push_back({8{random32()}});
        strobes.push_back(32'hF << (4 * (w % 8)));
        tag = dma.write(address_of(0, l) + 40'(32 * (w / 8)), beats, strobes);
      end
    wait_status_low(STATUS_PHASE_BUSY, "phase_dma_end");
    model.phase_apply();
    wait_dma(tag, "phase_dma_writes");
    quiet("phase_dma_writes_done");
    for (int l = 0; l < 4; l++) begin
      tag = l2.send_snoop(FWD_READ, 34'(line_of(0, l)), 16'hFFFF);
      wait_snoop(tag, "phase_dma_fwd_read");
      tag = load(l, 11, 0, l);
    end
    quiet("phase_dma_loads");

    // Credits withheld 700 cycles, in both phase epochs
    phase_withheld("phase_withheld", 224, 1);
    phase_withheld("phase_withheld_again", 228, 3);
    checkpoint("phase_end");
  endtask

  // SNOOPS
  task test_snoop();
    logic [255:0] beats [$];
    logic [31:0] strobes [$];
    logic [511:0] line_data;
    int dma_tag;
    int snoop_tags [$];
    int answered;
    int tag;
    int load_tag;
    int snoops [3];
    int resp;
    logic [31:0] words [8];
    logic [31:0] status;
    longint busy_until;
    longint start;
    int worst_snoop;
    int worst_dma;
    longint line;
    bit ordered;

    install_linear("snoop_install", 22, 256, 16, 64'hD0000, 64'hD1000, 1);
    for (int b = 0; b < 4; b++)
      tag = store(b, 22, 256 + b, 0, random_line());
    tag = store(0, 22, 260, 1, random_line(), word_enables(16'h00FF));
    tag = load(1, 22, 261, 2);
    tag = store(0, 22, 264, 2, random_line(), word_enables(16'h00FF));
    quiet("snoop_setup");

    // Forwarded reads
    for (int b = 0; b < 4; b++) begin
      tag = l2.send_snoop(FWD_READ, 34'(line_of(256 + b, 0)), 16'hFFFF, 1);
      wait_snoop(tag, "snoop_fwd_read");
    end
    tag = l2.send_snoop(FWD_READ, 34'(line_of(260, 1)), 16'hFFFF);
    wait_snoop(tag, "snoop_fwd_read_part");
    tag = l2.send_snoop(FWD_READ, 34'(line_of(260, 1)), 16'h0F0F);
    wait_snoop(tag, "snoop_fwd_read_mask");
    tag = l2.send_snoop(FWD_READ, 34'(line_of(261, 2)), 16'hFFFF);
    wait_snoop(tag, "snoop_fwd_read_valid");
    tag = l2.send_snoop(FWD_READ, 34'h3_FFFF_FF00, 16'hFFFF);
    wait_snoop(tag, "snoop_fwd_read_unmapped");

    // Revokes
    tag = l2.send_snoop(REVOKE, 34'(line_of(256, 0)), 16'h000F);
    wait_snoop(tag, "snoop_revoke");
    for (int v = 0; v < 4; v++)
      l2.other_write(line_of(256, 0) * 16 + v, random32());
    tag = load(0, 22, 256, 0);
    tag = l2.send_snoop(REVOKE, 34'(line_of(261, 2)), 16'hFFFF);
    wait_snoop(tag, "snoop_revoke_valid");
    quiet("snoop_revoke");

    // Snoop order on one line
    line = line_of(257, 0);
    snoops[0] = l2.send_snoop(FWD_READ, 34'(line), 16'hFFFF);
    snoops[1] = l2.send_snoop(REVOKE, 34'(line), 16'hFFFF);
    snoops[2] = l2.send_snoop(FWD_READ, 34'(line), 16'hFFFF);
    quiet("snoop_order");
    ordered = l2.snoop_answered_at(snoops[0]) < l2.snoop_answered_at(snoops[1])
              && l2.snoop_answered_at(snoops[1]) < l2.snoop_answered_at(snoops[2]);
    check(ordered, "snoop_one_line_in_order", "answers to one line out of order");

    // Uncontended DMA hits
    tag = dma.read(address_of(258, 0), 2, 1);
    wait_dma(tag, "snoop_dma_latency");
    tag = dma.read(address_of(261, 2), 2, 1);
    wait_dma(tag, "snoop_dma_latency");
    check(l2.snoop_max_latency <= 10, "snoop_hit_latency", $sformatf("%0d cycles", l2.snoop_max_latency));
    check(dma.max_measured_latency <= 10, "dma_hit_latency", $sformatf("%0d cycles", dma.max_measured_latency));
    $display("NOTE uncontended latencies: snoop %0d, DMA %0d", l2.snoop_max_latency, dma.max_measured_latency);

    // Hits against partial writes
    // The write halves of two partial writes issued back to back hold bank arbitration for two cycles
    // in every four. Every other write goes to the line that is looked up, always with the same word 15,
    // so a hit can also find that line in the access stage. The hits start at eight phases in a row.
    for (int p = 262; p < 272; p += 4)
      for (int l = 0; l < 4; l++)
        tag = store(2, 22, p, l, random_line());
    quiet("snoop_contention_setup");
    line_data = random_line();
    for (int i = 0; i < 1000; i++)
      if (i % 2 == 0)
        tag = store(2, 22, 258, 0, line_data, word_enables(16'h8000));
      else
        tag = store(2, 22, 262 + 4 * (i % 3), (i / 3) % 4, random_line(), 64'h0000_0000_0000_0001 << (i % 64));
    worst_snoop = 0;
    worst_dma = 0;
    for (int i = 0; i < 8; i++) begin
      tick(60 + i);
      tag = l2.send_snoop(FWD_READ, 34'(line_of(258, 0)), 16'hFFFF, 1);
      wait_snoop(tag, "snoop_contended");
      if (l2.snoop_latency_of(tag) > worst_snoop)
        worst_snoop = l2.snoop_latency_of(tag);
    end
    for (int i = 0; i < 8; i++) begin
      tick(60 + i);
      tag = dma.read(address_of(258, 0), 2, 1);
      wait_dma(tag, "snoop_dma_contended");
      if (dma.latency(tag) > worst_dma)
        worst_dma = dma.latency(tag);
    end
    check(cores[2].queued() > 0, "snoop_contention_present", "the partial writes ended before the last snoop");
    $display("NOTE contended latencies: snoop %0d, DMA %0d", worst_snoop, worst_dma);
    check(worst_snoop <= 10, "snoop_contended_latency", $sformatf("%0d cycles", worst_snoop));
    check(worst_dma <= 10, "dma_contended_latency", $sformatf("%0d cycles", worst_dma));
    $display("FIGURE snoop_hit_latency_cycles %0d", l2.snoop_max_latency);
    $display("FIGURE dma_hit_latency_cycles %0d", dma.max_measured_latency);
    quiet("snoop_contention");

    // Answers held by credits
    l2.withhold_snprsp_credits = 1;
    snoop_tags.delete();
    for (int i = 0; i < 7; i++)
      snoop_tags.push_back(l2.send_snoop(FWD_READ, 34'(line_of(262 + 4 * (i % 3), i % 4)), 16'hFFFF));
    tick(200);
    answered = 0;
    foreach (snoop_tags[i])
      if (l2.snoop_done(snoop_tags[i]))
        answered++;
    check(answered == 4, "snoop_answers_wait_for_credits", $sformatf("%0d SNP_DATA answers with 8 credits", answered));

    // DMA write beside the waiting snoops
    // Three snoops of bank 2 wait for credits, and a DMA write of another line of that bank, with word 3
    // written in part and word 14 not at all, is served meanwhile.
    beats.delete();
    strobes.delete();
    line_data = random_line();
    beats.push_back(line_data[255:0]);
    beats.push_back(line_data[511:256]);
    strobes.push_back(32'hFFFF_3FFF);
    strobes.push_back(32'hF0FF_FFFF);
    dma_tag = dma.write(address_of(258, 1), beats, strobes);
    tick(100);
    l2.release_credits();
    wait_dma(dma_tag, "snoop_beside_dma_write");
    quiet("snoop_credits_released");
    tag = l2.send_snoop(REVOKE, 34'(line_of(258, 1)), 16'h4000);
    wait_snoop(tag, "snoop_dma_unwritten_word");
    check(l2.snoop_kind(tag) == SNP_NACK, "snoop_dma_unwritten_word_not_registered",
          $sformatf("REVOKE of word 14 answered %0d", l2.snoop_kind(tag)));
    tag = load(1, 22, 258, 1);

    // Snoop against a fill
    l2.read_latency = 300;
    line = line_of(264, 2);
    load_tag = load(0, 22, 264, 2);
    while (reads_of(line) == 0)
      tick();
    tick(10);
    tag = l2.send_snoop(FWD_READ, 34'(line), 16'hFFFF);
    wait_snoop(tag, "snoop_against_fill");
    check(l2.snoop_latency_of(tag) <= 10 && responded_at(0, load_tag) < 0, "snoop_against_fill_at_once",
          $sformatf("snoop answered in %0d cycles, load answered %0b", l2.snoop_latency_of(tag), responded_at(0, load_tag) >= 0));
    wait_core(0, load_tag, "snoop_against_fill_load");
    l2.read_latency = 160;

    // Snoops and DMA during a commit
    // The commit retires the dirty pages of map 40 and installs its new region while snoops and DMA reads
    // of map 22 keep the reverse tags busy and partial stores to other lines of map 22 keep the banks'
    // write halves busy. Snoops are served throughout, and DMA and core requests to other pages go on.
    install_linear("snoop_commit_setup", 40, 280, 8, 64'hD2000, 64'hD3000, 1);
    for (int p = 280; p < 288; p++)
      for (int l = 0; l < 4; l++)
        tag = store((p + l) % 4, 40, p, l, random_line());
    for (int i = 0; i < 8; i++)
      tag = store(i % 4, 22, 256 + i % 4, 2 + i / 4, random_line());
    quiet("snoop_commit_dirty");
    tlb_range(64'hD4000, 64'hD5000, 8);
    linear_words(280, 8, 64'hD4000, 1, words);
    commit(40, words, 1, resp);
    check(resp == int'(OKAY), "snoop_commit_command", $sformatf("commit answered %0d", resp));
    snoop_tags.delete();
    for (int i = 0; i < 96; i++)
      snoop_tags.push_back(l2.send_snoop(FWD_READ, 34'(line_of(262 + 4 * (i % 3), i % 4)), 16'hFFFF));
    for (int i = 0; i < 12; i++)
      dma_tag = dma.read(address_of(262 + 4 * (i % 3), 0), 8);
    for (int i = 0; i < 1000; i++)
      tag = store(i % 4, 22, 256 + i % 4, 2 + (i / 4) % 2, random_line(), {random32(), random32()});
    busy_until = -1;
    start = cycle;
    forever begin
      csr_read(REG_STATUS, status);
      if (!status[STATUS_INSTALL_BUSY] || cycle > start + 5000)
        break;
      busy_until = csr.last_ar_cycle;
    end
    finish_install("snoop_commit_install");
    answered = 0;
    foreach (snoop_tags[i])
      if (l2.snoop_done(snoop_tags[i]) && l2.snoop_answered_at(snoop_tags[i]) < busy_until)
        answered++;
    $display("NOTE %0d of 96 snoops answered while INSTALL_BUSY was high, until cycle %0d", answered, busy_until);
    check(answered >= 8, "snoop_served_during_commit", $sformatf("%0d snoops answered while INSTALL_BUSY was high", answered));
    quiet("snoop_commit_traffic");
    for (int p = 280; p < 288; p++)
      tag = load(p % 4, 40, p, p % 4);

    // REVOKE beside a store to another word
    // Sixteen Valid lines of bank 0 have word 3 Registered. A store of word 5 and a REVOKE of word 3 meet on
    // each line, the REVOKE sent from 8 cycles before to 7 cycles after the store, so that in some line both
    // reach the bank together. Either order leaves word 5 Registered and word 3 Invalid.
    install_linear("snoop_beside_store", 41, 288, 16, 64'hD6000, 64'hD7000, 1);
    for (int i = 0; i < 16; i++) begin
      tag = load(0, 41, 288 + 4 * (i / 4), i % 4);
      tag = store(0, 41, 288 + 4 * (i / 4), i % 4, random_line(), word_enables(16'h0008));
    end
    quiet("snoop_beside_store_setup");
    for (int i = 0; i < 16; i++) begin
      if (i < 8) begin
        tag = l2.send_snoop(REVOKE, 34'(line_of(288 + 4 * (i / 4), i % 4)), 16'h0008);
        tick(8 - i);
        tag = store(0, 41, 288 + 4 * (i / 4), i % 4, random_line(), word_enables(16'h0020));
      end
      else begin
        tag = store(0, 41, 288 + 4 * (i / 4), i % 4, random_line(), word_enables(16'h0020));
        tick(i - 8);
        tag = l2.send_snoop(REVOKE, 34'(line_of(288 + 4 * (i / 4), i % 4)), 16'h0008);
      end
      quiet("snoop_beside_store");
    end
    for (int i = 0; i < 16; i++) begin
      tag = l2.send_snoop(FWD_READ, 34'(line_of(288 + 4 * (i / 4), i % 4)), 16'hFFFF);
      wait_snoop(tag, "snoop_beside_store_fwd_read");
    end
    snoop_revoke_race();
    checkpoint("snoop_end");
  endtask

  // REVOKE AGAINST A LATER REGISTER OF THE SAME WORD
  // The other agent's read of a word: the L2 forwards it while the directory names the cluster, and the
  // block must then answer with the data.
  task other_read_word(string name, longint line, int word, logic [31:0] expected);
    int tag;
    longint pa_word;
    pa_word = line * 16 + word;
    if (l2.is_owned(pa_word)) begin
      tag = l2.send_snoop(FWD_READ, 34'(line), 16'(1) << word);
      wait_snoop(tag, name);
      check(l2.snoop_kind(tag) == SNP_DATA, name,
            $sformatf("FWD_READ of word %0d answered %0d while the directory names the cluster owner", word, l2.snoop_kind(tag)));
    end
    else
      check(l2.memory_word(pa_word) == expected, name,
            $sformatf("L2 holds %08h for word %0d, expected %08h", l2.memory_word(pa_word), word, expected));
  endtask

  // Lines of map 5 for the runs below: bank 0's lines by a count, and the other banks' lines by another.
  int race_bank0_next;
  int race_other_next;

  function int race_bank0_page(int k);
    return 4 * (k / 4);
  endfunction

  function int race_other_page(int k);
    return 4 * ((k / 3) % 4) + 1 + k % 3;
  endfunction

  // Holds bank 0's requests inside the block. With the l2_req credits withheld, whole-line stores to
  // lines of other banks take the block's credits until a REGISTER waits, and six more to lines of bank 0
  // fill that bank's queue in the map unit, so its next messages wait in the bank.
  task hold_bank0_requests(string name);
    bit waiting;
    longint registers_before;
    int tag;
    l2.withhold_req_credits = 1;
    waiting = 0;
    while (!waiting && race_other_next < 48) begin
      registers_before = l2.registers;
      tag = store(race_other_next % 4, 5, race_other_page(race_other_next), race_other_next / 12, random_line());
      wait_core(race_other_next % 4, tag, name);
      tick(20);
      waiting = l2.registers == registers_before;
      race_other_next++;
    end
    check(waiting, name, "every REGISTER reached the L2 with credits withheld");
    for (int i = 0; i < 6; i++) begin
      tag = store(i % 4, 5, race_bank0_page(race_bank0_next), race_bank0_next % 4, random_line());
      wait_core(i % 4, tag, name);
      race_bank0_next++;
    end
    tick(20);
  endtask

  task snoop_revoke_race();
    logic [511:0] stored;
    logic [511:0] again;
    logic [31:0] other_value;
    longint line;
    longint waiting_line;
    longint registers_before;
    longint writebacks_before;
    longint dropped_before;
    longint start;
    int revoke_tag;
    int load_tag;
    int tag;

    install_linear("snoop_revoke_race_install", 5, 0, 16, 64'hA0000, 64'hA1000, 1);
    install_linear("snoop_revoke_race_install_b", 6, 16, 4, 64'hB0000, 64'hB1000, 1);
    race_bank0_next = 2;
    race_other_next = 0;

    // Case A, full-line store whose REGISTER waits for credits
    // Words 0 to 14 of line 0 of bank 0 are Registered and acknowledged and word 15 is Invalid, so a
    // full-line store sends REGISTER(ffff), which waits in the bank while the other agent registers word 0
    // and the block answers the REVOKE.
    line = line_of(0, 0);
    tag = store(0, 5, 0, 0, random_line(), word_enables(16'h7FFF));
    tag = store(1, 5, 0, 1, random_line(), word_enables(16'h0001));
    quiet("snoop_revoke_race_a_setup");
    hold_bank0_requests("snoop_revoke_race_a_hold");
    registers_before = l2.registers;
    writebacks_before = l2.writebacks;
    stored = random_line();
    tag = store(0, 5, 0, 0, stored);
    wait_core(0, tag, "snoop_revoke_race_a_store");
    tag = l2.send_snoop(REVOKE, 34'(line), 16'h0001);
    wait_snoop(tag, "snoop_revoke_race_a_revoke");
    check(l2.snoop_kind(tag) == SNP_ACK, "snoop_revoke_race_a_revoke_ack", $sformatf("REVOKE answered %0d", l2.snoop_kind(tag)));
    other_value = random32();
    l2.other_write(line * 16, other_value);
    // A load of word 0 misses, and its READ must follow the WRITEBACK. The REGISTER reaches the L2 first,
    // so the L2 will take the WRITEBACK and answer the READ with the stored value.
    model.l2_value(line * 16, stored[31:0]);
    load_tag = load(1, 5, 0, 0);
    tick(50);
    check(l2.registers == registers_before, "snoop_revoke_race_a_register_waits",
          $sformatf("%0d REGISTER reached the L2 before the credits returned", l2.registers - registers_before));
    // The credits reach the block some cycles after their release, so the bench waits for the line's
    // REGISTER before it looks for quiet.
    l2.release_credits();
    start = cycle;
    while (!l2.is_owned(line * 16 + 15) && cycle < start + 1000)
      tick();
    quiet("snoop_revoke_race_a_release");
    l2.revoke_check();
    wait_core(1, load_tag, "snoop_revoke_race_a_load_after_revoke");
    check(l2.writebacks - writebacks_before == 1, "snoop_revoke_race_a_writeback",
          $sformatf("%0d WRITEBACK after the REVOKE of word 0", l2.writebacks - writebacks_before));
    check(!l2.is_owned(line * 16), "snoop_revoke_race_a_directory", "directory names the cluster owner of word 0, which the block holds Invalid");
    other_read_word("snoop_revoke_race_a_other_read", line, 0, stored[31:0]);
    again = random_line();
    tag = store(2, 5, 0, 0, again, word_enables(16'h0001));
    quiet("snoop_revoke_race_a_store_again");
    other_read_word("snoop_revoke_race_a_read_again", line, 0, again[31:0]);
    check(l2.is_owned(line * 16), "snoop_revoke_race_a_owner_again", "directory does not name the cluster after a new store of word 0");

    // Case C, store after the REVOKE while its WRITEBACK waits in the bank
    // Word 0 of line 1 of bank 0 is Registered and acknowledged. Its REVOKE's WRITEBACK waits in the bank,
    // and a store of word 0 then sends REGISTER, which must follow the WRITEBACK, or the L2 would take
    // the old value and clear the owner of a word that the block holds Registered. A REVOKE of a word of
    // another line of bank 0 waits meanwhile, since the writeback buffer is busy.
    line = line_of(0, 1);
    waiting_line = line_of(race_bank0_page(2), 2 % 4);
    hold_bank0_requests("snoop_revoke_race_c_hold");
    dropped_before = l2.dropped_words;
    tag = l2.send_snoop(REVOKE, 34'(line), 16'h0001);
    wait_snoop(tag, "snoop_revoke_race_c_revoke");
    check(l2.snoop_kind(tag) == SNP_ACK, "snoop_revoke_race_c_revoke_ack", $sformatf("REVOKE answered %0d", l2.snoop_kind(tag)));
    other_value = random32();
    l2.other_write(line * 16, other_value);
    again = random_line();
    tag = store(3, 5, 0, 1, again, word_enables(16'h0001));
    wait_core(3, tag, "snoop_revoke_race_c_store");
    revoke_tag = l2.send_snoop(REVOKE, 34'(waiting_line), 16'h0020);
    tick(50);
    check(!l2.snoop_done(revoke_tag), "snoop_revoke_race_c_revoke_waits",
          "REVOKE answered while the writeback buffer held a WRITEBACK");
    l2.release_credits();
    wait_snoop(revoke_tag, "snoop_revoke_race_c_waiting_revoke");
    start = cycle;
    while (!l2.is_owned(line * 16) && cycle < start + 1000)
      tick();
    quiet("snoop_revoke_race_c_release");
    l2.revoke_check();
    check(l2.dropped_words - dropped_before == 2 && l2.memory_word(line * 16) == other_value, "snoop_revoke_race_c_writebacks_dropped",
          $sformatf("%0d words dropped, word 0 holds %08h, other agent's %08h", l2.dropped_words - dropped_before,
                    l2.memory_word(line * 16), other_value));
    other_read_word("snoop_revoke_race_c_other_read", line, 0, again[31:0]);
    check(l2.is_owned(line * 16), "snoop_revoke_race_c_owner", "directory does not name the cluster owner of word 0 after its new REGISTER");

    // Case B, retire and reinstall with the REVOKE held in the network
    // Words 0 to 3 are Registered and acknowledged. The other agent registers word 0 and its REVOKE is
    // held while the page is unmapped (the L2 drops word 0 of the WRITEBACK), installed at the same
    // PA again, and word 0 stored and registered anew. Then the REVOKE arrives.
    line = line_of(16, 1);
    tag = store(1, 6, 16, 1, random_line(), word_enables(16'h000F));
    quiet("snoop_revoke_race_b_setup");
    l2.hold_snoops = 1;
    revoke_tag = l2.send_snoop(REVOKE, 34'(line), 16'h0001);
    other_value = random32();
    l2.other_write(line * 16, other_value);
    dropped_before = l2.dropped_words;
    unmap("snoop_revoke_race_b_unmap", 6);
    check(l2.dropped_words - dropped_before == 1 && l2.memory_word(line * 16) == other_value, "snoop_revoke_race_b_retire_drops_word",
          $sformatf("%0d words dropped, word 0 holds %08h, other agent's %08h", l2.dropped_words - dropped_before,
                    l2.memory_word(line * 16), other_value));
    install_linear("snoop_revoke_race_b_reinstall", 6, 16, 4, 64'hB0000, 64'hB1000, 1);
    stored = random_line();
    tag = store(1, 6, 16, 1, stored, word_enables(16'h0001));
    wait_core(1, tag, "snoop_revoke_race_b_store");
    start = cycle;
    while (l2.unacked_registers > 0 || !l2.is_owned(line * 16)) begin
      if (cycle > start + 2000) begin
        fail("snoop_revoke_race_b_register", $sformatf("cycle %0d REGISTER of word 0 not acknowledged", cycle));
        break;
      end
      tick();
    end
    writebacks_before = l2.writebacks;
    l2.hold_snoops = 0;
    wait_snoop(revoke_tag, "snoop_revoke_race_b_revoke");
    check(l2.snoop_kind(revoke_tag) == SNP_ACK, "snoop_revoke_race_b_revoke_ack", $sformatf("REVOKE answered %0d", l2.snoop_kind(revoke_tag)));
    quiet("snoop_revoke_race_b_release");
    l2.revoke_check();
    check(l2.writebacks - writebacks_before == 1, "snoop_revoke_race_b_writeback",
          $sformatf("%0d WRITEBACK after the REVOKE of word 0", l2.writebacks - writebacks_before));
    check(!l2.is_owned(line * 16), "snoop_revoke_race_b_directory", "directory names the cluster owner of word 0, which the block holds Invalid");
    check(l2.memory_word(line * 16) == stored[31:0], "snoop_revoke_race_b_value",
          $sformatf("L2 holds %08h for word 0, the new store wrote %08h", l2.memory_word(line * 16), stored[31:0]));
    other_read_word("snoop_revoke_race_b_other_read", line, 0, stored[31:0]);
    tag = load(2, 6, 16, 1);
    wait_core(2, tag, "snoop_revoke_race_b_load");

    // REVOKE beside retire steps
    // Both take the writeback buffer. A page of bank 0 with four Registered lines is unmapped, and a REVOKE
    // of a Registered word of another line of bank 0 is released from 0 to 47 cycles after the unmap
    // starts, so that in some round the two issue in consecutive cycles. Every WRITEBACK must reach the L2.
    for (int offset = 0; offset < 48; offset++) begin
      logic [31:0] words [8];
      int resp;
      install_linear("snoop_revoke_race_d_install", 7, 20, 1, 64'hC0020, 64'hC1020, 1);
      check(!model.refused, "snoop_revoke_race_d_installed", $sformatf("install refused, cause %0d", model.refuse_cause));
      for (int l = 0; l < 4; l++)
        tag = store(l, 7, 20, l, random_line());
      quiet("snoop_revoke_race_d_stores");
      foreach (words[i])
        words[i] = 0;
      line = line_of(race_bank0_page(2 + offset % 12), (2 + offset % 12) % 4);
      l2.hold_snoops = 1;
      l2.release_snoops_at = cycle + offset;
      tag = l2.send_snoop(REVOKE, 34'(line), 16'(1) << (offset / 12));
      commit(7, words, 0, resp);
      check(resp == int'(OKAY), "snoop_revoke_race_d_unmap", $sformatf("unmap answered %0d", resp));
      finish_install("snoop_revoke_race_d_retire");
      quiet("snoop_revoke_race_d_end");
      check(model.writebacks_outstanding() == 0 && model.revoke_writebacks_outstanding() == 0, "snoop_revoke_race_d_writebacks",
            $sformatf("release after %0d cycles: %0d words of the retire and %0d of the REVOKE not written back", offset,
                      model.writebacks_outstanding(), model.revoke_writebacks_outstanding()));
    end
  endtask

  // LINE BUFFERS FULL OF MISSES WHILE A REMAP WRITES BACK
  task test_lbfull();
    logic [31:0] words [8];
    longint reads_before;
    longint first_due;
    longint last_change;
    longint in_flight;
    longint duration;
    logic [63:0] partial_be [64];
    int partial_reads [64];
    bit covered;
    int wrong;
    int fresh;
    int tag;
    int resp;

    install_linear("lbfull_dirty", 23, 300, 4, 64'hE0000, 64'hE1000, 1);
    install_linear("lbfull_misses", 24, 320, 32, 64'hE2000, 64'hE3000, 1);
    for (int l = 0; l < 4; l++) begin
      tag = store(0, 23, 300, l, random_line());
      tag = store(1, 23, 301, l, random_line(), word_enables(16'hF00F));
    end
    quiet("lbfull_setup");

    // Misses fill the line buffers
    l2.read_latency = 800;
    reads_before = l2.reads;
    for (int i = 0; i < 32; i++)
      tag = load(i % 4, 24, 320 + 4 * (i / 4), i % 4);
    last_change = cycle;
    in_flight = 0;
    while (cycle < last_change + 60) begin
      tick();
      if (l2.reads - reads_before != in_flight) begin
        in_flight = l2.reads - reads_before;
        last_change = cycle;
      end
    end
    first_due = l2.next_due();
    $display("NOTE %0d misses hold line buffers of bank 0", in_flight);
    check(in_flight >= 7 && in_flight <= 21, "lbfull_entries_busy", $sformatf("%0d READ in flight for 32 misses", in_flight));

    // Remap writes back
    tlb_range(64'hE4000, 64'hE5000, 4);
    linear_words(300, 4, 64'hE4000, 1, words);
    commit(23, words, 1, resp);
    check(resp == int'(OKAY), "lbfull_commit", $sformatf("commit answered %0d", resp));
    while (cycle < first_due && model.writebacks_outstanding() > 0)
      tick();
    check(model.writebacks_outstanding() == 0 && cycle < first_due, "lbfull_writeback_while_full",
          $sformatf("%0d words still due at cycle %0d, first DATA due %0d", model.writebacks_outstanding(), cycle, first_due));
    finish_install("lbfull_remap");
    l2.read_latency = 160;
    quiet("lbfull_drain", 10000);
    for (int l = 0; l < 4; l++)
      tag = load(l, 23, 300, l);
    quiet("lbfull_loads");

    // Partial misses in every bank
    // Sixteen loads with random byte enables miss in fresh lines of each bank while the L2 holds DATA for
    // 400 cycles, so every line buffer but the last is in use in all four banks. The physical pages start
    // at page 0xEAA00, so that alternate high bits of their addresses are set. Whole-line loads follow.
    // The words that the first loads leave out are still Invalid, so each second load of a line that
    // they did not cover whole sends one READ.
    install_linear("lbfull_partial", 25, 360, 16, 64'hE6A00, 64'hEAA00, 1);
    l2.read_latency = 400;
    for (int i = 0; i < 64; i++) begin
      partial_be[i] = {random32(), random32()} | 64'h1;
      tag = load(i % 4, 25, 360 + i % 16, i / 16, partial_be[i]);
    end
    quiet("lbfull_partial_misses");
    l2.read_latency = 160;
    for (int i = 0; i < 64; i++) begin
      partial_reads[i] = reads_of(line_of(360 + i % 16, i / 16));
      tag = load(i % 4, 25, 360 + i % 16, i / 16);
    end
    quiet("lbfull_partial_lines");
    wrong = 0;
    for (int i = 0; i < 64; i++) begin
      covered = 1;
      for (int w = 0; w < WORDS; w++)
        if (partial_be[i][4 * w +: 4] == 4'd0)
          covered = 0;
      if (reads_of(line_of(360 + i % 16, i / 16)) - partial_reads[i] != (covered ? 0 : 1))
        wrong++;
    end
    check(wrong == 0, "lbfull_partial_words_left_invalid", $sformatf("%0d of 64 lines without one READ for the words left out", wrong));

    // DMA read misses in every line buffer
    // In each bank in turn, loads of fresh lines hold the first 0, 4, 8 or 12 line buffers with slow fills,
    // and a DMA read of the four lines of a fresh page of that bank then misses into the next ones, so that
    // DMA fills are answered from every line buffer. The L2 takes 400 or 401 cycles, so that the entries
    // wait an even number of cycles in some rounds and an odd number in others.
    install_linear("lbfull_dma_misses", 26, 400, 48, 64'hE8000, 64'hF5500, 1);
    for (int b = 0; b < 4; b++) begin
      fresh = 0;
      for (int k = 0; k < 16; k += 4) begin
        l2.read_latency = 400 + (k / 4) % 2;
        for (int i = 0; i < k; i++)
          tag = load(b, 26, 400 + b + 4 * ((fresh + i) / 4), (fresh + i) % 4);
        fresh += k;
        while (k > 0 && reads_of(line_of(400 + b + 4 * ((fresh - 1) / 4), (fresh - 1) % 4)) == 0)
          tick();
        tag = dma.read(address_of(400 + b + 4 * (fresh / 4), 0), 8);
        fresh += 4;
        wait_dma(tag, "lbfull_dma_misses", 3000);
        quiet("lbfull_dma_misses_done");
      end
    end
    l2.read_latency = 160;

    // Phase end behind a slow fill
    // The load is accepted before the command, so it is answered before PHASE_BUSY falls.
    l2.read_latency = 800;
    tag = load(1, 24, 321, 0);
    wait_accept(1, tag, "lbfull_phase_load");
    tick(20);
    phase_end("lbfull_phase_end", duration, 4000);
    check(responded_at(1, tag) >= 0, "lbfull_phase_waits_for_load",
          $sformatf("PHASE_BUSY low in cycle %0d before the load accepted in cycle %0d was answered", cycle, accepted_at(1, tag)));
    quiet("lbfull_phase_drain");

    // Retire behind a slow fill
    // The unmap retires page 322 while a miss to it waits for its DATA.
    tag = load(2, 24, 322, 1);
    wait_accept(2, tag, "lbfull_retire_load");
    tick(20);
    unmap("lbfull_unmap_during_fill", 24);
    check(responded_at(2, tag) >= 0, "lbfull_retire_waits_for_fill",
          $sformatf("INSTALL_BUSY low in cycle %0d before the load accepted in cycle %0d was answered", cycle, accepted_at(2, tag)));
    l2.read_latency = 160;
    quiet("lbfull_retire_drain");
    checkpoint("lbfull_end");
  endtask

  // FULL-LINE STORES
  task test_stores();
    logic [31:0] words [8];
    logic [63:0] be;
    int resp;
    int tags [$];
    int tag;
    int run;
    int stalled;
    longint registers_before;
    longint reads_before;
    longint start;

    install_linear("stores_install", 25, 0, 64, 64'hF0000, 64'hF1000, 1);
    for (int j = 0; j < 8; j++)
      for (int l = 0; l < 4; l++)
        tag = load((j + l) % 4, 25, bank_page(0, j), l);
    quiet("stores_valid_lines");

    // Stores to Valid lines
    registers_before = l2.registers;
    reads_before = l2.reads;
    tags.delete();
    for (int j = 0; j < 8; j++)
      for (int l = 0; l < 4; l++)
        tags.push_back(store(0, 25, bank_page(0, j), l, random_line()));
    quiet("stores_valid");
    run = consecutive_run(0, tags);
    $display("NOTE %0d of 32 stores to Valid lines accepted in consecutive cycles", run);
    if ($test$plusargs("trace"))
      foreach (tags[i])
        $display("TRACE store %0d accepted %0d answered %0d", i, accepted_at(0, tags[i]), responded_at(0, tags[i]));
    check(run == 32, "stores_valid_one_a_cycle", $sformatf("only %0d consecutive", run));
    check(l2.reads == reads_before && l2.registers - registers_before == 32, "stores_valid_one_register_each",
          $sformatf("%0d READ, %0d REGISTER", l2.reads - reads_before, l2.registers - registers_before));

    // Stores to Registered lines
    l2.withhold_req_credits = 1;
    registers_before = l2.registers;
    tags.delete();
    for (int j = 0; j < 8; j++)
      for (int l = 0; l < 4; l++)
        tags.push_back(store(0, 25, bank_page(0, j), l, random_line()));
    start = cycle;
    while (core_pending(0) > 0 && cycle < start + 500)
      tick();
    run = consecutive_run(0, tags);
    check(run == 32 && l2.registers == registers_before, "stores_registered_one_a_cycle",
          $sformatf("%0d consecutive, %0d REGISTER", run, l2.registers - registers_before));

    // REGISTER queue backpressure
    tags.delete();
    for (int j = 8; j < 16; j++)
      for (int l = 0; l < 4; l++)
        tags.push_back(store(0, 25, bank_page(0, j), l, random_line()));
    tick(300);
    stalled = 0;
    foreach (tags[i])
      if (accepted_at(0, tags[i]) < 0)
        stalled++;
    run = consecutive_run(0, tags);
    $display("NOTE with credits withheld %0d stores went one a cycle and %0d of 32 wait", run, stalled);
    l2.release_credits();
    quiet("stores_release");
    check(l2.registers - registers_before == 32, "stores_backpressure_no_loss",
          $sformatf("%0d REGISTER for 32 stores", l2.registers - registers_before));

    // Lines registered under backpressure
    registers_before = l2.registers;
    for (int j = 8; j < 16; j++)
      for (int l = 0; l < 4; l++)
        tag = store(0, 25, bank_page(0, j), l, random_line());
    quiet("stores_backpressure_again");
    check(l2.registers == registers_before, "stores_backpressure_lines_registered",
          $sformatf("%0d REGISTER for whole-line stores to lines registered under backpressure", l2.registers - registers_before));

    // Partial stores
    tags.delete();
    for (int i = 0; i < 16; i++)
      tags.push_back(store(0, 25, bank_page(0, i % 8), i % 4, random_line(), 64'h00F0_0000_0000_0F00));
    quiet("stores_partial");
    $display("NOTE 16 partial stores accepted over %0d cycles", accepted_at(0, tags[15]) - accepted_at(0, tags[0]) + 1);

    // One byte enable clear
    // Every core stores to bank 1 at once so that the bank's input queue fills, and byte 60 is the clear
    // byte in every other round of four stores.
    for (int i = 0; i < 32; i++) begin
      be = '1;
      be[(i / 4) % 2 == 0 ? 60 : int'(random_below(64))] = 1'b0;
      tag = store(i % 4, 25, bank_page(1, 8 + i % 8), (i / 8) % 4, random_line(), be);
    end
    quiet("stores_one_byte_clear");
    for (int i = 0; i < 32; i++)
      tag = load(i % 4, 25, bank_page(1, 8 + i % 8), (i / 8) % 4);
    quiet("stores_one_byte_clear_loads");

    // Every byte enable clear in turn
    // One core stores to eight lines of bank 1 with the same byte clear and loads them back, for each of
    // the 64 bytes, so that every byte is seen clear in each of the bank's four input queue slots.
    for (int b = 0; b < 64; b++) begin
      be = '1;
      be[b] = 1'b0;
      for (int i = 0; i < 8; i++)
        tag = store(0, 25, bank_page(1, 8 + 2 * (b % 4) + i / 4), i % 4, random_line(), be);
      for (int i = 0; i < 8; i++)
        tag = load(0, 25, bank_page(1, 8 + 2 * (b % 4) + i / 4), i % 4);
    end
    quiet("stores_each_byte_clear");

    // Every word written in part
    // In each bank, eight stores that write part of every word of a Registered line take two accesses
    // each, so the input queue fills, and eight such stores to fresh lines then wait in its slots and
    // miss on all sixteen words.
    install_linear("stores_partial_words_install", 30, 64, 16, 64'hF8040, 64'hF9040, 1);
    for (int i = 0; i < 32; i++)
      tag = store(i % 4, 30, bank_page(i / 8, 16 + (i / 4) % 2), i % 4, random_line());
    quiet("stores_partial_words_setup");
    reads_before = l2.reads;
    for (int i = 0; i < 64; i++)
      tag = store(i % 4, 30, bank_page(i / 16, 16 + (i / 4) % 4), i % 4, random_line(), 64'h1111_1111_1111_1111);
    quiet("stores_partial_words");
    for (int i = 0; i < 64; i++)
      tag = load((i + 1) % 4, 30, bank_page(i / 16, 16 + (i / 4) % 4), i % 4);
    quiet("stores_partial_words_loads");
    check(l2.reads - reads_before == 32, "stores_partial_words_fetched",
          $sformatf("%0d READ for 32 stores to fresh lines", l2.reads - reads_before));

    // Whole-line stores to a Registered line
    install_linear("stores_single", 26, 352, 1, 64'hF8000, 64'hF9000, 1);
    for (int i = 0; i < 4; i++)
      tag = store(i, 26, 352, i, random_line());
    quiet("stores_single_lines");
    registers_before = l2.registers;
    for (int i = 0; i < 4; i++)
      tag = store(i, 26, 352, i, random_line());
    quiet("stores_single_again");
    check(l2.registers == registers_before, "stores_registered_line_no_register",
          $sformatf("%0d REGISTER for whole-line stores to a Registered line", l2.registers - registers_before));

    // Loads of one Registered line
    tags.delete();
    for (int i = 0; i < 32; i++)
      tags.push_back(load(0, 26, 352, 0));
    quiet("stores_registered_loads");
    run = consecutive_run(0, tags);
    check(run == 32, "stores_registered_loads_one_a_cycle", $sformatf("only %0d consecutive", run));

    // Page installed afresh
    unmap("stores_single_unmap", 26);
    install_linear("stores_single_reinstall", 27, 352, 1, 64'hF8000, 64'hF9000, 1);
    registers_before = l2.registers;
    tag = store(0, 27, 352, 0, random_line());
    quiet("stores_reinstalled");
    check(l2.registers - registers_before == 1, "stores_reinstalled_page_registers",
          $sformatf("%0d REGISTER for a whole-line store after a new install", l2.registers - registers_before));

    // Retire behind queued REGISTERs
    // Partial stores miss in 16 fresh lines of bank 0, and their fills, which arrive while the credits are
    // withheld, fill the bank's REGISTER queue. The WRITEBACKs of the retired page leave after the REGISTERs
    // queued before them.
    install_linear("stores_retire_install", 28, 104, 1, 64'hF8010, 64'hF9010, 1);
    install_linear("stores_retire_miss_pages", 29, 112, 16, 64'hF8020, 64'hF9020, 1);
    for (int l = 0; l < 4; l++)
      tag = store(l, 28, 104, l, random_line());
    quiet("stores_retire_lines");
    reads_before = l2.reads;
    for (int i = 0; i < 16; i++)
      tag = store(i % 4, 29, bank_page(0, 28 + i / 4), i % 4, random_line(), 64'h1);
    start = cycle;
    while (l2.reads - reads_before < 16 && cycle < start + 500)
      tick();
    l2.withhold_req_credits = 1;
    tick(250);
    commit(28, words, 0, resp);
    check(resp == int'(OKAY), "stores_retire_command", $sformatf("unmap answered %0d", resp));
    tick(100);
    l2.release_credits();
    finish_install("stores_retire_behind_registers");
    quiet("stores_retire_end");
    checkpoint("stores_end");
  endtask

  // REVOKE AGAINST A PENDING FILL
  // Words 0 to 7 of a line are Registered and acknowledged, words 8 to 15 Invalid. A store writes a byte of
  // word 4 and a byte of word 12, so it misses on word 12, and while the L2 holds its DATA a REVOKE takes
  // word 4 and another agent writes it. The store counts as served before the REVOKE, so word 4 stays
  // Invalid and out of the store's REGISTER, and a load of it fetches the other agent's value. Each bank
  // runs the case with a core store and with a DMA write of the same two bytes.
  task test_revoke_fill();
    logic [255:0] beats [$];
    logic [31:0] strobes [$];
    longint line;
    int reads_before;
    int page;
    int tag;
    int snoop;
    bit dma_write;

    install_linear("revoke_fill_install", 30, 0, 8, 64'h180000, 64'h181000, 1);
    for (int round = 0; round < 8; round++) begin
      page = round % 4;
      dma_write = round >= 4;
      line = line_of(page, round / 4);
      tag = store(0, 30, page, round / 4, random_line(), word_enables(16'h00FF));
      quiet("revoke_fill_setup");
      reads_before = reads_of(line);
      l2.read_latency = 400;
      if (dma_write) begin
        beats.delete();
        strobes.delete();
        beats.push_back({8{random32()}});
        beats.push_back({8{random32()}});
        strobes.push_back(32'h0002_0000);
        strobes.push_back(32'h0004_0000);
        tag = dma.write(address_of(page, round / 4), beats, strobes);
      end
      else
        tag = store(1, 30, page, round / 4, random_line(), (64'h1 << 17) | (64'h1 << 50));
      while (reads_of(line) == reads_before)
        tick();
      l2.read_latency = 160;
      snoop = l2.send_snoop(REVOKE, 34'(line), 16'h0010);
      wait_snoop(snoop, "revoke_fill_revoke");
      l2.other_write(line * 16 + 4, random32());
      if (dma_write)
        wait_dma(tag, "revoke_fill_dma_write");
      else
        wait_core(1, tag, "revoke_fill_store");
      tag = load(2, 30, page, round / 4, word_enables(16'h1010));
      quiet("revoke_fill_load");
      check(reads_of(line) == reads_before + 2 && !l2.is_owned(line * 16 + 4) && l2.is_owned(line * 16 + 12),
            dma_write ? "revoke_fill_dma_word_left_invalid" : "revoke_fill_store_word_left_invalid",
            $sformatf("bank %0d: %0d READ, word 4 owned %0b, word 12 owned %0b", page, reads_of(line) - reads_before,
                      l2.is_owned(line * 16 + 4), l2.is_owned(line * 16 + 12)));
    end
    checkpoint("revoke_fill_end");
  endtask

  // WRITES THAT WAIT FOR THEIR FILL AGAINST SNOOPS
  // A write that misses counts as served before a snoop for the words that were Registered at its miss.
  // Case A, eight times with a store and eight with a DMA write, over the four banks: words 0 to 3 of a
  // line are Registered and acknowledged, another agent registers word 0, and its REVOKE is held while the
  // page is unmapped and installed at the same PA again. Word 0 is stored whole and registered anew, then
  // a write of a byte of word 0 and of Invalid word 8 misses, and the REVOKE arrives while the L2 holds the
  // DATA. Its WRITEBACK must carry the second byte, which the L2 takes, since it names this cluster owner,
  // and a load of word 0 returns it. Case B, four times with a store and four with a DMA write: words 0 to
  // 7 are Registered and acknowledged, a write of a byte of words 1, 4 and 12 misses on word 12, and while
  // the L2 holds the DATA a REVOKE of word 4 and a FWD_READ of word 1 are answered with the write's bytes.
  // Each written byte differs from the one it replaces.
  function void waiting_write(bit dma_write, int core, int map, int page, int line_index, logic [511:0] data,
                              logic [63:0] be, output int tag);
    logic [255:0] beats [$];
    logic [31:0] strobes [$];
    if (!dma_write) begin
      tag = store(core, map, page, line_index, data, be);
      return;
    end
    beats.delete();
    strobes.delete();
    beats.push_back(data[255:0]);
    beats.push_back(data[511:256]);
    strobes.push_back(be[31:0]);
    strobes.push_back(be[63:32]);
    tag = dma.write(address_of(page, line_index), beats, strobes);
  endfunction

  function bit write_answered(bit dma_write, int core, int tag);
    if (!dma_write)
      return responded_at(core, tag) >= 0;
    return dma.done(tag);
  endfunction

  task wait_write(bit dma_write, int core, int tag, string name);
    if (!dma_write)
      wait_core(core, tag, name);
    else
      wait_dma(tag, name);
  endtask

  task test_revoke_waiting();
    logic [511:0] first;
    logic [511:0] second;
    logic [63:0] be;
    logic [31:0] expected;
    logic [31:0] expected_word1;
    logic [511:0] loaded;
    longint line;
    longint start;
    longint writebacks_before;
    int reads_before;
    int page;
    int line_index;
    int core;
    int tag;
    int write_tag;
    int revoke_tag;
    int snoop;
    int byte0;
    int byte1;
    bit dma_write;
    string name;

    install_linear("revoke_waiting_install", 32, 0, 4, 64'h1A0000, 64'h1A1000, 1);
    for (int round = 0; round < 16; round++) begin
      page = round % 4;
      line_index = round / 4;
      core = (round + round / 4) % 4;
      byte0 = round % 4;
      byte1 = (round / 2 + 1) % 4;
      dma_write = round >= 8;
      name = dma_write ? "revoke_waiting_dma" : "revoke_waiting_store";
      line = line_of(page, line_index);
      tag = store((core + 1) % 4, 32, page, line_index, random_line(), word_enables(16'h000F));
      quiet({name, "_setup"});
      l2.hold_snoops = 1;
      revoke_tag = l2.send_snoop(REVOKE, 34'(line), 16'h0001);
      l2.other_write(line * 16, random32());
      unmap({name, "_unmap"}, 32);
      install_linear({name, "_reinstall"}, 32, 0, 4, 64'h1A0000, 64'h1A1000, 1);
      first = random_line();
      tag = store(core, 32, page, line_index, first, word_enables(16'h0001));
      wait_core(core, tag, {name, "_first_store"});
      start = cycle;
      while (l2.unacked_registers > 0 || !l2.is_owned(line * 16)) begin
        if (cycle > start + 2000) begin
          fail({name, "_register"}, $sformatf("cycle %0d REGISTER of word 0 not acknowledged", cycle));
          break;
        end
        tick();
      end
      reads_before = reads_of(line);
      l2.read_latency = 400;
      second = random_line();
      second[8*byte0 +: 8] = ~first[8*byte0 +: 8];
      be = (64'h1 << byte0) | (64'h1 << (32 + byte1));
      waiting_write(dma_write, core, 32, page, line_index, second, be, write_tag);
      start = cycle;
      while (reads_of(line) == reads_before && cycle < start + 2000)
        tick();
      l2.read_latency = 160;
      writebacks_before = l2.writebacks;
      l2.hold_snoops = 0;
      wait_snoop(revoke_tag, {name, "_revoke"});
      check(l2.snoop_kind(revoke_tag) == SNP_ACK && reads_of(line) == reads_before + 1 && !write_answered(dma_write, core, write_tag),
            {name, "_revoke_while_waiting"},
            $sformatf("REVOKE answered %0d, %0d READ, write answered %0b", l2.snoop_kind(revoke_tag),
                      reads_of(line) - reads_before, write_answered(dma_write, core, write_tag)));
      wait_write(dma_write, core, write_tag, {name, "_write"});
      quiet({name, "_end"});
      expected = first[31:0];
      expected[8*byte0 +: 8] = second[8*byte0 +: 8];
      check(l2.writebacks - writebacks_before == 1 && l2.memory_word(line * 16) == expected, {name, "_writeback_taken"},
            $sformatf("bank %0d: %0d WRITEBACK, L2 holds %08h for word 0, expected %08h", page,
                      l2.writebacks - writebacks_before, l2.memory_word(line * 16), expected));
      check(!l2.is_owned(line * 16) && l2.is_owned(line * 16 + 8), {name, "_directory"},
            $sformatf("bank %0d: word 0 owned %0b, word 8 owned %0b", page, l2.is_owned(line * 16), l2.is_owned(line * 16 + 8)));
      tag = load(core, 32, page, line_index, word_enables(16'h0101));
      wait_core(core, tag, {name, "_load"});
      loaded = cores[core].data_of(tag);
      check(loaded[31:0] === expected, {name, "_load_value"},
            $sformatf("bank %0d: load of word 0 returned %08h, expected %08h", page, loaded[31:0], expected));
    end
    unmap("revoke_waiting_unmap", 32);

    install_linear("revoke_waiting_fwd_install", 33, 4, 8, 64'h1B0000, 64'h1B1000, 1);
    for (int round = 0; round < 8; round++) begin
      page = 4 + round;
      line_index = (round / 2) % 4;
      core = (round + 2) % 4;
      dma_write = round >= 4;
      name = dma_write ? "revoke_waiting_fwd_dma" : "revoke_waiting_fwd_store";
      line = line_of(page, line_index);
      first = random_line();
      tag = store((core + 1) % 4, 33, page, line_index, first, word_enables(16'h00FF));
      quiet({name, "_setup"});
      reads_before = reads_of(line);
      l2.read_latency = 400;
      second = random_line();
      second[32 + 8*(round % 4) +: 8] = ~first[32 + 8*(round % 4) +: 8];
      second[128 + 8*((round + 1) % 4) +: 8] = ~first[128 + 8*((round + 1) % 4) +: 8];
      be = (64'h1 << (4 + round % 4)) | (64'h1 << (16 + (round + 1) % 4)) | (64'h1 << (48 + (round + 2) % 4));
      waiting_write(dma_write, core, 33, page, line_index, second, be, write_tag);
      start = cycle;
      while (reads_of(line) == reads_before && cycle < start + 2000)
        tick();
      l2.read_latency = 160;
      snoop = l2.send_snoop(REVOKE, 34'(line), 16'h0010);
      wait_snoop(snoop, {name, "_revoke"});
      check(l2.snoop_kind(snoop) == SNP_ACK, {name, "_revoke_ack"}, $sformatf("REVOKE answered %0d", l2.snoop_kind(snoop)));
      l2.other_write(line * 16 + 4, random32());
      snoop = l2.send_snoop(FWD_READ, 34'(line), 16'h0002);
      wait_snoop(snoop, {name, "_fwd_read"});
      check(l2.snoop_kind(snoop) == SNP_DATA && reads_of(line) == reads_before + 1 && !write_answered(dma_write, core, write_tag),
            {name, "_fwd_read_while_waiting"},
            $sformatf("FWD_READ answered %0d, %0d READ, write answered %0b", l2.snoop_kind(snoop),
                      reads_of(line) - reads_before, write_answered(dma_write, core, write_tag)));
      wait_write(dma_write, core, write_tag, {name, "_write"});
      quiet({name, "_end"});
      check(l2.is_owned(line * 16 + 1) && !l2.is_owned(line * 16 + 4) && l2.is_owned(line * 16 + 12), {name, "_directory"},
            $sformatf("bank %0d: words 1, 4, 12 owned %0b %0b %0b", page % 4, l2.is_owned(line * 16 + 1),
                      l2.is_owned(line * 16 + 4), l2.is_owned(line * 16 + 12)));
      expected_word1 = first[63:32];
      expected_word1[8*(round % 4) +: 8] = second[32 + 8*(round % 4) +: 8];
      tag = load(core, 33, page, line_index, word_enables(16'h1012));
      wait_core(core, tag, {name, "_load"});
      loaded = cores[core].data_of(tag);
      check(loaded[63:32] === expected_word1, {name, "_load_value"},
            $sformatf("bank %0d: load of word 1 returned %08h, expected %08h", page % 4, loaded[63:32], expected_word1));
    end
    checkpoint("revoke_waiting_end");
  endtask

  // READ BEHIND A REGISTER OF ITS LINE
  // Core 3's loads first miss in other lines of a bank, one more in each round, and the L2 holds their DATA
  // for 1,200 cycles. A store of one byte of Invalid word 0 of line L then misses in the next line buffer.
  // While the L2 holds its DATA and withholds the request credits, cores 1 and 2 store whole lines of the
  // bank, one REGISTER each, until the bank's REGISTER queue holds one to three of them, counted from the
  // REGISTERs that reach the L2 and the six that the map unit's queue of the bank holds. The fill then
  // queues REGISTER(word 0) behind them. After the store's answer a load of words 8 to 15 of L is taken
  // and misses in the line buffer that the store used, and the credits are released. The L2 must take the
  // REGISTER before that load's READ.
  task test_line_order();
    longint line;
    longint arrived_before;
    longint reads_total;
    int reads_before;
    int next_page [4];
    int bank;
    int depth;
    int pushed;
    int queued;
    int page;
    int tag;
    int load_tag;
    int other_tag;
    int core;

    install_linear("line_order_install", 31, 0, 256, 64'h190000, 64'h1A0000, 1);
    foreach (next_page[b])
      next_page[b] = 0;
    for (int round = 0; round < 15; round++) begin
      bank = round % 4;
      depth = 1 + round % 3;
      reads_total = l2.reads;
      l2.read_latency = 1200;
      for (int i = 0; i < round; i++) begin
        other_tag = load(3, 31, bank_page(bank, next_page[bank]), i % 4);
        if (i % 4 == 3)
          next_page[bank]++;
      end
      next_page[bank]++;
      while (l2.reads - reads_total < round)
        tick();
      page = bank_page(bank, next_page[bank]);
      next_page[bank]++;
      line = line_of(page, 0);
      reads_before = reads_of(line);
      l2.read_latency = 600;
      tag = store(0, 31, page, 0, random_line(), 64'h1);
      while (reads_of(line) == reads_before)
        tick();
      l2.read_latency = 160;
      tick(20);
      l2.withhold_req_credits = 1;
      arrived_before = l2.registers;
      pushed = 0;
      queued = 0;
      while (queued < depth && pushed < 40) begin
        core = 1 + pushed % 2;
        other_tag = store(core, 31, bank_page(bank, next_page[bank]), pushed % 4, random_line());
        wait_core(core, other_tag, "line_order_whole_line_store");
        tick(12);
        pushed++;
        queued = pushed - int'(l2.registers - arrived_before) - 6;
        if (pushed % 4 == 0)
          next_page[bank]++;
      end
      next_page[bank]++;
      wait_core(0, tag, "line_order_partial_store", 2000);
      l2.expect_order("line_order_register_before_read", line, REGISTER, 16'h0001, READ, 16'hFF00);
      load_tag = load(0, 31, page, 0, word_enables(16'hFF00));
      wait_accept(0, load_tag, "line_order_load");
      tick(30);
      l2.release_credits();
      quiet("line_order_round");
      check(queued == depth && reads_of(line) == reads_before + 2 && l2.order_rules_open() == 0, "line_order_round",
            $sformatf("bank %0d: %0d REGISTER queued in the bank (%0d), %0d READ (2), %0d order rules open",
                      bank, queued, depth, reads_of(line) - reads_before, l2.order_rules_open()));
    end
    checkpoint("line_order_end");
  endtask

  // DMA DURING A PHASE END
  // Sixty cycles after the phase-end command is answered, a DMA read of the four lines of a page that was
  // never read misses, and another agent writes word 0 of each line once its READ has reached the L2. The
  // DATA comes back after the sweep has passed the lines, 700 cycles after its READ in banks 0 and 1, so
  // after PHASE_BUSY has fallen, and 300 cycles after it in banks 2 and 3. Every such word is Invalid after
  // the phase end, so a load of word 0 sends READ and returns the other agent's value. A partial DMA write
  // of a Valid word and an Invalid word of bank 0's last row in a fifth phase end misses before the sweep
  // reaches the row and fills after it, and leaves both words Registered. Once a core request has reached
  // each bank, misses leave Valid words again.
  task test_phase_dma();
    logic [255:0] beats [$];
    logic [31:0] strobes [$];
    logic [3:0] written;
    longint line;
    longint start;
    int tag;
    int resp;
    int stale;

    install_linear("phase_dma_install", 32, 0, 16, 64'h1B0000, 64'h1B1000, 1);
    install_linear("phase_dma_last_row", 33, 508, 4, 64'h1B2000, 64'h1B3000, 1);

    // Reads across the sweep
    for (int b = 0; b < 4; b++) begin
      csr_write_resp(REG_CTRL, 32'd1, resp);
      check(resp == int'(OKAY), "phase_dma_read_command", $sformatf("CTRL answered %0d", resp));
      model.phase_command(cycle);
      tick(60);
      l2.read_latency = b < 2 ? 700 : 300;
      tag = dma.read(address_of(b, 0), 8);
      written = '0;
      start = cycle;
      while (written != '1 && cycle < start + 200) begin
        for (int l = 0; l < 4; l++) begin
          line = line_of(b, l);
          if (!written[l] && reads_of(line) != 0) begin
            l2.other_write(line * 16, random32());
            written[l] = 1;
          end
        end
        tick();
      end
      l2.read_latency = 160;
      wait_status_low(STATUS_PHASE_BUSY, "phase_dma_read_end");
      model.phase_apply();
      check(written == '1 && (b >= 2 || !dma.done(tag)), "phase_dma_read_scenario",
            $sformatf("bank %0d: READ seen for lines %04b, burst finished before PHASE_BUSY fell %0b", b, written,
                      dma.done(tag)));
      wait_dma(tag, "phase_dma_read", 2000);
      for (int l = 0; l < 4; l++)
        tag = load(l, 32, b, l, word_enables(16'h0001));
      quiet("phase_dma_read_loads");
      stale = 0;
      for (int l = 0; l < 4; l++)
        if (reads_of(line_of(b, l)) != 2)
          stale++;
      check(stale == 0, "phase_dma_read_words_invalid", $sformatf("bank %0d: %0d of 4 lines loaded with no READ", b, stale));
    end

    // Write across the sweep
    tag = load(0, 33, 508, 3, word_enables(16'h0001));
    quiet("phase_dma_valid_word");
    beats.delete();
    strobes.delete();
    beats.push_back({8{random32()}});
    beats.push_back({8{random32()}});
    strobes.push_back(32'h0000_0002);
    strobes.push_back(32'h0000_0002);
    csr_write_resp(REG_CTRL, 32'd1, resp);
    check(resp == int'(OKAY), "phase_dma_write_command", $sformatf("CTRL answered %0d", resp));
    model.phase_command(cycle);
    tick(60);
    l2.read_latency = 700;
    tag = dma.write(address_of(508, 3), beats, strobes);
    start = cycle;
    while (reads_of(line_of(508, 3)) < 2 && cycle < start + 200)
      tick();
    l2.read_latency = 160;
    wait_status_low(STATUS_PHASE_BUSY, "phase_dma_write_end");
    model.phase_apply();
    check(!dma.done(tag), "phase_dma_write_scenario", "the partial write was written before PHASE_BUSY fell");
    wait_dma(tag, "phase_dma_write", 2000);
    tag = l2.send_snoop(FWD_READ, 34'(line_of(508, 3)), 16'h0101);
    wait_snoop(tag, "phase_dma_write_registered");
    tag = load(1, 33, 508, 3, word_enables(16'h0101));
    quiet("phase_dma_write_load");

    // Valid words again
    // After a third phase end, DMA reads of four lines of each bank leave the phase bits of DMA misses in
    // line buffers 0 to 3. Once a core request has reached the bank, a load and a DMA read that miss there,
    // in line buffer 0, leave Valid words, which a second load and a second DMA read hit.
    csr_write_resp(REG_CTRL, 32'd1, resp);
    check(resp == int'(OKAY), "phase_dma_third_command", $sformatf("CTRL answered %0d", resp));
    model.phase_command(cycle);
    wait_status_low(STATUS_PHASE_BUSY, "phase_dma_third_end");
    model.phase_apply();
    for (int b = 0; b < 4; b++) begin
      tag = dma.read(address_of(4 + b, 0), 8);
      wait_dma(tag, "phase_dma_window_misses");
    end
    for (int b = 0; b < 4; b++) begin
      for (int i = 0; i < 2; i++) begin
        tag = load(b, 32, 12 + b, 1, word_enables(16'h0001));
        wait_core(b, tag, "phase_dma_core_request");
      end
      for (int i = 0; i < 2; i++) begin
        tag = dma.read(address_of(12 + b, 0), 2);
        wait_dma(tag, "phase_dma_after");
      end
      check(reads_of(line_of(12 + b, 1)) == 1 && reads_of(line_of(12 + b, 0)) == 1 && reads_of(line_of(4 + b, 0)) == 1,
            "phase_dma_valid_after_phase_end",
            $sformatf("bank %0d: %0d READ for two loads, %0d for two DMA reads", b, reads_of(line_of(12 + b, 1)),
                      reads_of(line_of(12 + b, 0))));
    end
    checkpoint("phase_dma_end");
  endtask

  // CREDITS FROM THE FIRST CYCLE AFTER RST_N
  task reset_first_credits();
    longint beats_before;
    int tag;

    // The router grants 6 l2_req and 2 l2_snprsp credits, one a cycle from the cycle after the first edge
    // that samples rst_n high. It then keeps the l2_req credits that come back, so the block must send
    // exactly 6 beats, and a SNP_DATA needs both l2_snprsp credits.
    l2.grant_delay = 1;
    l2.req_grant = 6;
    l2.snprsp_grant = 2;
    rst_n_request = 0;
    tick(8);
    model.reset_cluster();
    rst_n_request = 1;
    wait_ready("reset_core_credits_ready");
    install_linear("reset_core_credits_install", 30, 0, 16, 64'h140000, 64'h141000, 1);
    l2.withhold_req_credits = 1;
    beats_before = l2.reads + l2.registers + 2 * l2.writebacks;
    for (int p = 0; p < 8; p++)
      tag = store(p % 4, 30, p, 0, random_line());
    tick(400);
    check(l2.reads + l2.registers + 2 * l2.writebacks - beats_before == 6, "reset_core_req_credits_counted",
          $sformatf("%0d l2_req beats against 6 credits granted from the first cycle after rst_n rose",
                    l2.reads + l2.registers + 2 * l2.writebacks - beats_before));
    l2.release_credits();
    quiet("reset_core_credits_stores");
    tag = l2.send_snoop(FWD_READ, 34'(line_of(1, 0)), 16'hFFFF);
    wait_snoop(tag, "reset_core_snprsp_credits_counted");
    check(l2.snoop_kind(tag) == SNP_DATA, "reset_core_snprsp_data", $sformatf("answer kind %0d", l2.snoop_kind(tag)));
    l2.grant_delay = 2;
    l2.req_grant = 8;
    l2.snprsp_grant = 8;
  endtask

  // RST_N PULSES OF ONE AND TWO CYCLES
  task reset_pulses();
    logic [31:0] status;
    longint rise;
    longint last_not_ready;
    longint first_ready;
    longint earliest;
    int first_tags [4];
    int first_dma;
    int kept;
    int tag;
    int sent_before;
    logic [255:0] beats [$];
    logic [31:0] strobes [$];
    logic [511:0] line_data;

    // A load waits at every core, and a DMA read at the DMA port, from the first cycle after rst_n rises.
    // No port may open and no credit may be granted before the clearing sweep ends, and every request
    // must be answered. rst_n reaches the core ports two edges after the edge that samples it low, and a
    // load taken on that edge, which only a one-cycle pulse allows, is kept and answered after the sweep.
    for (int width = 1; width <= 2; width++) begin
      rst_n_request = 0;
      tick(8);
      model.reset_cluster();
      rst_n_request = 1;
      wait_ready($sformatf("reset_core_pulse_%0d_setup_ready", width));
      install_linear($sformatf("reset_core_pulse_%0d_install", width), 31, 0, 16, 64'h150000, 64'h151000, 1);
      for (int c = 0; c < 4; c++)
        tag = load(c, 31, c, 0);
      quiet($sformatf("reset_core_pulse_%0d_setup", width));
      rst_n_request = 0;
      tick(width);
      rst_n_request = 1;
      tick();
      rise = cycle;
      model.reset_cluster();
      for (int c = 0; c < 4; c++)
        first_tags[c] = load(c, 31, c, 0);
      first_dma = dma.read(address_of(0, 0), 2);
      last_not_ready = -1;
      first_ready = -1;
      forever begin
        csr_read(REG_STATUS, status, "reset_core_pulse_status_poll");
        if (status[STATUS_READY]) begin
          first_ready = csr.last_ar_cycle;
          break;
        end
        last_not_ready = csr.last_ar_cycle;
        if (cycle > rise + 2000)
          break;
      end
      for (int c = 0; c < 4; c++)
        wait_core(c, first_tags[c], $sformatf("reset_core_pulse_%0d_load_answered", width), 2000);
      wait_dma(first_dma, $sformatf("reset_core_pulse_%0d_dma_answered", width), 2000);
      kept = 0;
      earliest = -1;
      for (int c = 0; c < 4; c++)
        if (accepted_at(c, first_tags[c]) == rise + 1)
          kept++;
        else if (earliest < 0 || accepted_at(c, first_tags[c]) < earliest)
          earliest = accepted_at(c, first_tags[c]);
      $display("NOTE rst_n low for %0d cycles, rose in cycle %0d, STATUS.READY low at %0d and high at %0d, %0d loads taken as the reset reached the core ports, first load taken after that %0d, first DMA %0d, first credit %0d",
               width, rise, last_not_ready, first_ready, kept, earliest, dma.first_handshake_after_reset, l2.first_credit_cycle);
      check(last_not_ready > rise + 200, $sformatf("reset_core_pulse_%0d_sweep", width),
            $sformatf("STATUS.READY last low in cycle %0d, rst_n rose in %0d", last_not_ready, rise));
      check((earliest < 0 || earliest >= last_not_ready - 4) && dma.first_handshake_after_reset >= last_not_ready - 4
            && l2.first_credit_cycle >= last_not_ready - 4,
            $sformatf("reset_core_pulse_%0d_nothing_during_sweep", width),
            $sformatf("first load taken in cycle %0d, first DMA handshake in %0d, first credit in %0d, STATUS.READY low in %0d",
                      earliest, dma.first_handshake_after_reset, l2.first_credit_cycle, last_not_ready));
      install_linear($sformatf("reset_core_pulse_%0d_reinstall", width), 31, 0, 16, 64'h150000, 64'h151000, 1);
      for (int c = 0; c < 4; c++)
        tag = load(c, 31, 4 + c, 1);
      checkpoint($sformatf("reset_core_pulse_%0d_end", width));
    end

    // A one-cycle pulse in the middle of a DMA write burst, with the next burst offered, AW and W
    // together, from the first cycle after rst_n rises. Its first beat must not be taken before the
    // sweep ends, so that the burst is answered.
    rst_n_request = 0;
    tick(8);
    model.reset_cluster();
    rst_n_request = 1;
    wait_ready("reset_core_pulse_dma_setup_ready");
    install_linear("reset_core_pulse_dma_install", 29, 32, 16, 64'h160000, 64'h161000, 0);
    beats.delete();
    strobes.delete();
    for (int i = 0; i < 32; i++) begin
      line_data = random_line();
      beats.push_back(line_data[255:0]);
      strobes.push_back(32'hFFFF_FFFF);
    end
    sent_before = dma.beats_sent;
    tag = dma.write(address_of(32, 0), beats, strobes);
    while (dma.beats_sent < sent_before + 4)
      tick();
    rst_n_request = 0;
    tick();
    rst_n_request = 1;
    tick();
    model.reset_cluster();
    beats.delete();
    strobes.delete();
    for (int i = 0; i < 2; i++) begin
      beats.push_back({8{random32()}});
      strobes.push_back(32'hFFFF_FFFF);
    end
    first_dma = dma.write(address_of(32, 0), beats, strobes);
    wait_dma(first_dma, "reset_core_pulse_dma_write_answered", 2000);
    checkpoint("reset_core_pulse_dma_end");
  endtask

  // CTRL_RST_N PULSES OF ONE CTRL_CLK CYCLE
  task ctrl_reset_pulses();
    logic [31:0] value;
    int tag;
    int strays;
    bit write;
    int step;
    int resp;
    int cut;
    int done;
    int wrong;
    int started;
    longint aw_before;
    longint w_before;
    bit taken;

    // The pulse falls at each step of a write and then of a read in turn. An access that it cuts must get
    // no B or R after it.
    strays = csr.stray_responses;
    cut = 0;
    done = 0;
    for (int k = 0; k < 16; k++) begin
      write = k / 8;
      step = k % 8;
      @(ctrl_tick_event);
      tag = csr.push(write, write ? REG_DESC_STAGE : REG_ID, 32'h0BAD_CAFE);
      repeat (step)
        @(ctrl_tick_event);
      ctrl_rst_n_request = 0;
      @(ctrl_tick_event);
      ctrl_rst_n_request = 1;
      repeat (8)
        @(ctrl_tick_event);
      resp = csr.response(tag);
      if (resp == -1)
        cut++;
      else if (resp == int'(OKAY))
        done++;
      else
        fail("reset_ctrl_pulse_access", $sformatf("cycle %0d %s cut at step %0d answered %0d", cycle,
                                                  write ? "write" : "read", step, resp));
    end
    $display("NOTE control accesses cut by ctrl_rst_n %0d, finished before it %0d", cut, done);

    // PHASE_END cut by a pulse
    // A write whose address or data meets the edge that samples ctrl_rst_n low is not accepted, so it may
    // start no phase end (step 1). One taken whole before the pulse may start one, and the run waits for it.
    wrong = 0;
    started = 0;
    for (step = 0; step < 4; step++) begin
      aw_before = csr.last_aw_cycle;
      w_before = csr.last_w_cycle;
      @(ctrl_tick_event);
      tag = csr.push(1, REG_CTRL, 32'd1);
      repeat (step)
        @(ctrl_tick_event);
      ctrl_rst_n_request = 0;
      @(ctrl_tick_event);
      ctrl_rst_n_request = 1;
      repeat (8)
        @(ctrl_tick_event);
      taken = csr.last_aw_cycle != aw_before && csr.last_w_cycle != w_before;
      csr_read(REG_STATUS, value);
      if (!taken && value[STATUS_PHASE_BUSY]) begin
        $display("NOTE PHASE_END cut at step %0d before it was taken, STATUS %08h", step, value);
        wrong++;
      end
      if (value[STATUS_PHASE_BUSY]) begin
        started++;
        model.phase_command(cycle);
        wait_status_low(STATUS_PHASE_BUSY, "reset_ctrl_pulse_phase_end_wait");
        model.phase_apply();
      end
    end
    $display("NOTE PHASE_END writes cut by ctrl_rst_n that started a phase end %0d of 4", started);
    check(wrong == 0, "reset_ctrl_pulse_phase_end_not_taken",
          $sformatf("%0d PHASE_END writes started a phase end though ctrl_rst_n was low when they were taken", wrong));
    check(csr.stray_responses == strays, "reset_ctrl_pulse_no_answer_after_reset",
          $sformatf("%0d B or R answers after ctrl_rst_n for accesses from before it", csr.stray_responses - strays));
    csr_read(REG_ID, value, "reset_ctrl_pulse_after");
    check(value == ID_VALUE, "reset_ctrl_pulse_read_after", $sformatf("ID %08h", value));
  endtask

  // CLUSTER RESET IN MID-TRAFFIC
  task test_reset_core();
    logic [255:0] beats [$];
    logic [31:0] strobes [$];
    logic [511:0] line_data;
    logic [31:0] status;
    logic [31:0] words [8];
    longint fall;
    longint rise;
    longint last_not_ready;
    longint first_ready;
    longint stage_done;
    longint command_taken;
    longint earliest;
    int first_tags [4];
    int first_dma;
    int tag;
    int resp;
    int way;
    int misses;
    bit missed [64];
    logic [31:0] value;
    logic [31:0] low;
    logic [31:0] high;
    longint vpn;
    int wrong;
    int write_tag;
    string answers;

    // Command taken as rst_n falls
    // A TLB_WRITE goes out 0 to 7 cycles before rst_n falls, so that in some of the eight resets its address
    // is taken just before the reset reaches the control port. Every one is answered, and the clearing
    // sweep leaves no entry of it.
    csr_write(REG_TLB_STAGE_LO, 32'h17000);
    csr_write(REG_TLB_STAGE_HI, 32'h8000_0000);
    csr_write(REG_TLB_STAGE_PA, 32'h1717);
    wrong = 0;
    answers = "";
    for (int d = 0; d < 8; d++) begin
      write_tag = csr.push(1, REG_TLB_WRITE, 32'd2);
      tick(d);
      rst_n_request = 0;
      tick(3);
      model.reset_cluster();
      tick(5);
      rst_n_request = 1;
      while (!csr.done(write_tag))
        tick();
      resp = csr.response(write_tag);
      answers = {answers, $sformatf(" %0d", resp)};
      if (resp != int'(OKAY) && resp != int'(SLVERR))
        wrong++;
      wait_ready("reset_core_command_at_reset");
    end
    $display("NOTE answers to the TLB_WRITEs taken as rst_n falls:%s", answers);
    check(wrong == 0, "reset_core_command_at_reset_answered", $sformatf("%0d of 8 TLB_WRITEs without OKAY or SLVERR", wrong));
    linear_words(400, 1, 64'h170000, 1, words);
    commit(50, words, 1, resp);
    wait_tlb_miss("reset_core_command_at_reset_no_entry", 64'h17000);
    tlb_entry(64'h17000, 64'h1717);
    install_waits_tlb = model.resolve();
    finish_install("reset_core_command_at_reset_install");

    install_linear("reset_core_install", 26, 0, 32, 64'h100000, 64'h101000, 1);
    for (int c = 0; c < 4; c++) begin
      tag = store(c, 26, c, 0, random_line());
      tag = load(c, 26, 4 + c, 0);
    end
    quiet("reset_core_setup");

    // TLB entries that the reset must clear
    for (int s = 48; s < 64; s++)
      tlb_write_way(64'hA000 + s, 64'hB000 + s, 3, 1);

    // Traffic in flight
    for (int c = 0; c < 4; c++)
      for (int i = 0; i < 24; i++)
        case (i % 3)
          0: tag = load(c, 26, 8 + c + 4 * (i / 12), (i / 3) % 4);
          1: tag = store(c, 26, 24 + c, (i / 3) % 4, random_line());
          default: tag = load(c, 26, 4 + c, 0);
        endcase
    beats.delete();
    strobes.delete();
    for (int i = 0; i < 16; i++) begin
      line_data = random_line();
      beats.push_back(line_data[255:0]);
      strobes.push_back(32'hFFFF_FFFF);
    end
    tag = dma.write(address_of(16, 0), beats, strobes);
    tag = dma.read(address_of(20, 0), 16);
    tag = l2.send_snoop(FWD_READ, 34'(line_of(0, 0)), 16'hFFFF);
    tick(25);
    check(l2.reads_pending() > 0 && !dma.idle(), "reset_core_traffic_in_flight",
          $sformatf("%0d READ unanswered, DMA idle %0b", l2.reads_pending(), dma.idle()));

    // Cluster reset
    way = free_way(64'h10000);
    rst_n_request = 0;
    tick();
    fall = cycle;
    last_not_ready = -1;
    first_ready = -1;
    command_taken = -1;
    stage_done = -1;
    fork
      begin
        tick(2);
        csr_write(REG_TLB_STAGE_LO, 32'h10000, "reset_core_stage_during_reset");
        csr_write(REG_TLB_STAGE_HI, 32'h8000_0000, "reset_core_stage_during_reset");
        csr_write(REG_TLB_STAGE_PA, 32'h1010, "reset_core_stage_during_reset");
        stage_done = csr.last_b_cycle;
        csr_write_resp(REG_TLB_WRITE, 32'(way), resp);
        command_taken = csr.last_aw_cycle;
        check(resp == int'(OKAY), "reset_core_command_answered", $sformatf("TLB_WRITE answered %0d", resp));
      end
      begin
        tick(3);
        model.reset_cluster();
        for (int c = 0; c < 4; c++)
          first_tags[c] = load(c, 26, c, 0);
        first_dma = dma.read(address_of(0, 0), 2);
        csr_read(REG_STATUS, status, "reset_core_status_during_reset");
        check(!status[STATUS_READY] && !rst_n_level, "reset_core_status_read_in_reset", $sformatf("STATUS %08h", status));
        while (cycle < fall + 40)
          tick();
        rst_n_request = 1;
        tick();
        rise = cycle;
        forever begin
          csr_read(REG_STATUS, status, "reset_core_status_poll");
          if (status[STATUS_READY]) begin
            first_ready = csr.last_ar_cycle;
            break;
          end
          last_not_ready = csr.last_ar_cycle;
          if (cycle > rise + 2000)
            break;
        end
      end
    join
    check(stage_done >= 0 && stage_done < rise, "reset_core_stage_writes_served",
          $sformatf("staging writes answered in cycle %0d, rst_n rose in %0d", stage_done, rise));
    model.tlb_write(64'h10000, 64'h1010, 1, way);
    for (int c = 0; c < 4; c++)
      wait_core(c, first_tags[c], "reset_core_first_access", 2000);
    wait_dma(first_dma, "reset_core_first_dma", 2000);

    // Nothing before the sweep ends
    // A STATUS read that returned READY low bounds the sweep's end from below; the crossing gets 4 cycles.
    earliest = accepted_at(0, first_tags[0]);
    for (int c = 1; c < 4; c++)
      if (accepted_at(c, first_tags[c]) < earliest)
        earliest = accepted_at(c, first_tags[c]);
    $display("NOTE rst_n fell in cycle %0d", fall);
    $display("NOTE rst_n rose in cycle %0d, STATUS.READY low at %0d and high at %0d, first core access %0d, first DMA %0d, first credit %0d, command %0d",
             rise, last_not_ready, first_ready, earliest, dma.first_handshake_after_reset, l2.first_credit_cycle, command_taken);
    check(earliest - rise <= SWEEP_BOUND, "reset_core_sweep_bound",
          $sformatf("first core access %0d cycles after rst_n rose", earliest - rise));
    check(earliest >= last_not_ready - 4 && dma.first_handshake_after_reset >= last_not_ready - 4
          && l2.first_credit_cycle >= last_not_ready - 4 && command_taken >= last_not_ready - 4
          && (l2.first_message_cycle < 0 || l2.first_message_cycle >= last_not_ready - 4),
          "reset_core_nothing_during_sweep",
          $sformatf("STATUS.READY was low in cycle %0d", last_not_ready));

    // Dirty counts cleared
    for (int m = 0; m < 64; m += 13) begin
      csr_write(REG_DIRTY_SELECT, 32'(m));
      csr_read(REG_DIRTY, value);
      check(value[15:0] == 16'd0, $sformatf("reset_core_dirty_cleared_map%0d", m), $sformatf("DIRTY %0d", value[15:0]));
    end

    // Held command acted once
    tlb_range(64'h100000, 64'h101000, 32);
    linear_words(0, 16, 64'h100000, 1, words);
    commit(26, words, 1, resp);
    tick(100);
    csr_read(REG_STATUS, status);
    check(!status[STATUS_TLB_MISS], "reset_core_command_acted", $sformatf("STATUS %08h", status));
    finish_install("reset_core_reinstall");

    // Traffic after reset
    for (int c = 0; c < 4; c++) begin
      tag = load(c, 26, c, 0);
      tag = store(c, 26, 4 + c, 1, random_line());
      tag = load(c, 26, 8 + c, 2);
    end
    tag = dma.read(address_of(12, 0), 4);
    quiet("reset_core_after");

    // TLB cleared
    // One page in each of the 4 KB pages whose sets 48 to 63 held entries before the reset: every one must
    // miss and be named in TLB_MISS_VPN.
    strided_words(300, 16, (64'hA000 + 48) << 4, 1, 0, 0, 1, 16, 16, words);
    commit(49, words, 1, resp);
    check(resp == int'(OKAY), "reset_core_tlb_commit", $sformatf("commit answered %0d", resp));
    misses = 0;
    for (int i = 0; i < 200; i++) begin
      csr_read(REG_STATUS, status);
      if (!status[STATUS_INSTALL_BUSY])
        break;
      if (status[STATUS_TLB_MISS]) begin
        csr_read(REG_TLB_MISS_VPN_LO, low);
        csr_read(REG_TLB_MISS_VPN_HI, high);
        vpn = {high[3:0], low};
        if (vpn < 64'hA000 + 48 || vpn > 64'hA000 + 63 || missed[int'(vpn & 63)]) begin
          check(0, "reset_core_tlb_miss_vpn", $sformatf("TLB_MISS_VPN %0h", vpn));
          break;
        end
        missed[int'(vpn & 63)] = 1;
        misses++;
        tlb_entry(vpn, 64'hC000 + (vpn & 63));
      end
    end
    install_waits_tlb = model.resolve();
    finish_install("reset_core_tlb_install");
    check(misses == 16, "reset_core_tlb_cleared", $sformatf("%0d of the 16 pages missed in the TLB", misses));
    for (int k = 0; k < 16; k++)
      tag = load(k % 4, 49, 300 + k, k % 4);
    for (int k = 0; k < 6; k++)
      tag = store(k % 4, 49, 300 + k, 3, random_line());
    checkpoint("reset_core_end");

    reset_first_credits();
    reset_pulses();
  endtask

  // DMA ANSWERS ACROSS SHORT RST_N PULSES
  task test_reset_dma();
    logic [255:0] beats [$];
    logic [31:0] strobes [$];
    logic [511:0] line_data;
    logic [39:0] base;
    string name;
    string kind_name;
    longint start;
    int widths [3];
    int width;
    int kind;
    int tag;
    int write_tag;
    int read_tag;
    int strays;
    int sent_before;
    bit waiting;

    // A write whose B waits for bready, a read whose R waits for rready, and a write in the middle of its W
    // beats meet an rst_n pulse of one, two and five cycles. The master leaves its reset with no burst open
    // and offers a write and a read on the first edge that AXI4 allows. No B or R from before the reset may
    // reach it, no ready may rise before those bursts are taken, and both must be answered.
    widths = '{1, 2, 5};
    for (int round = 0; round < 9; round++) begin
      width = widths[round / 3];
      kind = round % 3;
      case (kind)
        0: kind_name = "b_waits";
        1: kind_name = "r_waits";
        default: kind_name = "w_beats";
      endcase
      name = $sformatf("reset_dma_pulse_%0d_%s", width, kind_name);
      wait_ready({name, "_ready"});
      install_linear({name, "_install"}, 29, 32, 16, 64'h160000, 64'h161000, 0);
      base = address_of(32, 0);
      beats.delete();
      strobes.delete();
      for (int i = 0; i < (kind == 2 ? 32 : 2); i++) begin
        line_data = random_line();
        beats.push_back(line_data[255:0]);
        strobes.push_back(32'hFFFF_FFFF);
      end
      sent_before = dma.beats_sent;
      if (kind < 2)
        dma.ready_percent = 0;
      if (kind == 1)
        tag = dma.read(base, 2);
      else
        tag = dma.write(base, beats, strobes);
      start = cycle;
      forever begin
        waiting = kind < 2 ? dma.response_offered : dma.beats_sent >= sent_before + 4;
        if (waiting || cycle > start + 1000)
          break;
        tick();
      end
      check(waiting, {name, "_setup"}, $sformatf("cycle %0d burst not waiting for the pulse", cycle));

      strays = dma.stray_responses;
      rst_n_request = 0;
      tick(width);
      rst_n_request = 1;
      tick();
      dma.ready_percent = 100;
      model.reset_cluster();
      beats.delete();
      strobes.delete();
      for (int i = 0; i < 2; i++) begin
        beats.push_back({8{random32()}});
        strobes.push_back(32'hFFFF_FFFF);
      end
      write_tag = dma.write(base, beats, strobes);
      read_tag = dma.read(base, 2);
      wait_dma(write_tag, {name, "_write_answered"}, 2000);
      wait_dma(read_tag, {name, "_read_answered"}, 2000);
      check(dma.stray_responses == strays, {name, "_no_answer_after_reset"},
            $sformatf("%0d B or R beats for bursts from before the reset", dma.stray_responses - strays));
      check(dma.first_ready_after_reset == dma.first_handshake_after_reset, {name, "_no_ready_before_taken"},
            $sformatf("first ready in cycle %0d, first handshake in %0d", dma.first_ready_after_reset,
                      dma.first_handshake_after_reset));
    end

    // Served again once installed
    wait_ready("reset_dma_after_ready");
    install_linear("reset_dma_after_install", 29, 32, 16, 64'h160000, 64'h161000, 0);
    beats.delete();
    strobes.delete();
    for (int i = 0; i < 4; i++) begin
      line_data = random_line();
      beats.push_back(line_data[255:0]);
      strobes.push_back(32'hFFFF_FFFF);
    end
    write_tag = dma.write(address_of(33, 0), beats, strobes);
    wait_dma(write_tag, "reset_dma_after_write");
    read_tag = dma.read(address_of(33, 0), 4);
    wait_dma(read_tag, "reset_dma_after_read");
    check(dma.response(write_tag) == OKAY && dma.response(read_tag) == OKAY, "reset_dma_after_okay",
          $sformatf("write answered %0d, read %0d", dma.response(write_tag), dma.response(read_tag)));
    checkpoint("reset_dma_end");
  endtask

  // CONTROL RESET IN MID-TRAFFIC
  task test_reset_ctrl();
    logic [255:0] beats [$];
    logic [31:0] strobes [$];
    logic [511:0] line_data;
    logic [31:0] words [8];
    logic [31:0] status;
    logic [31:0] value;
    longint accepted_before;
    longint accepted_during;
    longint fall;
    longint rise;
    longint vpn;
    int tag;
    int resp;
    int wrong;

    install_linear("reset_ctrl_install", 27, 0, 32, 64'h110000, 64'h111000, 1);
    for (int p = 0; p < 16; p++)
      for (int l = 0; l < 4; l++)
        tag = load(p % 4, 27, p, l);
    quiet("reset_ctrl_warm");

    // Install waiting on TLB
    linear_words(64, 4, 64'h120000, 1, words);
    commit(28, words, 1, resp);
    check(resp == int'(OKAY) && install_waits_tlb, "reset_ctrl_commit", $sformatf("commit answered %0d", resp));
    status = 0;
    for (int i = 0; i < 50 && !status[STATUS_TLB_MISS]; i++)
      csr_read(REG_STATUS, status);
    @(ctrl_tick_event);
    check(status[STATUS_TLB_MISS] && irq_level === 1'b1, "reset_ctrl_tlb_miss_irq", $sformatf("STATUS %08h irq %b", status, irq_level));

    // Core traffic
    for (int c = 0; c < 4; c++) begin
      for (int l = 0; l < 4; l++)
        tag = load(c, 27, 20 + c, l);
      for (int i = 0; i < 400; i++)
        if (i % 3 == 1)
          tag = store(c, 27, 4 * (i % 4) + c, (i / 4) % 4, random_line());
        else
          tag = load(c, 27, 4 * (i % 4) + c, (i / 4) % 4);
    end

    // Staged words
    for (int i = 0; i < 4; i++)
      csr_write(REG_DESC_STAGE + 12'(4 * i), random32());
    csr_write(REG_TLB_STAGE_HI, 32'h8000_000F);
    csr_write(REG_TLB_STAGE_PA, 32'h0ABC_DEF0);
    csr_write(REG_DIRTY_SELECT, 32'd27);

    // DMA bursts in flight
    beats.delete();
    strobes.delete();
    for (int i = 0; i < 16; i++) begin
      line_data = random_line();
      beats.push_back(line_data[255:0]);
      strobes.push_back(32'hFFFF_FFFF);
    end
    tag = dma.write(address_of(24, 0), beats, strobes);
    tag = dma.read(address_of(28, 0), 16);
    tick(12);
    check(l2.reads_pending() > 0 && !dma.idle(), "reset_ctrl_traffic_in_flight",
          $sformatf("%0d READ unanswered, DMA idle %0b", l2.reads_pending(), dma.idle()));
    accepted_before = cores[0].accepted_total + cores[1].accepted_total + cores[2].accepted_total + cores[3].accepted_total;
    fork
      begin
        csr_write_resp(REG_DESC_STAGE + 12'h10, 32'h1234_5678, resp);
      end
      begin
        ctrl_rst_n_request = 0;
        @(ctrl_tick_event);
        fall = cycle;
        repeat (8)
          @(ctrl_tick_event);
        ctrl_rst_n_request = 1;
        @(ctrl_tick_event);
        rise = cycle;
      end
    join
    accepted_during = cores[0].accepted_total + cores[1].accepted_total + cores[2].accepted_total + cores[3].accepted_total
                      - accepted_before;
    $display("NOTE ctrl_rst_n low from cycle %0d to %0d, %0d core requests accepted, %0d still queued", fall, rise,
             accepted_during, cores[0].pending() + cores[1].pending() + cores[2].pending() + cores[3].pending());

    // First access after reset
    csr_write(REG_TLB_STAGE_LO, 32'h0000_5A5A, "reset_ctrl_first_access");
    check(csr.last_aw_cycle <= rise + 12, "reset_ctrl_first_access_taken",
          $sformatf("reset ended in cycle %0d, write taken in %0d", rise, csr.last_aw_cycle));
    check(accepted_during > 0, "reset_ctrl_core_domain_goes_on", "no core request accepted during ctrl_rst_n");
    wrong = 0;
    for (int i = 0; i < 8; i++) begin
      csr_read(REG_DESC_STAGE + 12'(4 * i), value);
      if (value != 0)
        wrong++;
    end
    csr_read(REG_TLB_STAGE_HI, value);
    if (value != 0)
      wrong++;
    csr_read(REG_TLB_STAGE_PA, value);
    if (value != 0)
      wrong++;
    csr_read(REG_DIRTY_SELECT, value);
    if (value != 0)
      wrong++;
    csr_read(REG_TLB_STAGE_LO, value);
    if (value != 32'h0000_5A5A)
      wrong++;
    check(wrong == 0, "reset_ctrl_staged_words_cleared", $sformatf("%0d registers not as expected", wrong));
    csr_read(REG_STATUS, status);
    check(status[STATUS_INSTALL_BUSY] && status[STATUS_TLB_MISS], "reset_ctrl_install_survives",
          $sformatf("STATUS %08h", status));

    // Answer the miss
    foreach (model.missing_vpns[i]) begin
      vpn = model.missing_vpns[i];
      tlb_entry(vpn, 64'h1230 + (vpn - 64'h12000));
    end
    install_waits_tlb = model.resolve();
    finish_install("reset_ctrl_install_after");
    @(ctrl_tick_event);
    check(irq_level === 1'b0, "reset_ctrl_irq_low", "irq_level still high");
    for (int k = 0; k < 4; k++)
      tag = load(k, 28, 64 + k, k);
    checkpoint("reset_ctrl_end");

    ctrl_reset_pulses();
  endtask

  // CONTROL COMMANDS
  task test_control();
    logic [31:0] words [8];
    logic [31:0] status;
    logic [31:0] value;
    logic [31:0] low;
    logic [31:0] high;
    longint vpn;
    longint line;
    longint writebacks_before;
    longint phase_cycles;
    longint answered;
    int tag;
    int resp;
    int wrong;
    int write_tag;
    int read_tag;
    bit known;

    // Commit answered at once
    linear_words(0, 8, 64'h13000C, 1, words);
    commit(30, words, 1, resp);
    answered = csr.last_b_cycle - csr.last_w_cycle;
    check(resp == int'(OKAY) && answered <= 16, "control_commit_answers_at_once",
          $sformatf("answered %0d after %0d cycles", resp, answered));
    status = 0;
    for (int i = 0; i < 50 && !status[STATUS_TLB_MISS]; i++)
      csr_read(REG_STATUS, status);
    @(ctrl_tick_event);
    check(status[STATUS_TLB_MISS] && status[STATUS_INSTALL_BUSY] && irq_level === 1'b1, "control_tlb_miss_raises_irq",
          $sformatf("STATUS %08h irq %b", status, irq_level));
    csr_read(REG_TLB_MISS_VPN_LO, low);
    csr_read(REG_TLB_MISS_VPN_HI, high);
    vpn = {high[3:0], low};
    check(vpn == 64'h13000 || vpn == 64'h13001, "control_tlb_miss_vpn", $sformatf("TLB_MISS_VPN %0h", vpn));

    // Commands while busy
    csr_write_resp(REG_DESC_COMMIT, 32'd31 | 32'h100, resp);
    check(resp == int'(SLVERR), "control_commit_while_busy_slverr", $sformatf("answered %0d", resp));
    csr_write_resp(REG_CTRL, 32'd1, resp);
    check(resp == int'(SLVERR), "control_phase_while_busy_slverr", $sformatf("answered %0d", resp));

    // Answer each miss
    for (int i = 0; i < 6; i++) begin
      csr_read(REG_STATUS, status);
      if (!status[STATUS_INSTALL_BUSY])
        break;
      if (status[STATUS_TLB_MISS]) begin
        csr_read(REG_TLB_MISS_VPN_LO, low);
        csr_read(REG_TLB_MISS_VPN_HI, high);
        vpn = {high[3:0], low};
        known = vpn == 64'h13000 || vpn == 64'h13001;
        check(known, $sformatf("control_tlb_miss_vpn%0d", i), $sformatf("TLB_MISS_VPN %0h", vpn));
        if (!known)
          break;
        tlb_entry(vpn, 64'h1310 + (vpn - 64'h13000));
      end
      tick(20);
    end
    install_waits_tlb = model.resolve();
    finish_install("control_install_after_misses");
    @(ctrl_tick_event);
    check(irq_level === 1'b0, "control_irq_falls", "irq_level still high");
    for (int k = 0; k < 8; k++)
      tag = load(k % 4, 30, k, k % 4);
    tag = load(0, 31, 0, 0);
    quiet("control_loads");

    // Dirty count
    for (int k = 0; k < 6; k++)
      tag = store(k % 4, 30, k, 1, random_line(), k == 5 ? word_enables(16'h0003) : '1);
    quiet("control_dirty");
    csr_write(REG_DIRTY_SELECT, 32'd30);
    csr_read(REG_DIRTY_SELECT, value);
    check(value[5:0] == 6'd30, "control_dirty_select", $sformatf("DIRTY_SELECT %08h", value));
    csr_read(REG_DIRTY, value);
    check(value[15:0] == 16'(l2.register_per_map[30]) && l2.register_per_map[30] > 0, "control_dirty_count",
          $sformatf("DIRTY %0d, REGISTER messages %0d", value[15:0], l2.register_per_map[30]));

    // DIRTY read beside its select
    // Each read of DIRTY goes out 0 to 3 ctrl_clk cycles after a write of the same index to DIRTY_SELECT,
    // so that some are taken while the index settles.
    wrong = 0;
    for (int d = 0; d < 4; d++) begin
      write_tag = csr.push(1, REG_DIRTY_SELECT, 32'd30);
      repeat (d)
        @(ctrl_tick_event);
      read_tag = csr.push(0, REG_DIRTY, 32'd0);
      while (!csr.done(write_tag) || !csr.done(read_tag))
        tick();
      value = csr.read_data(read_tag);
      if (value[15:0] != 16'(l2.register_per_map[30]))
        wrong++;
    end
    check(wrong == 0, "control_dirty_read_beside_select", $sformatf("%0d of 4 reads of DIRTY wrong", wrong));

    // Phase end once
    line = line_of(6, 2);
    tag = load(2, 30, 6, 2);
    quiet("control_phase_setup");
    phase_end("control_phase_end", phase_cycles);
    tag = load(2, 30, 6, 2);
    quiet("control_phase_refetch");
    tick(400);
    tag = load(2, 30, 6, 2);
    quiet("control_phase_once");
    csr_read(REG_STATUS, status);
    check(reads_of(line) == 2 && !status[STATUS_PHASE_BUSY], "control_phase_acts_once",
          $sformatf("%0d READ of the line (2), STATUS %08h", reads_of(line), status));

    // Commit during phase end
    csr_write_resp(REG_CTRL, 32'd1, resp);
    check(resp == int'(OKAY), "control_phase_command", $sformatf("answered %0d", resp));
    model.phase_command(cycle);
    csr_write_resp(REG_DESC_COMMIT, 32'd31 | 32'h100, resp);
    check(resp == int'(SLVERR), "control_commit_during_phase_slverr", $sformatf("answered %0d", resp));
    csr_write_resp(REG_CTRL, 32'd1, resp);
    check(resp == int'(SLVERR), "control_phase_during_phase_slverr", $sformatf("answered %0d", resp));
    wait_status_low(STATUS_PHASE_BUSY, "control_phase_wait");
    model.phase_apply();

    // Commit once
    install_linear("control_commit_once", 32, 100, 1, 64'h140000, 64'h141000, 1);
    tag = store(0, 32, 100, 0, random_line());
    quiet("control_commit_store");
    writebacks_before = l2.writebacks;
    tick(400);
    tag = load(0, 32, 100, 0);
    quiet("control_commit_after");
    check(l2.writebacks == writebacks_before, "control_commit_acts_once",
          $sformatf("%0d WRITEBACK after the install", l2.writebacks - writebacks_before));

    // Invalid and replaced TLB entries
    tlb_write_way(64'h15028, 64'h3528, 0, 0);
    linear_words(120, 1, 64'h150280, 1, words);
    commit(33, words, 1, resp);
    wait_tlb_miss("control_tlb_invalid_entry", 64'h15028);
    tlb_write_way(64'h15028, 64'h3528, 0, 1);
    install_waits_tlb = model.resolve();
    finish_install("control_tlb_invalid_then_valid");
    tlb_write_way(64'h15068, 64'h3568, 1, 1);
    tlb_write_way(64'h150A8, 64'h35A8, 2, 1);
    tlb_write_way(64'h150E8, 64'h35E8, 3, 1);
    tlb_write_way(64'h15128, 64'h3628, 1, 1);
    linear_words(124, 1, 64'h150680, 1, words);
    commit(34, words, 1, resp);
    wait_tlb_miss("control_tlb_replaced_entry", 64'h15068);
    tlb_write_way(64'h15068, 64'h3568, 2, 1);
    install_waits_tlb = model.resolve();
    finish_install("control_tlb_replaced_then_written");
    tag = load(0, 33, 120, 0);
    tag = load(0, 34, 124, 1);
    quiet("control_tlb_loads");

    // CTRL without PHASE_END
    tag = load(2, 30, 6, 2);
    quiet("control_ctrl_zero_setup");
    csr_write(REG_CTRL, 32'd0);
    tick(700);
    tag = load(2, 30, 6, 2);
    quiet("control_ctrl_zero");
    check(reads_of(line) == 3, "control_ctrl_zero_no_phase", $sformatf("%0d READ of the line (3)", reads_of(line)));

    // Every map index
    // One staged descriptor of one page is committed at each of the 64 map indexes in turn, so that each
    // commit retires the index before it. DIRTY counts the one REGISTER of a whole-line store at every index.
    tlb_range(64'h16000, 64'h36000, 1);
    linear_words(200, 1, 64'h16000, 1, words);
    for (int i = 0; i < 8; i++)
      csr_write(REG_DESC_STAGE + 12'(4 * i), words[i]);
    wrong = 0;
    for (int m = 0; m < 64; m++) begin
      commit(m, words, 1, resp, 0);
      if (resp != int'(OKAY)) begin
        wrong++;
        continue;
      end
      finish_install("control_every_index_install");
      tag = store(m % 4, m, 200, m % 4, random_line());
      quiet("control_every_index_store");
      csr_write(REG_DIRTY_SELECT, 32'(m));
      csr_read(REG_DIRTY, value);
      if (value[15:0] != 16'd1 || l2.register_per_map[m] != 1) begin
        if (wrong == 0)
          $display("NOTE map %0d DIRTY %0d, %0d REGISTER messages since its commit", m, value[15:0], l2.register_per_map[m]);
        wrong++;
      end
    end
    check(wrong == 0, "control_every_index_dirty", $sformatf("%0d of 64 map indexes without DIRTY 1 after one REGISTER", wrong));

    // Registers
    csr_read(REG_ID, value);
    check(value == ID_VALUE, "control_id", $sformatf("ID %08h", value));
    csr_read(12'h0F0, value);
    check(value == 0, "control_unmapped_read", $sformatf("reads %08h", value));
    begin
      int strobe_resp;
      csr_write_resp(REG_DESC_STAGE + 12'h1C, 32'hA5A5_5A5A, strobe_resp, 4'h1);
      csr_read(REG_DESC_STAGE + 12'h1C, value);
      check(strobe_resp == int'(OKAY) && value == 32'hA5A5_5A5A, "control_wstrb_ignored", $sformatf("read back %08h", value));
    end
    csr_write(REG_TLB_STAGE_PA, 32'h0123_4567);
    csr_read(REG_TLB_STAGE_PA, value);
    check(value[27:0] == 28'h123_4567, "control_tlb_stage_readback", $sformatf("read back %08h", value));
    checkpoint("control_end");
  endtask

  // RUN
  // A run may name several tests, separated by commas, which follow each other with a cluster reset between.
  task run(string names);
    string name;
    int start;
    start = 0;
    for (int i = 0; i <= names.len(); i++) begin
      if (i < names.len() && names[i] != ",")
        continue;
      name = names.substr(start, i - 1);
      start = i + 1;
      model.reset_cluster();
      run_one(name);
    end
  endtask

  task run_one(string name);
    install_waits_tlb = 0;
    reset_both();
    wait_ready("reset_ready");
    case (name)
      "workload": test_workload();
      "basic": test_basic();
      "remap": test_remap();
      "refuse": test_refuse();
      "dma": test_dma();
      "phase": test_phase();
      "snoop": test_snoop();
      "lbfull": test_lbfull();
      "stores": test_stores();
      "reset_core": test_reset_core();
      "reset_dma": test_reset_dma();
      "reset_ctrl": test_reset_ctrl();
      "control": test_control();
      "revoke_fill": test_revoke_fill();
      "revoke_waiting": test_revoke_waiting();
      "line_order": test_line_order();
      "phase_dma": test_phase_dma();
      default: fail("test", $sformatf("no run named %s", name));
    endcase
  endtask

endclass

endpackage
