module malva_stall_register (
  input  logic clk,
  input  logic advance_in,
  output logic advance
);

  always_ff @(posedge clk) begin
    advance <= advance_in;
  end

endmodule
