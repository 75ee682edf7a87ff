module rsqrt_tb;

  localparam int LATENCY = 5;
  localparam int MAX_VECTORS = 1 << 18;

  logic        clk = 1'b0;
  logic        rst = 1'b1;
  logic        en = 1'b0;
  logic        in_valid = 1'b0;
  logic [31:0] ms = '0;
  logic        busy;
  logic        out_valid;
  logic        out_special;
  logic [7:0]  out_exp;
  logic [15:0] out_sig;

  malva_rsqrt dut (
    .clk(clk), .rst(rst), .en(en), .scan_en(1'b0),
    .in_valid(in_valid), .ms(ms),
    .busy(busy), .out_valid(out_valid),
    .out_special(out_special), .out_exp(out_exp), .out_sig(out_sig)
  );

  always #5 clk = ~clk;

  // xorshift, so that both simulators draw the same stream
  logic [31:0] random_state = 32'h2545f491;

  function automatic logic [31:0] draw();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic bit chance(int percent);
    return (draw() % 100) < percent;
  endfunction

  // vectors: ms(32) special(4) re(8) R(16)
  logic [59:0] vectors [MAX_VECTORS];
  int vector_count;

  typedef struct {
    logic [59:0] vector;
    longint      due;
  } expected_t;

  expected_t expected [$];
  longint enabled_cycles = 0;
  int vector_index = 0;
  int stall_percent = 20;
  int gap_percent = 30;
  int passed = 0;
  int failed = 0;

  task automatic report_failure(string text);
    failed++;
    if (failed <= 10) $display("rsqrt_tb: mismatch: %s", text);
  endtask

  // checker, sampled at the edge
  always @(posedge clk) begin
    if (!rst && en) begin
      if (busy !== (expected.size() > 0)) begin
        report_failure($sformatf("busy %b with %0d results pending", busy, expected.size()));
      end
      if (expected.size() > 0 && expected[0].due == enabled_cycles) begin
        logic [59:0] vector;
        vector = expected.pop_front().vector;
        if (!out_valid) begin
          report_failure($sformatf("no result for ms %h", vector[59:28]));
        end else if (out_special !== vector[24] || out_exp !== vector[23:16] || out_sig !== vector[15:0]) begin
          report_failure($sformatf("ms %h gave special %b re %h R %h, expected %b %h %h",
                                   vector[59:28], out_special, out_exp, out_sig,
                                   vector[24], vector[23:16], vector[15:0]));
        end else begin
          passed++;
        end
      end else if (out_valid !== 1'b0) begin
        report_failure($sformatf("unexpected out_valid %b in enabled cycle %0d", out_valid, enabled_cycles));
      end
      if (in_valid) expected.push_back('{vector: vectors[vector_index], due: enabled_cycles + 64'(LATENCY)});
      enabled_cycles++;
    end
  end

  initial begin
    string path;
    int file;
    int seed;
    bit gap;
    bit noise;

    if (!$value$plusargs("vectors=%s", path)) $fatal(1, "rsqrt_tb: +vectors=FILE is required");
    if ($value$plusargs("seed=%d", seed)) random_state = 32'(seed) ^ 32'h2545f491;
    if (random_state == 0) random_state = 32'h1;

    file = $fopen(path, "r");
    if (file == 0) $fatal(1, "rsqrt_tb: cannot open %s", path);
    vector_count = 0;
    while (vector_count < MAX_VECTORS && $fscanf(file, "%h", vectors[vector_count]) == 1) vector_count++;
    $fclose(file);
    if (vector_count == 0) $fatal(1, "rsqrt_tb: no vectors in %s", path);

    repeat (3) @(negedge clk);
    rst = 1'b0;

    // stream the vectors, in phases of different stall and gap rates
    while (vector_index < vector_count) begin
      @(negedge clk);
      if (in_valid && en) vector_index++;
      if (draw() % 64 == 0) begin
        stall_percent = (draw() % 3) * 25;
        gap_percent = (draw() % 3) * 30;
      end
      en = !chance(stall_percent);
      gap = chance(gap_percent);
      noise = chance(50);
      // input in a stalled cycle must be ignored
      if (en && vector_index < vector_count && !gap) begin
        in_valid = 1'b1;
        ms = vectors[vector_index][59:28];
      end else begin
        in_valid = !en && noise;
        ms = draw();
      end
    end

    // drain
    @(negedge clk);
    in_valid = 1'b0;
    en = 1'b1;
    repeat (LATENCY + 2) @(negedge clk);

    if (expected.size() != 0) report_failure($sformatf("%0d results never came", expected.size()));
    $display("rsqrt_tb: %0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "rsqrt_tb: failed");
    $finish;
  end

endmodule
