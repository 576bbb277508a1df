module teq_cell_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  ICGx1_ASAP7_75t_R u_icg (
    .CLK (clk),
    .ENA (enable),
    .SE  (test_enable),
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

  logic reset;
  logic first_d;
  logic first_qn;
  logic second_d;

  INVx1_ASAP7_75t_R u_reset_inv (
    .A(rst_n),
    .Y(reset)
  );

  // the flops only have an inverted output, so the second stage holds the
  // complement of the first and its QN is the synchronized level
  if (RESET_VALUE) begin : gen_set
    OR2x2_ASAP7_75t_R u_first_gate (
      .A(d),
      .B(reset),
      .Y(first_d)
    );
    AND2x2_ASAP7_75t_R u_second_gate (
      .A(first_qn),
      .B(rst_n),
      .Y(second_d)
    );
  end else begin : gen_clear
    AND2x2_ASAP7_75t_R u_first_gate (
      .A(d),
      .B(rst_n),
      .Y(first_d)
    );
    OR2x2_ASAP7_75t_R u_second_gate (
      .A(first_qn),
      .B(reset),
      .Y(second_d)
    );
  end

  DFFHQNx1_ASAP7_75t_R u_first (
    .CLK(clk),
    .D  (first_d),
    .QN (first_qn)
  );

  DFFHQNx1_ASAP7_75t_R u_second (
    .CLK(clk),
    .D  (second_d),
    .QN (q)
  );

endmodule

module teq_cell_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  output logic sync_rst_n
);

  logic first_qn;
  logic released_n;
  logic functional;

  // first stage is preset (QN = 1) and second stage cleared (QN = 0) while
  // rst_n is low, so released_n rises at the second edge after release
  DFFASRHQNx1_ASAP7_75t_R u_first (
    .CLK   (clk),
    .D     (1'b1),
    .RESETN(rst_n),
    .SETN  (1'b1),
    .QN    (first_qn)
  );

  DFFASRHQNx1_ASAP7_75t_R u_second (
    .CLK   (clk),
    .D     (first_qn),
    .RESETN(1'b1),
    .SETN  (rst_n),
    .QN    (released_n)
  );

  // scan bypass
  INVx1_ASAP7_75t_R u_mode_inv (
    .A(scan_mode),
    .Y(functional)
  );

  AO22x1_ASAP7_75t_R u_bypass (
    .A1(scan_mode),
    .A2(rst_n),
    .B1(functional),
    .B2(released_n),
    .Y (sync_rst_n)
  );

endmodule
