module malva_scale_rotate (
  input  logic         clk,
  input  logic         en,
  input  logic         scan_en,
  input  logic [127:0] x,
  input  logic         r_special,
  input  logic [7:0]   r_exp,
  input  logic [15:0]  r_sig,
  input  logic [127:0] gain,
  input  logic [127:0] rot,
  output logic [127:0] y
);

  logic [127:0] scaled;
  logic [127:0] gained;

  // stages 1 and 2
  malva_bf16_scale #(.LANES(8)) u_scale (
    .clk      (clk),
    .en       (en),
    .scan_en  (scan_en),
    .x        (x),
    .r_special(r_special),
    .r_exp    (r_exp),
    .r_sig    (r_sig),
    .y        (scaled)
  );

  // stages 3 and 4
  malva_bf16_mul #(.LANES(8)) u_gain (
    .clk    (clk),
    .en     (en),
    .scan_en(scan_en),
    .a      (scaled),
    .b      (gain),
    .y      (gained)
  );

  // stages 5 to 7, the last one being the broadcast launch register
  malva_bf16_rotate #(.PAIRS(4)) u_rotate (
    .clk    (clk),
    .en     (en),
    .scan_en(scan_en),
    .x      (gained),
    .rot    (rot),
    .y      (y)
  );

endmodule
