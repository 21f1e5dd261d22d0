package spm_tb_core_pkg;
  import spm_tb_pkg::*;
  import spm_ref_pkg::*;

  typedef struct {
    bit write;
    logic [16:0] offset;
    logic [5:0] map;
    logic [511:0] wdata;
    logic [63:0] be;
    int tag;
    bit check;
    bit measure;
  } core_request_t;

  typedef struct {
    int tag;
    logic [3:0] id;
    bit write;
    logic [16:0] offset;
    logic [5:0] map;
    logic [511:0] expected_data;
    bit expected_err;
    longint accepted;
    bit check;
    bit measure;
  } core_outstanding_t;

class spm_tb_core;

  int core;

  // PORT OUTPUTS FOR THE NEXT CYCLE
  bit req_valid;
  logic req_write;
  logic [16:0] req_offset;
  logic [5:0] req_map;
  logic [3:0] req_id;
  logic [511:0] req_wdata;
  logic [63:0] req_be;

  // QUEUES
  core_request_t queue [$];
  core_outstanding_t outstanding [$];
  int id_users [16];
  bit reuse_ids;
  int next_id;
  int next_tag;
  int reset_cycles;

  // RESULTS
  longint accept_cycle [int];
  longint response_cycle [int];
  logic [511:0] response_data [int];
  longint accepted_total;
  longint compared_total;
  longint window_start;
  longint window_end;
  longint window_accepts;
  int max_measured_latency;

  function new(int core);
    this.core = core;
    req_valid = 0;
    req_write = 0;
    req_offset = '0;
    req_map = '0;
    req_id = '0;
    req_wdata = '0;
    req_be = '0;
    reuse_ids = 0;
    next_id = 0;
    next_tag = 1;
    reset_cycles = 0;
    accepted_total = 0;
    compared_total = 0;
    window_start = 0;
    window_end = 0;
    window_accepts = 0;
    max_measured_latency = 0;
    foreach (id_users[i])
      id_users[i] = 0;
  endfunction

  // REQUESTS FROM THE TEST
  function int push(bit write, logic [16:0] offset, logic [5:0] map, logic [511:0] wdata, logic [63:0] be,
                    bit check = 1, bit measure = 0);
    core_request_t r;
    r.write = write;
    r.offset = offset;
    r.map = map;
    r.wdata = wdata;
    r.be = be;
    r.tag = next_tag;
    r.check = check;
    r.measure = measure;
    next_tag++;
    queue.push_back(r);
    return r.tag;
  endfunction

  function int queued();
    return queue.size();
  endfunction

  function int pending();
    return queue.size() + outstanding.size();
  endfunction

  function longint accepted_at(int tag);
    return accept_cycle.exists(tag) ? accept_cycle[tag] : -1;
  endfunction

  function longint responded_at(int tag);
    return response_cycle.exists(tag) ? response_cycle[tag] : -1;
  endfunction

  function logic [511:0] data_of(int tag);
    return response_data.exists(tag) ? response_data[tag] : 'x;
  endfunction

  function void clear_window(longint start, longint stop);
    window_start = start;
    window_end = stop;
    window_accepts = 0;
  endfunction

  // MONITOR
  function void take_response(logic [3:0] rsp_id, logic rsp_err, logic [511:0] rsp_rdata);
    int index;
    int latency;
    core_outstanding_t entry;
    index = -1;
    for (int i = 0; i < outstanding.size(); i++) begin
      if (outstanding[i].id != rsp_id)
        continue;
      if (index < 0)
        index = i;
      if (!reuse_ids)
        break;
      if (!outstanding[i].check || (rsp_err === outstanding[i].expected_err && rsp_rdata === outstanding[i].expected_data)) begin
        index = i;
        break;
      end
    end
    if (index < 0) begin
      fail($sformatf("core%0d_response", core), $sformatf("cycle %0d response id %0d matches no accepted request", cycle, rsp_id));
      return;
    end
    entry = outstanding[index];
    outstanding.delete(index);
    id_users[entry.id]--;
    latency = int'(cycle - entry.accepted - 1);
    if (entry.measure && latency > max_measured_latency)
      max_measured_latency = latency;
    response_cycle[entry.tag] = cycle;
    response_data[entry.tag] = rsp_rdata;
    if ($test$plusargs("trace"))
      $display("TRACE cycle %0d core%0d answer id %0d err %0b offset %05h", cycle, core, rsp_id, rsp_err, entry.offset);
    if (!entry.check)
      return;
    compared_total++;
    if (rsp_err !== entry.expected_err)
      fail($sformatf("core%0d_response", core),
           $sformatf("cycle %0d %s offset %05h map %0d: rsp_err %0b, expected %0b",
                     cycle, entry.write ? "store" : "load", entry.offset, entry.map, rsp_err, entry.expected_err));
    else if (rsp_rdata !== entry.expected_data)
      fail($sformatf("core%0d_response", core),
           $sformatf("cycle %0d %s offset %05h map %0d: %s",
                     cycle, entry.write ? "store" : "load", entry.offset, entry.map,
                     hex_line_diff(entry.expected_data, rsp_rdata)));
  endfunction

  function void take_request();
    core_outstanding_t entry;
    core_request_t r;
    r = queue.pop_front();
    entry.tag = r.tag;
    entry.id = req_id;
    entry.write = r.write;
    entry.offset = r.offset;
    entry.map = r.map;
    entry.accepted = cycle;
    entry.check = r.check;
    entry.measure = r.measure;
    if ($test$plusargs("trace"))
      $display("TRACE cycle %0d core%0d %s offset %05h map %0d id %0d", cycle, core, r.write ? "store" : "load", r.offset, r.map, req_id);
    model.sync(cycle);
    model.core_access(r.write, r.offset, r.map, r.wdata, r.be, entry.expected_data, entry.expected_err);
    outstanding.push_back(entry);
    id_users[req_id]++;
    accept_cycle[r.tag] = cycle;
    accepted_total++;
    if (cycle >= window_start && cycle < window_end)
      window_accepts++;
  endfunction

  function int free_id();
    if (reuse_ids) begin
      next_id = (next_id + 1) % 16;
      return next_id;
    end
    for (int i = 0; i < 16; i++)
      if (id_users[(next_id + i) % 16] == 0) begin
        next_id = (next_id + i + 1) % 16;
        return (next_id + 15) % 16;
      end
    return -1;
  endfunction

  // ONE RISING EDGE OF CLK
  function void step(logic rst_n, logic req_ready, logic rsp_valid, logic [3:0] rsp_id, logic rsp_err,
                     logic [511:0] rsp_rdata);
    int id;
    if (!rst_n) begin
      reset_cycles++;
      if (armed && reset_cycles > RESET_ENTRY_CYCLES && req_ready === 1'b1)
        fail($sformatf("core%0d_reset", core), $sformatf("cycle %0d req_ready high while rst_n is low", cycle));
      if (armed && reset_cycles > RESET_ENTRY_CYCLES && rsp_valid === 1'b1)
        fail($sformatf("core%0d_reset", core), $sformatf("cycle %0d rsp_valid high while rst_n is low", cycle));

      // The core resets with the cluster, so requests queued before the reset are dropped on its first edge.
      if (reset_cycles == 1)
        queue.delete();
      outstanding.delete();
      foreach (id_users[i])
        id_users[i] = 0;
      req_valid = 0;
      return;
    end
    reset_cycles = 0;
    if (rsp_valid === 1'b1)
      take_response(rsp_id, rsp_err, rsp_rdata);
    if (req_valid && req_ready === 1'b1) begin
      take_request();
      req_valid = 0;
    end
    if (!req_valid && queue.size() > 0) begin
      id = free_id();
      if (id >= 0) begin
        req_valid = 1;
        req_id = 4'(id);
        req_write = queue[0].write;
        req_offset = queue[0].offset;
        req_map = queue[0].map;
        req_wdata = queue[0].wdata;
        req_be = queue[0].be;
      end
    end
  endfunction

endclass

  // One model for each core port, made by its driver module before the first clock edge
  spm_tb_core cores [4];

endpackage
