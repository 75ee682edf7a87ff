module malva_row_unit (
  input  logic         clk,
  input  logic         advance,
  input  logic         scan_en,
  input  logic [15:0]  slot_write,
  input  logic         bypass,
  input  logic [3:0]   select_slot,
  input  logic [127:0] chunk_data,
  input  logic [3:0]   hold_load,
  output logic [31:0]  score
);

  // query row storage, chunk c in slot (c - 1) mod 16
  logic [127:0] slot [16];

  for (genvar s = 0; s < 16; s++) begin : g_slot
    malva_gated_reg #(.WIDTH(128)) u_slot (
      .clk    (clk),
      .rst    (1'b0),
      .en     (slot_write[s]),
      .scan_en(scan_en),
      .d      (chunk_data),
      .q      (slot[s])
    );
  end

  // query chunk for the next key chunk
  logic [127:0] query_next;
  logic [127:0] query_chunk;

  assign query_next = bypass ? chunk_data : slot[select_slot];

  malva_gated_reg #(.WIDTH(128)) u_query_chunk (
    .clk    (clk),
    .rst    (1'b0),
    .en     (advance),
    .scan_en(scan_en),
    .d      (query_next),
    .q      (query_chunk)
  );

  // group sum
  logic [31:0] group_sum;

  malva_dot8 u_dot8 (
    .clk    (clk),
    .en     (advance),
    .scan_en(scan_en),
    .a      (chunk_data),
    .b      (query_chunk),
    .sum    (group_sum)
  );

  // pairwise tree with one adder a level and the left operand in a hold register
  logic [4:0][31:0] level_sum;
  logic [3:0][31:0] left;

  assign level_sum[0] = group_sum;

  for (genvar k = 0; k < 4; k++) begin : g_level
    malva_gated_reg #(.WIDTH(32)) u_left (
      .clk    (clk),
      .rst    (1'b0),
      .en     (hold_load[k]),
      .scan_en(scan_en),
      .d      (level_sum[k]),
      .q      (left[k])
    );

    malva_fp32_add u_add (
      .clk    (clk),
      .en     (advance),
      .scan_en(scan_en),
      .a      (left[k]),
      .b      (level_sum[k]),
      .sum    (level_sum[k+1])
    );
  end

  assign score = level_sum[4];

endmodule
