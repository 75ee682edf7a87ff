module malva_output_skid (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         push_valid,
  input  logic [127:0] push_data,
  input  logic         push_last,

  output logic [127:0] m_axis_tdata,
  output logic         m_axis_tvalid,
  output logic         m_axis_tlast,
  input  logic         m_axis_tready
);

  // the output register is the fourth entry
  localparam int STORED = 3;

  logic [127:0] stored_data [STORED];
  logic         stored_last [STORED];
  logic [1:0]   write_pointer;
  logic [1:0]   read_pointer;
  logic [1:0]   count;

  logic pop;
  logic output_free;
  logic from_storage;
  logic output_load;
  logic store;
  logic unload;

  // the raw ready pin pops in the same cycle
  assign pop = m_axis_tvalid && m_axis_tready;
  assign output_free = !m_axis_tvalid || pop;
  assign from_storage = count != 2'd0;
  assign output_load = output_free && (from_storage || push_valid);
  assign unload = output_free && from_storage;
  assign store = push_valid && !(output_free && !from_storage);

  function automatic logic [1:0] next_pointer(logic [1:0] pointer);
    return pointer == 2'(STORED - 1) ? 2'd0 : pointer + 2'd1;
  endfunction

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= 2'd0;
      read_pointer <= 2'd0;
      count <= 2'd0;
    end else begin
      if (store) write_pointer <= next_pointer(write_pointer);
      if (unload) read_pointer <= next_pointer(read_pointer);
      count <= count + 2'(store) - 2'(unload);
    end
  end

  for (genvar e = 0; e < STORED; e++) begin : g_entry
    malva_gated_reg #(.WIDTH(128)) u_data (
      .clk    (clk),
      .rst    (1'b0),
      .en     (store && write_pointer == e),
      .scan_en(scan_en),
      .d      (push_data),
      .q      (stored_data[e])
    );

    always_ff @(posedge clk) begin
      if (store && write_pointer == e) stored_last[e] <= push_last;
    end
  end

  malva_gated_reg #(.WIDTH(128)) u_output (
    .clk    (clk),
    .rst    (1'b0),
    .en     (output_load),
    .scan_en(scan_en),
    .d      (from_storage ? stored_data[read_pointer] : push_data),
    .q      (m_axis_tdata)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      m_axis_tvalid <= 1'b0;
      m_axis_tlast <= 1'b0;
    end else begin
      m_axis_tvalid <= m_axis_tvalid && !pop || output_load;
      if (output_load) m_axis_tlast <= from_storage ? stored_last[read_pointer] : push_last;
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
    if (reset_seen && !rst) begin
      assert (!(push_valid && m_axis_tvalid && count == 2'(STORED)))
        else $error("output skid pushed while full");
    end
  end
`endif

endmodule
