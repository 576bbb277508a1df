module teq_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  teq_cell_clock_gate u_cell (
    .clk        (clk),
    .enable     (enable),
    .test_enable(test_enable),
    .gated_clk  (gated_clk)
  );

endmodule
