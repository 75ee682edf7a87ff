module malva_collector import malva_pkg::*; (
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     en,
  input  logic                     scan_en,

  input  logic                     launch_valid,
  input  logic                     launch_query,
  input  logic [3:0]               launch_chunk,
  input  logic                     launch_last_key,

  input  logic                     score_valid,
  input  logic [32*QUERY_ROWS-1:0] score_data,

  output logic                     push_valid,
  output logic [127:0]             push_data,
  output logic                     push_last
);

  // broadcast register, then the tile's own latency
  localparam int DELAY = TILE_LATENCY + 1;
  localparam int BEAT_BITS = $clog2(SCORE_BEATS + 1);

  // last-key flag of each key, carried until its scores arrive
  logic           launch_score;
  logic [DELAY:1] key_valid;
  logic [DELAY:1] key_last;

  assign launch_score = launch_valid && !launch_query && launch_chunk == 4'd15;

  always_ff @(posedge clk) begin
    if (rst) begin
      key_valid <= '0;
    end else if (en) begin
      key_valid <= {key_valid[DELAY-1:1], launch_score};
    end
  end

  always_ff @(posedge clk) begin
    if (en) begin
      key_last <= {key_last[DELAY-1:1], launch_last_key};
    end
  end

`ifndef SYNTHESIS
  // checked only after the first reset, since a random start state is not traffic
  logic reset_seen;

  initial reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) reset_seen <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (reset_seen && !rst && en) begin
      assert (score_valid == key_valid[DELAY])
        else $error("tile scores out of step with the broadcast");
    end
  end
`endif

  // every score of a key in one cycle, then one beat per enabled cycle
  logic [32*QUERY_ROWS-1:0] scores;
  logic                     last;
  logic [BEAT_BITS-1:0]     beats_left;
  logic [BEAT_BITS-1:0]     beat;

  malva_gated_reg #(.WIDTH(32 * QUERY_ROWS)) u_scores (
    .clk    (clk),
    .rst    (1'b0),
    .en     (en && score_valid),
    .scan_en(scan_en),
    .d      (score_data),
    .q      (scores)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      beats_left <= '0;
    end else if (en) begin
      if (score_valid) beats_left <= BEAT_BITS'(SCORE_BEATS);
      else if (beats_left != '0) beats_left <= beats_left - 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (en) begin
      if (score_valid) begin
        last <= key_last[DELAY];
        beat <= '0;
      end else if (beats_left != '0) begin
        beat <= beat + 1'b1;
      end
    end
  end

  assign push_valid = en && beats_left != '0;
  assign push_data = scores[128*beat +: 128];
  assign push_last = last && beat == BEAT_BITS'(SCORE_BEATS - 1);

endmodule
