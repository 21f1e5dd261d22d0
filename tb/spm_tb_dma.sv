package spm_tb_dma_pkg;
  import spm_tb_pkg::*;
  import spm_ref_pkg::*;

  typedef struct {
    int tag;
    logic [39:0] addr;
    int beats;
    logic [2:0] size;
    logic [1:0] burst;
    logic [3:0] id;
    bit measure;
    int first_beat;
  } dma_job_t;

  typedef struct {
    int tag;
    logic [3:0] id;
    logic [1:0] resp;
    logic [255:0] data;
    bit last;
    bit measure;
  } dma_expected_t;

class spm_tb_dma;

  // PORT OUTPUTS FOR THE NEXT CYCLE
  bit awvalid;
  logic [3:0] awid;
  logic [39:0] awaddr;
  logic [7:0] awlen;
  logic [2:0] awsize;
  logic [1:0] awburst;
  bit wvalid;
  logic [255:0] wdata;
  logic [31:0] wstrb;
  logic wlast;
  bit arvalid;
  logic [3:0] arid;
  logic [39:0] araddr;
  logic [7:0] arlen;
  logic [2:0] arsize;
  logic [1:0] arburst;
  bit bready;
  bit rready;

  // JOBS
  dma_job_t write_jobs [$];
  dma_job_t read_jobs [$];
  logic [255:0] beat_data [int];
  logic [31:0] beat_strb [int];
  bit beat_last [int];
  int beats_stored;
  int beats_sent;
  dma_expected_t b_expected [$];
  dma_expected_t r_expected [$];
  int next_tag;
  bit aw_presenting;
  bit ar_presenting;
  bit w_presenting;
  int reset_cycles;
  int ready_percent;

  // RESULTS
  longint issue_cycle [int];
  longint done_cycle [int];
  logic [1:0] response_of [int];
  int latency_of [int];
  int max_measured_latency;
  longint first_handshake_after_reset;
  longint first_ready_after_reset;
  longint bursts_done;
  int stray_responses;
  bit response_offered;

  function new();
    awvalid = 0;
    awid = '0;
    awaddr = '0;
    awlen = '0;
    awsize = '0;
    awburst = '0;
    wvalid = 0;
    wdata = '0;
    wstrb = '0;
    wlast = 0;
    bready = 1;
    arvalid = 0;
    arid = '0;
    araddr = '0;
    arlen = '0;
    arsize = '0;
    arburst = '0;
    rready = 1;
    next_tag = 1;
    beats_stored = 0;
    beats_sent = 0;
    aw_presenting = 0;
    ar_presenting = 0;
    w_presenting = 0;
    reset_cycles = 0;
    ready_percent = 100;
    max_measured_latency = 0;
    first_handshake_after_reset = -1;
    first_ready_after_reset = -1;
    bursts_done = 0;
    stray_responses = 0;
    response_offered = 0;
  endfunction

  // JOBS FROM THE TEST
  function int write(logic [39:0] addr, logic [255:0] data [$], logic [31:0] strb [$],
                     logic [2:0] size = 3'd5, logic [1:0] burst = 2'd1);
    dma_job_t j;
    j.tag = next_tag;
    j.addr = addr;
    j.beats = data.size();
    j.size = size;
    j.burst = burst;
    j.id = 4'(next_tag);
    j.measure = 0;
    j.first_beat = beats_stored;
    next_tag++;
    foreach (data[i]) begin
      beat_data[beats_stored] = data[i];
      beat_strb[beats_stored] = strb[i];
      beat_last[beats_stored] = i == data.size() - 1;
      beats_stored++;
    end
    write_jobs.push_back(j);
    return j.tag;
  endfunction

  function int read(logic [39:0] addr, int beats, bit measure = 0,
                    logic [2:0] size = 3'd5, logic [1:0] burst = 2'd1);
    dma_job_t j;
    j.tag = next_tag;
    j.addr = addr;
    j.beats = beats;
    j.size = size;
    j.burst = burst;
    j.id = 4'(next_tag);
    j.measure = measure;
    j.first_beat = 0;
    next_tag++;
    read_jobs.push_back(j);
    return j.tag;
  endfunction

  function bit done(int tag);
    return done_cycle.exists(tag);
  endfunction

  function longint done_at(int tag);
    if (done_cycle.exists(tag))
      return done_cycle[tag];
    return -1;
  endfunction

  function int latency(int tag);
    if (latency_of.exists(tag))
      return latency_of[tag];
    return -1;
  endfunction

  function logic [1:0] response(int tag);
    if (response_of.exists(tag))
      return response_of[tag];
    return 2'bxx;
  endfunction

  function bit idle();
    return write_jobs.size() == 0 && read_jobs.size() == 0 && beats_sent == beats_stored
           && b_expected.size() == 0 && r_expected.size() == 0;
  endfunction

  // MODEL AT THE ADDRESS HANDSHAKE
  function bit legal(dma_job_t j);
    return j.size == 3'd5 && j.burst == 2'd1;
  endfunction

  function void accept_write(dma_job_t j);
    dma_expected_t e;
    logic [39:0] base;
    bit all_hit;
    base = {j.addr[39:5], 5'd0};
    model.sync(cycle);
    e.tag = j.tag;
    e.id = j.id;
    e.data = '0;
    e.last = 1;
    e.measure = 0;
    if (!legal(j))
      e.resp = SLVERR;
    else begin
      all_hit = 1;
      for (int i = 0; i < j.beats; i++)
        if (!model.line_hit(longint'((base + 40'(32 * i)) >> 6)))
          all_hit = 0;
      for (int i = 0; i < j.beats; i++)
        model.dma_write_beat(base + 40'(32 * i), beat_data[j.first_beat + i], beat_strb[j.first_beat + i]);
      e.resp = all_hit ? OKAY : DECERR;
    end
    issue_cycle[j.tag] = cycle;
    b_expected.push_back(e);
  endfunction

  function void accept_read(dma_job_t j);
    dma_expected_t e;
    logic [39:0] base;
    logic [39:0] addr;
    base = {j.addr[39:5], 5'd0};
    model.sync(cycle);
    for (int i = 0; i < j.beats; i++) begin
      addr = base + 40'(32 * i);
      e.tag = j.tag;
      e.id = j.id;
      e.last = i == j.beats - 1;
      e.measure = j.measure;
      if (!legal(j)) begin
        e.resp = SLVERR;
        e.data = '0;
      end
      else if (model.line_hit(longint'(addr >> 6))) begin
        e.resp = OKAY;
        e.data = model.dma_read_beat(addr);
      end
      else begin
        e.resp = DECERR;
        e.data = '0;
      end
      r_expected.push_back(e);
    end
    issue_cycle[j.tag] = cycle;
  endfunction

  // ONE RISING EDGE OF CLK
  function void step(logic rst_n, logic awready, logic wready, logic bvalid, logic [3:0] bid, logic [1:0] bresp,
                     logic arready, logic rvalid, logic [3:0] rid, logic [255:0] rdata, logic [1:0] rresp, logic rlast);
    dma_expected_t e;
    if (!rst_n) begin
      reset_cycles++;

      // The port holds its readies and valids low from the edge after the first one that samples rst_n low.
      if (armed && reset_cycles > 1) begin
        if (awready === 1'b1 || wready === 1'b1 || arready === 1'b1)
          fail("dma_reset", $sformatf("cycle %0d DMA ready high while rst_n is low", cycle));
        if (bvalid === 1'b1 || rvalid === 1'b1)
          fail("dma_reset", $sformatf("cycle %0d DMA response while rst_n is low", cycle));
      end

      // AXI4 has one reset for master and slave, so bursts in flight are dropped on its first edge.
      if (reset_cycles == 1) begin
        write_jobs.delete();
        read_jobs.delete();
        beats_sent = beats_stored;
      end
      b_expected.delete();
      r_expected.delete();
      aw_presenting = 0;
      ar_presenting = 0;
      w_presenting = 0;
      first_handshake_after_reset = -1;
      first_ready_after_reset = -1;
      response_offered = 0;
      awvalid = 0;
      wvalid = 0;
      arvalid = 0;
    end
    else begin
      reset_cycles = 0;
      response_offered = bvalid === 1'b1 || rvalid === 1'b1;
      if (first_ready_after_reset < 0 && (awready === 1'b1 || wready === 1'b1 || arready === 1'b1))
        first_ready_after_reset = cycle;

      // Handshakes
      if (aw_presenting && awready === 1'b1) begin
        accept_write(write_jobs.pop_front());
        aw_presenting = 0;
        if (first_handshake_after_reset < 0)
          first_handshake_after_reset = cycle;
      end
      if (ar_presenting && arready === 1'b1) begin
        accept_read(read_jobs.pop_front());
        ar_presenting = 0;
        if (first_handshake_after_reset < 0)
          first_handshake_after_reset = cycle;
      end
      if (w_presenting && wready === 1'b1) begin
        beats_sent++;
        w_presenting = 0;
        if (first_handshake_after_reset < 0)
          first_handshake_after_reset = cycle;
      end

      // Write responses
      // A master out of reset has no burst open, so a B or R that it has not asked for is a protocol error.
      if (bvalid === 1'b1 && b_expected.size() == 0) begin
        stray_responses++;
        fail("dma_protocol", $sformatf("cycle %0d bvalid with no write burst open", cycle));
      end
      else if (bvalid === 1'b1 && bready) begin
        e = b_expected.pop_front();
        if (bid !== e.id || bresp !== e.resp)
          fail("dma_b", $sformatf("cycle %0d write response id %0d resp %0d, expected id %0d resp %0d",
                                  cycle, bid, bresp, e.id, e.resp));
        done_cycle[e.tag] = cycle;
        response_of[e.tag] = bresp;
        bursts_done++;
      end

      // Read data
      if (rvalid === 1'b1 && r_expected.size() == 0) begin
        stray_responses++;
        fail("dma_protocol", $sformatf("cycle %0d rvalid with no read burst open", cycle));
      end
      else if (rvalid === 1'b1 && rready) begin
        e = r_expected.pop_front();
        if (rid !== e.id || rresp !== e.resp || rlast !== e.last)
          fail("dma_r", $sformatf("cycle %0d read beat id %0d resp %0d last %0b, expected id %0d resp %0d last %0b",
                                  cycle, rid, rresp, rlast, e.id, e.resp, e.last));
        else if (e.resp != SLVERR && rdata !== e.data)
          fail("dma_r", $sformatf("cycle %0d read beat of burst %0d: %s", cycle, e.tag,
                                  hex_line_diff({256'd0, e.data}, {256'd0, rdata})));
        if (!response_of.exists(e.tag) || rresp > response_of[e.tag])
          response_of[e.tag] = rresp;
        if (e.last) begin
          done_cycle[e.tag] = cycle;
          latency_of[e.tag] = int'(cycle - issue_cycle[e.tag] - 1);
          if (e.measure && latency_of[e.tag] > max_measured_latency)
            max_measured_latency = latency_of[e.tag];
          bursts_done++;
        end
      end

      // Next addresses and data
      if (!aw_presenting && write_jobs.size() > 0) begin
        aw_presenting = 1;
        awid = write_jobs[0].id;
        awaddr = write_jobs[0].addr;
        awlen = 8'(write_jobs[0].beats - 1);
        awsize = write_jobs[0].size;
        awburst = write_jobs[0].burst;
      end
      awvalid = aw_presenting;
      if (!ar_presenting && read_jobs.size() > 0) begin
        ar_presenting = 1;
        arid = read_jobs[0].id;
        araddr = read_jobs[0].addr;
        arlen = 8'(read_jobs[0].beats - 1);
        arsize = read_jobs[0].size;
        arburst = read_jobs[0].burst;
      end
      arvalid = ar_presenting;
      if (!w_presenting && beats_sent < beats_stored) begin
        w_presenting = 1;
        wdata = beat_data[beats_sent];
        wstrb = beat_strb[beats_sent];
        wlast = beat_last[beats_sent];
      end
      else if (!w_presenting) begin
        wdata = {8{random32()}};
        wstrb = random32();
      end
      wvalid = w_presenting;

      // Response backpressure
      bready = ready_percent >= 100 || random_below(100) < ready_percent;
      rready = ready_percent >= 100 || random_below(100) < ready_percent;
    end
  endfunction

endclass

  // The bench's DMA master, made by its port module before the first clock edge
  spm_tb_dma dma;

endpackage
