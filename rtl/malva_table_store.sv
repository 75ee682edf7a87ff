module malva_table_store import malva_pkg::*; (
  input  logic         clk,
  input  logic         rst,
  input  logic         en,
  input  logic         scan_en,

  input  logic         write_valid,
  input  logic [2:0]   write_kind,
  input  logic [2:0]   write_beat,
  input  logic [2:0]   write_head,
  input  logic [5:0]   write_slot,
  input  logic         write_key_gains,
  input  logic [255:0] write_data,

  input  logic         gain_valid,
  input  logic         gain_query,
  input  logic [2:0]   gain_head,
  input  logic [3:0]   gain_chunk,

  input  logic         rotation_valid,
  input  logic [5:0]   rotation_slot,
  input  logic [3:0]   rotation_chunk,

  output logic [127:0] gain,
  output logic [127:0] rot
);

  // write register beside the macros
  logic         gain_write;
  logic         rotation_write;
  logic         key_gains;
  logic [5:0]   gain_address;
  logic         rotation_half;
  logic [7:0]   rotation_address;
  logic [255:0] data;

  always_ff @(posedge clk) begin
    if (rst) begin
      gain_write <= 1'b0;
      rotation_write <= 1'b0;
    end else if (en) begin
      gain_write <= write_valid && write_kind == KIND_GAIN;
      rotation_write <= write_valid && write_kind == KIND_ROTATION;
    end
  end

  always_ff @(posedge clk) begin
    if (en) begin
      key_gains <= write_key_gains;
      gain_address <= {write_head, write_beat};
      rotation_half <= write_slot[5];
      rotation_address <= {write_slot[4:0], write_beat};
    end
  end

  malva_gated_reg #(.WIDTH(256)) u_write_data (
    .clk    (clk),
    .rst    (1'b0),
    .en     (en && write_valid && write_kind inside {KIND_GAIN, KIND_ROTATION}),
    .scan_en(scan_en),
    .d      (write_data),
    .q      (data)
  );

  // gains: head h, dimensions 16w to 16w+15 at address 8h + w (0 query, 1 key)
  logic [1:0]   gain_read;
  logic [1:0]   gain_store;
  logic [1:0]   gain_enable;
  logic [5:0]   gain_macro_address [2];
  logic [255:0] gain_read_data [2];
  logic [1:0]   gain_captured;
  logic [1:0]   gain_turn;
  logic [127:0] gain_source [8];

  for (genvar g = 0; g < 2; g++) begin : g_gain
    assign gain_read[g] = en && gain_valid && !gain_chunk[0] && gain_query == (g == 0);
    assign gain_store[g] = en && gain_write && key_gains == (g == 1);
    assign gain_enable[g] = gain_read[g] || gain_store[g];
    assign gain_macro_address[g] = gain_store[g] ? gain_address : {gain_head, gain_chunk[3:1]};

    // two output registers used in turn, so a stall between the two halves of a
    // word never lets the next word overwrite the waiting half
    for (genvar p = 0; p < 2; p++) begin : g_turn
      malva_gated_reg #(.WIDTH(256)) u_output (
        .clk    (clk),
        .rst    (1'b0),
        .en     (gain_captured[g] && gain_turn[g] == p),
        .scan_en(scan_en),
        .d      (gain_read_data[g]),
        .q      ({gain_source[4*g + 2*p + 1], gain_source[4*g + 2*p]})
      );
    end
  end

  malva_sram_64x256 u_query_gain (
    .clk       (clk),
    .enable    (gain_enable[0]),
    .write     (gain_store[0]),
    .address   (gain_macro_address[0]),
    .write_data(data),
    .read_data (gain_read_data[0])
  );

  malva_sram_64x256 u_key_gain (
    .clk       (clk),
    .enable    (gain_enable[1]),
    .write     (gain_store[1]),
    .address   (gain_macro_address[1]),
    .write_data(data),
    .read_data (gain_read_data[1])
  );

  // rotation: slot s, chunk c in macro 2(s/32) + (c mod 2) at address 8(s mod 32) + c/2
  logic [3:0]   rotation_read;
  logic [3:0]   rotation_store;
  logic [3:0]   rotation_enable;
  logic [7:0]   rotation_macro_address [4];
  logic [127:0] rotation_read_data [4];
  logic [3:0]   rotation_captured;
  logic [127:0] rotation_source [4];

  for (genvar m = 0; m < 4; m++) begin : g_rotation
    assign rotation_read[m] = en && rotation_valid && rotation_slot[5] == 1'(m / 2) && rotation_chunk[0] == 1'(m % 2);
    assign rotation_store[m] = en && rotation_write && rotation_half == 1'(m / 2);
    assign rotation_enable[m] = rotation_read[m] || rotation_store[m];
    assign rotation_macro_address[m] = rotation_store[m] ? rotation_address : {rotation_slot[4:0], rotation_chunk[3:1]};

    malva_gated_reg #(.WIDTH(128)) u_output (
      .clk    (clk),
      .rst    (1'b0),
      .en     (rotation_captured[m]),
      .scan_en(scan_en),
      .d      (rotation_read_data[m]),
      .q      (rotation_source[m])
    );
  end

  malva_sram_256x128 u_rotation_0 (
    .clk       (clk),
    .enable    (rotation_enable[0]),
    .write     (rotation_store[0]),
    .address   (rotation_macro_address[0]),
    .write_data(data[127:0]),
    .read_data (rotation_read_data[0])
  );

  malva_sram_256x128 u_rotation_1 (
    .clk       (clk),
    .enable    (rotation_enable[1]),
    .write     (rotation_store[1]),
    .address   (rotation_macro_address[1]),
    .write_data(data[255:128]),
    .read_data (rotation_read_data[1])
  );

  malva_sram_256x128 u_rotation_2 (
    .clk       (clk),
    .enable    (rotation_enable[2]),
    .write     (rotation_store[2]),
    .address   (rotation_macro_address[2]),
    .write_data(data[127:0]),
    .read_data (rotation_read_data[2])
  );

  malva_sram_256x128 u_rotation_3 (
    .clk       (clk),
    .enable    (rotation_enable[3]),
    .write     (rotation_store[3]),
    .address   (rotation_macro_address[3]),
    .write_data(data[255:128]),
    .read_data (rotation_read_data[3])
  );

  // forced capture in the cycle after each read
  always_ff @(posedge clk) begin
    if (rst) begin
      gain_captured <= '0;
      rotation_captured <= '0;
    end else begin
      gain_captured <= gain_read;
      rotation_captured <= rotation_read;
    end
  end

  always_ff @(posedge clk) begin
    for (int g = 0; g < 2; g++) begin
      if (gain_read[g]) gain_turn[g] <= gain_chunk[1];
    end
  end

  // source selects, decoded a cycle ahead of the table registers
  logic         gain_stage_valid;
  logic         gain_stage_query;
  logic [1:0]   gain_stage_chunk;
  logic [7:0]   gain_select;
  logic         rotation_stage_valid;
  logic         rotation_stage_half;
  logic         rotation_stage_odd;
  logic [3:0]   rotation_select;
  logic [127:0] gain_word;
  logic [127:0] rotation_word;

  always_ff @(posedge clk) begin
    if (en) begin
      gain_stage_valid <= gain_valid;
      gain_stage_query <= gain_query;
      gain_stage_chunk <= gain_chunk[1:0];
      rotation_stage_valid <= rotation_valid;
      rotation_stage_half <= rotation_slot[5];
      rotation_stage_odd <= rotation_chunk[0];
    end
  end

  always_ff @(posedge clk) begin
    if (en) begin
      for (int s = 0; s < 8; s++) begin
        gain_select[s] <= gain_stage_valid && gain_stage_query == (s < 4) && gain_stage_chunk == 2'(s % 4);
      end
      for (int s = 0; s < 4; s++) begin
        rotation_select[s] <= rotation_stage_valid && rotation_stage_half == 1'(s / 2) && rotation_stage_odd == 1'(s % 2);
      end
    end
  end

  always_comb begin
    gain_word = '0;
    for (int s = 0; s < 8; s++) begin
      gain_word = gain_word | ({128{gain_select[s]}} & gain_source[s]);
    end
    rotation_word = '0;
    for (int s = 0; s < 4; s++) begin
      rotation_word = rotation_word | ({128{rotation_select[s]}} & rotation_source[s]);
    end
  end

  // the datapath takes both straight from a register
  malva_gated_reg #(.WIDTH(128)) u_gain (
    .clk    (clk),
    .rst    (1'b0),
    .en     (en && |gain_select),
    .scan_en(scan_en),
    .d      (gain_word),
    .q      (gain)
  );

  malva_gated_reg #(.WIDTH(128)) u_rot (
    .clk    (clk),
    .rst    (1'b0),
    .en     (en && |rotation_select),
    .scan_en(scan_en),
    .d      (rotation_word),
    .q      (rot)
  );

endmodule
