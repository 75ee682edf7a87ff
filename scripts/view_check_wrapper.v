// Chip-side wrapper of malva_attn for the view check: one instance, every port passed
// through, so that the chip's clock and port budgets sit on the wrapper's ports.
module malva_chip (
  input          clk,
  input          rst_n,
  input  [255:0] s_axis_tdata,
  input  [15:0]  s_axis_tuser,
  input          s_axis_tvalid,
  input          s_axis_tlast,
  output         s_axis_tready,
  output [127:0] m_axis_tdata,
  output         m_axis_tvalid,
  output         m_axis_tlast,
  input          m_axis_tready,
  input          scan_en,
  input  [39:0]  scan_in,
  output [39:0]  scan_out
);
  malva_attn u_attn (
    .clk(clk),
    .rst_n(rst_n),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tuser(s_axis_tuser),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tready(s_axis_tready),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tready(m_axis_tready),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
endmodule
