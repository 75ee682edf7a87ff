module malva_bf16_rotate #(
  parameter int PAIRS = 4
) (
  input  logic                clk,
  input  logic                en,
  input  logic                scan_en,
  input  logic [32*PAIRS-1:0] x,
  input  logic [32*PAIRS-1:0] rot,
  output logic [32*PAIRS-1:0] y
);

  localparam int OUTPUTS = 2 * PAIRS;
  localparam int PRODUCT_BITS = 49;
  localparam int SUM_BITS = 30;

  logic [PRODUCT_BITS*OUTPUTS-1:0] product_d;
  logic [PRODUCT_BITS*OUTPUTS-1:0] product_q;
  logic [SUM_BITS*OUTPUTS-1:0]     sum_d;
  logic [SUM_BITS*OUTPUTS-1:0]     sum_q;
  logic [16*OUTPUTS-1:0]           result_d;

  for (genvar o = 0; o < OUTPUTS; o++) begin : g_output
    localparam int PAIR = o / 2;
    localparam bit SECOND = o[0];

    logic [15:0]       a;
    logic [15:0]       b;
    logic [15:0]       cosine;
    logic [15:0]       sine;
    logic [15:0]       left_a;
    logic [15:0]       left_b;
    logic [15:0]       right_a;
    logic [15:0]       right_b;
    logic              left_sign;
    logic              right_sign;
    logic              left_zero;
    logic              right_zero;
    logic [15:0]       left_product;
    logic [15:0]       right_product;
    logic [8:0]        left_exponent;
    logic [8:0]        right_exponent;
    logic [9:0]        exponent_difference;
    logic              swap;
    logic [9:0]        distance;
    logic [4:0]        shift;
    logic              nan;

    logic [15:0]       held_big;
    logic [15:0]       held_small;
    logic [8:0]        held_exponent;
    logic [4:0]        held_shift;
    logic              held_big_sign;
    logic              held_small_sign;
    logic              held_nan;
    logic [17:0]       big_field;
    logic [49:0]       spread;
    logic [17:0]       aligned;
    logic [19:0]       forward;
    logic [18:0]       reverse;
    logic              subtract;
    logic              negative;
    logic [18:0]       magnitude;
    logic              sign;

    logic [18:0]       sum_magnitude;
    logic [8:0]        sum_exponent;
    logic              sum_sign;
    logic              sum_nan;
    logic [4:0]        leading_zeros;
    logic [18:0]       normalized;

    // exact products, ordered by exponent
    assign a = x[32*PAIR +: 16];
    assign b = x[32*PAIR+16 +: 16];
    assign cosine = rot[32*PAIR +: 16];
    assign sine = rot[32*PAIR+16 +: 16];

    // first output a*c - b*s, second a*s + b*c
    assign left_a = a;
    assign left_b = SECOND ? sine : cosine;
    assign right_a = b;
    assign right_b = SECOND ? cosine : sine;

    assign left_sign = left_a[15] ^ left_b[15];
    assign right_sign = right_a[15] ^ right_b[15] ^ !SECOND;
    assign left_zero = left_a[14:7] == 8'h00 || left_b[14:7] == 8'h00;
    assign right_zero = right_a[14:7] == 8'h00 || right_b[14:7] == 8'h00;

    assign left_product = {1'b1, left_a[6:0]} * {1'b1, left_b[6:0]};
    assign right_product = {1'b1, right_a[6:0]} * {1'b1, right_b[6:0]};
    assign left_exponent = left_a[14:7] + left_b[14:7];
    assign right_exponent = right_a[14:7] + right_b[14:7];

    // a zero product never leads and is cleared, so the other one passes through unchanged
    assign exponent_difference = {1'b0, left_exponent} - {1'b0, right_exponent};
    assign swap = left_zero || (!right_zero && exponent_difference[9]);
    assign distance = swap ? -exponent_difference : exponent_difference;
    assign shift = distance > 10'd31 ? 5'd31 : distance[4:0];

    assign nan = a[14:7] == 8'hff || b[14:7] == 8'hff ||
                 cosine[14:7] == 8'hff || sine[14:7] == 8'hff;

    assign product_d[PRODUCT_BITS*o +: PRODUCT_BITS] = {
      swap ? (right_zero ? 16'h0 : right_product) : left_product,
      swap ? (left_zero ? 16'h0 : left_product) : (right_zero ? 16'h0 : right_product),
      swap ? right_exponent : left_exponent,
      shift,
      swap ? right_sign : left_sign,
      swap ? left_sign : right_sign,
      nan
    };

    // align and add
    assign {held_big, held_small, held_exponent, held_shift, held_big_sign, held_small_sign, held_nan} =
      product_q[PRODUCT_BITS*o +: PRODUCT_BITS];

    // two zero bits under the leading product keep it even, and the bits shifted out of
    // the other one are ORed into the lowest bit. that rounds exactly, because bits are
    // lost only at a distance of 3 or more, where the sum keeps its leading one at bit 15
    assign big_field = {held_big, 2'b00};
    assign spread = {held_small, 2'b00, 32'h0} >> held_shift;
    assign aligned = {spread[49:33], spread[32] | (|spread[31:0])};

    assign subtract = held_big_sign ^ held_small_sign;
    assign forward = subtract ? {2'b00, big_field} - {2'b00, aligned}
                              : {2'b00, big_field} + {2'b00, aligned};
    assign reverse = {1'b0, aligned} - {1'b0, big_field};
    assign negative = forward[19];
    assign magnitude = negative ? reverse : forward[18:0];
    assign sign = negative ? held_small_sign : held_big_sign;

    assign sum_d[SUM_BITS*o +: SUM_BITS] = {magnitude, held_exponent, sign, held_nan};

    // normalize and round
    assign {sum_magnitude, sum_exponent, sum_sign, sum_nan} = sum_q[SUM_BITS*o +: SUM_BITS];

    always_comb begin
      leading_zeros = 5'd18;
      for (int i = 0; i < 19; i++) begin
        if (sum_magnitude[i]) leading_zeros = 5'(18 - i);
      end
    end

    assign normalized = sum_magnitude << leading_zeros;

    malva_bf16_pack u_pack (
      .sign       (sum_sign),
      .exponent   ($signed({1'b0, sum_exponent}) - 10'sd125 - $signed({5'b00000, leading_zeros})),
      .fraction   (normalized[17:11]),
      .guard      (normalized[10]),
      .sticky     (|normalized[9:0]),
      .nan        (sum_nan),
      .zero       (sum_magnitude == 19'h0),
      .y          (result_d[16*o +: 16])
    );
  end

  malva_gated_reg #(.WIDTH(PRODUCT_BITS * OUTPUTS)) u_product_reg (
    .clk    (clk),
    .rst    (1'b0),
    .en     (en),
    .scan_en(scan_en),
    .d      (product_d),
    .q      (product_q)
  );

  malva_gated_reg #(.WIDTH(SUM_BITS * OUTPUTS)) u_sum_reg (
    .clk    (clk),
    .rst    (1'b0),
    .en     (en),
    .scan_en(scan_en),
    .d      (sum_d),
    .q      (sum_q)
  );

  malva_gated_reg #(.WIDTH(16 * OUTPUTS)) u_result_reg (
    .clk    (clk),
    .rst    (1'b0),
    .en     (en),
    .scan_en(scan_en),
    .d      (result_d),
    .q      (y)
  );

endmodule
