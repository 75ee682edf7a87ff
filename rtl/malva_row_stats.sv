module malva_row_stats
  import malva_pkg::*;
#(
  parameter int TAG_BITS = 16
) (
  input  logic                clk,
  input  logic                rst,
  input  logic                en,
  input  logic                scan_en,
  input  logic                beat_valid,
  input  logic                beat_first,
  input  logic                beat_last,
  input  logic                row_ok,
  input  logic [255:0]        beat_data,
  input  logic [2:0]          row_head,
  input  logic [TAG_BITS-1:0] row_tag,
  input  logic                eps_write,
  input  logic [255:0]        eps_data,
  output logic                busy,
  output logic                result_valid,
  output logic                result_special,
  output logic [7:0]          result_exp,
  output logic [15:0]         result_sig,
  output logic [TAG_BITS-1:0] result_tag
);

  // positions in enabled cycles after a beat
  localparam int DOT_LATENCY = 4;
  localparam int ADD_LATENCY = 2;
  localparam int RSQRT_LATENCY = 5;
  localparam int BEAT_STAGE = DOT_LATENCY + ADD_LATENCY;
  localparam int SUM_STAGE = BEAT_STAGE + 3 * ADD_LATENCY;
  localparam int EPS_STAGE = SUM_STAGE - 1;
  localparam int MS_STAGE = SUM_STAGE + ADD_LATENCY;

  if (MS_STAGE + RSQRT_LATENCY != ROW_STATS_LATENCY) begin : g_latency_check
    $fatal(1, "ROW_STATS_LATENCY must be %0d", MS_STAGE + RSQRT_LATENCY);
  end

  // a slot is written again only after three more rows have finished, at least 25 cycles
  // after its own row's beat_last, so four slots outlast the result
  localparam int ROW_SLOTS = 4;
  localparam int SLOT_BITS = TAG_BITS + 3;

  // beat position in the row
  logic       row_open;
  logic [2:0] next_index;
  logic       beat_take;
  logic [2:0] beat_index;
  logic       row_done;

  assign beat_take = en & beat_valid & (beat_first | row_open);
  assign beat_index = beat_first ? 3'd0 : next_index;
  assign row_done = beat_take & beat_last & row_ok & (beat_index == 3'(BEATS_PER_ROW - 1));

  always_ff @(posedge clk) begin
    if (rst) begin
      row_open <= 1'b0;
      next_index <= '0;
    end else if (beat_take) begin
      row_open <= !beat_last && beat_index != 3'(BEATS_PER_ROW - 1);
      next_index <= beat_index + 3'd1;
    end
  end

  // beats on their way to the first pair level
  logic [BEAT_STAGE:1] beat_valid_pipe;
  logic [2:0]          beat_index_pipe [1:BEAT_STAGE];

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_valid_pipe <= '0;
    end else if (en) begin
      beat_valid_pipe <= {beat_valid_pipe[BEAT_STAGE-1:1], beat_take};
      beat_index_pipe[1] <= beat_index;
      for (int stage = 2; stage <= BEAT_STAGE; stage++) beat_index_pipe[stage] <= beat_index_pipe[stage - 1];
    end
  end

  // squares of chunks 2b and 2b+1, then their sum
  logic        dot_enable;
  logic [31:0] even_sum;
  logic [31:0] odd_sum;
  logic        beat_add_enable;
  logic [31:0] beat_sum;

  // each unit is clocked only while it holds a beat
  assign dot_enable = en & (beat_take | (|beat_valid_pipe[DOT_LATENCY-1:1]));
  assign beat_add_enable = en & (|beat_valid_pipe[BEAT_STAGE-1:DOT_LATENCY]);

  malva_dot8 u_even_dot (
    .clk(clk), .en(dot_enable), .scan_en(scan_en),
    .a(beat_data[127:0]), .b(beat_data[127:0]), .sum(even_sum)
  );

  malva_dot8 u_odd_dot (
    .clk(clk), .en(dot_enable), .scan_en(scan_en),
    .a(beat_data[255:128]), .b(beat_data[255:128]), .sum(odd_sum)
  );

  malva_fp32_add u_beat_add (
    .clk(clk), .en(beat_add_enable), .scan_en(scan_en),
    .a(even_sum), .b(odd_sum), .sum(beat_sum)
  );

  // level n adds partial sums whose beat indices differ in bit n. The even one waits in
  // the hold register for its odd partner, so gaps do not matter and the first value of
  // a new row replaces whatever a forgotten row left there.
  logic        pair_valid [3];
  logic [2:0]  pair_index [3];
  logic [31:0] pair_value [3];
  logic [31:0] pair_hold [3];
  logic [31:0] pair_sum [3];
  logic        pair_launch [3];
  logic [1:0]  pair_valid_pipe [3];
  logic [2:0]  pair_index_pipe [3][2];

  assign pair_valid[0] = beat_valid_pipe[BEAT_STAGE];
  assign pair_index[0] = beat_index_pipe[BEAT_STAGE];
  assign pair_value[0] = beat_sum;

  for (genvar level = 0; level < 3; level++) begin : g_pair
    logic odd;
    logic add_enable;

    assign odd = pair_index[level][level];
    assign pair_launch[level] = pair_valid[level] & odd;
    assign add_enable = en & (pair_launch[level] | pair_valid_pipe[level][0]);

    malva_gated_reg #(.WIDTH(32)) u_hold (
      .clk(clk), .rst(rst), .en(en & pair_valid[level] & ~odd), .scan_en(scan_en),
      .d(pair_value[level]), .q(pair_hold[level])
    );

    malva_fp32_add u_add (
      .clk(clk), .en(add_enable), .scan_en(scan_en),
      .a(pair_hold[level]), .b(pair_value[level]), .sum(pair_sum[level])
    );

    if (level < 2) begin : g_next
      assign pair_valid[level + 1] = pair_valid_pipe[level][1];
      assign pair_index[level + 1] = pair_index_pipe[level][1];
      assign pair_value[level + 1] = pair_sum[level];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int level = 0; level < 3; level++) pair_valid_pipe[level] <= '0;
    end else if (en) begin
      for (int level = 0; level < 3; level++) begin
        pair_valid_pipe[level] <= {pair_valid_pipe[level][0], pair_launch[level]};
        pair_index_pipe[level] <= '{pair_index[level], pair_index_pipe[level][0]};
      end
    end
  end

  // rows that will give a result
  logic [MS_STAGE:1] row_pipe;

  always_ff @(posedge clk) begin
    if (rst) row_pipe <= '0;
    else if (en) row_pipe <= {row_pipe[MS_STAGE-1:1], row_done};
  end

