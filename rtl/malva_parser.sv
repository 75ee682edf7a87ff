module malva_parser import malva_pkg::*; (
  input  logic         clk,
  input  logic         rst,
  input  logic         en,
  input  logic         scan_en,

  input  logic         head_valid,
  input  logic [255:0] head_data,
  input  logic [15:0]  head_user,
  input  logic         head_last,
  output logic         pop,

  input  logic [1:0]   bank_free,
  input  logic         tables_done,
  input  logic         tables_done_query,
  input  logic [1:0]   tables_done_halves,
  input  logic         stats_busy,
  input  logic         stats_result,

  output logic         stats_beat_valid,
  output logic         stats_beat_first,
  output logic         stats_beat_last,
  output logic         stats_row_ok,
  output logic         stats_eps_write,

  output logic         write_valid,
  output logic [2:0]   beat_kind,
  output logic [2:0]   beat_number,
  output logic         beat_bank,
  output logic [5:0]   beat_index,
  output logic [2:0]   beat_head,
  output logic [5:0]   beat_slot,
  output logic         beat_flag,
  output logic [255:0] beat_data,

  output logic         enqueue,
  output logic         enqueue_query,
  output logic         enqueue_bank,
  output logic [5:0]   enqueue_last_index,
  output logic         enqueue_drop,
  output logic [1:0]   enqueue_halves
);

  localparam logic [5:0] LAST_QUERY = 6'(QUERY_ROWS - 1);
  localparam logic [5:0] LAST_KEY = 6'(KEYS_PER_BLOCK - 1);

  // first-beat fields
  kind_t      kind;
  logic [2:0] user_head;
  logic [5:0] user_slot;
  logic [3:0] user_row;
  logic       user_flag;

  assign kind = kind_t'(head_user[USER_KIND_LSB +: 3]);
  assign user_head = head_user[USER_HEAD_LSB +: 3];
  assign user_slot = head_user[USER_SLOT_LSB +: 6];
  assign user_row = head_user[USER_ROW_LSB +: 4];
  assign user_flag = head_user[USER_FLAG_BIT];

  // packet in progress
  logic       in_packet;
  logic       dropping;
  logic [2:0] beat;
  kind_t      packet_kind;
  logic [2:0] packet_head;
  logic [5:0] packet_slot;
  logic       packet_flag;
  logic [5:0] packet_index;

  // open blocks
  logic       fill_bank;
  logic [5:0] key_count;
  logic [1:0] key_halves;
  logic [3:0] query_next;
  logic [1:0] query_halves;
  logic       query_seen;

  // work a hold waits on
  logic [1:0] bank_busy;
  logic [1:0] key_jobs;
  logic       query_pending;
  logic [1:0] rotation_jobs [2];
  logic [3:0] rows_pending;

  // first beat
  logic first;
  logic known_kind;
  logic row_index_ok;
  logic first_error;
  logic block_open;
  logic closes;
  logic waits;
  logic held;

  assign first = !in_packet;
  assign block_open = key_count != 6'd0;
  assign known_kind = kind inside {KIND_QUERY, KIND_KEY, KIND_GAIN, KIND_ROTATION, KIND_HEAD};
  assign row_index_ok = {1'b0, user_row} < 5'(QUERY_ROWS) && (user_row == 4'd0 || user_row == query_next);
  assign first_error = !known_kind || (kind == KIND_QUERY && !row_index_ok) || ((kind == KIND_HEAD) != head_last);
  assign closes = block_open && (kind != KIND_KEY || first_error);

  always_comb begin
    case (kind)
      KIND_QUERY: waits = query_pending;
      KIND_KEY: waits = !block_open && bank_busy[fill_bank];
      KIND_GAIN: waits = user_flag ? key_jobs != 2'd0 : query_pending;
      KIND_ROTATION: waits = rotation_jobs[user_slot[5]] != 2'd0;
      KIND_HEAD: waits = stats_busy || rows_pending != 4'd0 || stats_beat_valid;
      default: waits = 1'b0;
    endcase
  end

  // A packet that closes the open key block waits one cycle, so that its own hold
  // already counts the block it has just closed.
  assign held = first && !first_error && (waits || closes);
  assign pop = head_valid && en && !held;

  // later beats
  logic later_error;
  logic good;
  logic row_packet;
  logic row_end;
  logic row_abort;

  assign later_error = !dropping && (kind != KIND_NEXT || (beat == 3'd7) != head_last);
  assign good = first ? !first_error : !dropping && !later_error;
  assign row_packet = packet_kind inside {KIND_QUERY, KIND_KEY};
  assign row_end = !first && good && beat == 3'd7;
  assign row_abort = !first && later_error && row_packet;

  // block events
  logic       key_done;
  logic       query_done;
  logic       query_complete;
  logic       block_full;
  logic       close;
  logic [5:0] close_last;
  logic [1:0] slot_half;
  logic [1:0] close_halves;
  logic [1:0] query_halves_next;
  logic       discard;

  assign slot_half = packet_slot[5] ? 2'b10 : 2'b01;
  assign key_done = pop && row_end && packet_kind == KIND_KEY;
  assign query_done = pop && row_end && packet_kind == KIND_QUERY;
  assign query_complete = query_done && packet_index == LAST_QUERY;
  assign block_full = key_done && (packet_flag || key_count == LAST_KEY);

  assign close = (en && head_valid && first && closes)
               || (pop && row_abort && packet_kind == KIND_KEY && block_open)
               || block_full;
  assign close_last = block_full ? key_count : key_count - 6'd1;
  assign close_halves = key_halves | (block_full ? slot_half : 2'b00);
  assign query_halves_next = (packet_index == 6'd0 ? 2'b00 : query_halves) | slot_half;
  assign discard = en && head_valid && first && !(kind == KIND_QUERY && !first_error && user_row != 4'd0);

  // packet state
  always_ff @(posedge clk) begin
    if (rst) begin
      in_packet <= 1'b0;
      dropping <= 1'b0;
    end else if (pop) begin
      in_packet <= !head_last;
      dropping <= first ? first_error : dropping || later_error;
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      if (first) begin
        beat <= 3'd1;
        packet_kind <= kind;
        packet_head <= user_head;
        packet_slot <= user_slot;
        packet_flag <= user_flag;
        packet_index <= kind == KIND_QUERY ? {2'b00, user_row} : key_count;
      end else begin
        beat <= beat + 3'd1;
      end
    end
  end

  // key blocks
  always_ff @(posedge clk) begin
    if (rst) begin
      fill_bank <= 1'b0;
      key_count <= 6'd0;
      key_halves <= 2'b00;
    end else if (close) begin
      fill_bank <= !fill_bank;
      key_count <= 6'd0;
      key_halves <= 2'b00;
    end else if (key_done) begin
      key_count <= key_count + 6'd1;
      key_halves <= key_halves | slot_half;
    end
  end

  // query blocks
  always_ff @(posedge clk) begin
    if (rst) begin
      query_next <= 4'd0;
      query_halves <= 2'b00;
      query_seen <= 1'b0;
    end else if (query_done) begin
      query_next <= query_complete ? 4'd0 : packet_index[3:0] + 4'd1;
      query_halves <= query_halves_next;
      query_seen <= query_seen || query_complete;
    end else if ((pop && row_abort && packet_kind == KIND_QUERY) || discard) begin
      query_next <= 4'd0;
    end
  end

  // work ahead
  logic       job_added;
  logic       key_job_added;
  logic [1:0] halves_added;
  logic       key_job_done;
  logic [1:0] halves_done;
  logic       row_added;

  assign key_job_added = close && query_seen;
  assign job_added = key_job_added || query_complete;
  assign halves_added = job_added ? (query_complete ? query_halves_next : close_halves) : 2'b00;
  assign key_job_done = en && tables_done && !tables_done_query;
  assign halves_done = (en && tables_done) ? tables_done_halves : 2'b00;
  assign row_added = en && stats_beat_valid && stats_row_ok;

  always_ff @(posedge clk) begin
    if (rst) begin
      bank_busy <= 2'b00;
      key_jobs <= 2'd0;
      query_pending <= 1'b0;
      rotation_jobs[0] <= 2'd0;
      rotation_jobs[1] <= 2'd0;
      rows_pending <= 4'd0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        if (close && fill_bank == 1'(b)) bank_busy[b] <= 1'b1;
        else if (en && bank_free[b]) bank_busy[b] <= 1'b0;
      end
      key_jobs <= key_jobs + 2'(key_job_added) - 2'(key_job_done);
      if (query_complete) query_pending <= 1'b1;
      else if (en && tables_done && tables_done_query) query_pending <= 1'b0;
      for (int h = 0; h < 2; h++) begin
        rotation_jobs[h] <= rotation_jobs[h] + 2'(halves_added[h]) - 2'(halves_done[h]);
      end
      rows_pending <= rows_pending + 4'(row_added) - 4'(en && stats_result);
    end
  end

  // A row cut short by an error is ended in row statistics with beat_last and row_ok
  // low, so no unfinished row stays inside it.
  always_ff @(posedge clk) begin
    if (rst) begin
      stats_beat_valid <= 1'b0;
      stats_eps_write <= 1'b0;
      write_valid <= 1'b0;
      enqueue <= 1'b0;
    end else if (en) begin
      stats_beat_valid <= pop && (first ? good && kind inside {KIND_QUERY, KIND_KEY} : row_packet && (good || row_abort));
      stats_eps_write <= pop && first && good && kind == KIND_HEAD;
      write_valid <= pop && good;
      enqueue <= close || query_complete;
    end
  end

  always_ff @(posedge clk) begin
    if (en) begin
      stats_beat_first <= first;
      stats_beat_last <= row_end || row_abort;
      stats_row_ok <= row_end;
      beat_kind <= first ? kind : packet_kind;
      beat_number <= first ? 3'd0 : beat;
      beat_bank <= fill_bank;
      beat_index <= first ? (kind == KIND_QUERY ? {2'b00, user_row} : key_count) : packet_index;
      beat_head <= first ? user_head : packet_head;
      beat_slot <= first ? user_slot : packet_slot;
      beat_flag <= first ? user_flag : packet_flag;
      enqueue_query <= query_complete;
      enqueue_bank <= !query_complete && fill_bank;
      enqueue_last_index <= query_complete ? LAST_QUERY : close_last;
      enqueue_drop <= !query_complete && !query_seen;
      enqueue_halves <= query_complete ? query_halves_next : close_halves;
    end
  end

  malva_gated_reg #(.WIDTH(256)) u_beat_data (
    .clk    (clk),
    .rst    (1'b0),
    .en     (en && head_valid),
    .scan_en(scan_en),
    .d      (head_data),
    .q      (beat_data)
  );

endmodule
