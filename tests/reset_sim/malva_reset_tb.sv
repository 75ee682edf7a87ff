`timescale 1ns/1ps

module malva_reset_tb;

  import malva_pkg::*;

  localparam int IN_DEPTH = 4096;
  localparam int OUT_DEPTH = 1024;
  localparam int TAIL_CYCLES = 200;
  localparam int CYCLE_LIMIT = 40000;
  localparam int ERROR_LIMIT = 8;

  localparam logic [3:0] LINE_BEAT = 4'h0;
  localparam logic [3:0] LINE_LAST = 4'h1;
  localparam logic [3:0] LINE_END = 4'hf;

  logic clk = 1'b0;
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
  wire [SCAN_CHAINS-1:0] scan_out;

  // every register inside starts unknown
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
    .scan_en      (1'b0),
    .scan_in      ('0),
    .scan_out     (scan_out)
  );

  always #0.37 clk = !clk;

  // case files
  string case_name;
  int reset_cycles;
  logic [275:0] in_lines [IN_DEPTH];
  logic [131:0] out_lines [OUT_DEPTH];
  int out_count;

  // progress
  int cycle;
  int in_index;
  int out_index;
  int quiet;
  int errors;
  int checked_cycles;
  bit released;

  task automatic report(input string message);
    $display("error: %s (cycle %0d)", message, cycle);
    errors++;
  endtask

  initial begin
    case_name = "queries";
    // the shortest reset that reaches the east edge before the release
    reset_cycles = OUTPUT_RESET_DELAY;
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("reset_cycles=%d", reset_cycles));

    for (int i = 0; i < IN_DEPTH; i++) in_lines[i] = {LINE_END, 272'd0};
    for (int i = 0; i < OUT_DEPTH; i++) out_lines[i] = {LINE_END, 128'd0};
    $readmemh({"tests/cases/", case_name, ".in.hex"}, in_lines);
    $readmemh({"tests/cases/", case_name, ".out.hex"}, out_lines);

    // only plain beats: markers and barriers belong to the main testbench
    for (int i = 0; i < IN_DEPTH; i++) begin
      if (in_lines[i][275:272] == LINE_END) break;
      if (in_lines[i][275:272] != LINE_BEAT && in_lines[i][275:272] != LINE_LAST)
        $fatal(1, "case %s line %0d is not a beat", case_name, i + 1);
    end
    out_count = 0;
    while (out_count < OUT_DEPTH && out_lines[out_count][131:128] != LINE_END) begin
      if (out_lines[out_count][131:128] != LINE_BEAT && out_lines[out_count][131:128] != LINE_LAST)
        $fatal(1, "case %s output line %0d is not a beat", case_name, out_count + 1);
      out_count++;
    end

    cycle = 0;
    in_index = 0;
    out_index = 0;
    quiet = 0;
    errors = 0;
    checked_cycles = 0;
    released = 1'b0;

    // with +reset_cycles=0 the pin is never low, which must fail
    rst_n = reset_cycles == 0;
    s_axis_tvalid = 1'b0;
    s_axis_tlast = 1'b0;
    s_axis_tuser = '0;
    s_axis_tdata = '0;
    m_axis_tready = 1'b0;
    $display("case %s, reset held %0d cycles with m_axis_tready low", case_name, reset_cycles);
  end

  always @(posedge clk) begin
    cycle++;

    // outputs after the release, every cycle
    if (released) begin
      checked_cycles++;
      if ($isunknown(s_axis_tready)) report($sformatf("s_axis_tready is %b", s_axis_tready));
      if ($isunknown(m_axis_tvalid)) report($sformatf("m_axis_tvalid is %b", m_axis_tvalid));
      if ($isunknown(m_axis_tlast)) report($sformatf("m_axis_tlast is %b", m_axis_tlast));

      if (m_axis_tvalid === 1'b1 && m_axis_tready) begin
        if (out_index >= out_count) begin
          report($sformatf("beat %h after the %0d listed", m_axis_tdata, out_count));
        end else if (m_axis_tdata !== out_lines[out_index][127:0] ||
                     m_axis_tlast !== (out_lines[out_index][131:128] == LINE_LAST)) begin
          report($sformatf("beat %0d is %h last %b, expected %h last %b", out_index, m_axis_tdata, m_axis_tlast,
                           out_lines[out_index][127:0], out_lines[out_index][131:128] == LINE_LAST));
        end
        out_index++;
        quiet = 0;
      end else begin
        quiet++;
      end
    end

    // input stream
    if (s_axis_tvalid && s_axis_tready === 1'b1) in_index++;
    if (released && in_lines[in_index][275:272] != LINE_END) begin
      s_axis_tvalid <= 1'b1;
      s_axis_tlast <= in_lines[in_index][275:272] == LINE_LAST;
      s_axis_tuser <= in_lines[in_index][271:256];
      s_axis_tdata <= in_lines[in_index][255:0];
    end else begin
      s_axis_tvalid <= 1'b0;
      s_axis_tlast <= 1'b0;
    end

    // reset, then a ready pattern with a gap every seventh cycle
    if (cycle >= reset_cycles) begin
      rst_n <= 1'b1;
      released <= 1'b1;
    end
    m_axis_tready <= released && (cycle % 7 != 3);

    if (errors >= ERROR_LIMIT || cycle >= CYCLE_LIMIT ||
        (in_lines[in_index][275:272] == LINE_END && out_index >= out_count && quiet >= TAIL_CYCLES)) begin
      if (out_index < out_count) report($sformatf("%0d of %0d beats seen", out_index, out_count));
      if (errors == 0)
        $display("reset sim PASS: %0d cycles after reset checked, %0d beats", checked_cycles, out_index);
      else
        $error("reset sim FAIL: %0d errors", errors);
      $finish;
    end
  end

endmodule
