module malva_dot8 (
  input  logic         clk,
  input  logic         en,
  input  logic         scan_en,
  input  logic [127:0] a,
  input  logic [127:0] b,
  output logic [31:0]  sum
);

  localparam int LANES = 8;

  // stage 1: products, exponent sums, largest exponent
  logic [LANES-1:0][15:0] product;
  logic [LANES-1:0][8:0]  exp_sum;
  logic [LANES-1:0]       lane_zero;
  logic [LANES-1:0]       lane_sign;
  logic [LANES-1:0]       lane_special;
  logic [LANES-1:0][LANES-1:0] at_least;
  logic [LANES-1:0]       winner;
  logic [8:0]             exp_max;
  logic                   special;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic [7:0] a_exp;
    logic [7:0] b_exp;

    assign a_exp = a[16*l+14 -: 8];
    assign b_exp = b[16*l+14 -: 8];
    assign lane_zero[l] = (a_exp == 8'd0) | (b_exp == 8'd0);
    assign lane_special[l] = (&a_exp) | (&b_exp);
    assign lane_sign[l] = a[16*l+15] ^ b[16*l+15];
    assign product[l] = {1'b1, a[16*l+6 -: 7]} * {1'b1, b[16*l+6 -: 7]};
    assign exp_sum[l] = {1'b0, a_exp} + {1'b0, b_exp};
  end

  assign special = |lane_special;

  // compare every pair straight from the operand exponents, so the maximum
  // does not wait for the exponent sums
  for (genvar i = 0; i < LANES; i++) begin : g_row
    for (genvar j = 0; j < LANES; j++) begin : g_column
      if (j > i) begin : g_pair
        logic [9:0] difference;

        assign difference = {2'b0, a[16*i+14 -: 8]} + {2'b0, b[16*i+14 -: 8]}
                          - {2'b0, a[16*j+14 -: 8]} - {2'b0, b[16*j+14 -: 8]};
        assign at_least[i][j] = lane_zero[j] | (!lane_zero[i] & !difference[9]);
      end else begin : g_unused
        assign at_least[i][j] = 1'b0;
      end
    end
  end

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      winner[i] = 1'b1;
      for (int j = 0; j < LANES; j++) begin
        if (j < i) winner[i] = winner[i] & !at_least[j][i];
        if (j > i) winner[i] = winner[i] & at_least[i][j];
      end
    end
  end

  always_comb begin
    exp_max = '0;
    for (int i = 0; i < LANES; i++) begin
      exp_max = exp_max | (exp_sum[i] & {9{winner[i]}});
    end
  end

  logic [LANES-1:0][15:0] product_1;
  logic [LANES-1:0][8:0]  exp_sum_1;
  logic [LANES-1:0]       lane_zero_1;
  logic [LANES-1:0]       lane_sign_1;
  logic [8:0]             exp_max_1;
  logic                   special_1;

  malva_gated_reg #(.WIDTH(LANES * 27 + 10)) u_stage1 (
    .clk    (clk),
    .rst    (1'b0),
    .en     (en),
    .scan_en(scan_en),
    .d      ({product, exp_sum, lane_zero, lane_sign, exp_max, special}),
    .q      ({product_1, exp_sum_1, lane_zero_1, lane_sign_1, exp_max_1, special_1})
  );

  // stage 2: alignment to the largest exponent, truncated to 24 bits
  logic [LANES-1:0][23:0] aligned;
  logic [LANES-1:0]       negative;
  logic [4:0]             negative_count;
  logic [27:0]            correction;

  for (genvar l = 0; l < LANES; l++) begin : g_align
    logic [8:0] distance;
    logic       lost;

    assign distance = exp_max_1 - exp_sum_1[l];
    assign lost = lane_zero_1[l] | (|distance[8:5]) | (distance[4] & distance[3]);
    assign aligned[l] = lost ? 24'd0 : ({product_1[l], 8'd0} >> distance[4:0]);
    assign negative[l] = lane_sign_1[l] & !lost;
  end

  always_comb begin
    negative_count = '0;
    for (int l = 0; l < LANES; l++) begin
      negative_count = negative_count + {4'd0, negative[l]};
    end
  end

  // the tree below sums to S - 1, so both S and -S come out of one adder pair
  assign correction = {{23{1'b0}}, negative_count} - 28'd1;

  logic [LANES-1:0][23:0] aligned_2;
  logic [LANES-1:0]       negative_2;
  logic [27:0]            correction_2;
  logic [8:0]             exp_max_2;
  logic                   special_2;

  malva_gated_reg #(.WIDTH(LANES * 25 + 38)) u_stage2 (
    .clk    (clk),
    .rst    (1'b0),
    .en     (en),
    .scan_en(scan_en),
    .d      ({aligned, negative, correction, exp_max_1, special_1}),
    .q      ({aligned_2, negative_2, correction_2, exp_max_2, special_2})
  );

  // stage 3: exact signed sum and its magnitude
  logic [LANES:0][27:0] term;
  logic [27:0] level1_sum [3];
  logic [27:0] level1_carry [3];
  logic [27:0] level2_sum [2];
  logic [27:0] level2_carry [2];
  logic [27:0] level3_sum;
  logic [27:0] level3_carry;
  logic [27:0] final_sum;
  logic [27:0] final_carry;
  logic [27:0] total_less_one;
  logic [27:0] total;
  logic [26:0] magnitude;
  logic        magnitude_negative;
  logic [9:0]  exp_base;

  for (genvar l = 0; l < LANES; l++) begin : g_term
    assign term[l] = {4'd0, aligned_2[l]} ^ {28{negative_2[l]}};
  end

  assign term[LANES] = correction_2;

  for (genvar g = 0; g < 3; g++) begin : g_level1
    assign level1_sum[g] = term[3*g] ^ term[3*g+1] ^ term[3*g+2];
    assign level1_carry[g] = {(term[3*g][26:0] & term[3*g+1][26:0])
                            | (term[3*g][26:0] & term[3*g+2][26:0])
                            | (term[3*g+1][26:0] & term[3*g+2][26:0]), 1'b0};
  end

  assign level2_sum[0] = level1_sum[0] ^ level1_carry[0] ^ level1_sum[1];
  assign level2_carry[0] = {(level1_sum[0][26:0] & level1_carry[0][26:0])
                          | (level1_sum[0][26:0] & level1_sum[1][26:0])
                          | (level1_carry[0][26:0] & level1_sum[1][26:0]), 1'b0};
  assign level2_sum[1] = level1_carry[1] ^ level1_sum[2] ^ level1_carry[2];
  assign level2_carry[1] = {(level1_carry[1][26:0] & level1_sum[2][26:0])
                          | (level1_carry[1][26:0] & level1_carry[2][26:0])
                          | (level1_sum[2][26:0] & level1_carry[2][26:0]), 1'b0};

  assign level3_sum = level2_sum[0] ^ level2_carry[0] ^ level2_sum[1];
  assign level3_carry = {(level2_sum[0][26:0] & level2_carry[0][26:0])
                       | (level2_sum[0][26:0] & level2_sum[1][26:0])
                       | (level2_carry[0][26:0] & level2_sum[1][26:0]), 1'b0};

  assign final_sum = level3_sum ^ level3_carry ^ level2_carry[1];
  assign final_carry = {(level3_sum[26:0] & level3_carry[26:0])
                      | (level3_sum[26:0] & level2_carry[1][26:0])
                      | (level3_carry[26:0] & level2_carry[1][26:0]), 1'b0};

  assign total_less_one = final_sum + final_carry;
  assign total = final_sum + final_carry + 28'd1;
  assign magnitude_negative = total_less_one[27];
  assign magnitude = magnitude_negative ? ~total_less_one[26:0] : total[26:0];

  // biased exponent of a sum whose leading one sits in bit 23
  assign exp_base = {1'b0, exp_max_2} - 10'd126;

  logic [26:0] magnitude_3;
  logic        negative_3;
  logic [9:0]  exp_base_3;
  logic        special_3;

  malva_gated_reg #(.WIDTH(39)) u_stage3 (
    .clk    (clk),
    .rst    (1'b0),
    .en     (en),
    .scan_en(scan_en),
    .d      ({magnitude, magnitude_negative, exp_base, special_2}),
    .q      ({magnitude_3, negative_3, exp_base_3, special_3})
  );

  // stage 4: round a wide sum, or normalize a narrow one (exact)
  logic        wide;
  logic [24:0] rounded_26;
  logic [24:0] rounded_25;
  logic [24:0] rounded_24;
  logic [24:0] rounded;
  logic [9:0]  exp_wide;
  logic [4:0]  leading_zeros;
  logic [23:0] normalized;
  logic [9:0]  exp_narrow;
  logic [9:0]  exp_result;
  logic [22:0] fraction;
  logic        zero;
  logic [31:0] result;

  assign wide = |magnitude_3[26:24];

  assign rounded_26 = {1'b0, magnitude_3[26:3]}
                    + {24'd0, magnitude_3[2] & (magnitude_3[3] | (|magnitude_3[1:0]))};
  assign rounded_25 = {1'b0, magnitude_3[25:2]}
                    + {24'd0, magnitude_3[1] & (magnitude_3[2] | magnitude_3[0])};
  assign rounded_24 = {1'b0, magnitude_3[24:1]}
                    + {24'd0, magnitude_3[0] & magnitude_3[1]};

  always_comb begin
    if (magnitude_3[26]) begin
      rounded = rounded_26;
      exp_wide = exp_base_3 + 10'd3 + {9'd0, rounded_26[24]};
    end else if (magnitude_3[25]) begin
      rounded = rounded_25;
      exp_wide = exp_base_3 + 10'd2 + {9'd0, rounded_25[24]};
    end else begin
      rounded = rounded_24;
      exp_wide = exp_base_3 + 10'd1 + {9'd0, rounded_24[24]};
    end
  end

  always_comb begin
    leading_zeros = 5'd23;
    for (int i = 0; i < 24; i++) begin
      if (magnitude_3[i]) leading_zeros = 5'(23 - i);
    end
  end

  assign normalized = magnitude_3[23:0] << leading_zeros;
  assign exp_narrow = exp_base_3 - {5'd0, leading_zeros};
  assign zero = (magnitude_3 == 27'd0);

  assign exp_result = wide ? exp_wide : exp_narrow;
  assign fraction = wide ? rounded[22:0] : normalized[22:0];

  always_comb begin
    if (special_3) result = malva_pkg::FP32_NAN;
    else if (zero) result = 32'd0;
    else if (exp_result[9]) result = 32'd0;
    else if (exp_result == 10'd0) result = 32'd0;
    else if (exp_result > 10'd254) result = {negative_3, 8'hff, 23'd0};
    else result = {negative_3, exp_result[7:0], fraction};
  end

  malva_gated_reg #(.WIDTH(32)) u_stage4 (
    .clk    (clk),
    .rst    (1'b0),
    .en     (en),
    .scan_en(scan_en),
    .d      (result),
    .q      (sum)
  );

endmodule
