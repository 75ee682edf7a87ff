module malva_bf16_mul #(
  parameter int LANES = 8
) (
  input  logic                clk,
  input  logic                en,
  input  logic                scan_en,
  input  logic [16*LANES-1:0] a,
  input  logic [16*LANES-1:0] b,
  output logic [16*LANES-1:0] y
);

  localparam int PRODUCT_BITS = 29;

  logic [PRODUCT_BITS*LANES-1:0] product_d;
  logic [PRODUCT_BITS*LANES-1:0] product_q;
  logic [16*LANES-1:0]           result_d;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic [15:0]       left;
    logic [15:0]       right;
    logic [15:0]       product;
    logic signed [9:0] exponent;
    logic              nan;
    logic              zero;

    logic [15:0]       held_product;
    logic signed [9:0] held_exponent;
    logic              held_sign;
    logic              held_nan;
    logic              held_zero;
    logic              lead;
    logic [6:0]        fraction;
    logic              guard;
    logic              sticky;

    // exact product
    assign left = a[16*l +: 16];
    assign right = b[16*l +: 16];
    assign product = {1'b1, left[6:0]} * {1'b1, right[6:0]};
    assign exponent = $signed({2'b00, left[14:7]}) + $signed({2'b00, right[14:7]}) - 10'sd127;
    assign nan = left[14:7] == 8'hff || right[14:7] == 8'hff;
    assign zero = left[14:7] == 8'h00 || right[14:7] == 8'h00;

    assign product_d[PRODUCT_BITS*l +: PRODUCT_BITS] =
      {left[15] ^ right[15], nan, zero, exponent, product};

    // round
    assign {held_sign, held_nan, held_zero, held_exponent, held_product} =
      product_q[PRODUCT_BITS*l +: PRODUCT_BITS];

    assign lead = held_product[15];
    assign fraction = lead ? held_product[14:8] : held_product[13:7];
    assign guard = lead ? held_product[7] : held_product[6];
    assign sticky = lead ? |held_product[6:0] : |held_product[5:0];

    malva_bf16_pack u_pack (
      .sign       (held_sign),
      .exponent   (held_exponent + 10'(lead)),
      .fraction   (fraction),
      .guard      (guard),
      .sticky     (sticky),
      .nan        (held_nan),
      .zero       (held_zero),
      .y          (result_d[16*l +: 16])
    );
  end

  malva_gated_reg #(.WIDTH(PRODUCT_BITS * LANES)) u_product_reg (
    .clk    (clk),
    .rst    (1'b0),
    .en     (en),
    .scan_en(scan_en),
    .d      (product_d),
    .q      (product_q)
  );

  malva_gated_reg #(.WIDTH(16 * LANES)) u_result_reg (
    .clk    (clk),
    .rst    (1'b0),
    .en     (en),
    .scan_en(scan_en),
    .d      (result_d),
    .q      (y)
  );

endmodule
