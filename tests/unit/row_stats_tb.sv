module row_stats_tb;

  import malva_pkg::*;

  localparam int TAG_BITS = 16;
  localparam int VECTOR_BITS = 32 + 2048 + 32 + 4 + 8 + 16;
  localparam int MAX_VECTORS = 1 << 14;
  localparam longint CYCLE_LIMIT = 64'd50_000_000;

  logic                clk = 1'b0;
  logic                rst = 1'b1;
  logic                en = 1'b0;
  logic                beat_valid = 1'b0;
  logic                beat_first = 1'b0;
  logic                beat_last = 1'b0;
  logic                row_ok = 1'b0;
  logic [255:0]        beat_data = '0;
  logic [2:0]          row_head = '0;
  logic [TAG_BITS-1:0] row_tag = '0;
  logic                eps_write = 1'b0;
  logic [255:0]        eps_data = '0;
  logic                busy;
  logic                result_valid;
  logic                result_special;
  logic [7:0]          result_exp;
  logic [15:0]         result_sig;
  logic [TAG_BITS-1:0] result_tag;

  malva_row_stats #(.TAG_BITS(TAG_BITS)) dut (
    .clk(clk), .rst(rst), .en(en), .scan_en(1'b0),
    .beat_valid(beat_valid), .beat_first(beat_first), .beat_last(beat_last), .row_ok(row_ok),
    .beat_data(beat_data), .row_head(row_head), .row_tag(row_tag),
    .eps_write(eps_write), .eps_data(eps_data),
    .busy(busy), .result_valid(result_valid),
    .result_special(result_special), .result_exp(result_exp), .result_sig(result_sig),
    .result_tag(result_tag)
  );

  always #5 clk = ~clk;

  // xorshift, so that both simulators draw the same stream
  logic [31:0] random_state = 32'h9e3779b9;

  function automatic logic [31:0] draw();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic bit chance(int percent);
    return (draw() % 100) < percent;
  endfunction

  function automatic logic [255:0] draw_wide();
    logic [255:0] value;
    for (int word = 0; word < 8; word++) value[32 * word +: 32] = draw();
    return value;
  endfunction

  // vectors: eps(32) row(2048) ms(32) special(4) re(8) R(16)
  logic [VECTOR_BITS-1:0] vectors [MAX_VECTORS];
  int vector_count;

  function automatic logic [31:0] vector_eps(int index);
    return vectors[index][VECTOR_BITS-1 -: 32];
  endfunction

  function automatic logic [255:0] vector_beat(int index, int beat);
    return vectors[index][60 + 256 * beat +: 256];
  endfunction

  typedef struct {
    int                  index;
    logic [TAG_BITS-1:0] tag;
    longint              due;
  } expected_t;

  expected_t expected [$];
  longint enabled_cycles = 0;
  longint cycles = 0;
  int passed = 0;
  int failed = 0;
  int back_to_back = 0;
  int cut_by_reset = 0;
  bit previous_last = 1'b0;

  // set by the driver for the beat_last cycle of a row that must give a result
  bit                  push_request = 1'b0;
  int                  push_index;
  logic [TAG_BITS-1:0] push_tag;

  task automatic report_failure(string text);
    failed++;
    if (failed <= 10) $display("row_stats_tb: mismatch: %s", text);
  endtask

  // checker, sampled at the edge
  always @(posedge clk) begin
    cycles++;
    if (cycles > CYCLE_LIMIT) $fatal(1, "row_stats_tb: cycle limit reached");
    if (!rst && en) begin
      if (busy !== (expected.size() > 0)) begin
        report_failure($sformatf("busy %b with %0d results pending", busy, expected.size()));
      end
      if (expected.size() > 0 && expected[0].due == enabled_cycles) begin
        expected_t item;
        logic [VECTOR_BITS-1:0] vector;
        item = expected.pop_front();
        vector = vectors[item.index];
        if (result_valid !== 1'b1) begin
          report_failure($sformatf("no result for vector %0d", item.index));
        end else if (result_special !== vector[24] || result_exp !== vector[23:16] ||
                     result_sig !== vector[15:0] || result_tag !== item.tag) begin
          report_failure($sformatf("vector %0d (ms %h) gave special %b re %h R %h tag %h, expected %b %h %h %h",
                                   item.index, vector[59:28], result_special, result_exp, result_sig,
                                   result_tag, vector[24], vector[23:16], vector[15:0], item.tag));
        end else begin
          passed++;
        end
      end else if (result_valid !== 1'b0) begin
        report_failure($sformatf("unexpected result_valid %b in enabled cycle %0d", result_valid, enabled_cycles));
      end
      if (beat_valid && beat_first && previous_last) back_to_back++;
      previous_last = beat_valid && beat_last;
      if (push_request) begin
        expected.push_back('{index: push_index, tag: push_tag, due: enabled_cycles + 64'(ROW_STATS_LATENCY)});
      end
      enabled_cycles++;
    end
  end

  // driver state
  int stall_percent = 20;
  int gap_percent = 20;
  logic [31:0] head_eps [8];

  // one enabled cycle with the given inputs, after any stalled cycles; a stalled cycle
  // either holds the inputs or shows noise, and neither may be taken
  task automatic drive(bit valid, bit first, bit last, bit ok, logic [255:0] data,
                       logic [2:0] head, logic [TAG_BITS-1:0] tag);
    @(negedge clk);
    push_request = 1'b0;
    eps_write = 1'b0;
    while (chance(stall_percent)) begin
      en = 1'b0;
      if (chance(50)) begin
        beat_valid = 1'(draw());
        beat_first = 1'(draw());
        beat_last = 1'(draw());
        row_ok = 1'(draw());
        beat_data = draw_wide();
        row_head = 3'(draw());
        row_tag = TAG_BITS'(draw());
        eps_write = 1'(draw());
        eps_data = draw_wide();
      end
      @(negedge clk);
    end
    en = 1'b1;
    eps_write = 1'b0;
    beat_valid = valid;
    beat_first = valid & first;
    beat_last = valid & last;
    row_ok = ok;
    beat_data = draw_wide();
    row_head = 3'(draw());
    row_tag = TAG_BITS'(draw());
    if (valid) beat_data = data;
    if (first) begin
      row_head = head;
      row_tag = tag;
    end
  endtask

  task automatic idle();
    drive(1'b0, 1'b0, 1'b0, 1'b0, '0, '0, '0);
  endtask

  task automatic maybe_gap();
    while (chance(gap_percent)) idle();
  endtask

  // joins the head-register write to the cycle just driven
  task automatic write_heads();
    eps_write = 1'b1;
    for (int head = 0; head < 8; head++) eps_data[32 * head +: 32] = head_eps[head];
  endtask

  // a head that holds eps; a new value is written once no row is inside, either in a
  // cycle of its own or with one of the row's beats (write_beat), since a row reads
  // epsilon only after its last beat
  task automatic pick_head(logic [31:0] eps, output logic [2:0] head, output int write_beat);
    int candidates [$];
    bit rewrite;
    for (int h = 0; h < 8; h++) if (head_eps[h] == eps) candidates.push_back(h);
    rewrite = chance(3);
    write_beat = -1;
    if (candidates.size() == 0 || rewrite) begin
      head = 3'(draw());
      head_eps[head] = eps;
      if (chance(30)) head_eps[3'(head + 1)] = draw();
      idle();
      while (busy) idle();
      write_beat = draw() % 9;
      if (write_beat == 8) begin
        idle();
        write_heads();
      end
    end else begin
      head = 3'(candidates[draw() % candidates.size()]);
    end
  endtask

  // a row of vector index; beats is how many are sent, a full row sends 8
  task automatic send_row(int index, int beats, bit ok, bit result);
    logic [2:0]          head;
    logic [TAG_BITS-1:0] tag;
    bit                  last;
    bit                  early;
    int                  write_beat;
    tag = TAG_BITS'(draw());
    write_beat = -1;
    if (result) pick_head(vector_eps(index), head, write_beat);
    else head = 3'(draw());
    for (int beat = 0; beat < beats; beat++) begin
      if (beat > 0) maybe_gap();
      early = chance(50);
      last = (beat == 7) || (beats < 8 && beat == beats - 1 && ok == 1'b0 && early);
      drive(1'b1, beat == 0, last, ok, vector_beat(index, beat), head, tag);
      if (beat == write_beat) write_heads();
      if (result && beat == 7) begin
        push_request = 1'b1;
        push_index = index;
        push_tag = tag;
      end
      if (last) break;
    end
  endtask

  task automatic reset_block();
    @(negedge clk);
    push_request = 1'b0;
    eps_write = 1'b0;
    rst = 1'b1;
    repeat (1 + draw() % 3) begin
      en = 1'(draw());
      beat_valid = 1'(draw());
      @(negedge clk);
    end
    rst = 1'b0;
    en = 1'b0;
    beat_valid = 1'b0;
    cut_by_reset += expected.size();
    expected.delete();
    for (int h = 0; h < 8; h++) head_eps[h] = '0;
    // beats that come without a first beat, such as the rest of a row cut by the reset, must be ignored
    if (chance(50)) begin
      for (int beat = draw() % 8; beat < 8; beat++) drive(1'b1, 1'b0, beat == 7, 1'b1, draw_wide(), '0, '0);
    end
  endtask

  initial begin
    string path;
    int file;
    int seed;
    int next;
    int kind;
    int index;
    int beats;
    int result_rows;

    if (!$value$plusargs("vectors=%s", path)) $fatal(1, "row_stats_tb: +vectors=FILE is required");
    if ($value$plusargs("seed=%d", seed)) random_state = 32'(seed) ^ 32'h9e3779b9;
    if (random_state == 0) random_state = 32'h1;

    file = $fopen(path, "r");
    if (file == 0) $fatal(1, "row_stats_tb: cannot open %s", path);
    vector_count = 0;
    while (vector_count < MAX_VECTORS && $fscanf(file, "%h", vectors[vector_count]) == 1) vector_count++;
    $fclose(file);
    if (vector_count == 0) $fatal(1, "row_stats_tb: no vectors in %s", path);

    for (int h = 0; h < 8; h++) head_eps[h] = '0;
    repeat (3) @(negedge clk);
    rst = 1'b0;

    next = 0;
    result_rows = 0;
    while (next < vector_count) begin
      if (draw() % 32 == 0) begin
        stall_percent = (draw() % 3) * 20;
        gap_percent = (draw() % 3) * 25;
      end
      kind = draw() % 100;
      if (kind < 1 && result_rows > 0) begin
        reset_block();
      end else if (kind < 10) begin
        // forgotten: cut short, the next row starts over
        index = draw() % vector_count;
        beats = 1 + draw() % 7;
        send_row(index, beats, 1'b1, 1'b0);
      end else if (kind < 16) begin
        // aborted: complete but not well formed, or ended early
        index = draw() % vector_count;
        beats = 1 + draw() % 7;
        if (chance(50)) beats = 8;
        send_row(index, beats, 1'b0, 1'b0);
      end else begin
        send_row(next, 8, 1'b1, 1'b1);
        next++;
        result_rows++;
      end
      maybe_gap();
    end

    // drain
    repeat (ROW_STATS_LATENCY + 2) idle();
    @(negedge clk);
    push_request = 1'b0;

    if (expected.size() != 0) report_failure($sformatf("%0d results never came", expected.size()));
    $display("row_stats_tb: %0d rows started in the cycle after a last beat, %0d results cut by resets",
             back_to_back, cut_by_reset);
    $display("row_stats_tb: %0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "row_stats_tb: failed");
    $finish;
  end

endmodule
