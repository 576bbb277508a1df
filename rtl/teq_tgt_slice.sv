module teq_tgt_slice
  import teq_pkg::*;
(
  input  logic clk,
  input  logic gated_clk,
  input  logic rst_n,

  // tap register
  input  logic tap_write,
  input  logic [TGT_TAP_WIDTH-1:0] tap_wdata,
  output logic [TGT_TAP_WIDTH-1:0] tap,

  // delayed reference history, this slice holding d[n-k] of lane 0
  input  logic ref_shift,
  input  logic [REF_WIDTH-1:0] ref_in,
  input  logic [REF_WIDTH-1:0] ref_lane1,
  output logic [REF_WIDTH-1:0] ref_lane0,

  // target products
  output logic [1:0][TGT_PRODUCT_WIDTH-1:0] product_sum,
  output logic [1:0][TGT_PRODUCT_WIDTH-1:0] product_carry,

  // gradient history
  input  logic grad_shift,
  input  logic [REF_WIDTH-1:0] grad_ref_in,
  input  logic [REF_WIDTH-1:0] grad_ref_lane1,
  output logic [REF_WIDTH-1:0] grad_ref_lane0,

  // gradient and update
  input  logic [1:0][ERROR_WIDTH-1:0] error,
  input  logic acc_first,
  input  logic acc_last,
  input  logic [STEPS-1:0] step_onehot,
  input  logic [STEP_WIDTH-1:0] update_step,
  input  logic update
);

  logic [1:0][TGT_GRAD_WIDTH-1:0] grad_sum;
  logic [1:0][TGT_GRAD_WIDTH-1:0] grad_carry;
  logic [TGT_ACC_WIDTH-TGT_STEP_BASE-1:0] coarse;
  logic [TGT_TAP_WIDTH-1:0] stepped;

  // tap register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tap <= '0;
    end else if (tap_write) begin
      tap <= tap_wdata;
    end else if (update) begin
      tap <= stepped;
    end
  end

  // delayed reference history
  always_ff @(posedge gated_clk) begin
    if (ref_shift) begin
      ref_lane0 <= ref_in;
    end
  end

  // target products
  teq_csa_mult #(
    .A_WIDTH(TGT_TAP_WIDTH),
    .B_WIDTH(REF_WIDTH)
  ) u_mul_lane0 (
    .clk(gated_clk),
    .a(tap),
    .b(ref_lane0),
    .sum(product_sum[0]),
    .carry(product_carry[0])
  );

  teq_csa_mult #(
    .A_WIDTH(TGT_TAP_WIDTH),
    .B_WIDTH(REF_WIDTH)
  ) u_mul_lane1 (
    .clk(gated_clk),
    .a(tap),
    .b(ref_lane1),
    .sum(product_sum[1]),
    .carry(product_carry[1])
  );

  // gradient history
  always_ff @(posedge gated_clk) begin
    if (grad_shift) begin
      grad_ref_lane0 <= grad_ref_in;
    end
  end

  // gradient products
  teq_csa_mult #(
    .A_WIDTH(REF_WIDTH),
    .B_WIDTH(ERROR_WIDTH)
  ) u_grad_lane0 (
    .clk(gated_clk),
    .a(grad_ref_lane0),
    .b(error[0]),
    .sum(grad_sum[0]),
    .carry(grad_carry[0])
  );

  teq_csa_mult #(
    .A_WIDTH(REF_WIDTH),
    .B_WIDTH(ERROR_WIDTH)
  ) u_grad_lane1 (
    .clk(gated_clk),
    .a(grad_ref_lane1),
    .b(error[1]),
    .sum(grad_sum[1]),
    .carry(grad_carry[1])
  );

  // block sum H
  teq_grad_acc #(
    .PRODUCT_WIDTH(TGT_GRAD_WIDTH),
    .ACC_WIDTH(TGT_ACC_WIDTH),
    .STEP_BASE(TGT_STEP_BASE),
    .NEGATE(1'b0)
  ) u_acc (
    .clk(gated_clk),
    .product_sum(grad_sum),
    .product_carry(grad_carry),
    .first(acc_first),
    .last(acc_last),
    .step_onehot(step_onehot),
    .coarse(coarse)
  );

  teq_tap_step #(
    .MOVE_WIDTH(TGT_ACC_WIDTH - TGT_STEP_BASE),
    .TAP_WIDTH(TGT_TAP_WIDTH)
  ) u_step (
    .coarse(coarse),
    .step(update_step),
    .tap(tap),
    .stepped(stepped)
  );

endmodule
