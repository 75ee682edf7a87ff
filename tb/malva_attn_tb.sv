`timescale 1ns/1ps

module malva_attn_tb;

  import malva_pkg::*;

  localparam int IN_DEPTH = 32768;
  localparam int OUT_DEPTH = 16384;
  localparam int MARKER_DEPTH = 64;
  // Phases start with the shortest reset that still clears the east edge before the
  // release, and markers alternate it with a long one, so a register that only a long
  // reset flushes is caught.
  localparam int RESET_CYCLES = 12;
  localparam int SHORT_RESET_CYCLES = OUTPUT_RESET_DELAY;
  localparam int RESET_LEAD = 6;
  localparam int RESET_TRAIL = 8;
  localparam int TAIL_CYCLES = 200;
  localparam int WATCHDOG_CYCLES = 3000;
  localparam int ERROR_LIMIT = 4;
  localparam int KEY_LATENCY = 39;
  localparam int HALVES_DRAIN = 12;
  localparam int MAX_PHASES = 3;
  localparam int SKID_ENTRIES = 4;
  localparam int LOST_SEARCH = 8;
  localparam int STEP_HISTORY = 64;

  localparam logic [3:0] LINE_BEAT = 4'h0;
  localparam logic [3:0] LINE_LAST = 4'h1;
  localparam logic [3:0] LINE_RESET = 4'h2;
  localparam logic [3:0] LINE_BARRIER = 4'h3;
  localparam logic [3:0] LINE_END = 4'hf;

  typedef enum int {
    READY_HIGH,
    READY_RANDOM,
    READY_TOGGLE,
    READY_GAPS,
    READY_WAIT_VALID,
    READY_HALVES
  } ready_mode_t;

  typedef enum int {
    STATE_LOAD,
    STATE_RESET_LEAD,
    STATE_RESET_HOLD,
    STATE_RUN,
    STATE_DONE
  } state_t;

  // design ports
  logic clk;
  logic rst_n;
  logic [255:0] s_axis_tdata;
  logic [15:0] s_axis_tuser;
  logic s_axis_tvalid;
  logic s_axis_tlast;
  wire s_axis_tready;
  wire [127:0] m_axis_tdata;
  wire m_axis_tvalid;
  wire m_axis_tlast;
  logic m_axis_tready;
  logic scan_en;
  logic [SCAN_CHAINS-1:0] scan_in;
  wire [SCAN_CHAINS-1:0] scan_out;

  malva_attn dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .s_axis_tdata (s_axis_tdata),
    .s_axis_tuser (s_axis_tuser),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tlast (s_axis_tlast),
    .s_axis_tready(s_axis_tready),
    .m_axis_tdata (m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tlast (m_axis_tlast),
    .m_axis_tready(m_axis_tready),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // run set-up
  string test_name;
  int seed;
  real period_ns;
  int phase_count;
  string case_names [MAX_PHASES];
  string rate_names [MAX_PHASES];
  bit rate_by_period [MAX_PHASES];
  real rates [MAX_PHASES];
  string current_case;
  ready_mode_t stretch_modes [3];
  bit report_latency;
  bit report_flow;

  // case files
  logic [275:0] in_lines [IN_DEPTH];
  logic [131:0] out_lines [OUT_DEPTH];
  int out_markers [MARKER_DEPTH];
  int in_marker_count;
  int out_marker_count;
  int out_beat_count;
  int in_line_count;

  // sequencing
  state_t state;
  int phase;
  longint cycle;
  longint phase_start_cycle;
  longint phase_cycle_cap;
  int in_index;
  int out_index;
  int resets_in_phase;
  int lead_left;
  int hold_left;
  int trail_left;
  bit reset_from_marker;
  int gap_left;
  int segment_start;
  int tail_quiet;
  int stuck_cycles;
  int beats_in_phase;

  // driven values
  bit drive_valid;
  bit drive_ready;
  bit drive_reset_n;
  logic [275:0] drive_line;

  // reset tracking
  int reset_age;
  int since_release;
  bit awaiting_ready;
  int ready_high_cycles;
  int valid_high_cycles;

  // output protocol
  bit held_last_cycle;
  logic [127:0] held_data;
  logic held_last;

  // ready generators
  int unsigned random_state;
  int random_left;
  bit random_high;
  int gaps_position;
  int halves_frame;
  int halves_position;

  // figures
  longint stall_cycles;
  longint first_score_cycle;
  longint last_key_cycle;
  longint scored_beats;
  longint segment_beats;
  longint block_first_cycle;
  longint block_first_keys;
  bit next_opens_block;
  int error_count;
  bit fatal;

  // job model for latency
  bit packet_open;
  bit packet_bad;
  logic [2:0] packet_kind;
  int packet_beats;
  int packet_length;
  bit packet_flag;
  int packet_row;
  int query_rows;
  bit query_ready;
  bit key_open;
  int key_count;
  longint last_read;
  longint key_reads [$];
  int latency_index;
  longint latency_max;
  longint latency_min;
  longint latency_sum;
  int latency_count;

  // block steps, one for each cycle in which the block advances
  bit [1:0] advance_history;
  bit enabled;
  bit was_enabled;
  longint step;
  longint step_cycles [STEP_HISTORY];
  logic [15:0] queued_users [$];
  bit queued_lasts [$];
  longint queued_cycles [$];

  // output skid seen from the ports
  longint skid_pushes;
  longint skid_pops;
  int pushes_due;
  bit popped_last_cycle;
  bit waiting;
  longint wait_start;
  int skid_peak;
  longint wait_push_max;

  // output beats
  longint beats_compared;
  longint beats_lost;
  longint beats_duplicated;

  // messages
  task automatic report_error(input string message);
    $display("error: %s (test %s, case %s, cycle %0d)", message, test_name, current_case, cycle);
    error_count++;
  endtask

  task automatic report_fatal(input string message);
    report_error(message);
    fatal = 1'b1;
  endtask

  function automatic string beat_text(input logic [127:0] data, input logic last);
    return $sformatf("%h %h %h %h last %b", data[127:96], data[95:64], data[63:32], data[31:0], last);
  endfunction

  function automatic bit listed(input int index);
    logic [3:0] control;

    control = out_lines[index][131:128];
    return control inside {LINE_BEAT, LINE_LAST} && m_axis_tdata === out_lines[index][127:0] &&
           m_axis_tlast === (control == LINE_LAST);
  endfunction

  // random numbers
  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_below(input int limit);
    return int'(next_random() % limit);
  endfunction

  // case loading
  task automatic load_case(input string name);
    string in_path;
    string out_path;

    in_path = {"tests/cases/", name, ".in.hex"};
    out_path = {"tests/cases/", name, ".out.hex"};
    for (int i = 0; i < IN_DEPTH; i++) in_lines[i] = {LINE_END, 272'd0};
    for (int i = 0; i < OUT_DEPTH; i++) out_lines[i] = {LINE_END, 128'd0};
    $readmemh(in_path, in_lines);
    $readmemh(out_path, out_lines);

    in_marker_count = 0;
    in_line_count = 0;
    for (int i = 0; i < IN_DEPTH; i++) begin
      logic [3:0] control;
      control = in_lines[i][275:272];
      in_line_count = i + 1;
      if (control == LINE_END) break;
      if (i == IN_DEPTH - 1) report_fatal($sformatf("%s has no end line within %0d lines", in_path, IN_DEPTH));
      if (control == LINE_RESET) in_marker_count++;
      else if (control != LINE_BEAT && control != LINE_LAST && control != LINE_BARRIER)
        report_fatal($sformatf("%s line %0d has control %h", in_path, i + 1, control));
    end

    out_marker_count = 0;
    out_beat_count = 0;
    for (int i = 0; i < OUT_DEPTH; i++) begin
      logic [3:0] control;
      control = out_lines[i][131:128];
      if (control == LINE_END) break;
      if (i == OUT_DEPTH - 1) report_fatal($sformatf("%s has no end line within %0d lines", out_path, OUT_DEPTH));
      if (control == LINE_RESET) begin
        if (out_marker_count < MARKER_DEPTH) out_markers[out_marker_count] = i;
        out_marker_count++;
      end else if (control == LINE_BEAT || control == LINE_LAST) begin
        out_beat_count++;
      end else begin
        report_fatal($sformatf("%s line %0d has control %h", out_path, i + 1, control));
      end
    end

    if (in_line_count < 2) report_fatal($sformatf("%s holds no beats", in_path));
    if (in_marker_count != out_marker_count || out_marker_count > MARKER_DEPTH)
      report_fatal($sformatf("%s has %0d reset markers, %s has %0d", in_path, in_marker_count, out_path,
                             out_marker_count));
    $display("case %s: %0d input lines, %0d output beats, %0d resets", name, in_line_count - 1, out_beat_count,
             in_marker_count);
  endtask

  // job model, in block steps
  // A beat taken at the port reaches the parser in the first enabled cycle after it, once
  // the beats ahead of it have gone, so its times and those of the jobs it completes are
  // kept in block steps. Without a stall a step is a cycle.
  task automatic model_reset();
    key_reads.delete();
    queued_users.delete();
    queued_lasts.delete();
    queued_cycles.delete();
    latency_index = 0;
    segment_beats = 0;
    packet_open = 1'b0;
    packet_bad = 1'b0;
    query_rows = 0;
    query_ready = 1'b0;
    key_open = 1'b0;
    key_count = 0;
    last_read = -1;
  endtask

  task automatic schedule_job(input longint completed, input int reads, input int keys);
    longint start;

    start = completed + JOB_START_DELAY;
    if (last_read + 1 > start) start = last_read + 1;
    for (int k = 0; k < keys; k++) key_reads.push_back(start + CHUNKS * k);
    last_read = start + reads - 1;
  endtask

  task automatic close_key_block(input longint when);
    if (query_ready && key_count > 0) schedule_job(when, CHUNKS * key_count, key_count);
    key_open = 1'b0;
    key_count = 0;
  endtask

  task automatic drop_packet(input longint when);
    packet_bad = 1'b1;
    if (packet_kind == KIND_KEY && key_open) close_key_block(when);
    if (packet_kind == KIND_QUERY) query_rows = 0;
  endtask

  task automatic finish_packet(input longint when);
    case (packet_kind)
      KIND_QUERY: begin
        query_rows = packet_row + 1;
        if (query_rows == QUERY_ROWS) begin
          query_ready = 1'b1;
          query_rows = 0;
          schedule_job(when, 128 * ROWS, 0);
        end
      end
      KIND_KEY: begin
        key_count++;
        if (packet_flag || key_count == KEYS_PER_BLOCK) close_key_block(when);
      end
      default: ;
    endcase
  endtask

  task automatic model_beat(input logic [15:0] user, input bit last, input longint when);
    if (!packet_open) begin
      packet_open = 1'b1;
      packet_bad = 1'b0;
      packet_beats = 1;
      packet_kind = user[2:0];
      packet_flag = user[USER_FLAG_BIT];
      packet_row = int'(user[USER_ROW_LSB +: 4]);
      packet_length = (packet_kind == KIND_HEAD) ? 1 : BEATS_PER_ROW;

      // any other packet closes an open key block and ends a partial query block
      if (key_open && packet_kind != KIND_KEY) close_key_block(when);
      if (packet_kind != KIND_QUERY) query_rows = 0;

      case (packet_kind)
        KIND_QUERY: begin
          if (packet_row != 0 && packet_row != query_rows) drop_packet(when);
          if (packet_row == 0) query_rows = 0;
        end
        KIND_KEY: begin
          if (!key_open) begin
            key_open = 1'b1;
            key_count = 0;
          end
        end
        KIND_GAIN, KIND_ROTATION, KIND_HEAD: ;
        default: drop_packet(when);
      endcase
    end else if (!packet_bad) begin
      packet_beats++;
      if (user[2:0] != 3'd0) drop_packet(when);
    end

    if (!packet_bad) begin
      if (last != (packet_beats == packet_length)) drop_packet(when);
      else if (last) finish_packet(when);
    end
    if (last) packet_open = 1'b0;
  endtask

  // ready patterns
  function automatic bit ready_pattern(input ready_mode_t mode);
    case (mode)
      READY_HIGH: return 1'b1;

      READY_RANDOM: begin
        if (random_left == 0) begin
          random_high = !random_high;
          if (random_high) begin
            if (random_below(8) == 0) random_left = 40 + random_below(160);
            else random_left = 1 + random_below(24);
          end else begin
            int pick;
            pick = random_below(100);
            if (pick < 60) random_left = 1 + random_below(3);
            else if (pick < 90) random_left = 4 + random_below(13);
            else random_left = 32 + random_below(225);
          end
        end
        random_left--;
        return random_high;
      end

      READY_TOGGLE: return !drive_ready;

      READY_GAPS: begin
        gaps_position = (gaps_position + 1) % 4;
        return gaps_position != 0;
      end

      // one beat for every valid seen, as a consumer that waits on valid
      READY_WAIT_VALID: return !drive_ready && m_axis_tvalid === 1'b1;

      // each frame starts on a valid beat and holds ready low for 1 to 16 cycles, so the
      // stall and the short ones behind it move by 5 cycles against the chunk reads from
      // frame to frame
      READY_HALVES: begin
        int low_length;
        int drain_period;
        int drain_low;
        int offset;
        bit high;

        if (halves_position < 0) begin
          if (m_axis_tvalid !== 1'b1) return 1'b1;
          halves_position = 0;
        end
        low_length = 1 + (halves_frame * 5) % CHUNKS;
        case (halves_frame % 4)
          0: begin drain_period = 3; drain_low = 1; end
          1: begin drain_period = 5; drain_low = 1; end
          2: begin drain_period = 7; drain_low = 2; end
          default: begin drain_period = 5; drain_low = 2; end
        endcase
        if (halves_position < low_length) begin
          high = 1'b0;
        end else begin
          offset = halves_position - low_length;
          high = (offset % drain_period) < drain_period - drain_low;
        end
        halves_position++;
        if (halves_position == low_length + HALVES_DRAIN) begin
          halves_position = -1;
          halves_frame++;
        end
        return high;
      end

      default: return 1'b1;
    endcase
  endfunction

  function automatic ready_mode_t current_mode();
    int stretch;

    stretch = (out_beat_count == 0) ? 0 : (beats_in_phase * 3) / out_beat_count;
    if (stretch > 2) stretch = 2;
    return stretch_modes[stretch];
  endfunction

  // set-up
  task automatic configure();
    phase_count = 1;
    report_latency = 1'b0;
    report_flow = 1'b0;
    for (int i = 0; i < MAX_PHASES; i++) begin
      rate_names[i] = "";
      rate_by_period[i] = 1'b0;
      rates[i] = -1.0;
    end
    stretch_modes = '{READY_HIGH, READY_RANDOM, READY_RANDOM};
    case (test_name)
      "workload": begin
        case_names[0] = "workload";
        stretch_modes = '{READY_HIGH, READY_HIGH, READY_HIGH};
        report_latency = 1'b1;
        rate_names[0] = "key_rate_pct";
      end
      "backpressure": begin
        case_names[0] = "backpressure";
        stretch_modes = '{READY_RANDOM, READY_RANDOM, READY_RANDOM};
        report_flow = 1'b1;
      end
      "toggle": begin
        case_names[0] = "backpressure";
        stretch_modes = '{READY_TOGGLE, READY_GAPS, READY_WAIT_VALID};
        report_flow = 1'b1;
      end
      "wait_valid": begin
        case_names[0] = "backpressure";
        stretch_modes = '{READY_WAIT_VALID, READY_WAIT_VALID, READY_WAIT_VALID};
        report_flow = 1'b1;
      end
      "halves": begin
        case_names[0] = "halves";
        stretch_modes = '{READY_HALVES, READY_HALVES, READY_HALVES};
      end
      "window": begin
        case_names[0] = "window";
        stretch_modes = '{READY_HIGH, READY_HIGH, READY_HIGH};
        rate_names[0] = "window_key_rate_pct";
      end

      // the window case and the two orders of a scheduler, each measured on its own
      "schedule": begin
        case_names = '{"window", "window_load", "window_halves"};
        phase_count = 3;
        stretch_modes = '{READY_HIGH, READY_HIGH, READY_HIGH};
        rate_names = '{"window_key_rate_pct", "load_order_key_rate_pct", "halves_order_key_rate_pct"};
        rate_by_period = '{1'b0, 1'b1, 1'b1};
      end

      "reset", "deadlock", "queries", "rewrite", "malformed": case_names[0] = test_name;
      "arith_holds": begin
        case_names[0] = "arith";
        case_names[1] = "holds";
        phase_count = 2;
      end
      "queries_rewrite": begin
        case_names[0] = "queries";
        case_names[1] = "rewrite";
        phase_count = 2;
      end
      default: begin
        case_names[0] = test_name;
        report_fatal($sformatf("unknown test '%s'", test_name));
      end
    endcase
  endtask

  task automatic start_phase();
    current_case = case_names[phase];
    load_case(current_case);
    in_index = 0;
    out_index = 0;
    segment_start = 0;
    resets_in_phase = 0;
    beats_in_phase = 0;
    phase_start_cycle = cycle;
    phase_cycle_cap = 20000 + 40 * longint'(in_line_count + out_beat_count);
    first_score_cycle = -1;
    last_key_cycle = -1;
    block_first_cycle = -1;
    block_first_keys = 0;
    next_opens_block = 1'b1;
    scored_beats = 0;
    model_reset();
    reset_from_marker = 1'b0;
    drive_reset_n = 1'b0;
    hold_left = SHORT_RESET_CYCLES - 1;
    state = STATE_RESET_HOLD;
  endtask

  // A rate by period runs from the first score to the first score of the last key block,
  // which opens a period that the case does not complete. Any other rate counts the keys
  // ahead of the last one, from the first score to the last key's first beat.
  task automatic measure_rate();
    longint keys;
    longint span;

    keys = rate_by_period[phase] ? block_first_keys : scored_beats / SCORE_BEATS - 1;
    span = rate_by_period[phase] ? block_first_cycle - first_score_cycle : last_key_cycle - first_score_cycle;
    if (first_score_cycle >= 0 && keys > 0 && span > 0) rates[phase] = 100.0 * CHUNKS * keys / span;
  endtask

  task automatic end_run();
    real latency_mean;

    latency_mean = latency_count > 0 ? real'(latency_sum) / latency_count : 0.0;
    if (latency_count > 0)
      $display("key latency: %0d keys, min %0d, max %0d, mean %0.1f cycles", latency_count, latency_min, latency_max,
               latency_mean);
    else if (report_latency || report_flow)
      report_error("no key latency measured");
    if (beats_lost > 0 || beats_duplicated > 0)
      report_error($sformatf("%0d score beats lost and %0d duplicated", beats_lost, beats_duplicated));
    if (skid_peak > SKID_ENTRIES)
      report_error($sformatf("the output skid held %0d beats, more than its %0d entries", skid_peak, SKID_ENTRIES));

    for (int i = 0; i < phase_count; i++) begin
      if (rate_names[i] == "") continue;
      if (rates[i] >= 0.0) $display("FIGURE %s %0.2f", rate_names[i], rates[i]);
      else if (!fatal && error_count == 0) report_error($sformatf("no key rate measured in case %s", case_names[i]));
    end
    if (report_latency) $display("FIGURE key_latency_cycles %0d", latency_max);
    if (report_flow) begin
      $display("FIGURE key_latency_min_cycles %0d", latency_min);
      $display("FIGURE key_latency_mean_cycles %0.2f", latency_mean);
      $display("FIGURE key_latency_max_cycles %0d", latency_max);
      $display("FIGURE skid_peak_beats %0d", skid_peak);
      $display("FIGURE wait_push_cycles %0d", wait_push_max);
      $display("FIGURE score_beats_compared %0d", beats_compared);
      $display("FIGURE score_beats_lost %0d", beats_lost);
      $display("FIGURE score_beats_duplicated %0d", beats_duplicated);
    end
    $display("FIGURE stall_cycles %0d", stall_cycles);
    $display("FIGURE cycles %0d", cycle);
    if (error_count == 0 && !fatal) $display("BENCH PASS");
    else $error("BENCH FAIL %0d errors in test %s", error_count, test_name);
    $finish;
  endtask

  // clock
  initial begin
    period_ns = 0.74;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk = 1'b0;
    forever #(period_ns / 2.0) clk = !clk;
  end

  initial begin
    test_name = "workload";
    current_case = "";
    seed = 1;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    random_state = 32'h9e3779b9 ^ (seed * 32'h85ebca6b);
    if (random_state == 0) random_state = 1;

    rst_n = 1'b0;
    s_axis_tvalid = 1'b0;
    s_axis_tlast = 1'b0;
    s_axis_tuser = '0;
    s_axis_tdata = '0;
    m_axis_tready = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;

    state = STATE_LOAD;
    phase = 0;
    cycle = 0;
    drive_valid = 1'b0;
    drive_ready = 1'b0;
    drive_reset_n = 1'b0;
    drive_line = '0;
    in_index = 0;
    out_index = 0;
    segment_start = 0;
    resets_in_phase = 0;
    beats_in_phase = 0;
    in_line_count = 0;
    out_beat_count = 0;
    in_marker_count = 0;
    out_marker_count = 0;
    phase_start_cycle = 0;
    phase_cycle_cap = 0;
    reset_from_marker = 1'b0;
    first_score_cycle = -1;
    last_key_cycle = -1;
    scored_beats = 0;
    model_reset();
    gap_left = 0;
    tail_quiet = 0;
    stuck_cycles = 0;
    lead_left = 0;
    hold_left = 0;
    trail_left = 0;
    reset_age = 0;
    since_release = 0;
    awaiting_ready = 1'b1;
    ready_high_cycles = 0;
    valid_high_cycles = 0;
    held_last_cycle = 1'b0;
    held_data = '0;
    held_last = 1'b0;
    random_left = 0;
    random_high = 1'b0;
    gaps_position = 0;
    halves_frame = 0;
    halves_position = -1;
    stall_cycles = 0;
    block_first_cycle = -1;
    block_first_keys = 0;
    next_opens_block = 1'b1;
    advance_history = 2'b11;
    enabled = 1'b0;
    was_enabled = 1'b0;
    step = 0;
    skid_pushes = 0;
    skid_pops = 0;
    pushes_due = 0;
    popped_last_cycle = 1'b0;
    waiting = 1'b0;
    wait_start = 0;
    skid_peak = 0;
    wait_push_max = 0;
    beats_compared = 0;
    beats_lost = 0;
    beats_duplicated = 0;
    error_count = 0;
    fatal = 1'b0;
    latency_max = 0;
    latency_min = 0;
    latency_sum = 0;
    latency_count = 0;
    configure();
  end

  always @(posedge clk) begin
    bit taken_in;
    bit taken_out;
    bit reset_window;
    bit modeled;
    bit new_beat;
    bit advance_now;
    logic [3:0] control;

    cycle++;
    taken_in = 1'b0;
    taken_out = 1'b0;
    advance_now = m_axis_tready === 1'b1 || m_axis_tvalid !== 1'b1;

    // the port value stalls the block two cycles later
    enabled = advance_history[1];
    if (enabled) begin
      step++;
      step_cycles[step % STEP_HISTORY] = cycle;
    end

    // s_axis_tready may stay high only in the first cycle of reset, m_axis_tvalid until the
    // reset reaches the east edge, OUTPUT_RESET_DELAY cycles later
    if (rst_n == 1'b0) begin
      reset_age++;
      since_release = 0;
      awaiting_ready = 1'b1;
      if (reset_age >= 2 && s_axis_tready === 1'b1) ready_high_cycles++;
      if (reset_age > OUTPUT_RESET_DELAY && m_axis_tvalid === 1'b1) valid_high_cycles++;
    end else begin
      if (ready_high_cycles > 0)
        report_error($sformatf("s_axis_tready was high in %0d cycles of reset after the first", ready_high_cycles));
      if (valid_high_cycles > 0)
        report_error($sformatf("m_axis_tvalid was high in %0d cycles of reset after the stated %0d",
                               valid_high_cycles, OUTPUT_RESET_DELAY));
      ready_high_cycles = 0;
      valid_high_cycles = 0;
      reset_age = 0;
      since_release++;
    end
    reset_window = (rst_n == 1'b0) || awaiting_ready;

    if (rst_n == 1'b1 && awaiting_ready) begin
      if (m_axis_tvalid !== 1'b0) report_error("m_axis_tvalid not low before s_axis_tready rose after reset");
      if (since_release <= READY_AFTER_RESET) begin
        if (s_axis_tready !== 1'b0)
          report_error($sformatf("s_axis_tready is %b %0d cycles after reset ended, before the stated %0d",
                                 s_axis_tready, since_release, READY_AFTER_RESET));
      end else if (s_axis_tready !== 1'b1) begin
        report_error($sformatf("s_axis_tready is %b %0d cycles after reset ended, not high as stated",
                               s_axis_tready, since_release));
      end
      if (s_axis_tready === 1'b1) awaiting_ready = 1'b0;
    end

    if (!reset_window) begin
      if ($isunknown(s_axis_tready)) report_error("s_axis_tready is unknown");
      if ($isunknown(m_axis_tvalid)) report_error("m_axis_tvalid is unknown");
      if ($isunknown(m_axis_tlast)) report_error("m_axis_tlast is unknown");
    end

    // output stream rules
    if (held_last_cycle && !reset_window) begin
      if (m_axis_tvalid !== 1'b1) report_error("m_axis_tvalid fell before the beat was taken");
      else if (m_axis_tdata !== held_data || m_axis_tlast !== held_last)
        report_error($sformatf("m_axis beat changed before it was taken: %s became %s", beat_text(held_data, held_last),
                               beat_text(m_axis_tdata, m_axis_tlast)));
    end
    new_beat = !reset_window && m_axis_tvalid === 1'b1 && !held_last_cycle;
    held_last_cycle = !reset_window && m_axis_tvalid === 1'b1 && !drive_ready;
    held_data = m_axis_tdata;
    held_last = m_axis_tlast;

    if (!reset_window && m_axis_tvalid === 1'b1 && !drive_ready) stall_cycles++;

    if (!reset_window && m_axis_tvalid === 1'b1) begin
      tail_quiet = 0;
    end else begin
      tail_quiet++;
    end

    // job model: one queued beat into the parser in each enabled cycle
    if (enabled && queued_cycles.size() > 0 && queued_cycles[0] < cycle) begin
      model_beat(queued_users.pop_front(), queued_lasts.pop_front(), step - 1);
      void'(queued_cycles.pop_front());
    end

    // output skid, counted from the ports
    // The first beat of a key is pushed into an empty skid, because the enabled cycles
    // between two keys drain it, so it was pushed in the cycle before it shows. The other
    // beats of the key follow in the next enabled cycles.
    modeled = !reset_window && state == STATE_RUN;
    if (!modeled) begin
      skid_pushes = 0;
      skid_pops = 0;
      pushes_due = 0;
      waiting = 1'b0;
    end else begin
      longint occupancy;
      bit pushed;

      if (new_beat && segment_beats % SCORE_BEATS == 0) begin
        if (pushes_due > 0 || popped_last_cycle || !was_enabled)
          report_error($sformatf("the first beat of key %0d since reset followed the beats ahead with no gap",
                                 segment_beats / SCORE_BEATS));
        skid_pushes++;
        pushes_due = SCORE_BEATS - 1;

        // key latency, from the block step of its chunk 0 read
        if (latency_index < key_reads.size()) begin
          longint read_step;
          longint push_step;
          longint latency;

          read_step = key_reads[latency_index];
          push_step = step - longint'(enabled);
          if (read_step > step || step - read_step >= STEP_HISTORY) begin
            report_error($sformatf("key %0d since reset reached m_axis at block step %0d, its chunk 0 read is at step %0d",
                                   latency_index, push_step + 1, read_step));
          end else begin
            latency = cycle - step_cycles[read_step % STEP_HISTORY];
            if (push_step - read_step != KEY_LATENCY - 1)
              report_error($sformatf("key %0d since reset reached m_axis %0d block steps after its chunk 0 read (cycle %0d), not %0d",
                                     latency_index, push_step - read_step + 1, step_cycles[read_step % STEP_HISTORY],
                                     KEY_LATENCY));
            if (latency_count == 0 || latency > latency_max) latency_max = latency;
            if (latency_count == 0 || latency < latency_min) latency_min = latency;
            latency_sum += latency;
            latency_count++;
          end
          latency_index++;
        end
      end

      occupancy = skid_pushes - skid_pops;
      if ((m_axis_tvalid === 1'b1) != (occupancy > 0))
        report_error($sformatf("m_axis_tvalid is %b while the output skid holds %0d beats by the port count",
                               m_axis_tvalid, occupancy));
      if (occupancy > skid_peak) begin
        if (occupancy > SKID_ENTRIES && skid_peak <= SKID_ENTRIES)
          report_error($sformatf("the output skid holds %0d beats, more than its %0d entries", occupancy, SKID_ENTRIES));
        skid_peak = int'(occupancy);
      end

      pushed = pushes_due > 0 && enabled;
      if (pushed) begin
        skid_pushes++;
        pushes_due--;
      end
      if (m_axis_tvalid === 1'b1 && !drive_ready) begin
        if (!waiting) wait_start = cycle;
        waiting = 1'b1;
        if (pushed && cycle - wait_start > wait_push_max) wait_push_max = cycle - wait_start;
      end else begin
        waiting = 1'b0;
      end
      if (m_axis_tvalid === 1'b1 && drive_ready) skid_pops++;
    end
    popped_last_cycle = modeled && m_axis_tvalid === 1'b1 && drive_ready;

    // output beats against the expected list
    if (!reset_window && m_axis_tvalid === 1'b1 && (state == STATE_RUN || state == STATE_RESET_LEAD)) begin
      control = out_lines[out_index][131:128];
      if (control != LINE_BEAT && control != LINE_LAST) begin
        if (drive_ready && out_index > segment_start && listed(out_index - 1)) beats_duplicated++;
        report_fatal($sformatf("beat %s offered after all %0d listed beats%s", beat_text(m_axis_tdata, m_axis_tlast),
                               out_index - resets_in_phase, control == LINE_RESET ? " before the reset" : ""));
      end else if (drive_ready) begin
        int skipped;
        bit repeated;

        taken_out = 1'b1;
        beats_compared++;
        skipped = 0;
        repeated = 1'b0;
        if (!listed(out_index)) begin
          // a beat listed a little further on, or the one just taken, tells a lost or repeated beat
          for (int k = 1; k <= LOST_SEARCH && skipped == 0; k++) begin
            if (!(out_lines[out_index + k][131:128] inside {LINE_BEAT, LINE_LAST})) break;
            if (listed(out_index + k)) skipped = k;
          end
          repeated = skipped == 0 && out_index > segment_start && listed(out_index - 1);
          if (skipped > 0) begin
            beats_lost += skipped;
            report_error($sformatf("output beat %0d (line %0d): the %0d listed beats ahead of it were lost",
                                   beats_in_phase, out_index + skipped + 1, skipped));
          end else if (repeated) begin
            beats_duplicated++;
            report_error($sformatf("output beat %0d (line %0d) repeats the beat before it: %s", beats_in_phase,
                                   out_index, beat_text(m_axis_tdata, m_axis_tlast)));
          end else begin
            report_error($sformatf("output beat %0d (line %0d): expected %s, seen %s", beats_in_phase, out_index + 1,
                                   beat_text(out_lines[out_index][127:0], control == LINE_LAST),
                                   beat_text(m_axis_tdata, m_axis_tlast)));
          end
        end
        if (!repeated) begin
          out_index += skipped;
          if (next_opens_block) begin
            block_first_cycle = cycle;
            block_first_keys = scored_beats / SCORE_BEATS;
          end
          next_opens_block = out_lines[out_index][131:128] == LINE_LAST;
          out_index++;
          beats_in_phase++;
          scored_beats++;
          segment_beats++;
          if (first_score_cycle < 0) first_score_cycle = cycle;
          if (scored_beats % SCORE_BEATS == 1) last_key_cycle = cycle;
        end
      end
    end

    // input beat taken
    if (drive_valid) begin
      if (s_axis_tready === 1'b1) begin
        taken_in = 1'b1;
        queued_users.push_back(drive_line[271:256]);
        queued_lasts.push_back(drive_line[275:272] == LINE_LAST);
        queued_cycles.push_back(cycle);
        in_index++;
        drive_valid = 1'b0;
        if (current_mode() == READY_RANDOM && random_below(4) == 0) gap_left = 1 + random_below(6);
      end else if (s_axis_tready !== 1'b0 && !reset_window) begin
        report_error("s_axis_tready is unknown while a beat is offered");
      end
    end

    // sequencing
    case (state)
      STATE_LOAD: begin
        if (phase < phase_count) start_phase();
      end

      STATE_RESET_LEAD: begin
        if (lead_left > 0) begin
          lead_left--;
        end else begin
          // beats still listed ahead of the marker were in flight and are lost
          out_index = out_markers[resets_in_phase] + 1;
          segment_start = out_index;
          resets_in_phase++;
          model_reset();
          drive_reset_n = 1'b0;
          hold_left = (resets_in_phase % 2 == 0 ? RESET_CYCLES : SHORT_RESET_CYCLES) - 1;
          state = STATE_RESET_HOLD;
        end
      end

      STATE_RESET_HOLD: begin
        drive_reset_n = 1'b0;
        if (hold_left > 0) begin
          hold_left--;
        end else begin
          drive_reset_n = 1'b1;
          if (reset_from_marker) in_index++;
          trail_left = RESET_TRAIL;
          gap_left = 0;
          stuck_cycles = 0;
          state = STATE_RUN;
        end
      end

      default: ;
    endcase

    // offer the next input line
    if (state == STATE_RUN && !drive_valid) begin
      control = in_lines[in_index][275:272];
      case (control)
        LINE_BEAT, LINE_LAST: begin
          if (gap_left > 0) begin
            gap_left--;
          end else begin
            drive_valid = 1'b1;
            drive_line = in_lines[in_index];
          end
        end
        LINE_RESET: begin
          reset_from_marker = 1'b1;
          lead_left = RESET_LEAD;
          state = STATE_RESET_LEAD;
        end
        // the barrier's data holds the number of beats listed ahead of it since the last reset
        LINE_BARRIER: begin
          if (out_index - segment_start >= int'(in_lines[in_index][31:0])) in_index++;
        end
        default: begin
          if (out_lines[out_index][131:128] == LINE_END && tail_quiet >= TAIL_CYCLES) begin
            measure_rate();
            phase++;
            state = (phase < phase_count) ? STATE_LOAD : STATE_DONE;
          end
        end
      endcase
    end

    // watchdog
    if (taken_in || taken_out) stuck_cycles = 0;
    else if (state == STATE_RUN) stuck_cycles++;
    if (stuck_cycles > WATCHDOG_CYCLES && !fatal && in_lines[in_index][275:272] == LINE_END)
      for (int i = out_index; out_lines[i][131:128] inside {LINE_BEAT, LINE_LAST}; i++) beats_lost++;
    if (stuck_cycles > WATCHDOG_CYCLES)
      report_fatal($sformatf("no beat for %0d cycles, %0d of %0d output beats seen, input at line %0d", WATCHDOG_CYCLES,
                             beats_in_phase, out_beat_count, in_index + 1));
    if (state != STATE_DONE && state != STATE_LOAD && cycle - phase_start_cycle > phase_cycle_cap)
      report_fatal($sformatf("case still running after %0d cycles", phase_cycle_cap));

    // m_axis_tready for the next cycle
    if (state == STATE_RUN && trail_left > 0) begin
      trail_left--;
      drive_ready = 1'b0;
    end else if (state == STATE_RUN) begin
      drive_ready = ready_pattern(current_mode());
    end else begin
      drive_ready = 1'b0;
    end

    advance_history = {advance_history[0], advance_now};
    was_enabled = enabled;

    rst_n <= drive_reset_n;
    m_axis_tready <= drive_ready;
    s_axis_tvalid <= drive_valid;
    s_axis_tlast <= drive_valid && drive_line[275:272] == LINE_LAST;
    s_axis_tuser <= drive_valid ? drive_line[271:256] : 16'd0;
    s_axis_tdata <= drive_valid ? drive_line[255:0] : 256'd0;

    if (fatal || error_count >= ERROR_LIMIT || state == STATE_DONE) end_run();
  end

endmodule
