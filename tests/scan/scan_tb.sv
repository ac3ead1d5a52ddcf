// Shift test of every scan chain of a layout netlist, with all clocks driven together.
`timescale 1ns/10ps

module scan_tb;

  localparam int CHAINS = `SCAN_CHAINS;
  localparam realtime PERIOD = 4.0;   // shift period of the constraints

  logic              clk = 1'b0;
  logic              scan_enable = 1'b1;
  logic [CHAINS-1:0] chain_in = '0;
  logic [CHAINS-1:0] chain_out;

  scan_dut dut (
    .clk         (clk),
    .scan_enable (scan_enable),
    .chain_in    (chain_in),
    .chain_out   (chain_out)
  );

  // CHAIN TABLE

  int length [CHAINS];
  bit invert [CHAINS];
  int longest;

  task automatic read_table();
    string path;
    int    file;
    int    chain, chain_length, chain_invert;
    bit    seen [CHAINS];
    if (!$value$plusargs("chains=%s", path)) $fatal(1, "no +chains=FILE");
    file = $fopen(path, "r");
    if (file == 0) $fatal(1, "cannot open the chain table %s", path);
    while ($fscanf(file, "%d %d %d\n", chain, chain_length, chain_invert) == 3) begin
      if (chain < 0 || chain >= CHAINS || seen[chain] || chain_length < 1 || chain_invert > 1)
        $fatal(1, "bad row in %s: %0d %0d %0d", path, chain, chain_length, chain_invert);
      seen[chain]   = 1'b1;
      length[chain] = chain_length;
      invert[chain] = chain_invert[0];
    end
    $fclose(file);
    longest = 0;
    for (int c = 0; c < CHAINS; c++) begin
      if (!seen[c]) $fatal(1, "%s gives no length for chain %0d", path, c);
      if (length[c] > longest) longest = length[c];
    end
  endtask

  // PATTERNS
  // Zeros for the longest chain, then ones, then a pseudo-random sequence of
  // its own on every chain, then zeros again while the last bits come out.

  logic [CHAINS-1:0] applied [];
  logic [30:0]       lfsr [CHAINS];

  function automatic logic [CHAINS-1:0] pattern(input int cycle);
    logic [CHAINS-1:0] bits;
    for (int c = 0; c < CHAINS; c++) begin
      if (cycle < longest) bits[c] = 1'b0;
      else if (cycle < 2 * longest) bits[c] = 1'b1;
      else if (cycle < 3 * longest) begin
        bits[c] = lfsr[c][30];
        lfsr[c] = {lfsr[c][29:0], lfsr[c][30] ^ lfsr[c][27]};
      end
      else bits[c] = 1'b0;
    end
    return bits;
  endfunction

  // SHIFT AND COMPARE
  // The bit applied before rising edge k is seen on the chain's output before
  // edge k + length, inverted when the chain inverts.

  int checked [CHAINS];
  int wrong [CHAINS];
  int unknown [CHAINS];
  int first_fault [CHAINS];

  initial begin
    int cycles;
    int failed;
    read_table();
    cycles = 4 * longest;
    applied = new[cycles];
    for (int c = 0; c < CHAINS; c++) begin
      lfsr[c] = 31'h5a5a_0001 ^ (31'(c) << 7);
      first_fault[c] = -1;
    end
    $display("shift: %0d chains, longest %0d, %0d cycles of %0.1f ns", CHAINS, longest, cycles, PERIOD);

    for (int k = 0; k < cycles; k++) begin
      applied[k] = pattern(k);
      chain_in = applied[k];
      #(PERIOD / 2);
      for (int c = 0; c < CHAINS; c++) begin
        if (k >= length[c]) begin
          checked[c]++;
          if ($isunknown(chain_out[c])) unknown[c]++;
          else if (chain_out[c] !== (applied[k - length[c]][c] ^ invert[c])) wrong[c]++;
          else continue;
          if (first_fault[c] < 0) first_fault[c] = k;
        end
      end
      clk = 1'b1;
      #(PERIOD / 2);
      clk = 1'b0;
    end

    // RESULTS

    failed = 0;
    $display("chain length invert checked  wrong unknown  first  result");
    for (int c = 0; c < CHAINS; c++) begin
      bit pass;
      pass = wrong[c] == 0 && unknown[c] == 0 && checked[c] >= 3 * longest;
      failed += !pass;
      $display("%5d %6d %6d %7d %6d %7d %6d  %s", c, length[c], invert[c], checked[c], wrong[c],
               unknown[c], first_fault[c], pass ? "PASS" : "FAIL");
    end
    if (failed != 0) begin
      $error("%0d of %0d chains failed", failed, CHAINS);
      $display("SCAN FAIL");
    end
    else $display("SCAN PASS");
    $finish;
  end

endmodule
