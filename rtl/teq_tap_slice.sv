module teq_tap_slice
  import teq_pkg::*;
#(
  parameter logic [EQ_TAP_WIDTH-1:0] TAP_RESET = '0
) (
  input  logic clk,
  input  logic gated_clk,
  input  logic rst_n,

  // tap register
  input  logic tap_write,
  input  logic [EQ_TAP_WIDTH-1:0] tap_wdata,
  output logic [EQ_TAP_WIDTH-1:0] tap,

  // sample history, this slice holding x[n-k] of lane 0
  input  logic sample_shift,
  input  logic [SAMPLE_WIDTH-1:0] sample_in,
  input  logic [SAMPLE_WIDTH-1:0] sample_lane1,
  output logic [SAMPLE_WIDTH-1:0] sample_lane0,

  // FIR products
  output logic [1:0][FIR_PRODUCT_WIDTH-1:0] product_sum,
  output logic [1:0][FIR_PRODUCT_WIDTH-1:0] product_carry,

  // gradient history
  input  logic grad_shift,
  input  logic [SAMPLE_WIDTH-1:0] grad_sample_in,
  input  logic [SAMPLE_WIDTH-1:0] grad_sample_lane1,
  output logic [SAMPLE_WIDTH-1:0] grad_sample_lane0,

  // gradient and update
  input  logic [1:0][ERROR_WIDTH-1:0] error,
  input  logic acc_first,
  input  logic acc_last,
  input  logic [STEPS-1:0] step_onehot,
  input  logic [STEP_WIDTH-1:0] update_step,
  input  logic update
);

  logic [1:0][EQ_GRAD_WIDTH-1:0] grad_sum;
  logic [1:0][EQ_GRAD_WIDTH-1:0] grad_carry;
  logic [EQ_ACC_WIDTH-EQ_STEP_BASE-1:0] coarse;
  logic [EQ_TAP_WIDTH-1:0] stepped;

  // tap register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tap <= TAP_RESET;
    end else if (tap_write) begin
      tap <= tap_wdata;
    end else if (update) begin
      tap <= stepped;
    end
  end

  // sample history
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sample_lane0 <= '0;
    end else if (sample_shift) begin
      sample_lane0 <= sample_in;
    end
  end

  // FIR products
  teq_csa_mult #(
    .A_WIDTH(SAMPLE_WIDTH),
    .B_WIDTH(EQ_TAP_WIDTH)
  ) u_mul_lane0 (
    .clk(clk),
    .a(sample_lane0),
    .b(tap),
    .sum(product_sum[0]),
    .carry(product_carry[0])
  );

  teq_csa_mult #(
    .A_WIDTH(SAMPLE_WIDTH),
    .B_WIDTH(EQ_TAP_WIDTH)
  ) u_mul_lane1 (
    .clk(clk),
    .a(sample_lane1),
    .b(tap),
    .sum(product_sum[1]),
    .carry(product_carry[1])
  );

  // gradient history
  always_ff @(posedge gated_clk) begin
    if (grad_shift) begin
      grad_sample_lane0 <= grad_sample_in;
    end
  end

  // gradient products
  teq_csa_mult #(
    .A_WIDTH(SAMPLE_WIDTH),
    .B_WIDTH(ERROR_WIDTH)
  ) u_grad_lane0 (
    .clk(gated_clk),
    .a(grad_sample_lane0),
    .b(error[0]),
    .sum(grad_sum[0]),
    .carry(grad_carry[0])
  );

  teq_csa_mult #(
    .A_WIDTH(SAMPLE_WIDTH),
    .B_WIDTH(ERROR_WIDTH)
  ) u_grad_lane1 (
    .clk(gated_clk),
    .a(grad_sample_lane1),
    .b(error[1]),
    .sum(grad_sum[1]),
    .carry(grad_carry[1])
  );

  // The equalizer steps against its gradient, so the accumulator sums -G.
  teq_grad_acc #(
    .PRODUCT_WIDTH(EQ_GRAD_WIDTH),
    .ACC_WIDTH(EQ_ACC_WIDTH),
    .STEP_BASE(EQ_STEP_BASE),
    .NEGATE(1'b1)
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
    .MOVE_WIDTH(EQ_ACC_WIDTH - EQ_STEP_BASE),
    .TAP_WIDTH(EQ_TAP_WIDTH)
  ) u_step (
    .coarse(coarse),
    .step(update_step),
    .tap(tap),
    .stepped(stepped)
  );

endmodule
