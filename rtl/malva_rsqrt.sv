module malva_rsqrt (
  input  logic        clk,
  input  logic        rst,
  input  logic        en,
  input  logic        scan_en,
  input  logic        in_valid,
  input  logic [31:0] ms,
  output logic        busy,
  output logic        out_valid,
  output logic        out_special,
  output logic [7:0]  out_exp,
  output logic [15:0] out_sig
);

  // seed y0 = (isqrt(floor(2^30 / C)) + 1) >> 1 for table index {odd, i}
  function automatic logic [9:0] seed(int index);
    int midpoint;
    int quotient;
    int root;
    int trial;
    midpoint = (index >= 64) ? 516 + 8 * (index - 64) : 258 + 4 * index;
    quotient = (1 << 30) / midpoint;
    root = 0;
    for (int b = 11; b >= 0; b--) begin
      trial = root + (1 << b);
      if (trial * trial <= quotient) root = trial;
    end
    return 10'((root + 1) >> 1);
  endfunction

  logic [9:0]  seed_table [128];
  logic [19:0] square_table [128];

  for (genvar index = 0; index < 128; index++) begin : g_seed
    localparam logic [9:0] Y0 = seed(index);
    localparam logic [19:0] Y0_SQUARE = 20'(Y0 * Y0);

    assign seed_table[index] = Y0;
    assign square_table[index] = Y0_SQUARE;
  end

  logic [4:0] stage_valid;

  always_ff @(posedge clk) begin
    if (rst) stage_valid <= '0;
    else if (en) stage_valid <= {stage_valid[3:0], in_valid};
  end

  assign busy = |stage_valid;
  assign out_valid = stage_valid[4];

  // stage 1: decode and seed lookup
  logic [7:0]  exponent;
  logic [22:0] fraction;
  logic        odd;
  logic [6:0]  index;
  logic [8:0]  unbiased;
  logic        special;
  logic [24:0] a;

  assign exponent = ms[30:23];
  assign fraction = ms[22:0];
  assign odd = ~exponent[0];
  assign index = {odd, fraction[22:17]};
  assign unbiased = {1'b0, exponent} - 9'd127;
  assign special = ms[31] | (exponent == 8'h00) | (exponent == 8'hff);
  assign a = odd ? {1'b1, fraction, 1'b0} : {2'b01, fraction};

  logic        special_1;
  logic [7:0]  k_1;
  logic [24:0] a_1;
  logic [19:0] square_1;
  logic [9:0]  y0_1;

  malva_gated_reg #(.WIDTH(64)) u_decode (
    .clk(clk), .rst(rst), .en(en & in_valid), .scan_en(scan_en),
    .d({special, unbiased[8:1], a, square_table[index], seed_table[index]}),
    .q({special_1, k_1, a_1, square_1, y0_1})
  );

  // stage 2: a * y0^2, reduced to five rows
  logic [4:0][44:0] product_rows;
  logic [4:0][44:0] product_rows_2;
  logic             special_2;
  logic [7:0]       k_2;
  logic [9:0]       y0_2;

  malva_rsqrt_multiply #(.A_BITS(25), .B_BITS(20), .OUT_ROWS(5)) u_square_product (
    .a(a_1), .b(square_1), .rows(product_rows)
  );

  malva_gated_reg #(.WIDTH(244)) u_product (
    .clk(clk), .rst(rst), .en(en & stage_valid[0]), .scan_en(scan_en),
    .d({special_1, k_1, y0_1, product_rows}),
    .q({special_2, k_2, y0_2, product_rows_2})
  );

  // stage 3: 3 * 2^30 - t, formed as (3 * 2^43 + 2^13 - 1 - a * y0^2) >> 13 so that
  // the subtraction shares one carry chain with the product rows
  localparam logic [45:0] CORRECTION_BASE = (46'd3 << 43) + (46'd1 << 13) - 46'd1;

  logic [45:0] correction;
  logic [31:0] correction_3;
  logic        special_3;
  logic [7:0]  k_3;
  logic [9:0]  y0_3;

  always_comb begin
    correction = CORRECTION_BASE;
    for (int row = 0; row < 5; row++) correction -= 46'(product_rows_2[row]);
  end

  malva_gated_reg #(.WIDTH(51)) u_correction (
    .clk(clk), .rst(rst), .en(en & stage_valid[1]), .scan_en(scan_en),
    .d({special_2, k_2, y0_2, correction[44:13]}),
    .q({special_3, k_3, y0_3, correction_3})
  );

  // stage 4: p = y0 * (3 * 2^30 - t), reduced to three rows
  logic [2:0][41:0] newton_rows;
  logic [2:0][41:0] newton_rows_4;
  logic             special_4;
  logic [7:0]       k_4;

  malva_rsqrt_multiply #(.A_BITS(32), .B_BITS(10), .OUT_ROWS(3)) u_newton_product (
    .a(correction_3), .b(y0_3), .rows(newton_rows)
  );

  malva_gated_reg #(.WIDTH(135)) u_newton (
    .clk(clk), .rst(rst), .en(en & stage_valid[2]), .scan_en(scan_en),
    .d({special_3, k_3, newton_rows}),
    .q({special_4, k_4, newton_rows_4})
  );

  // stage 5: normalize
  logic [41:0] p;
  logic [7:0]  result_exp;
  logic [15:0] result_sig;

  assign p = newton_rows_4[0] + newton_rows_4[1] + newton_rows_4[2];

  // p stays below 2^41 for every seed in the table, but the upper branch is kept as specified
  always_comb begin
    if (special_4) begin
      result_exp = '0;
      result_sig = '0;
    end else if (p[41]) begin
      result_exp = -k_4;
      result_sig = p[41:26];
    end else begin
      result_exp = ~k_4;
      result_sig = p[40:25];
    end
  end

  malva_gated_reg #(.WIDTH(25)) u_result (
    .clk(clk), .rst(rst), .en(en & stage_valid[3]), .scan_en(scan_en),
    .d({special_4, result_exp, result_sig}),
    .q({out_special, out_exp, out_sig})
  );

endmodule
