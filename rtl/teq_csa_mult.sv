module teq_csa_mult
  import teq_pkg::*;
#(
  parameter int A_WIDTH = 12,
  parameter int B_WIDTH = 12
) (
  input  logic clk,
  input  logic [A_WIDTH-1:0] a,
  input  logic [B_WIDTH-1:0] b,
  output logic [A_WIDTH+B_WIDTH-1:0] sum,
  output logic [A_WIDTH+B_WIDTH-1:0] carry
);

  // Both operands are two's complement. The registered product equals sum read as
  // signed plus carry read as unsigned, exactly, so a reader extends sum by its sign
  // and carry by zeros.

  localparam int WIDTH = A_WIDTH + B_WIDTH;
  localparam bit SQUARE_FORM = A_WIDTH == B_WIDTH;
  localparam int ROWS = SQUARE_FORM ? B_WIDTH : B_WIDTH + 1;
  localparam csa_pair_t BITS = csa_mult_bits(A_WIDTH, B_WIDTH);

  logic [ROWS-1:0][WIDTH-1:0] rows;
  logic [WIDTH-1:0] tree_sum;
  logic [WIDTH-1:0] tree_carry;

  // Baugh-Wooley partial products, one row for each bit of b
  for (genvar j = 0; j < B_WIDTH; j++) begin : gen_row
    logic [A_WIDTH-1:0] bits;
    logic [WIDTH-1:0] extra;

    for (genvar i = 0; i < A_WIDTH; i++) begin : gen_bit
      if ((i == A_WIDTH - 1) != (j == B_WIDTH - 1)) begin : gen_inverted
        assign bits[i] = ~(a[i] & b[j]);
      end else begin : gen_plain
        assign bits[i] = a[i] & b[j];
      end
    end

    // The correction 2^(A_WIDTH-1) + 2^(B_WIDTH-1) fits into the free bit above row 0
    // when the widths match. It makes the rows add up to the product plus 2^(WIDTH-1).
    if (j == 0 && SQUARE_FORM) begin : gen_correction
      assign extra = WIDTH'(1) << A_WIDTH;
    end else begin : gen_no_correction
      assign extra = '0;
    end

    assign rows[j] = (WIDTH'(bits) << j) | extra;
  end

  if (!SQUARE_FORM) begin : gen_correction_row
    assign rows[ROWS-1] = (WIDTH'(1) << (A_WIDTH - 1)) | (WIDTH'(1) << (B_WIDTH - 1));
  end

  teq_csa_tree #(
    .WIDTH(WIDTH),
    .ROWS(ROWS)
  ) u_tree (
    .rows(rows),
    .sum(tree_sum),
    .carry(tree_carry)
  );

  // removing the 2^(WIDTH-1) offset turns the sum vector into a signed one
  teq_live_reg #(
    .WIDTH(WIDTH),
    .LIVE(BITS.sum.live[WIDTH-1:0]),
    .ONES(BITS.sum.ones[WIDTH-1:0])
  ) u_sum_reg (
    .clk(clk),
    .d({~tree_sum[WIDTH-1], tree_sum[WIDTH-2:0]}),
    .q(sum)
  );

  teq_live_reg #(
    .WIDTH(WIDTH),
    .LIVE(BITS.carry.live[WIDTH-1:0]),
    .ONES(BITS.carry.ones[WIDTH-1:0])
  ) u_carry_reg (
    .clk(clk),
    .d(tree_carry),
    .q(carry)
  );

endmodule
