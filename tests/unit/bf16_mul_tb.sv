module bf16_mul_tb;

  localparam int DIGITS = 12;
  localparam int LATENCY = 2;

  logic        clk = 1'b0;
  logic        en;
  logic [15:0] a;
  logic [15:0] b;
  logic [15:0] y;

  logic [31:0] inputs[$];
  logic [15:0] expected[$];
  bit          wrong[];
  int          shown = 0;
  int          stall_percent = 25;

  malva_bf16_mul #(.LANES(1)) dut (
    .clk    (clk),
    .en     (en),
    .scan_en(1'b0),
    .a      (a),
    .b      (b),
    .y      (y)
  );

  always #1 clk = ~clk;

  task automatic load(string path);
    int          file;
    string       text;
    logic [47:0] fields;
    logic [15:0] left;
    logic [15:0] right;
    logic [15:0] result;

    file = $fopen(path, "r");
    if (file == 0) $fatal(1, "cannot open %s", path);
    while ($fgets(text, file) > 0) begin
      if ($sscanf(text, "%h", fields) != 1) continue;
      if (text.len() < DIGITS || text.len() > DIGITS + 1)
        $fatal(1, "line %0d of %s is not a vector", inputs.size() + 1, path);
      {left, right, result} = fields;
      inputs.push_back({right, left});
      expected.push_back(result);
    end
    $fclose(file);
    if (inputs.size() == 0) $fatal(1, "no vectors in %s", path);
  endtask

  task automatic check(int n);
    if (y !== expected[n] && !wrong[n]) begin
      wrong[n] = 1'b1;
      shown++;
      if (shown <= 10)
        $display("vector %0d: a %h b %h, y %h, expected %h", n, inputs[n][15:0], inputs[n][31:16], y, expected[n]);
    end
  endtask

  initial begin
    string path;
    int    edges;
    int    failed;

    if (!$value$plusargs("vectors=%s", path)) $fatal(1, "+vectors=FILE is required");
    void'($value$plusargs("stall=%d", stall_percent));
    load(path);
    wrong = new[inputs.size()];

    en = 1'b0;
    edges = 0;
    while (edges < inputs.size() + LATENCY - 1) begin
      @(negedge clk);
      if (edges >= LATENCY) check(edges - LATENCY);
      en = $urandom_range(99) >= stall_percent;
      {b, a} = edges < inputs.size() ? inputs[edges] : $urandom;
      if (!en) {b, a} = 'x;
      @(posedge clk);
      if (en) edges++;
    end
    @(negedge clk);
    check(edges - LATENCY);

    failed = 0;
    foreach (wrong[n]) failed += int'(wrong[n]);
    $display("bf16_mul: %0d passed, %0d failed", inputs.size() - failed, failed);
    if (failed > 0) $error("bf16_mul_tb failed");
    $finish;
  end

endmodule
