module malva_input_skid (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         ports_open,

  input  logic [255:0] s_axis_tdata,
  input  logic [15:0]  s_axis_tuser,
  input  logic         s_axis_tvalid,
  input  logic         s_axis_tlast,
  output logic         s_axis_tready,

  input  logic         pop,
  output logic         head_valid,
  output logic [255:0] head_data,
  output logic [15:0]  head_user,
  output logic         head_last
);

  localparam int WIDTH = 256 + 16 + 1;

  logic             take;
  logic             spare_valid;
  logic [WIDTH-1:0] incoming;
  logic [WIDTH-1:0] head;
  logic [WIDTH-1:0] spare;
  logic             head_load;
  logic             spare_load;
  logic             head_valid_next;
  logic             spare_valid_next;

  assign take = s_axis_tvalid && s_axis_tready;
  assign incoming = {s_axis_tlast, s_axis_tuser, s_axis_tdata};

  // the head refills from the spare entry first, so beats keep their order
  assign head_load = pop ? (spare_valid || take) : (!head_valid && take);
  assign spare_load = take && (pop ? spare_valid : head_valid);

  assign head_valid_next = pop ? (spare_valid || take) : (head_valid || take);
  assign spare_valid_next = pop ? (spare_valid && take) : (spare_valid || (head_valid && take));

  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid <= 1'b0;
      spare_valid <= 1'b0;
      s_axis_tready <= 1'b0;
    end else begin
      head_valid <= head_valid_next;
      spare_valid <= spare_valid_next;
      s_axis_tready <= ports_open && !(head_valid_next && spare_valid_next);
    end
  end

  malva_gated_reg #(.WIDTH(WIDTH)) u_head (
    .clk    (clk),
    .rst    (1'b0),
    .en     (head_load),
    .scan_en(scan_en),
    .d      ((pop && spare_valid) ? spare : incoming),
    .q      (head)
  );

  malva_gated_reg #(.WIDTH(WIDTH)) u_spare (
    .clk    (clk),
    .rst    (1'b0),
    .en     (spare_load),
    .scan_en(scan_en),
    .d      (incoming),
    .q      (spare)
  );

  assign {head_last, head_user, head_data} = head;

endmodule
