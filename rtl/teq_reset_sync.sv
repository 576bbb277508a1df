module teq_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  output logic sync_rst_n
);

  logic released_n;

  teq_cell_reset_sync u_cell (
    .clk       (clk),
    .rst_n     (rst_n),
    .sync_rst_n(released_n)
  );

  // the synchronizer is bypassed in scan so that the reset pin controls every flop directly
  assign sync_rst_n = scan_mode ? rst_n : released_n;

endmodule
