module teq_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  output logic sync_rst_n
);

  // the bypass mux is a kit cell, because synthesis built it with a consensus
  // term that let rst_n reach the compute flops with scan_mode at 0
  teq_cell_reset_sync u_cell (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_mode (scan_mode),
    .sync_rst_n(sync_rst_n)
  );

endmodule
