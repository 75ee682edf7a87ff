module malva_rsqrt_multiply #(
  parameter int A_BITS = 8,
  parameter int B_BITS = 8,
  parameter int OUT_ROWS = 2
) (
  input  logic [A_BITS-1:0]                      a,
  input  logic [B_BITS-1:0]                      b,
  output logic [OUT_ROWS-1:0][A_BITS+B_BITS-1:0] rows
);

  localparam int WIDTH = A_BITS + B_BITS;

  // rows left after a number of 3:2 levels
  function automatic int rows_after(int level);
    int count;
    count = B_BITS;
    for (int l = 0; l < level; l++) count = count - count / 3;
    return count;
  endfunction

  function automatic int level_count();
    int level;
    level = 0;
    while (rows_after(level) > OUT_ROWS) level++;
    return level;
  endfunction

  localparam int LEVELS = level_count();

  logic [B_BITS-1:0][WIDTH-1:0] tree;
  logic [B_BITS-1:0][WIDTH-1:0] reduced;

  always_comb begin
    int count;
    int groups;
    logic [WIDTH-1:0] x;
    logic [WIDTH-1:0] y;
    logic [WIDTH-1:0] z;

    // partial products
    for (int row = 0; row < B_BITS; row++) tree[row] = b[row] ? WIDTH'(a) << row : '0;

    // 3:2 levels, each group of three rows replaced by its sum and carry rows
    count = B_BITS;
    for (int level = 0; level < LEVELS; level++) begin
      groups = count / 3;
      reduced = '0;
      for (int group = 0; group < B_BITS / 3; group++) begin
        if (group < groups) begin
          x = tree[3 * group];
          y = tree[3 * group + 1];
          z = tree[3 * group + 2];
          reduced[2 * group] = x ^ y ^ z;
          reduced[2 * group + 1] = ((x & y) | (x & z) | (y & z)) << 1;
        end
      end
      for (int row = 0; row < B_BITS; row++) begin
        if (row >= 3 * groups && row < count) reduced[row - groups] = tree[row];
      end
      tree = reduced;
      count = count - groups;
    end
  end

  assign rows = tree[OUT_ROWS-1:0];

endmodule
