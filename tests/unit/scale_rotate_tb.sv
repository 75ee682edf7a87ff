module scale_rotate_tb;

  localparam int DIGITS = 135;
  localparam int LATENCY = 7;
  localparam int GAIN_DELAY = 2;
  localparam int ROT_DELAY = 4;

  typedef struct {
    logic [127:0] x;
    logic [3:0]   special;
    logic [7:0]   r_exp;
    logic [15:0]  r_sig;
    logic [127:0] gain;
    logic [127:0] rot;
    logic [127:0] out;
  } chunk_t;

  logic         clk = 1'b0;
  logic         en;
  logic         scan_en;
  logic [127:0] x;
  logic         r_special;
  logic [7:0]   r_exp;
  logic [15:0]  r_sig;
  logic [127:0] gain;
  logic [127:0] rot;
  logic [127:0] y;

  chunk_t chunks[$];
  bit     wrong[];
  int     shown = 0;
  int     stall_percent = 25;

  malva_scale_rotate dut (
    .clk      (clk),
    .en       (en),
    .scan_en  (scan_en),
    .x        (x),
    .r_special(r_special),
    .r_exp    (r_exp),
    .r_sig    (r_sig),
    .gain     (gain),
    .rot      (rot),
    .y        (y)
  );

  always #1 clk = ~clk;

  function automatic logic [127:0] noise();
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  task automatic load(string path);
    int           file;
    string        text;
    logic [539:0] fields;
    chunk_t       entry;

    file = $fopen(path, "r");
    if (file == 0) $fatal(1, "cannot open %s", path);
    while ($fgets(text, file) > 0) begin
      if ($sscanf(text, "%h", fields) != 1) continue;
      if (text.len() < DIGITS || text.len() > DIGITS + 1)
        $fatal(1, "line %0d of %s is not a vector", chunks.size() + 1, path);
      {entry.x, entry.special, entry.r_exp, entry.r_sig, entry.gain, entry.rot, entry.out} = fields;
      chunks.push_back(entry);
    end
    $fclose(file);
    if (chunks.size() == 0) $fatal(1, "no vectors in %s", path);
  endtask

  // drive the inputs that the next enabled edge samples: x of chunk n, the gains two
  // chunks behind it and the rotation pairs four behind. a stalled cycle shows unknowns,
  // which a four-state simulator would carry to y if any register took them
  task automatic drive(int n, bit stalled);
    if (stalled) begin
      {x, r_special, r_exp, r_sig, gain, rot} = 'x;
      return;
    end

    x = noise();
    {r_special, r_exp, r_sig} = 25'($urandom);
    gain = noise();
    rot = noise();
    if (n < chunks.size()) begin
      x = chunks[n].x;
      r_special = chunks[n].special[0];
      r_exp = chunks[n].r_exp;
      r_sig = chunks[n].r_sig;
    end
    if (n >= GAIN_DELAY && n - GAIN_DELAY < chunks.size()) gain = chunks[n - GAIN_DELAY].gain;
    if (n >= ROT_DELAY && n - ROT_DELAY < chunks.size()) rot = chunks[n - ROT_DELAY].rot;
  endtask

  task automatic check(int n);
    if (y !== chunks[n].out && !wrong[n]) begin
      wrong[n] = 1'b1;
      shown++;
      if (shown <= 10) begin
        $display("chunk %0d: y %h, expected %h", n, y, chunks[n].out);
        for (int l = 0; l < 8; l++) begin
          if (y[16*l +: 16] !== chunks[n].out[16*l +: 16])
            $display("  element %0d: %h, expected %h", l, y[16*l +: 16], chunks[n].out[16*l +: 16]);
        end
      end
    end
  endtask

  initial begin
    string path;
    int    edges;
    int    failed;

    if (!$value$plusargs("vectors=%s", path)) $fatal(1, "+vectors=FILE is required");
    void'($value$plusargs("stall=%d", stall_percent));
    load(path);
    wrong = new[chunks.size()];

    scan_en = 1'b0;
    en = 1'b0;
    drive(chunks.size(), 1'b1);
    edges = 0;

    // y is compared in every cycle, stalled ones included, once the first chunk is out
    while (edges < chunks.size() + LATENCY - 1) begin
      @(negedge clk);
      if (edges >= LATENCY) check(edges - LATENCY);
      en = $urandom_range(99) >= stall_percent;
      drive(edges, !en);
      @(posedge clk);
      if (en) edges++;
    end
    @(negedge clk);
    check(edges - LATENCY);

    failed = 0;
    foreach (wrong[n]) failed += int'(wrong[n]);
    $display("scale_rotate: %0d passed, %0d failed", chunks.size() - failed, failed);
    if (failed > 0) $error("scale_rotate_tb failed");
    $finish;
  end

endmodule
