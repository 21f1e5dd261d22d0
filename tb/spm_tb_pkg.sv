package spm_tb_pkg;

  // PORT WIDTHS
  localparam int HDR_BITS = 67;
  localparam int LINE_BITS = 512;
  localparam int BEAT_BITS = 256;
  localparam int WORDS = 16;
  localparam int STASH_PAGES = 512;

  // HEADER FIELDS
  typedef struct packed {
    logic [2:0]  kind;
    logic [7:0]  tid;
    logic [33:0] addr;
    logic [15:0] mask;
    logic [5:0]  map;
  } header_t;

  // MESSAGE KINDS
  localparam int READ = 1;
  localparam int REGISTER = 2;
  localparam int WRITEBACK = 3;
  localparam int DATA = 1;
  localparam int REG_ACK = 2;
  localparam int WB_ACK = 3;
  localparam int FWD_READ = 1;
  localparam int REVOKE = 2;
  localparam int SNP_DATA = 1;
  localparam int SNP_ACK = 2;
  localparam int SNP_NACK = 3;

  // AXI RESPONSES
  localparam logic [1:0] OKAY = 2'd0;
  localparam logic [1:0] SLVERR = 2'd2;
  localparam logic [1:0] DECERR = 2'd3;

  // CONTROL REGISTERS
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_REFUSE_INFO = 12'h00C;
  localparam logic [11:0] REG_TLB_MISS_VPN_LO = 12'h010;
  localparam logic [11:0] REG_TLB_MISS_VPN_HI = 12'h014;
  localparam logic [11:0] REG_DESC_STAGE = 12'h020;
  localparam logic [11:0] REG_DESC_COMMIT = 12'h040;
  localparam logic [11:0] REG_DIRTY_SELECT = 12'h044;
  localparam logic [11:0] REG_DIRTY = 12'h048;
  localparam logic [11:0] REG_TLB_STAGE_LO = 12'h050;
  localparam logic [11:0] REG_TLB_STAGE_HI = 12'h054;
  localparam logic [11:0] REG_TLB_STAGE_PA = 12'h058;
  localparam logic [11:0] REG_TLB_WRITE = 12'h05C;

  localparam logic [31:0] ID_VALUE = 32'h5350_4D01;

  localparam int STATUS_READY = 0;
  localparam int STATUS_INSTALL_BUSY = 1;
  localparam int STATUS_PHASE_BUSY = 2;
  localparam int STATUS_TLB_MISS = 3;
  localparam int STATUS_REFUSED = 4;

  // Cycles a reset may take to reach the ports: the specification registers rst_n and ctrl_rst_n on entry
  // but does not bound how soon the ports fall quiet after that.
  localparam int RESET_ENTRY_CYCLES = 4;

  // TIME BASE AND RESETS
  // The top advances cycle and fires tick_event 1 ps after each rising edge of clk, so a port model reading
  // cycle at an edge gets that edge's number.
  longint cycle;
  event tick_event;
  event ctrl_tick_event;
  bit rst_n_request;
  bit ctrl_rst_n_request;
  bit armed;
  logic rst_n_level;
  logic ctrl_rst_n_level;
  logic irq_level;

  // RESULTS
  int failures;
  int checks;
  bit keep_going;
  bit finished;

  // PSEUDO-RANDOM NUMBERS
  // The bench keeps its own generator so that a run repeats whatever seeds the simulator's.
  longint unsigned random_state = 64'h9E37_79B9_7F4A_7C15;

  // The bodies live in a class because Verilator copies a package function into every caller.
  class spm_tb_util;

    static function void fail(string name, string reason);
      failures++;
      if (failures <= 40)
        $display("BENCH FAIL %s: %s", name, reason);
      if (!keep_going)
        $error("%s: %s", name, reason);
    endfunction

    static function void check(bit ok, string name, string reason);
      checks++;
      if (ok)
        $display("CHECK %s ok", name);
      else begin
        $display("CHECK %s FAIL %s", name, reason);
        fail(name, reason);
      end
    endfunction

    static function void seed_random(int unsigned seed);
      random_state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) * 64'hBF58_476D_1CE4_E5B9);
      if (random_state == 0)
        random_state = 1;
    endfunction

    static function int unsigned random32();
      random_state ^= random_state << 13;
      random_state ^= random_state >> 7;
      random_state ^= random_state << 17;
      return random_state[47:16];
    endfunction

    static function logic [511:0] random_line();
      logic [511:0] line;
      for (int w = 0; w < WORDS; w++)
        line[32*w +: 32] = random32();
      return line;
    endfunction

    // Initial L2 contents
    static function logic [31:0] initial_word(longint pa_word);
      logic [63:0] x;
      x = pa_word ^ 64'h5851_F42D_4C95_7F2D;
      x = (x ^ (x >> 33)) * 64'hFF51_AFD7_ED55_8CCD;
      x = (x ^ (x >> 33)) * 64'hC4CE_B9FE_1A85_EC53;
      x = x ^ (x >> 33);
      return x[31:0];
    endfunction

    static function logic [63:0] word_enables(logic [15:0] words);
      logic [63:0] be;
      for (int w = 0; w < WORDS; w++)
        be[4*w +: 4] = {4{words[w]}};
      return be;
    endfunction

    static function string hex_line_diff(logic [511:0] expected, logic [511:0] seen);
      for (int w = 0; w < WORDS; w++)
        if (expected[32*w +: 32] !== seen[32*w +: 32])
          return $sformatf("word %0d expected %08h seen %08h", w, expected[32*w +: 32], seen[32*w +: 32]);
      return "equal";
    endfunction

  endclass

  function automatic void fail(string name, string reason);
    spm_tb_util::fail(name, reason);
  endfunction

  function automatic void check(bit ok, string name, string reason = "");
    spm_tb_util::check(ok, name, reason);
  endfunction

  function automatic void seed_random(int unsigned seed);
    spm_tb_util::seed_random(seed);
  endfunction

  function automatic int unsigned random32();
    return spm_tb_util::random32();
  endfunction

  function automatic int unsigned random_below(int unsigned limit);
    return spm_tb_util::random32() % limit;
  endfunction

  function automatic logic [511:0] random_line();
    return spm_tb_util::random_line();
  endfunction

  function automatic logic [31:0] initial_word(longint pa_word);
    return spm_tb_util::initial_word(pa_word);
  endfunction

  function automatic logic [63:0] word_enables(logic [15:0] words);
    return spm_tb_util::word_enables(words);
  endfunction

  function automatic string hex_line_diff(logic [511:0] expected, logic [511:0] seen);
    return spm_tb_util::hex_line_diff(expected, seen);
  endfunction

endpackage
