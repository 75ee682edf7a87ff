module malva_bf16_pack (
  input  logic              sign,
  input  logic signed [9:0] exponent,
  input  logic [6:0]        fraction,
  input  logic              guard,
  input  logic              sticky,
  input  logic              nan,
  input  logic              zero,
  output logic [15:0]       y
);

  logic        round_up;
  logic        carry;
  logic [14:0] rounded;
  logic        overflow;
  logic        underflow;

  // the range checks look at the exponent before rounding and at the carry alone, so
  // they run beside the increment instead of after it
  assign round_up = guard & (sticky | fraction[0]);
  assign carry = round_up && fraction == 7'h7f;
  assign rounded = {exponent[7:0], fraction} + 15'(round_up);
  assign overflow = exponent > 10'sd254 || (exponent == 10'sd254 && carry);
  assign underflow = exponent < 10'sd1 && !(exponent == 10'sd0 && carry);

  always_comb begin
    if (nan) y = malva_pkg::BF16_NAN;
    else if (zero || underflow) y = 16'h0000;
    else if (overflow) y = {sign, 8'hff, 7'h00};
    else y = {sign, rounded};
  end

endmodule
