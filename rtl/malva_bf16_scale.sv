module malva_bf16_scale #(
  parameter int LANES = 8
) (
  input  logic                clk,
  input  logic                en,
  input  logic                scan_en,
  input  logic [16*LANES-1:0] x,
  input  logic                r_special,
  input  logic [7:0]          r_exp,
  input  logic [15:0]         r_sig,
  output logic [16*LANES-1:0] y
);

  localparam int PRODUCT_BITS = 37;

  logic [PRODUCT_BITS*LANES-1:0] product_d;
  logic [PRODUCT_BITS*LANES-1:0] product_q;
  logic [16*LANES-1:0]           result_d;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic [15:0]       element;
    logic [7:0]        exponent_x;
    logic [23:0]       product;
    logic signed [9:0] exponent;
    logic              nan;
    logic              zero;

    logic [23:0]       held_product;
    logic signed [9:0] held_exponent;
    logic              held_sign;
    logic              held_nan;
    logic              held_zero;
    logic [1:0]        shift;
    logic [23:0]       normalized;

    // exact product
    assign element = x[16*l +: 16];
    assign exponent_x = element[14:7];
    assign product = {1'b1, element[6:0]} * r_sig;
    assign exponent = $signed({2'b00, exponent_x}) + $signed({{2{r_exp[7]}}, r_exp});
    assign nan = r_special || exponent_x == 8'hff;
    assign zero = exponent_x == 8'h00;

    assign product_d[PRODUCT_BITS*l +: PRODUCT_BITS] = {element[15], nan, zero, exponent, product};

    // round
    assign {held_sign, held_nan, held_zero, held_exponent, held_product} =
      product_q[PRODUCT_BITS*l +: PRODUCT_BITS];

    // the reciprocal square root can return R = 0x7fff, just below its normal range, so
    // the leading one of the product may sit as low as bit 21
    assign shift = held_product[23] ? 2'd0 : held_product[22] ? 2'd1 : 2'd2;
    assign normalized = held_product << shift;

    malva_bf16_pack u_pack (
      .sign       (held_sign),
      .exponent   (held_exponent + 10'sd1 - $signed({8'h00, shift})),
      .fraction   (normalized[22:16]),
      .guard      (normalized[15]),
      .sticky     (|normalized[14:0]),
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
