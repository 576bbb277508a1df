module teq_cell_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  sg13g2_slgcp_1 u_icg (
    .CLK (clk),
    .GATE(enable),
    .SCE (test_enable),
    .GCLK(gated_clk)
  );

endmodule

module teq_cell_sync #(
  parameter bit RESET_VALUE = 1'b0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic d,
  output logic q
);

  logic first_d;
  logic first_q;
  logic second_d;

  if (RESET_VALUE) begin : gen_set
    logic reset;

    sg13g2_inv_1 u_reset_inv (
      .A(rst_n),
      .Y(reset)
    );
    sg13g2_or2_1 u_first_gate (
      .A(d),
      .B(reset),
      .X(first_d)
    );
    sg13g2_or2_1 u_second_gate (
      .A(first_q),
      .B(reset),
      .X(second_d)
    );
  end else begin : gen_clear
    sg13g2_and2_1 u_first_gate (
      .A(d),
      .B(rst_n),
      .X(first_d)
    );
    sg13g2_and2_1 u_second_gate (
      .A(first_q),
      .B(rst_n),
      .X(second_d)
    );
  end

  // the asynchronous clear is tied off because every synchronizer resets synchronously
  sg13g2_dfrbpq_1 u_first (
    .CLK    (clk),
    .D      (first_d),
    .RESET_B(1'b1),
    .Q      (first_q)
  );

  sg13g2_dfrbpq_1 u_second (
    .CLK    (clk),
    .D      (second_d),
    .RESET_B(1'b1),
    .Q      (q)
  );

endmodule

module teq_cell_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  output logic sync_rst_n
);

  logic first_q;
  logic released_n;

  sg13g2_dfrbpq_1 u_first (
    .CLK    (clk),
    .D      (1'b1),
    .RESET_B(rst_n),
    .Q      (first_q)
  );

  sg13g2_dfrbpq_1 u_second (
    .CLK    (clk),
    .D      (first_q),
    .RESET_B(rst_n),
    .Q      (released_n)
  );

  // scan bypass
  sg13g2_mux2_1 u_bypass (
    .A0(released_n),
    .A1(rst_n),
    .S (scan_mode),
    .X (sync_rst_n)
  );

endmodule