`ifndef SYNTHESIS
  // checked only after the first reset, since a random start state is not traffic
  logic reset_seen;

  initial reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) reset_seen <= 1'b1;
  end

  // every finished row has its total at the last pair level
  always_ff @(posedge clk) begin
    if (reset_seen && !rst && en && row_pipe[SUM_STAGE]) begin
      assert (pair_valid_pipe[2][1]) else $error("row_stats: finished row without a total");
    end
  end
`endif

  // head and tag of each row, written at its first beat
  logic [1:0]           write_slot;
  logic [1:0]           eps_slot;
  logic [1:0]           result_slot;
  logic [SLOT_BITS-1:0] slot_q [ROW_SLOTS];

  for (genvar slot = 0; slot < ROW_SLOTS; slot++) begin : g_slot
    malva_gated_reg #(.WIDTH(SLOT_BITS)) u_slot (
      .clk(clk), .rst(rst), .en(beat_take & beat_first & (write_slot == slot)), .scan_en(scan_en),
      .d({row_head, row_tag}), .q(slot_q[slot])
    );
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_slot <= '0;
      eps_slot <= '0;
      result_slot <= '0;
    end else if (en) begin
      if (row_done) write_slot <= write_slot + 2'd1;
      if (row_pipe[EPS_STAGE]) eps_slot <= eps_slot + 2'd1;
      if (result_valid) result_slot <= result_slot + 2'd1;
    end
  end

  // head registers
  logic [255:0] eps_q;

  malva_gated_reg #(.WIDTH(256), .CLEAR(1'b1)) u_eps (
    .clk(clk), .rst(rst), .en(en & eps_write), .scan_en(scan_en),
    .d(eps_data), .q(eps_q)
  );

  // epsilon of the row's head as it will stand in the cycle of the add
  logic [2:0]  eps_head;
  logic [31:0] eps_next;
  logic [31:0] row_eps;

  assign eps_head = slot_q[eps_slot][SLOT_BITS-1 -: 3];
  assign eps_next = eps_write ? eps_data[32 * eps_head +: 32] : eps_q[32 * eps_head +: 32];

  malva_gated_reg #(.WIDTH(32)) u_row_eps (
    .clk(clk), .rst(rst), .en(en & row_pipe[EPS_STAGE]), .scan_en(scan_en),
    .d(eps_next), .q(row_eps)
  );

  // mean square, sum * 2^-7 + eps
  logic [31:0] sum_squares;
  logic [31:0] scaled_sum;
  logic [31:0] mean_square;

  assign sum_squares = pair_sum[2];

  always_comb begin
    if (sum_squares[30:23] == 8'hff) scaled_sum = FP32_NAN;
    else if (sum_squares[30:23] < 8'd8) scaled_sum = '0;
    else scaled_sum = {sum_squares[31], sum_squares[30:23] - 8'd7, sum_squares[22:0]};
  end

  malva_fp32_add u_eps_add (
    .clk(clk), .en(en & (|row_pipe[MS_STAGE-1:SUM_STAGE])), .scan_en(scan_en),
    .a(scaled_sum), .b(row_eps), .sum(mean_square)
  );

  // reciprocal square root
  logic rsqrt_busy;

  malva_rsqrt u_rsqrt (
    .clk(clk), .rst(rst), .en(en), .scan_en(scan_en),
    .in_valid(row_pipe[MS_STAGE]), .ms(mean_square),
    .busy(rsqrt_busy), .out_valid(result_valid),
    .out_special(result_special), .out_exp(result_exp), .out_sig(result_sig)
  );

  assign result_tag = slot_q[result_slot][TAG_BITS-1:0];
  assign busy = (|row_pipe) | rsqrt_busy;

endmodule
