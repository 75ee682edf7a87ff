module dot8_tb;

  localparam int DEPTH = 4;
  localparam int LINE_BITS = 128 + 128 + 32;

  logic         clk = 1'b0;
  logic         en = 1'b0;
  logic [127:0] a = '0;
  logic [127:0] b = '0;
  logic [31:0]  sum;

  malva_dot8 dut (
    .clk    (clk),
    .en     (en),
    .scan_en(1'b0),
    .a      (a),
    .b      (b),
    .sum    (sum)
  );

  always #5 clk = ~clk;

  // expected sums, advanced on the same enabled edges as the unit
  logic [31:0]      expected [DEPTH];
  int               number [DEPTH];
  logic [DEPTH-1:0] pending = '0;
  logic [31:0]      next_expected = '0;
  logic             next_pending = 1'b0;
  int               loaded = 0;

  always @(posedge clk) begin
    if (en) begin
      pending <= {pending[DEPTH-2:0], next_pending};
      expected[0] <= next_expected;
      number[0] <= loaded;
      for (int i = 1; i < DEPTH; i++) begin
        expected[i] <= expected[i-1];
        number[i] <= number[i-1];
      end
    end
  end

  int                   fd;
  string                path;
  logic [LINE_BITS-1:0] line;
  logic                 was_enabled;
  logic [31:0]          last_sum;
  int                   passed = 0;
  int                   failed = 0;

  initial begin
    if (!$value$plusargs("vectors=%s", path)) $fatal(1, "+vectors=FILE is required");
    fd = $fopen(path, "r");
    if (fd == 0) $fatal(1, "cannot open %s", path);

    forever begin
      @(negedge clk);
      was_enabled = en;

      if (was_enabled && pending[DEPTH-1]) begin
        if (sum === expected[DEPTH-1]) begin
          passed++;
        end else begin
          failed++;
          if (failed <= 10) $error("line %0d: sum %h, expected %h", number[DEPTH-1], sum, expected[DEPTH-1]);
        end
      end else if (!was_enabled && pending[DEPTH-1] && sum !== last_sum) begin
        failed++;
        $error("sum changed while en was low");
      end
      last_sum = sum;

      en = $urandom_range(9) != 0;
      if (en) begin
        if ($fscanf(fd, "%h", line) == 1) begin
          {a, b, next_expected} = line;
          next_pending = 1'b1;
          loaded++;
        end else begin
          a = {4{$urandom}};
          b = {4{$urandom}};
          next_pending = 1'b0;
          if (pending == '0) break;
        end
      end
    end
    $fclose(fd);

    if (loaded == 0 || passed + failed < loaded) begin
      failed++;
      $error("%0d vectors read, %0d checked", loaded, passed + failed);
    end
    $display("dot8: %0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
