module malva_row_table import malva_pkg::*; (
  input  logic        clk,
  input  logic        rst,
  input  logic        en,
  input  logic        scan_en,

  input  logic        start_valid,
  input  logic [7:0]  start_entry,
  input  logic [2:0]  start_head,
  input  logic [5:0]  start_slot,

  input  logic        result_valid,
  input  logic [7:0]  result_entry,
  input  logic        result_special,
  input  logic [7:0]  result_exp,
  input  logic [15:0] result_sig,

  input  logic [7:0]  head_entry,
  output logic [2:0]  head,
  output logic [5:0]  slot,

  input  logic [7:0]  r_entry,
  output logic        r_special,
  output logic [7:0]  r_exp,
  output logic [15:0] r_sig
);

  // key rows of both banks by {bank, index}, then the query rows
  localparam int KEY_ENTRIES = 2 * KEYS_PER_BLOCK;
  localparam int ENTRIES = KEY_ENTRIES + QUERY_ROWS;
  localparam int GROUPS = 16;
  localparam int HEAD_BITS = 9;
  localparam int R_BITS = 25;

  // write registers beside the file
  logic              start_write;
  logic [7:0]        start_at;
  logic [HEAD_BITS-1:0] start_fields;
  logic              result_write;
  logic [7:0]        result_at;
  logic [R_BITS-1:0] result_fields;

  always_ff @(posedge clk) begin
    if (rst) begin
      start_write <= 1'b0;
      result_write <= 1'b0;
    end else if (en) begin
      start_write <= start_valid;
      result_write <= result_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (en) begin
      start_at <= start_entry;
      result_at <= result_entry;
    end
  end

  malva_gated_reg #(.WIDTH(HEAD_BITS + R_BITS)) u_write (
    .clk    (clk),
    .rst    (1'b0),
    .en     (en),
    .scan_en(scan_en),
    .d      ({start_head, start_slot, result_special, result_exp, result_sig}),
    .q      ({start_fields, result_fields})
  );

  function automatic int position(logic [7:0] entry);
    if (entry[7]) return KEY_ENTRIES + int'(entry[ROW_BITS-1:0]);
    return int'(entry[6:0]);
  endfunction

  // the file
  logic [HEAD_BITS-1:0] head_slot [ENTRIES];
  logic [R_BITS-1:0]    r_value [ENTRIES];

  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    malva_gated_reg #(.WIDTH(HEAD_BITS)) u_head_slot (
      .clk    (clk),
      .rst    (1'b0),
      .en     (en && start_write && position(start_at) == e),
      .scan_en(scan_en),
      .d      (start_fields),
      .q      (head_slot[e])
    );

    malva_gated_reg #(.WIDTH(R_BITS)) u_r (
      .clk    (clk),
      .rst    (1'b0),
      .en     (en && result_write && position(result_at) == e),
      .scan_en(scan_en),
      .d      (result_fields),
      .q      (r_value[e])
    );
  end

  // Lookups take two cycles: the upper entry bits pick one row of each group of the
  // same low index, then the low index picks the group.
  function automatic int member(logic [7:0] entry, int group);
    if (entry[7]) return KEY_ENTRIES + group;
    return GROUPS * int'(entry[6:4]) + group;
  endfunction

  logic [HEAD_BITS-1:0] head_group [GROUPS];
  logic [3:0]           head_low;
  logic [R_BITS-1:0]    r_group [GROUPS];
  logic [3:0]           r_low;

  // The r of a one-key block's only row can be written in the cycle of its first
  // lookup, so that write is forwarded.
  always_ff @(posedge clk) begin
    if (en) begin
      for (int g = 0; g < GROUPS; g++) begin
        if (member(head_entry, g) < ENTRIES) head_group[g] <= head_slot[member(head_entry, g)];
        if (result_write && result_at == {r_entry[7:4], 4'(g)}) r_group[g] <= result_fields;
        else if (member(r_entry, g) < ENTRIES) r_group[g] <= r_value[member(r_entry, g)];
      end
      head_low <= head_entry[3:0];
      r_low <= r_entry[3:0];
    end
  end

  always_ff @(posedge clk) begin
    if (en) begin
      {head, slot} <= head_group[head_low];
      {r_special, r_exp, r_sig} <= r_group[r_low];
    end
  end

endmodule
