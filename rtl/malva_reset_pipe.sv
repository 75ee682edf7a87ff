module malva_reset_pipe import malva_pkg::*; (
  input  logic             clk,
  input  logic             rst_n,
  output logic             rst_west,
  output logic             rst_middle,
  output logic             rst_east,
  output logic [TILES-1:0] tile_rst_n,
  output logic             ports_open
);

  logic rst_pin;

  always_ff @(posedge clk) begin
    rst_pin <= !rst_n;
  end

  // second level, one copy for each region and tile pin
  always_ff @(posedge clk) begin
    rst_west <= rst_pin;
    rst_middle <= rst_pin;
    tile_rst_n <= {TILES{!rst_pin}};
  end

  // the tiles register their pin again, so the east edge leaves reset with them
  always_ff @(posedge clk) begin
    rst_east <= rst_middle;
  end

  // s_axis_tready samples the raw pin, so it falls in the cycle after rst_n is first
  // seen low and stays low until the last level has left reset
  assign ports_open = rst_n && !rst_pin && !rst_middle;

endmodule
