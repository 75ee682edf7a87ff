module tile_tb;

  import malva_pkg::*;

  localparam int TILE = 5;
  localparam int LINE_BITS = 2048 + 2048 + 32;

  typedef struct packed {
    logic                valid;
    logic                query;
    logic [ROW_BITS-1:0] row;
    logic [3:0]          chunk;
    logic [127:0]        data;
  } beat_t;

  logic                   clk = 1'b0;
  logic                   rst_n;
  logic                   stall;
  beat_t                  pins;
  logic                   score_valid;
  logic [32*ROWS-1:0]     score_data;
  logic [TILE_CHAINS-1:0] scan_out;

  malva_tile dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .tile_id    (3'(TILE)),
    .stall      (stall),
    .bcast_valid(pins.valid),
    .bcast_query(pins.query),
    .bcast_row  (pins.row),
    .bcast_chunk(pins.chunk),
    .bcast_data (pins.data),
    .score_valid(score_valid),
    .score_data (score_data),
    .scan_en    (1'b0),
    .scan_in    ('0),
    .scan_out   (scan_out)
  );

  always #5 clk = ~clk;

  // score vectors: query row, key, score
  logic [2047:0] query_vector [$];
  logic [2047:0] key_vector [$];
  logic [31:0]   score_vector [$];

  // stimulus, with the key that each beat completes (-1 for none)
  beat_t beats [$];
  int    beat_key [$];

  // expected scores of every key, and the rows that are checked
  logic [ROWS-1:0][31:0] key_score [$];
  logic [ROWS-1:0]       key_checked [$];

  task automatic load_vectors(string path);
    int fd;
    logic [LINE_BITS-1:0] line;

    fd = $fopen(path, "r");
    if (fd == 0) $fatal(1, "cannot open %s", path);
    while ($fscanf(fd, "%h", line) == 1) begin
      query_vector.push_back(line[LINE_BITS-1 -: 2048]);
      key_vector.push_back(line[2079:32]);
      score_vector.push_back(line[31:0]);
    end
    $fclose(fd);
    if (score_vector.size() < ROWS) $fatal(1, "too few vectors in %s", path);
  endtask

  // stimulus building
  task automatic push(beat_t beat, int key);
    beats.push_back(beat);
    beat_key.push_back(key);
  endtask

  function automatic beat_t idle_beat();
    beat_t beat;

    beat.valid = 1'b0;
    beat.query = 1'($urandom);
    beat.row = ROW_BITS'($urandom);
    beat.chunk = 4'($urandom);
    beat.data = {4{$urandom}};
    return beat;
  endfunction

  function automatic beat_t query_beat(int query_row, int chunk, logic [127:0] value);
    beat_t beat;

    beat.valid = 1'b1;
    beat.query = 1'b1;
    beat.row = ROW_BITS'(query_row);
    beat.chunk = 4'(chunk);
    beat.data = value;
    return beat;
  endfunction

  task automatic idle(int count);
    repeat (count) push(idle_beat(), -1);
  endtask

  // a write to a row of another tile, which must change nothing here
  task automatic foreign_write();
    int other;

    do other = $urandom_range(QUERY_ROWS - 1); while (other / ROWS == TILE);
    push(query_beat(other, $urandom_range(15), {4{$urandom}}), -1);
  endtask

  task automatic load_row(int local_row, logic [2047:0] value, bit skip_first);
    int order [16];

    foreach (order[c]) order[c] = c;
    order.shuffle();
    foreach (order[n]) begin
      if (skip_first && order[n] == 0) continue;
      push(query_beat(TILE * ROWS + local_row, order[n], value[128*order[n] +: 128]), -1);
      if ($urandom_range(9) == 0) foreign_write();
      if ($urandom_range(9) == 0) idle(1);
    end
  endtask

  task automatic send_key(logic [2047:0] value, logic [ROWS-1:0][31:0] expected, logic [ROWS-1:0] checked);
    beat_t beat;
    int    key;

    key = key_score.size();
    key_score.push_back(expected);
    key_checked.push_back(checked);
    for (int c = 0; c < 16; c++) begin
      beat.valid = 1'b1;
      beat.query = 1'b0;
      beat.row = ROW_BITS'($urandom);
      beat.chunk = 4'(c);
      beat.data = value[128*c +: 128];
      push(beat, c == 15 ? key : -1);
    end
  endtask

  // one group of ROWS vectors, in one of four ways
  task automatic build_group(int first, int mode);
    logic [ROWS-1:0][31:0] expected;

    case (mode)
      // plain load, keys back to back, the first one twice
      0: begin
        for (int r = 0; r < ROWS; r++) load_row(r, query_vector[first+r], 1'b0);
        idle($urandom_range(1));
        for (int r = 0; r <= ROWS; r++) begin
          expected = '0;
          expected[r % ROWS] = score_vector[first + r % ROWS];
          send_key(key_vector[first + r % ROWS], expected, ROWS'(1) << (r % ROWS));
        end
      end

      // chunk 0 of every row written last, right before key chunk 0
      1: begin
        for (int r = 0; r < ROWS; r++) load_row(r, query_vector[first+r], 1'b1);
        idle($urandom_range(2));
        for (int r = 0; r < ROWS; r++) push(query_beat(TILE * ROWS + r, 0, query_vector[first+r][127:0]), -1);
        for (int r = 0; r < ROWS; r++) begin
          expected = '0;
          expected[r] = score_vector[first+r];
          send_key(key_vector[first+r], expected, ROWS'(1) << r);
        end
      end

      // one query row in every row unit
      2: begin
        for (int r = 0; r < ROWS; r++) load_row(r, query_vector[first], 1'b0);
        for (int r = 0; r < ROWS; r++) expected[r] = score_vector[first];
        send_key(key_vector[first], expected, '1);
      end

      // the rows are overwritten while the keys are still in the tree
      default: begin
        for (int r = 0; r < ROWS; r++) load_row(r, query_vector[first+r], 1'b0);
        for (int r = 0; r < ROWS; r++) begin
          expected = '0;
          expected[r] = score_vector[first+r];
          send_key(key_vector[first+r], expected, ROWS'(1) << r);
        end
        for (int r = 0; r < ROWS; r++) load_row(r, {64{$urandom}}, 1'b0);
      end
    endcase
  endtask

  // driver: a beat stays on the pins until the tile has taken it, as the
  // broadcast launch register holds in lockstep with the tile
  int  current = 0;
  bit  presented = 1'b0;
  bit  stall_seen = 1'b0;
  bit  reset_seen = 1'b1;
  bit  stalls_on = 1'b0;
  int  burst = 0;
  int  enabled_edges = 0;
  bit  last_enabled = 1'b0;
  bit  last_reset = 1'b1;

  // checker state
  int               pending_key [$];
  int               pending_edge [$];
  int               passed = 0;
  int               failed = 0;
  int               scores_seen = 0;
  int               held_scores = 0;
  int               back_to_back = 0;
  int               latency_min = 1 << 30;
  int               latency_max = 0;
  logic             last_valid;
  logic [32*ROWS-1:0] last_data;
  int               last_chunk15_edge = -100;

  always @(posedge clk) begin
    last_enabled = 1'b0;
    last_reset = reset_seen;
    if (reset_seen) begin
      pending_key.delete();
      pending_edge.delete();
    end else if (!stall_seen) begin
      enabled_edges++;
      last_enabled = 1'b1;
      if (presented) begin
        presented = 1'b0;
        if (beats[current].valid && !beats[current].query && beats[current].chunk == 4'd0
            && last_chunk15_edge == enabled_edges - 1) begin
          back_to_back++;
        end
        if (beat_key[current] >= 0) begin
          pending_key.push_back(beat_key[current]);
          pending_edge.push_back(enabled_edges);
          last_chunk15_edge = enabled_edges;
        end
        current++;
      end
    end
    stall_seen = stall;
    reset_seen = !rst_n;
  end

  task automatic check_outputs();
    int key;
    int latency;

    if (last_reset) begin
      last_valid = score_valid;
      last_data = score_data;
      return;
    end
    if (last_enabled) begin
      if (score_valid) begin
        scores_seen++;
        if (pending_key.size() == 0) begin
          failed++;
          $error("score_valid with no key in flight");
        end else begin
          key = pending_key.pop_front();
          latency = enabled_edges - pending_edge.pop_front();
          if (latency < latency_min) latency_min = latency;
          if (latency > latency_max) latency_max = latency;
          if (latency != TILE_LATENCY) begin
            failed++;
            $error("key %0d: score after %0d enabled cycles", key, latency);
          end
          for (int r = 0; r < ROWS; r++) begin
            if (!key_checked[key][r]) continue;
            if (score_data[32*r +: 32] === key_score[key][r]) begin
              passed++;
            end else begin
              failed++;
              $error("key %0d row %0d: score %h, expected %h", key, r, score_data[32*r +: 32], key_score[key][r]);
            end
          end
        end
      end
    end else if (score_valid !== last_valid || (score_valid && score_data !== last_data)) begin
      failed++;
      $error("outputs changed in a stalled cycle");
    end else if (score_valid) begin
      held_scores++;
    end
    last_valid = score_valid;
    last_data = score_data;
  endtask

  task automatic drive();
    presented = current < beats.size();
    pins = presented ? beats[current] : idle_beat();
    if (burst > 0) begin
      stall = 1'b1;
      burst--;
    end else if (stalls_on && $urandom_range(49) == 0) begin
      stall = 1'b1;
      burst = $urandom_range(8, 1);
    end else begin
      stall = stalls_on && $urandom_range(99) < 20;
    end
  endtask

  task automatic run_stream();
    int cycles;

    cycles = 0;
    while (current < beats.size() || pending_key.size() != 0) begin
      @(negedge clk);
      check_outputs();
      drive();
      cycles++;
      if (cycles > 100 * beats.size() + 1000) begin
        failed++;
        $error("stream did not finish, %0d scores missing", pending_key.size());
        break;
      end
    end
  endtask

  initial begin
    string path;
    int    groups;

    if (!$value$plusargs("vectors=%s", path)) $fatal(1, "+vectors=FILE is required");
    load_vectors(path);
    groups = score_vector.size() / ROWS;

    rst_n = 1'b0;
    stall = 1'b0;
    pins = idle_beat();
    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    // without stalls, then with random stalls and bursts
    for (int g = 0; g < groups; g++) build_group(g * ROWS, g % 4);
    run_stream();
    stalls_on = 1'b1;
    for (int g = 0; g < groups; g++) build_group(g * ROWS, (g + 1) % 4);
    run_stream();
    stalls_on = 1'b0;

    // reset in a stall while a key is in the tree: its score must never appear
    build_group(0, 0);
    while (pending_key.size() == 0) begin
      @(negedge clk);
      check_outputs();
      drive();
    end
    stall = 1'b1;
    repeat (2) @(negedge clk);
    rst_n = 1'b0;
    repeat (2) @(negedge clk);
    rst_n = 1'b1;
    stall = 1'b0;
    beats = beats[0:current-1];
    beat_key = beat_key[0:current-1];
    repeat (2 * TILE_LATENCY) begin
      @(negedge clk);
      if (score_valid !== 1'b0) begin
        failed++;
        $error("a score of a key lost in reset appeared");
      end
      drive();
    end
    last_valid = score_valid;
    build_group(0, 2);
    run_stream();

    $display("tile: %0d keys scored, latency %0d to %0d enabled cycles, %0d back to back, %0d scores held by a stall",
             scores_seen, latency_min, latency_max, back_to_back, held_scores);
    if (held_scores == 0 || back_to_back == 0) begin
      failed++;
      $error("stalls on a score or back-to-back keys were not exercised");
    end
    $display("tile: %0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
