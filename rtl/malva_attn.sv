module malva_attn import malva_pkg::*; (
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic [255:0]           s_axis_tdata,
  input  logic [15:0]            s_axis_tuser,
  input  logic                   s_axis_tvalid,
  input  logic                   s_axis_tlast,
  output logic                   s_axis_tready,

  output logic [127:0]           m_axis_tdata,
  output logic                   m_axis_tvalid,
  output logic                   m_axis_tlast,
  input  logic                   m_axis_tready,

  input  logic                   scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  // reset
  logic             rst_west;
  logic             rst_middle;
  logic             rst_east;
  logic [TILES-1:0] tile_rst_n;
  logic             ports_open;

  malva_reset_pipe u_reset (
    .clk       (clk),
    .rst_n     (rst_n),
    .rst_west  (rst_west),
    .rst_middle(rst_middle),
    .rst_east  (rst_east),
    .tile_rst_n(tile_rst_n),
    .ports_open(ports_open)
  );

  // stall
  logic advance_port;
  logic en_parser;
  logic en_buffer;
  logic en_collector;

  malva_stall_register u_stall_port (
    .clk       (clk),
    .advance_in(m_axis_tready || !m_axis_tvalid),
    .advance   (advance_port)
  );

  malva_stall_register u_stall_parser (
    .clk       (clk),
    .advance_in(advance_port),
    .advance   (en_parser)
  );

  malva_stall_register u_stall_buffer (
    .clk       (clk),
    .advance_in(advance_port),
    .advance   (en_buffer)
  );

  malva_stall_register u_stall_collector (
    .clk       (clk),
    .advance_in(advance_port),
    .advance   (en_collector)
  );

  // input skid
  logic         head_valid;
  logic [255:0] head_data;
  logic [15:0]  head_user;
  logic         head_last;
  logic         pop;

  malva_input_skid u_input_skid (
    .clk          (clk),
    .rst          (rst_west),
    .scan_en      (scan_en),
    .ports_open   (ports_open),
    .s_axis_tdata (s_axis_tdata),
    .s_axis_tuser (s_axis_tuser),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tlast (s_axis_tlast),
    .s_axis_tready(s_axis_tready),
    .pop          (pop),
    .head_valid   (head_valid),
    .head_data    (head_data),
    .head_user    (head_user),
    .head_last    (head_last)
  );

  // parser
  logic [1:0]   bank_free;
  logic         tables_done;
  logic         tables_done_query;
  logic [1:0]   tables_done_halves;
  logic         stats_busy;
  logic         stats_beat_valid;
  logic         stats_beat_first;
  logic         stats_beat_last;
  logic         stats_row_ok;
  logic         stats_eps_write;
  logic         write_valid;
  logic [2:0]   beat_kind;
  logic [2:0]   beat_number;
  logic         beat_bank;
  logic [5:0]   beat_index;
  logic [2:0]   beat_head;
  logic [5:0]   beat_slot;
  logic         beat_flag;
  logic [255:0] beat_data;
  logic [7:0]   beat_entry;
  logic         enqueue;
  logic         enqueue_query;
  logic         enqueue_bank;
  logic [5:0]   enqueue_last_index;
  logic         enqueue_drop;
  logic [1:0]   enqueue_halves;

  logic         result_valid;
  logic         result_special;
  logic [7:0]   result_exp;
  logic [15:0]  result_sig;
  logic [7:0]   result_tag;

  malva_parser u_parser (
    .clk               (clk),
    .rst               (rst_west),
    .en                (en_parser),
    .scan_en           (scan_en),
    .head_valid        (head_valid),
    .head_data         (head_data),
    .head_user         (head_user),
    .head_last         (head_last),
    .pop               (pop),
    .bank_free         (bank_free),
    .tables_done       (tables_done),
    .tables_done_query (tables_done_query),
    .tables_done_halves(tables_done_halves),
    .stats_busy        (stats_busy),
    .stats_result      (result_valid),
    .stats_beat_valid  (stats_beat_valid),
    .stats_beat_first  (stats_beat_first),
    .stats_beat_last   (stats_beat_last),
    .stats_row_ok      (stats_row_ok),
    .stats_eps_write   (stats_eps_write),
    .write_valid       (write_valid),
    .beat_kind         (beat_kind),
    .beat_number       (beat_number),
    .beat_bank         (beat_bank),
    .beat_index        (beat_index),
    .beat_head         (beat_head),
    .beat_slot         (beat_slot),
    .beat_flag         (beat_flag),
    .beat_data         (beat_data),
    .enqueue           (enqueue),
    .enqueue_query     (enqueue_query),
    .enqueue_bank      (enqueue_bank),
    .enqueue_last_index(enqueue_last_index),
    .enqueue_drop      (enqueue_drop),
    .enqueue_halves    (enqueue_halves)
  );

  // register-file entry: {1, 0, row} for query rows, {0, bank, key} for keys
  assign beat_entry = beat_kind == KIND_QUERY ? {2'b10, beat_index} : {1'b0, beat_bank, beat_index};

  // row statistics
  malva_row_stats #(.TAG_BITS(8)) u_row_stats (
    .clk           (clk),
    .rst           (rst_west),
    .en            (en_parser),
    .scan_en       (scan_en),
    .beat_valid    (stats_beat_valid),
    .beat_first    (stats_beat_first),
    .beat_last     (stats_beat_last),
    .row_ok        (stats_row_ok),
    .beat_data     (beat_data),
    .row_head      (beat_head),
    .row_tag       (beat_entry),
    .eps_write     (stats_eps_write),
    .eps_data      (beat_data),
    .busy          (stats_busy),
    .result_valid  (result_valid),
    .result_special(result_special),
    .result_exp    (result_exp),
    .result_sig    (result_sig),
    .result_tag    (result_tag)
  );

  // register file of r, head and slot
  logic [7:0]          head_entry;
  logic [2:0]          head;
  logic [5:0]          slot;
  logic [7:0]          r_entry;
  logic                r_special;
  logic [7:0]          r_exp;
  logic [15:0]         r_sig;

  malva_row_table u_row_table (
    .clk           (clk),
    .rst           (rst_middle),
    .en            (en_buffer),
    .scan_en       (scan_en),
    .start_valid   (stats_beat_valid && stats_beat_first),
    .start_entry   (beat_entry),
    .start_head    (beat_head),
    .start_slot    (beat_slot),
    .result_valid  (result_valid),
    .result_entry  (result_tag),
    .result_special(result_special),
    .result_exp    (result_exp),
    .result_sig    (result_sig),
    .head_entry    (head_entry),
    .head          (head),
    .slot          (slot),
    .r_entry       (r_entry),
    .r_special     (r_special),
    .r_exp         (r_exp),
    .r_sig         (r_sig)
  );

  // job order and read sequencing
  logic                read_valid;
  logic                read_query;
  logic                read_bank;
  logic [5:0]          read_index;
  logic [3:0]          read_chunk;
  logic                gain_valid;
  logic                gain_query;
  logic [2:0]          gain_head;
  logic [3:0]          gain_chunk;
  logic                rotation_valid;
  logic [5:0]          rotation_slot;
  logic [3:0]          rotation_chunk;
  logic                bcast_valid;
  logic                bcast_query;
  logic [ROW_BITS-1:0] bcast_row;
  logic [3:0]          bcast_chunk;
  logic                bcast_last_key;

  malva_drain u_drain (
    .clk                (clk),
    .rst                (rst_middle),
    .en                 (en_buffer),
    .enqueue            (enqueue),
    .enqueue_query      (enqueue_query),
    .enqueue_bank       (enqueue_bank),
    .enqueue_last_index (enqueue_last_index),
    .enqueue_drop       (enqueue_drop),
    .enqueue_halves     (enqueue_halves),
    .bank_free          (bank_free),
    .tables_done        (tables_done),
    .tables_done_query  (tables_done_query),
    .tables_done_halves (tables_done_halves),
    .read_valid         (read_valid),
    .read_query         (read_query),
    .read_bank          (read_bank),
    .read_index         (read_index),
    .read_chunk         (read_chunk),
    .head_entry         (head_entry),
    .head               (head),
    .slot               (slot),
    .r_entry            (r_entry),
    .gain_read_valid    (gain_valid),
    .gain_read_query    (gain_query),
    .gain_read_head     (gain_head),
    .gain_read_chunk    (gain_chunk),
    .rotation_read_valid(rotation_valid),
    .rotation_read_slot (rotation_slot),
    .rotation_read_chunk(rotation_chunk),
    .bcast_valid        (bcast_valid),
    .bcast_query        (bcast_query),
    .bcast_row          (bcast_row),
    .bcast_chunk        (bcast_chunk),
    .bcast_last_key     (bcast_last_key)
  );

  // operand banks and query block
  logic [127:0] x;

  malva_operand_buffer u_operand_buffer (
    .clk        (clk),
    .rst        (rst_middle),
    .en         (en_buffer),
    .scan_en    (scan_en),
    .write_valid(write_valid),
    .write_kind (beat_kind),
    .write_beat (beat_number),
    .write_bank (beat_bank),
    .write_index(beat_index),
    .write_data (beat_data),
    .read_valid (read_valid),
    .read_query (read_query),
    .read_bank  (read_bank),
    .read_index (read_index),
    .read_chunk (read_chunk),
    .x          (x)
  );

  // gain and rotation tables
  logic [127:0] gain;
  logic [127:0] rot;

  malva_table_store u_table_store (
    .clk            (clk),
    .rst            (rst_middle),
    .en             (en_buffer),
    .scan_en        (scan_en),
    .write_valid    (write_valid),
    .write_kind     (beat_kind),
    .write_beat     (beat_number),
    .write_head     (beat_head),
    .write_slot     (beat_slot),
    .write_key_gains(beat_flag),
    .write_data     (beat_data),
    .gain_valid     (gain_valid),
    .gain_query     (gain_query),
    .gain_head      (gain_head),
    .gain_chunk     (gain_chunk),
    .rotation_valid (rotation_valid),
    .rotation_slot  (rotation_slot),
    .rotation_chunk (rotation_chunk),
    .gain           (gain),
    .rot            (rot)
  );

  // scale and rotate, stage 7 is the broadcast launch register
  logic [127:0] bcast_data;

  malva_scale_rotate u_scale_rotate (
    .clk      (clk),
    .en       (en_buffer),
    .scan_en  (scan_en),
    .x        (x),
    .r_special(r_special),
    .r_exp    (r_exp),
    .r_sig    (r_sig),
    .gain     (gain),
    .rot      (rot),
    .y        (bcast_data)
  );

  // tiles
  logic [TILES-1:0]         score_valid;
  logic [32*QUERY_ROWS-1:0] score_data;

  malva_tile u_tile_0 (
    .clk        (clk),
    .rst_n      (tile_rst_n[0]),
    .tile_id    (3'd0),
    .stall      (!advance_port),
    .bcast_valid(bcast_valid),
    .bcast_query(bcast_query),
    .bcast_row  (bcast_row),
    .bcast_chunk(bcast_chunk),
    .bcast_data (bcast_data),
    .score_valid(score_valid[0]),
    .score_data (score_data[32*ROWS*0 +: 32*ROWS]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[TILE_CHAINS*0 +: TILE_CHAINS]),
    .scan_out   (scan_out[TILE_CHAINS*0 +: TILE_CHAINS])
  );

  malva_tile u_tile_1 (
    .clk        (clk),
    .rst_n      (tile_rst_n[1]),
    .tile_id    (3'd1),
    .stall      (!advance_port),
    .bcast_valid(bcast_valid),
    .bcast_query(bcast_query),
    .bcast_row  (bcast_row),
    .bcast_chunk(bcast_chunk),
    .bcast_data (bcast_data),
    .score_valid(score_valid[1]),
    .score_data (score_data[32*ROWS*1 +: 32*ROWS]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[TILE_CHAINS*1 +: TILE_CHAINS]),
    .scan_out   (scan_out[TILE_CHAINS*1 +: TILE_CHAINS])
  );

  malva_tile u_tile_2 (
    .clk        (clk),
    .rst_n      (tile_rst_n[2]),
    .tile_id    (3'd2),
    .stall      (!advance_port),
    .bcast_valid(bcast_valid),
    .bcast_query(bcast_query),
    .bcast_row  (bcast_row),
    .bcast_chunk(bcast_chunk),
    .bcast_data (bcast_data),
    .score_valid(score_valid[2]),
    .score_data (score_data[32*ROWS*2 +: 32*ROWS]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[TILE_CHAINS*2 +: TILE_CHAINS]),
    .scan_out   (scan_out[TILE_CHAINS*2 +: TILE_CHAINS])
  );

  malva_tile u_tile_3 (
    .clk        (clk),
    .rst_n      (tile_rst_n[3]),
    .tile_id    (3'd3),
    .stall      (!advance_port),
    .bcast_valid(bcast_valid),
    .bcast_query(bcast_query),
    .bcast_row  (bcast_row),
    .bcast_chunk(bcast_chunk),
    .bcast_data (bcast_data),
    .score_valid(score_valid[3]),
    .score_data (score_data[32*ROWS*3 +: 32*ROWS]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[TILE_CHAINS*3 +: TILE_CHAINS]),
    .scan_out   (scan_out[TILE_CHAINS*3 +: TILE_CHAINS])
  );

  malva_tile u_tile_4 (
    .clk        (clk),
    .rst_n      (tile_rst_n[4]),
    .tile_id    (3'd4),
    .stall      (!advance_port),
    .bcast_valid(bcast_valid),
    .bcast_query(bcast_query),
    .bcast_row  (bcast_row),
    .bcast_chunk(bcast_chunk),
    .bcast_data (bcast_data),
    .score_valid(score_valid[4]),
    .score_data (score_data[32*ROWS*4 +: 32*ROWS]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[TILE_CHAINS*4 +: TILE_CHAINS]),
    .scan_out   (scan_out[TILE_CHAINS*4 +: TILE_CHAINS])
  );

  malva_tile u_tile_5 (
    .clk        (clk),
    .rst_n      (tile_rst_n[5]),
    .tile_id    (3'd5),
    .stall      (!advance_port),
    .bcast_valid(bcast_valid),
    .bcast_query(bcast_query),
    .bcast_row  (bcast_row),
    .bcast_chunk(bcast_chunk),
    .bcast_data (bcast_data),
    .score_valid(score_valid[5]),
    .score_data (score_data[32*ROWS*5 +: 32*ROWS]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[TILE_CHAINS*5 +: TILE_CHAINS]),
    .scan_out   (scan_out[TILE_CHAINS*5 +: TILE_CHAINS])
  );

  malva_tile u_tile_6 (
    .clk        (clk),
    .rst_n      (tile_rst_n[6]),
    .tile_id    (3'd6),
    .stall      (!advance_port),
    .bcast_valid(bcast_valid),
    .bcast_query(bcast_query),
    .bcast_row  (bcast_row),
    .bcast_chunk(bcast_chunk),
    .bcast_data (bcast_data),
    .score_valid(score_valid[6]),
    .score_data (score_data[32*ROWS*6 +: 32*ROWS]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[TILE_CHAINS*6 +: TILE_CHAINS]),
    .scan_out   (scan_out[TILE_CHAINS*6 +: TILE_CHAINS])
  );

  malva_tile u_tile_7 (
    .clk        (clk),
    .rst_n      (tile_rst_n[7]),
    .tile_id    (3'd7),
    .stall      (!advance_port),
    .bcast_valid(bcast_valid),
    .bcast_query(bcast_query),
    .bcast_row  (bcast_row),
    .bcast_chunk(bcast_chunk),
    .bcast_data (bcast_data),
    .score_valid(score_valid[7]),
    .score_data (score_data[32*ROWS*7 +: 32*ROWS]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[TILE_CHAINS*7 +: TILE_CHAINS]),
    .scan_out   (scan_out[TILE_CHAINS*7 +: TILE_CHAINS])
  );

  // collector and output skid
  logic         push_valid;
  logic [127:0] push_data;
  logic         push_last;

  malva_collector u_collector (
    .clk            (clk),
    .rst            (rst_east),
    .en             (en_collector),
    .scan_en        (scan_en),
    .launch_valid   (bcast_valid),
    .launch_query   (bcast_query),
    .launch_chunk   (bcast_chunk),
    .launch_last_key(bcast_last_key),
    .score_valid    (score_valid[0]),
    .score_data     (score_data),
    .push_valid     (push_valid),
    .push_data      (push_data),
    .push_last      (push_last)
  );

  malva_output_skid u_output_skid (
    .clk          (clk),
    .rst          (rst_east),
    .scan_en      (scan_en),
    .push_valid   (push_valid),
    .push_data    (push_data),
    .push_last    (push_last),
    .m_axis_tdata (m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tlast (m_axis_tlast),
    .m_axis_tready(m_axis_tready)
  );

  // the top's own chains are stitched by the flow
  assign scan_out[SCAN_CHAINS-1:TILES*TILE_CHAINS] = '0;

endmodule
