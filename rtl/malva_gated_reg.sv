module malva_gated_reg #(
  parameter int WIDTH = 1,
  parameter bit CLEAR = 1'b0
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             en,
  input  logic             scan_en,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  localparam int GROUP = 64;
  localparam int GROUPS = (WIDTH + GROUP - 1) / GROUP;

  logic load;

  // reset wins over a held enable, so a gated register still sees the clearing edge
  assign load = CLEAR ? (en | rst) : en;

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    localparam int LO = g * GROUP;
    localparam int HI = (LO + GROUP > WIDTH) ? WIDTH - 1 : LO + GROUP - 1;

    logic gated_clk;
    logic [HI-LO:0] slice_q;

    malva_clock_gate u_gate (
      .clk        (clk),
      .enable     (load),
      .test_enable(scan_en),
      .gated_clk  (gated_clk)
    );

    if (CLEAR) begin : g_clear
      always_ff @(posedge gated_clk) begin
        if (rst) slice_q <= '0;
        else slice_q <= d[HI:LO];
      end
    end else begin : g_hold
      always_ff @(posedge gated_clk) begin
        slice_q <= d[HI:LO];
      end
    end

    assign q[HI:LO] = slice_q;
  end

endmodule
