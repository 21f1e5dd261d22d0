package spm_tb_csr_pkg;
  import spm_tb_pkg::*;

  localparam int CSR_TIMEOUT = 4000;

  typedef struct {
    int tag;
    logic [11:0] addr;
    logic [31:0] data;
    logic [3:0] strb;
  } csr_access_t;

class spm_tb_csr;

  // PORT OUTPUTS FOR THE NEXT CYCLE
  bit awvalid;
  logic [11:0] awaddr;
  bit wvalid;
  logic [31:0] wdata;
  logic [3:0] wstrb;
  bit bready;
  bit arvalid;
  logic [11:0] araddr;
  bit rready;

  // QUEUES
  csr_access_t writes [$];
  csr_access_t reads [$];
  bit write_active;
  bit read_active;
  bit aw_done;
  bit w_done;
  bit ar_done;
  int write_waited;
  int read_waited;
  int next_tag;
  int reset_cycles;
  logic [63:0] idle_state;

  // RESULTS
  // A response of -1 means that ctrl_rst_n ended the transfer, since the master resets with the port.
  int response_of [int];
  logic [31:0] data_of [int];
  longint last_aw_cycle;
  longint last_w_cycle;
  longint last_b_cycle;
  longint last_ar_cycle;
  int stray_responses;

  function new();
    awvalid = 0;
    awaddr = '0;
    wvalid = 0;
    wdata = '0;
    wstrb = '0;
    bready = 1;
    arvalid = 0;
    araddr = '0;
    rready = 1;
    write_active = 0;
    read_active = 0;
    next_tag = 1;
    reset_cycles = 0;
    idle_state = 64'h2545_F491_4F6C_DD1D;
    last_aw_cycle = -1;
    last_w_cycle = -1;
    last_b_cycle = -1;
    last_ar_cycle = -1;
    stray_responses = 0;
  endfunction

  // ACCESSES FROM THE TEST
  function int push(bit write, logic [11:0] addr, logic [31:0] data, logic [3:0] strb = 4'hF);
    csr_access_t a;
    a.tag = next_tag;
    a.addr = addr;
    a.data = data;
    a.strb = strb;
    next_tag++;
    if (write)
      writes.push_back(a);
    else
      reads.push_back(a);
    return a.tag;
  endfunction

  function bit done(int tag);
    return response_of.exists(tag);
  endfunction

  function int response(int tag);
    return response_of.exists(tag) ? response_of[tag] : -2;
  endfunction

  function logic [31:0] read_data(int tag);
    return data_of.exists(tag) ? data_of[tag] : '0;
  endfunction

  // IDLE PAYLOAD
  // Addresses and data take other values while their valid is low, as AXI4-Lite allows. They come from a
  // generator of their own, so the runs' random data stay as they are.
  function logic [31:0] idle_value();
    idle_state = idle_state * 64'h5851_F42D_4C95_7F2D + 64'h1405_7B7E_F767_814F;
    return idle_state[63:32];
  endfunction

  // ONE RISING EDGE OF CTRL_CLK
  function void step(logic ctrl_rst_n, logic awready, logic wready, logic bvalid, logic [1:0] bresp, logic arready,
                     logic rvalid, logic [31:0] rdata, logic [1:0] rresp, logic irq);
    csr_access_t a;
    if (!ctrl_rst_n) begin
      reset_cycles++;
      if (armed && reset_cycles > RESET_ENTRY_CYCLES) begin
        if (awready === 1'b1 || wready === 1'b1 || arready === 1'b1)
          fail("csr_reset", $sformatf("cycle %0d control port ready while ctrl_rst_n is low", cycle));
        if (irq === 1'b1)
          fail("csr_reset", $sformatf("cycle %0d csr_irq high while ctrl_rst_n is low", cycle));
      end

      // Transfers open at the reset are ended, accesses queued during it wait for its end.
      if (write_active) begin
        a = writes.pop_front();
        response_of[a.tag] = -1;
        write_active = 0;
      end
      if (read_active) begin
        a = reads.pop_front();
        response_of[a.tag] = -1;
        data_of[a.tag] = '0;
        read_active = 0;
      end
      if (reset_cycles == 1) begin
        foreach (writes[i])
          response_of[writes[i].tag] = -1;
        foreach (reads[i])
          response_of[reads[i].tag] = -1;
        writes.delete();
        reads.delete();
      end
      awvalid = 0;
      wvalid = 0;
      arvalid = 0;
    end
    else begin
      reset_cycles = 0;

      // A master out of reset has no access open, so a B or R that it has not asked for is a protocol error.
      if (!write_active && bvalid === 1'b1) begin
        stray_responses++;
        fail("csr_protocol", $sformatf("cycle %0d bvalid with no write open", cycle));
      end
      if (!read_active && rvalid === 1'b1) begin
        stray_responses++;
        fail("csr_protocol", $sformatf("cycle %0d rvalid with no read open", cycle));
      end

      // Write channel
      if (write_active) begin
        if (bvalid === 1'b1) begin
          if (!aw_done || !w_done)
            fail("csr_protocol", $sformatf("cycle %0d bvalid before the write's address and data were taken", cycle));
          a = writes.pop_front();
          response_of[a.tag] = int'(bresp);
          last_b_cycle = cycle;
          write_active = 0;
        end
        else begin
          if (!aw_done && awready === 1'b1) begin
            aw_done = 1;
            awvalid = 0;
            last_aw_cycle = cycle;
          end
          if (!w_done && wready === 1'b1) begin
            w_done = 1;
            wvalid = 0;
            last_w_cycle = cycle;
          end
          write_waited++;
          if (write_waited > CSR_TIMEOUT) begin
            a = writes.pop_front();
            fail("csr_timeout", $sformatf("cycle %0d write of %03h not answered", cycle, a.addr));
            response_of[a.tag] = -2;
            write_active = 0;
            awvalid = 0;
            wvalid = 0;
          end
        end
      end
      if (!write_active && writes.size() > 0) begin
        write_active = 1;
        aw_done = 0;
        w_done = 0;
        write_waited = 0;
        awvalid = 1;
        awaddr = writes[0].addr;
        wvalid = 1;
        wdata = writes[0].data;
        wstrb = writes[0].strb;
      end

      // Read channel
      if (read_active) begin
        if (rvalid === 1'b1) begin
          if (!ar_done)
            fail("csr_protocol", $sformatf("cycle %0d rvalid before the read's address was taken", cycle));
          a = reads.pop_front();
          response_of[a.tag] = int'(rresp);
          data_of[a.tag] = rdata;
          read_active = 0;
        end
        else begin
          if (!ar_done && arready === 1'b1) begin
            ar_done = 1;
            arvalid = 0;
            last_ar_cycle = cycle;
          end
          read_waited++;
          if (read_waited > CSR_TIMEOUT) begin
            a = reads.pop_front();
            fail("csr_timeout", $sformatf("cycle %0d read of %03h not answered", cycle, a.addr));
            response_of[a.tag] = -2;
            data_of[a.tag] = '0;
            read_active = 0;
            arvalid = 0;
          end
        end
      end
      if (!read_active && reads.size() > 0) begin
        read_active = 1;
        ar_done = 0;
        read_waited = 0;
        arvalid = 1;
        araddr = reads[0].addr;
      end
    end

    if (!awvalid)
      awaddr = 12'(idle_value());
    if (!wvalid) begin
      wdata = idle_value();
      wstrb = 4'(idle_value());
    end
    if (!arvalid)
      araddr = 12'(idle_value());
  endfunction

endclass

  // The bench's control-port master, made by its port module before the first clock edge
  spm_tb_csr csr;

endpackage
