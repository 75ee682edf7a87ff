`timescale 1ns/10ps

module scan_shift_tb;

  parameter int CHAINS = 4;
  localparam int PATTERN = 128;

  logic              clk = 1'b0;
  logic              scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  // functional inputs stay open, since no flop takes its D input while scan_en is high
  `DUT dut (
    .clk     (clk),
    .scan_en (scan_en),
    .scan_in (scan_in),
    .scan_out(scan_out)
  );

  always #5 clk = ~clk;

  int   length [CHAINS];
  bit   inverting [CHAINS];
  bit   known [CHAINS];
  bit   pattern [CHAINS][];
  bit   failed [CHAINS];
  int   longest = 0;

  // chain table: bit, flops, inverting
  task automatic read_chains();
    string path;
    int    fd;
    int    bit_index;
    int    flops;
    int    parity;
    if (!$value$plusargs("chains=%s", path))
      $fatal(1, "no chain table, give +chains=FILE");
    fd = $fopen(path, "r");
    if (fd == 0)
      $fatal(1, "cannot open %s", path);
    for (int chain = 0; chain < CHAINS; chain++)
      known[chain] = 1'b0;
    while ($fscanf(fd, "%d %d %d", bit_index, flops, parity) == 3) begin
      if (bit_index < 0 || bit_index >= CHAINS)
        $fatal(1, "chain %0d is outside scan_in[%0d:0]", bit_index, CHAINS - 1);
      length[bit_index] = flops;
      inverting[bit_index] = parity[0];
      known[bit_index] = 1'b1;
      if (flops > longest)
        longest = flops;
    end
    $fclose(fd);
    for (int chain = 0; chain < CHAINS; chain++)
      if (!known[chain])
        $fatal(1, "chain %0d is missing from %s", chain, path);
  endtask

  // a different pseudo-random sequence for each chain
  task automatic make_patterns();
    logic [15:0] lfsr;
    for (int chain = 0; chain < CHAINS; chain++) begin
      pattern[chain] = new[longest + PATTERN];
      lfsr = 16'hACE1 ^ 16'(chain * 16'h3D19);
      for (int index = 0; index < longest + PATTERN; index++) begin
        pattern[chain][index] = lfsr[0];
        lfsr = {1'b0, lfsr[15:1]} ^ (lfsr[0] ? 16'hB400 : 16'h0000);
      end
    end
  endtask

  // The chain output must stay unknown until the first bit has passed every flop, and
  // then show the sequence, inverted on an inverting chain.
  function automatic void check(int chain, int shifts);
    logic out;
    logic expected;
    if (failed[chain] || shifts >= length[chain] + PATTERN)
      return;
    out = scan_out[chain];
    if (shifts < length[chain]) begin
      if (!$isunknown(out)) begin
        $error("chain %0d: output known after %0d shifts, before its %0d flops", chain, shifts, length[chain]);
        failed[chain] = 1'b1;
      end
      return;
    end
    expected = pattern[chain][shifts - length[chain]] ^ inverting[chain];
    if (out !== expected) begin
      $error("chain %0d: bit %0d of the pattern is %b after %0d shifts, expected %b", chain,
             shifts - length[chain], out, shifts, expected);
      failed[chain] = 1'b1;
    end
  endfunction

  initial begin
    int failures;
    read_chains();
    make_patterns();

    // shift with scan_en held high
    for (int chain = 0; chain < CHAINS; chain++)
      scan_in[chain] = pattern[chain][0];
    for (int shifts = 1; shifts < longest + PATTERN; shifts++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        check(chain, shifts);
        scan_in[chain] = pattern[chain][shifts];
      end
    end

    // summary
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: %0d flops, %s, %s", chain, length[chain], inverting[chain] ? "inverting" : "not inverting",
               failed[chain] ? "FAIL" : "pass");
      if (failed[chain])
        failures++;
    end
    $display("scan shift: %0d passed, %0d failed", CHAINS - failures, failures);
    if (failures > 0)
      $error("scan shift failed on %0d of %0d chains", failures, CHAINS);
    $finish;
  end

endmodule
