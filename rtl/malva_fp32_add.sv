module malva_fp32_add (
  input  logic        clk,
  input  logic        en,
  input  logic        scan_en,
  input  logic [31:0] a,
  input  logic [31:0] b,
  output logic [31:0] sum
);

  // stage 1: operands
  logic [7:0]  a_exp;
  logic [7:0]  b_exp;
  logic        a_zero;
  logic        b_zero;
  logic [23:0] a_sig;
  logic [23:0] b_sig;
  logic        special;
  logic        both_zero;
  logic        subtract;

  assign a_exp = a[30:23];
  assign b_exp = b[30:23];
  assign a_zero = (a_exp == 8'd0);
  assign b_zero = (b_exp == 8'd0);
  assign a_sig = a_zero ? 24'd0 : {1'b1, a[22:0]};
  assign b_sig = b_zero ? 24'd0 : {1'b1, b[22:0]};
  assign special = (&a_exp) | (&b_exp);
  assign both_zero = a_zero & b_zero;
  assign subtract = a[31] ^ b[31];

  // order by exponent
  logic [8:0]  a_minus_b;
  logic [8:0]  b_minus_a;
  logic        b_larger;
  logic [7:0]  distance;
  logic [7:0]  big_exp;
  logic        big_sign;
  logic [23:0] big_sig;
  logic [23:0] small_sig;

  assign a_minus_b = {1'b0, a_exp} - {1'b0, b_exp};
  assign b_minus_a = {1'b0, b_exp} - {1'b0, a_exp};
  assign b_larger = a_minus_b[8];
  assign distance = b_larger ? b_minus_a[7:0] : a_minus_b[7:0];
  assign big_exp = b_larger ? b_exp : a_exp;
  assign big_sign = b_larger ? b[31] : a[31];
  assign big_sig = b_larger ? b_sig : a_sig;
  assign small_sig = b_larger ? a_sig : b_sig;

  // far path: align with guard, round and sticky bits
  logic [4:0]  shift;
  logic [25:0] aligned;
  logic [30:0] dropped;
  logic        sticky;
  logic [27:0] far_x;
  logic [27:0] far_y;

  assign shift = (|distance[7:5]) ? 5'd31 : distance[4:0];
  assign {aligned, dropped} = {small_sig, 2'b00, 31'd0} >> shift;
  assign sticky = |dropped;

  // a subtraction is set up one bit further left, so both operations round at
  // the same two bit positions in stage 2
  assign far_x = subtract ? {big_sig, 4'd0} : {1'b0, big_sig, 3'd0};
  assign far_y = subtract ? ~{aligned, sticky, 1'b0} : {1'b0, aligned, sticky};

  // close path: subtraction at exponent distance 0 or 1 that leaves at most
  // 24 significant bits, which is exact
  logic [24:0] a_less_b;
  logic [24:0] b_less_a;
  logic [24:0] twice_a_less_b;
  logic [24:0] twice_b_less_a;
  logic        same_exp;
  logic        a_ahead;
  logic        b_ahead;
  logic        close;
  logic [23:0] close_value;
  logic        close_sign;

  assign a_less_b = {1'b0, a_sig} - {1'b0, b_sig};
  assign b_less_a = {1'b0, b_sig} - {1'b0, a_sig};
  assign twice_a_less_b = {a_sig, 1'b0} - {1'b0, b_sig};
  assign twice_b_less_a = {b_sig, 1'b0} - {1'b0, a_sig};
  assign same_exp = (a_minus_b == 9'd0);
  assign a_ahead = (a_minus_b == 9'd1);
  assign b_ahead = (b_minus_a == 9'd1);
  assign close = subtract & (same_exp | (a_ahead & !twice_a_less_b[24]) | (b_ahead & !twice_b_less_a[24]));

  always_comb begin
    if (same_exp) begin
      close_value = a_less_b[24] ? {b_less_a[22:0], 1'b0} : {a_less_b[22:0], 1'b0};
      close_sign = a_less_b[24] ? b[31] : a[31];
    end else if (a_ahead) begin
      close_value = twice_a_less_b[23:0];
      close_sign = a[31];
    end else begin
      close_value = twice_b_less_a[23:0];
      close_sign = b[31];
    end
  end

  logic [27:3] far_x_1;
  logic [27:0] far_y_1;
  logic        subtract_1;
  logic [7:0]  big_exp_1;
  logic        big_sign_1;
  logic        close_1;
  logic [23:0] close_value_1;
  logic        close_sign_1;
  logic        special_1;
  logic        both_zero_1;

  malva_gated_reg #(.WIDTH(91)) u_stage1 (
    .clk    (clk),
    .rst    (1'b0),
    .en     (en),
    .scan_en(scan_en),
    .d      ({far_x[27:3], far_y, subtract, big_exp, big_sign, close, close_value, close_sign,
              special, both_zero}),
    .q      ({far_x_1, far_y_1, subtract_1, big_exp_1, big_sign_1, close_1, close_value_1,
              close_sign_1, special_1, both_zero_1})
  );

  // stage 2, far path: round by adding half a unit for each of the two
  // possible leading-bit positions, then fix exact ties to even
  logic [27:0] far_high;
  logic [27:0] far_low;
  logic [3:0]  far_tail;
  logic [23:0] far_sig;
  logic [8:0]  far_exp;
  logic [31:0] far_result;

  assign far_high = {far_x_1, 3'd0} + far_y_1 + {27'd0, subtract_1} + 28'd8;
  assign far_low = {far_x_1, 3'd0} + far_y_1 + {27'd0, subtract_1} + 28'd4;
  assign far_tail = {far_x_1[3], 3'd0} + far_y_1[3:0] + {3'd0, subtract_1};

  always_comb begin
    if (far_low[27]) begin
      far_sig = {far_high[27:5], far_high[4] & (far_tail != 4'b1000)};
      far_exp = {1'b0, big_exp_1} + {8'd0, !subtract_1};
    end else begin
      far_sig = {far_low[26:4], far_low[3] & (far_tail[2:0] != 3'b100)};
      far_exp = {1'b0, big_exp_1} - {8'd0, subtract_1};
    end
  end

  always_comb begin
    if (far_exp >= 9'd255) far_result = {big_sign_1, 8'hff, 23'd0};
    else if (far_exp == 9'd0) far_result = 32'd0;
    else far_result = {big_sign_1, far_exp[7:0], far_sig[22:0]};
  end

  // stage 2, close path: normalize
  logic [4:0]  leading_zeros;
  logic [23:0] normalized;
  logic [9:0]  close_exp;
  logic [31:0] close_result;

  always_comb begin
    leading_zeros = 5'd23;
    for (int i = 0; i < 24; i++) begin
      if (close_value_1[i]) leading_zeros = 5'(23 - i);
    end
  end

  assign normalized = close_value_1 << leading_zeros;
  assign close_exp = {2'b00, big_exp_1} - 10'd1 - {5'd0, leading_zeros};

  always_comb begin
    if (close_value_1 == 24'd0) close_result = 32'd0;
    else if (close_exp[9] || close_exp == 10'd0) close_result = 32'd0;
    else close_result = {close_sign_1, close_exp[7:0], normalized[22:0]};
  end

  logic [31:0] result;

  always_comb begin
    if (special_1) result = malva_pkg::FP32_NAN;
    else if (both_zero_1) result = 32'd0;
    else if (close_1) result = close_result;
    else result = far_result;
  end

  malva_gated_reg #(.WIDTH(32)) u_stage2 (
    .clk    (clk),
    .rst    (1'b0),
    .en     (en),
    .scan_en(scan_en),
    .d      (result),
    .q      (sum)
  );

endmodule
