module teq_sync #(
  parameter bit RESET_VALUE = 1'b0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic d,
  output logic q
);

  teq_cell_sync #(
    .RESET_VALUE(RESET_VALUE)
  ) u_cell (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (d),
    .q    (q)
  );

endmodule
