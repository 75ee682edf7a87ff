module bf16_scale_tb;

  localparam int DIGITS = 15;
  localparam int LATENCY = 2;

  logic        clk = 1'b0;
  logic        en;
  logic [15:0] x;
  logic        r_special;
  logic [7:0]  r_exp;
  logic [15:0] r_sig;
  logic [15:0] y;

  logic [40:0] inputs[$];
  logic [15:0] expected[$];
  bit          wrong[];
  int          shown = 0;
  int          stall_percent = 25;

  malva_bf16_scale #(.LANES(1)) dut (
    .clk      (clk),
    .en       (en),
    .scan_en  (1'b0),
    .x        (x),
    .r_special(r_special),
    .r_exp    (r_exp),
    .r_sig    (r_sig),
    .y        (y)
  );

  always #1 clk = ~clk;

  task automatic load(string path);
    int          file;
    string       text;
    logic [59:0] fields;
    logic [15:0] element;
    logic [3:0]  special;
    logic [7:0]  exponent;
    logic [15:0] significand;
    logic [15:0] result;

    file = $fopen(path, "r");
    if (file == 0) $fatal(1, "cannot open %s", path);
    while ($fgets(text, file) > 0) begin
      if ($sscanf(text, "%h", fields) != 1) continue;
      if (text.len() < DIGITS || text.len() > DIGITS + 1)
        $fatal(1, "line %0d of %s is not a vector", inputs.size() + 1, path);
      {element, special, exponent, significand, result} = fields;
      inputs.push_back({special[0], exponent, significand, element});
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
        $display("vector %0d: x %h special %b re %h R %h, y %h, expected %h", n, inputs[n][15:0],
                 inputs[n][40], inputs[n][39:32], inputs[n][31:16], y, expected[n]);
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
      {r_special, r_exp, r_sig, x} = edges < inputs.size() ? inputs[edges] : 41'({$urandom, $urandom});
      if (!en) {r_special, r_exp, r_sig, x} = 'x;
      @(posedge clk);
      if (en) edges++;
    end
    @(negedge clk);
    check(edges - LATENCY);

    failed = 0;
    foreach (wrong[n]) failed += int'(wrong[n]);
    $display("bf16_scale: %0d passed, %0d failed", inputs.size() - failed, failed);
    if (failed > 0) $error("bf16_scale_tb failed");
    $finish;
  end

endmodule
