module malva_operand_buffer import malva_pkg::*; (
  input  logic         clk,
  input  logic         rst,
  input  logic         en,
  input  logic         scan_en,

  input  logic         write_valid,
  input  logic [2:0]   write_kind,
  input  logic [2:0]   write_beat,
  input  logic         write_bank,
  input  logic [5:0]   write_index,
  input  logic [255:0] write_data,

  input  logic         read_valid,
  input  logic         read_query,
  input  logic         read_bank,
  input  logic [5:0]   read_index,
  input  logic [3:0]   read_chunk,

  output logic [127:0] x
);

  // write register beside the macros
  logic         bank_write;
  logic         query_write;
  logic         bank_select;
  logic         odd_beat;
  logic [7:0]   bank_address;
  logic         query_select;
  logic [5:0]   query_address;
  logic [255:0] data;

  always_ff @(posedge clk) begin
    if (rst) begin
      bank_write <= 1'b0;
      query_write <= 1'b0;
    end else if (en) begin
      bank_write <= write_valid && write_kind == KIND_KEY;
      query_write <= write_valid && write_kind == KIND_QUERY;
    end
  end

  always_ff @(posedge clk) begin
    if (en) begin
      bank_select <= write_bank;
      odd_beat <= write_beat[0];
      bank_address <= {write_index, write_beat[2:1]};
      query_select <= write_index[3];
      query_address <= {write_index[2:0], write_beat};
    end
  end

  malva_gated_reg #(.WIDTH(256)) u_write_data (
    .clk    (clk),
    .rst    (1'b0),
    .en     (en && write_valid && write_kind inside {KIND_KEY, KIND_QUERY}),
    .scan_en(scan_en),
    .d      (write_data),
    .q      (data)
  );

  // operand banks: chunk c of key k in macro c mod 4 at address 4k + c/4
  logic [7:0]   bank_read;
  logic [7:0]   bank_enable;
  logic [7:0]   bank_store;
  logic [7:0]   bank_macro_address [8];
  logic [127:0] bank_read_data [8];

  for (genvar n = 0; n < 8; n++) begin : g_bank
    localparam int B = n / 4;
    localparam int M = n % 4;

    // even beats carry chunks 4j and 4j+1, odd beats 4j+2 and 4j+3
    assign bank_read[n] = en && read_valid && !read_query && read_bank == 1'(B) && read_chunk[1:0] == 2'(M);
    assign bank_store[n] = en && bank_write && bank_select == 1'(B) && odd_beat == 1'(M / 2);
    assign bank_enable[n] = bank_read[n] || bank_store[n];
    assign bank_macro_address[n] = bank_store[n] ? bank_address : {read_index, read_chunk[3:2]};
  end

  malva_sram_256x128 u_bank_a_0 (
    .clk       (clk),
    .enable    (bank_enable[0]),
    .write     (bank_store[0]),
    .address   (bank_macro_address[0]),
    .write_data(data[127:0]),
    .read_data (bank_read_data[0])
  );

  malva_sram_256x128 u_bank_a_1 (
    .clk       (clk),
    .enable    (bank_enable[1]),
    .write     (bank_store[1]),
    .address   (bank_macro_address[1]),
    .write_data(data[255:128]),
    .read_data (bank_read_data[1])
  );

  malva_sram_256x128 u_bank_a_2 (
    .clk       (clk),
    .enable    (bank_enable[2]),
    .write     (bank_store[2]),
    .address   (bank_macro_address[2]),
    .write_data(data[127:0]),
    .read_data (bank_read_data[2])
  );

  malva_sram_256x128 u_bank_a_3 (
    .clk       (clk),
    .enable    (bank_enable[3]),
    .write     (bank_store[3]),
    .address   (bank_macro_address[3]),
    .write_data(data[255:128]),
    .read_data (bank_read_data[3])
  );

  malva_sram_256x128 u_bank_b_0 (
    .clk       (clk),
    .enable    (bank_enable[4]),
    .write     (bank_store[4]),
    .address   (bank_macro_address[4]),
    .write_data(data[127:0]),
    .read_data (bank_read_data[4])
  );

  malva_sram_256x128 u_bank_b_1 (
    .clk       (clk),
    .enable    (bank_enable[5]),
    .write     (bank_store[5]),
    .address   (bank_macro_address[5]),
    .write_data(data[255:128]),
    .read_data (bank_read_data[5])
  );

  malva_sram_256x128 u_bank_b_2 (
    .clk       (clk),
    .enable    (bank_enable[6]),
    .write     (bank_store[6]),
    .address   (bank_macro_address[6]),
    .write_data(data[127:0]),
    .read_data (bank_read_data[6])
  );

  malva_sram_256x128 u_bank_b_3 (
    .clk       (clk),
    .enable    (bank_enable[7]),
    .write     (bank_store[7]),
    .address   (bank_macro_address[7]),
    .write_data(data[255:128]),
    .read_data (bank_read_data[7])
  );

  // query block: row q, beat b in macro q/8 at address 8(q mod 8) + b
  logic [1:0]   query_read;
  logic [1:0]   query_enable;
  logic [1:0]   query_store;
  logic [5:0]   query_macro_address [2];
  logic [255:0] query_read_data [2];

  for (genvar j = 0; j < 2; j++) begin : g_query
    assign query_read[j] = en && read_valid && read_query && read_index[3] == 1'(j) && !read_chunk[0];
    assign query_store[j] = en && query_write && query_select == 1'(j);
    assign query_enable[j] = query_read[j] || query_store[j];
    assign query_macro_address[j] = query_store[j] ? query_address : {read_index[2:0], read_chunk[3:1]};
  end

  malva_sram_64x256 u_query_0 (
    .clk       (clk),
    .enable    (query_enable[0]),
    .write     (query_store[0]),
    .address   (query_macro_address[0]),
    .write_data(data),
    .read_data (query_read_data[0])
  );

  malva_sram_64x256 u_query_1 (
    .clk       (clk),
    .enable    (query_enable[1]),
    .write     (query_store[1]),
    .address   (query_macro_address[1]),
    .write_data(data),
    .read_data (query_read_data[1])
  );

  // Read data is valid only in the cycle after the read, so it is captured then
  // whatever the stall. Even chunks share one capture register and odd chunks another,
  // which leaves a two-way select in front of the scale multiplier. A capture register
  // is loaded again two enabled cycles later at the earliest, after its chunk has
  // entered the scale stage.
  logic [7:0]   bank_captured;
  logic [1:0]   query_captured;
  logic [127:0] even_data;
  logic [127:0] odd_data;
  logic [127:0] upper_data;
  logic [127:0] even_chunk;
  logic [127:0] odd_chunk;
  logic [127:0] upper_chunk;
  logic         odd_capture;
  logic         upper_move;

  always_ff @(posedge clk) begin
    if (rst) begin
      bank_captured <= '0;
      query_captured <= '0;
    end else begin
      bank_captured <= bank_read;
      query_captured <= query_read;
    end
  end

  always_comb begin
    even_data = '0;
    odd_data = '0;
    for (int n = 0; n < 8; n++) begin
      if (n % 2 == 0) even_data = even_data | ({128{bank_captured[n]}} & bank_read_data[n]);
      else odd_data = odd_data | ({128{bank_captured[n]}} & bank_read_data[n]);
    end
    upper_data = '0;
    for (int j = 0; j < 2; j++) begin
      even_data = even_data | ({128{query_captured[j]}} & query_read_data[j][127:0]);
      upper_data = upper_data | ({128{query_captured[j]}} & query_read_data[j][255:128]);
    end
  end

  assign odd_capture = bank_captured[1] || bank_captured[3] || bank_captured[5] || bank_captured[7];

  malva_gated_reg #(.WIDTH(128)) u_even_chunk (
    .clk    (clk),
    .rst    (1'b0),
    .en     (bank_captured[0] || bank_captured[2] || bank_captured[4] || bank_captured[6] || |query_captured),
    .scan_en(scan_en),
    .d      (even_data),
    .q      (even_chunk)
  );

  // the upper half of a query word waits here until its lower half is used
  malva_gated_reg #(.WIDTH(128)) u_upper_chunk (
    .clk    (clk),
    .rst    (1'b0),
    .en     (|query_captured),
    .scan_en(scan_en),
    .d      (upper_data),
    .q      (upper_chunk)
  );

  malva_gated_reg #(.WIDTH(128)) u_odd_chunk (
    .clk    (clk),
    .rst    (1'b0),
    .en     (odd_capture || upper_move),
    .scan_en(scan_en),
    .d      (odd_capture ? odd_data : upper_chunk),
    .q      (odd_chunk)
  );

  // chunk parity, a cycle ahead of its use
  logic stage_valid;
  logic stage_query;
  logic stage_odd;
  logic use_valid;
  logic use_query;
  logic [7:0] use_odd;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= 1'b0;
      use_valid <= 1'b0;
    end else if (en) begin
      stage_valid <= read_valid;
      use_valid <= stage_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (en) begin
      stage_query <= read_query;
      stage_odd <= read_chunk[0];
      use_query <= stage_query;
      use_odd <= {8{stage_odd}};
    end
  end

  // the upper half moves up as its lower half enters the scale stage
  assign upper_move = en && use_valid && use_query && !use_odd[0];

  // one parity copy for every 16 bits of x keeps the select to a single gate

  for (genvar i = 0; i < 8; i++) begin : g_x
    assign x[16*i +: 16] = use_odd[i] ? odd_chunk[16*i +: 16] : even_chunk[16*i +: 16];
  end

endmodule
