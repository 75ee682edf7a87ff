module malva_tile import malva_pkg::*; (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic [2:0]             tile_id,
  input  logic                   stall,
  input  logic                   bcast_valid,
  input  logic                   bcast_query,
  input  logic [ROW_BITS-1:0]    bcast_row,
  input  logic [3:0]             bcast_chunk,
  input  logic [127:0]           bcast_data,
  output logic                   score_valid,
  output logic [32*ROWS-1:0]     score_data,
  input  logic                   scan_en,
  input  logic [TILE_CHAINS-1:0] scan_in,
  output logic [TILE_CHAINS-1:0] scan_out
);

  localparam int DOT_DEPTH = 4;
  localparam int ADD_DEPTH = 2;
  localparam int TRACK = TILE_LATENCY - 1;

  if (TILE_LATENCY != DOT_DEPTH + 4 * ADD_DEPTH) begin : g_latency_mismatch
    $error("TILE_LATENCY must equal the group dot product and four adds");
  end

  // free-running pin registers
  logic       stalled;
  logic       reset;
  logic [2:0] tile;

  always_ff @(posedge clk) begin
    stalled <= stall;
    reset <= !rst_n;
    tile <= tile_id;
  end

  logic advance;

  assign advance = !stalled;

  // broadcast input registers
  logic                valid;
  logic                query;
  logic [ROW_BITS-1:0] row;
  logic [3:0]          chunk;
  logic [127:0]        data;

  malva_gated_reg #(.WIDTH(ROW_BITS + 6), .CLEAR(1'b1)) u_bcast_control (
    .clk    (clk),
    .rst    (reset),
    .en     (advance),
    .scan_en(scan_en),
    .d      ({bcast_valid, bcast_query, bcast_row, bcast_chunk}),
    .q      ({valid, query, row, chunk})
  );

  malva_gated_reg #(.WIDTH(128)) u_bcast_data (
    .clk    (clk),
    .rst    (1'b0),
    .en     (advance),
    .scan_en(scan_en),
    .d      (bcast_data),
    .q      (data)
  );

  // query writes and chunk selection
  logic       key_chunk;
  logic [3:0] select_slot;
  logic [3:0] write_slot;

  assign key_chunk = valid & !query;
  assign write_slot = chunk - 4'd1;

  // the query chunk register loads one cycle ahead of its key chunk, and chunk
  // c is kept in slot c - 1, so the select is the current key chunk number
  // (slot 15, chunk 0, in any other cycle) and needs no incrementer
  assign select_slot = key_chunk ? chunk : 4'd15;

  logic [ROWS-1:0][15:0] slot_write;
  logic [ROWS-1:0]       bypass;

  for (genvar r = 0; r < ROWS; r++) begin : g_decode
    logic own_row;

    assign own_row = valid & query & (row == ROW_BITS'(tile * ROWS + r));
    assign slot_write[r] = {16{advance & own_row}} & (16'd1 << write_slot);

    // a chunk 0 written in the cycle before key chunk 0 has not reached its slot yet
    assign bypass[r] = own_row & (chunk == 4'd0);
  end

  // key progress: key flag and chunk number of the broadcast register, delayed
  logic [TRACK:1][4:0] track;
  logic [TRACK:1][4:0] track_next;
  logic                score_next;

  assign track_next = {track[TRACK-1:1], key_chunk, chunk};
  assign score_next = track[TRACK][4] & (track[TRACK][3:0] == 4'd15);

  malva_gated_reg #(.WIDTH(5 * TRACK + 1), .CLEAR(1'b1)) u_track (
    .clk    (clk),
    .rst    (reset),
    .en     (advance),
    .scan_en(scan_en),
    .d      ({track_next, score_next}),
    .q      ({track, score_valid})
  );

  // level k of the tree keeps its left operand when the last chunk behind
  // that operand ends in binary 0 followed by k ones
  logic [3:0] hold_load;

  for (genvar k = 0; k < 4; k++) begin : g_hold
    localparam int TAP = DOT_DEPTH + k * ADD_DEPTH;

    assign hold_load[k] = advance & track[TAP][4] & (track[TAP][k:0] == (1 << k) - 1);
  end

  // row units
  for (genvar r = 0; r < ROWS; r++) begin : g_row
    malva_row_unit u_row (
      .clk        (clk),
      .advance    (advance),
      .scan_en    (scan_en),
      .slot_write (slot_write[r]),
      .bypass     (bypass[r]),
      .select_slot(select_slot),
      .chunk_data (data),
      .hold_load  (hold_load),
      .score      (score_data[32*r+31 -: 32])
    );
  end

  // chains are stitched after synthesis
  assign scan_out = '0;

`ifndef SYNTHESIS
  // the order checks wait for the first reset, since a random start state is not a key
  logic reset_seen;

  initial reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (reset) reset_seen <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (reset_seen && !reset && advance) begin
      if (key_chunk && chunk != 4'd0) begin
        assert (track[1][4] && track[1][3:0] == chunk - 4'd1)
          else $error("key chunk %0d does not follow chunk %0d of the same key", chunk, chunk - 4'd1);
      end
      if (track[1][4] && track[1][3:0] != 4'd15) begin
        assert (key_chunk && chunk == track[1][3:0] + 4'd1)
          else $error("key stopped after chunk %0d", track[1][3:0]);
      end
    end
  end
`endif

endmodule
