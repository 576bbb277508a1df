module teq_grad_acc
  import teq_pkg::*;
#(
  parameter int PRODUCT_WIDTH = 20,
  parameter int ACC_WIDTH = 29,
  parameter int STEP_BASE = 8,
  parameter bit NEGATE = 1'b1
) (
  input  logic clk,
  input  logic [1:0][PRODUCT_WIDTH-1:0] product_sum,
  input  logic [1:0][PRODUCT_WIDTH-1:0] product_carry,
  input  logic first,
  input  logic last,
  input  logic [STEPS-1:0] step_onehot,
  output logic [ACC_WIDTH-STEP_BASE-1:0] coarse
);

  localparam int EXTEND = ACC_WIDTH - PRODUCT_WIDTH;

  logic [ACC_WIDTH-1:0] total;
  logic [5:0][ACC_WIDTH-1:0] rows;
  logic [ACC_WIDTH-1:0] rounding;
  logic [ACC_WIDTH-1:0] tree_sum;
  logic [ACC_WIDTH-1:0] tree_carry;

  // product vectors, sum signed and carry unsigned
  for (genvar lane = 0; lane < 2; lane++) begin : gen_lane
    logic [ACC_WIDTH-1:0] sum_extended;
    logic [ACC_WIDTH-1:0] carry_extended;

    assign sum_extended = {{EXTEND{product_sum[lane][PRODUCT_WIDTH-1]}}, product_sum[lane]};
    assign carry_extended = {{EXTEND{1'b0}}, product_carry[lane]};

    if (NEGATE) begin : gen_negate
      assign rows[2 * lane] = ~sum_extended;
      assign rows[2 * lane + 1] = ~carry_extended;
    end else begin : gen_keep
      assign rows[2 * lane] = sum_extended;
      assign rows[2 * lane + 1] = carry_extended;
    end
  end

  // A new block starts from its first products. The last pair adds half a tap LSB
  // at the stepped position, and a negated sum takes its four +1 terms here too.
  assign rows[4] = total & {ACC_WIDTH{~first}};
  assign rounding = last ? ACC_WIDTH'(step_onehot) << (STEP_BASE - 1) : '0;
  assign rows[5] = NEGATE ? rounding | ACC_WIDTH'(4) : rounding;

  teq_csa_tree #(
    .WIDTH(ACC_WIDTH),
    .ROWS(6)
  ) u_tree (
    .rows(rows),
    .sum(tree_sum),
    .carry(tree_carry)
  );

  always_ff @(posedge clk) begin
    total <= tree_sum + tree_carry;
  end

  assign coarse = total[ACC_WIDTH-1:STEP_BASE];

endmodule
