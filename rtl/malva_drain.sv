module malva_drain import malva_pkg::*; (
  input  logic                clk,
  input  logic                rst,
  input  logic                en,

  input  logic                enqueue,
  input  logic                enqueue_query,
  input  logic                enqueue_bank,
  input  logic [5:0]          enqueue_last_index,
  input  logic                enqueue_drop,
  input  logic [1:0]          enqueue_halves,

  output logic [1:0]          bank_free,
  output logic                tables_done,
  output logic                tables_done_query,
  output logic [1:0]          tables_done_halves,

  output logic                read_valid,
  output logic                read_query,
  output logic                read_bank,
  output logic [5:0]          read_index,
  output logic [3:0]          read_chunk,

  output logic [7:0]          head_entry,
  input  logic [2:0]          head,
  input  logic [5:0]          slot,
  output logic [7:0]          r_entry,

  output logic                gain_read_valid,
  output logic                gain_read_query,
  output logic [2:0]          gain_read_head,
  output logic [3:0]          gain_read_chunk,

  output logic                rotation_read_valid,
  output logic [5:0]          rotation_read_slot,
  output logic [3:0]          rotation_read_chunk,

  output logic                bcast_valid,
  output logic                bcast_query,
  output logic [ROW_BITS-1:0] bcast_row,
  output logic [3:0]          bcast_chunk,
  output logic                bcast_last_key
);

  // The entry written from the parser's beat register counts down from here, so the
  // first read lands exactly JOB_START_DELAY cycles after the completing beat was taken.
  localparam int START_COUNT = JOB_START_DELAY - 5;
  localparam int COUNT_BITS = $clog2(JOB_START_DELAY);
  localparam int DEPTH = 4;
  localparam int LAUNCH = 9;

  if (JOB_START_DELAY < ROW_STATS_LATENCY + 3) begin : g_delay_check
    $error("JOB_START_DELAY must be at least ROW_STATS_LATENCY + 3");
  end

  typedef struct packed {
    logic       query;
    logic       bank;
    logic [5:0] index;
    logic [3:0] chunk;
    logic       last_key;
    logic       last;
    logic [1:0] halves;
  } token_t;

  // job queue
  logic [DEPTH-1:0]      entry_valid;
  logic                  entry_query [DEPTH];
  logic                  entry_bank [DEPTH];
  logic [5:0]            entry_last_index [DEPTH];
  logic                  entry_drop [DEPTH];
  logic [1:0]            entry_halves [DEPTH];
  logic [COUNT_BITS-1:0] entry_count [DEPTH];
  logic [1:0]            write_pointer;
  logic [1:0]            read_pointer;

  logic head_valid;
  logic head_ready;
  logic head_drop;

  assign head_valid = entry_valid[read_pointer];
  assign head_drop = entry_drop[read_pointer];
  assign head_ready = head_valid && !head_drop && entry_count[read_pointer] == '0;

  // The issue stage runs one cycle ahead of the read, so the row table lookups can take
  // two cycles.
  logic       issue_valid;
  logic       issue_query;
  logic       issue_bank;
  logic [5:0] issue_index;
  logic [3:0] issue_chunk;
  logic [5:0] issue_last_index;
  logic [1:0] issue_halves;
  logic       issue_row_last;
  logic       issue_last;
  logic       start;
  logic       drop;

  assign issue_row_last = issue_index == issue_last_index;
  assign issue_last = issue_row_last && issue_chunk == 4'd15;

  // a job follows the previous one's last read with no gap
  assign start = en && head_ready && (!issue_valid || issue_last);
  assign drop = en && head_valid && head_drop;

  always_ff @(posedge clk) begin
    if (rst) begin
      entry_valid <= '0;
      write_pointer <= 2'd0;
      read_pointer <= 2'd0;
    end else begin
      if (en && enqueue) begin
        entry_valid[write_pointer] <= 1'b1;
        write_pointer <= write_pointer + 2'd1;
      end
      if (start || drop) begin
        entry_valid[read_pointer] <= 1'b0;
        read_pointer <= read_pointer + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < DEPTH; e++) begin
      if (en && enqueue && write_pointer == 2'(e)) begin
        entry_query[e] <= enqueue_query;
        entry_bank[e] <= enqueue_bank;
        entry_last_index[e] <= enqueue_last_index;
        entry_drop[e] <= enqueue_drop;
        entry_halves[e] <= enqueue_halves;
        entry_count[e] <= COUNT_BITS'(START_COUNT);
      end else if (en && entry_count[e] != '0) begin
        entry_count[e] <= entry_count[e] - 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      issue_valid <= 1'b0;
    end else if (en) begin
      issue_valid <= start || (issue_valid && !issue_last);
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      issue_query <= entry_query[read_pointer];
      issue_bank <= entry_bank[read_pointer];
      issue_last_index <= entry_last_index[read_pointer];
      issue_halves <= entry_halves[read_pointer];
      issue_index <= 6'd0;
      issue_chunk <= 4'd0;
    end else if (en && issue_valid && !issue_last) begin
      issue_chunk <= issue_chunk + 4'd1;
      if (issue_chunk == 4'd15) issue_index <= issue_index + 6'd1;
    end
  end

  assign head_entry = {issue_query, issue_bank, issue_index};

  // token pipeline: stage 0 reads the operand, later stages follow in enabled cycles
  token_t          token [0:LAUNCH];
  logic [LAUNCH:0] token_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      token_valid <= '0;
    end else if (en) begin
      token_valid <= {token_valid[LAUNCH-1:0], issue_valid};
    end
  end

  always_ff @(posedge clk) begin
    if (en) begin
      token[0] <= '{
        query:    issue_query,
        bank:     issue_bank,
        index:    issue_index,
        chunk:    issue_chunk,
        last_key: !issue_query && issue_row_last,
        last:     issue_last,
        halves:   issue_halves
      };
      for (int s = 1; s <= LAUNCH; s++) token[s] <= token[s-1];
    end
  end

  assign read_valid = token_valid[0];
  assign read_query = token[0].query;
  assign read_bank = token[0].bank;
  assign read_index = token[0].index;
  assign read_chunk = token[0].chunk;

  assign r_entry = {token[0].query, token[0].bank, token[0].index};

  // gains one cycle after the operand read, rotation three cycles after
  logic [5:0] slot_2;
  logic [5:0] slot_3;

  always_ff @(posedge clk) begin
    if (en) begin
      slot_2 <= slot;
      slot_3 <= slot_2;
    end
  end

  assign gain_read_valid = token_valid[1];
  assign gain_read_query = token[1].query;
  assign gain_read_head = head;
  assign gain_read_chunk = token[1].chunk;

  assign rotation_read_valid = token_valid[3];
  assign rotation_read_slot = slot_3;
  assign rotation_read_chunk = token[3].chunk;

  // broadcast control beside the launch register
  assign bcast_valid = token_valid[LAUNCH];
  assign bcast_query = token[LAUNCH].query;
  assign bcast_row = token[LAUNCH].index[ROW_BITS-1:0];
  assign bcast_chunk = token[LAUNCH].chunk;
  assign bcast_last_key = token[LAUNCH].last_key;

  // events back to the parser
  always_ff @(posedge clk) begin
    if (rst) begin
      bank_free <= 2'b00;
      tables_done <= 1'b0;
    end else if (en) begin
      for (int b = 0; b < 2; b++) begin
        bank_free[b] <= (token_valid[0] && token[0].last && !token[0].query && token[0].bank == 1'(b))
                     || (drop && entry_bank[read_pointer] == 1'(b));
      end
      tables_done <= token_valid[3] && token[3].last;
    end
  end

  always_ff @(posedge clk) begin
    if (en) begin
      tables_done_query <= token[3].query;
      tables_done_halves <= token[3].halves;
    end
  end

endmodule
