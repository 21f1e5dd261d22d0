module scan_flush_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int CHAINS = `SCAN_CHAINS;
  localparam int RUN_BITS = 64;
  localparam int PATTERN_MARGIN = 256;

  // SHIFT MODE
  // Both clocks shift at 10 ns with their edges together, as in the shift-mode constraints.
  logic clk;
  logic scan_en;
  logic test_mode;
  logic [CHAINS-1:0] scan_in;
  wire [CHAINS-1:0] scan_out;

  // The functional inputs are left open: in shift every flop takes its scan input alone.
  `SCAN_DUT dut (
    .clk       (clk),
`ifdef SCAN_CTRL_CLK
    .ctrl_clk  (clk),
`endif
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // CHAIN TABLE
  int length [CHAINS];
  logic inverting [CHAINS];

  // RESULTS
  int arrival [CHAINS];
  int compared [CHAINS];
  int mismatches [CHAINS];
  int unknown [CHAINS];
  int first_wrong [CHAINS];

  // PATTERN
  // A run of ones, a run of zeros, then a 32-bit LFSR seeded differently for each chain, so that bits
  // arriving from another chain or at another depth do not match.
  logic [31:0] drive_state [CHAINS];
  logic [31:0] check_state [CHAINS];

  function automatic logic pattern_bit(int position, ref logic [31:0] state);
    if (position < RUN_BITS)
      return 1'b1;
    if (position < 2 * RUN_BITS)
      return 1'b0;
    state = {state[30:0], state[31] ^ state[21] ^ state[1] ^ state[0]};
    return state[0];
  endfunction

  task automatic read_chains(string path);
    int file;
    int index;
    int chain_length;
    int chain_inverting;
    file = $fopen(path, "r");
    if (file == 0)
      $fatal(1, "cannot read the chain table %s", path);
    while ($fscanf(file, "%d %d %d", index, chain_length, chain_inverting) == 3) begin
      if (index >= 0 && index < CHAINS) begin
        length[index] = chain_length;
        inverting[index] = chain_inverting[0];
      end
    end
    $fclose(file);
  endtask

  initial begin
    string path;
    int longest;
    int cycles;
    logic expected;
    logic out_bit;
    bit failed;

    for (int chain = 0; chain < CHAINS; chain++) begin
      length[chain] = -1;
      inverting[chain] = 1'b0;
      arrival[chain] = -1;
      compared[chain] = 0;
      mismatches[chain] = 0;
      unknown[chain] = 0;
      first_wrong[chain] = -1;
      drive_state[chain] = 32'h6a09_e667 ^ (32'h9e37_79b9 * (chain + 1));
      check_state[chain] = drive_state[chain];
    end
    if (!$value$plusargs("chains=%s", path))
      $fatal(1, "no chain table given (+chains=FILE)");
    read_chains(path);

    // A chain that the trace could not follow (length -1) is still shifted, and its first known bit recorded.
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++)
      longest = length[chain] > longest ? length[chain] : longest;
    cycles = 2 * longest + 2 * RUN_BITS + PATTERN_MARGIN;

    // SHIFT
    // Outputs are sampled and inputs changed at the falling edge, half a period from the shifting edge.
    clk = 1'b0;
    scan_en = 1'b1;
    test_mode = 1'b1;
    scan_in = '0;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        out_bit = scan_out[chain];
        if (arrival[chain] < 0 && !$isunknown(out_bit))
          arrival[chain] = cycle;
        if (length[chain] >= 0 && cycle >= length[chain]) begin
          expected = pattern_bit(cycle - length[chain], check_state[chain]) ^ inverting[chain];
          compared[chain]++;
          if ($isunknown(out_bit) || out_bit !== expected) begin
            if ($isunknown(out_bit))
              unknown[chain]++;
            else
              mismatches[chain]++;
            if (first_wrong[chain] < 0)
              first_wrong[chain] = cycle;
          end
        end
        scan_in[chain] = pattern_bit(cycle, drive_state[chain]);
      end
      #5 clk = 1'b1;
      #5 clk = 1'b0;
    end

    // REPORT
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("CHAIN %0d length %0d arrival %0d compared %0d mismatches %0d unknown %0d first_wrong %0d",
               chain, length[chain], arrival[chain], compared[chain], mismatches[chain], unknown[chain],
               first_wrong[chain]);
      if (length[chain] < 0 || arrival[chain] != length[chain] || compared[chain] == 0 ||
          mismatches[chain] != 0 || unknown[chain] != 0)
        failed = 1;
    end
    $display("SCAN FLUSH DONE after %0d shift cycles", cycles);
    if (failed)
      $error("a chain did not flush");
    $finish;
  end

endmodule
