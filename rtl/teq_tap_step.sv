module teq_tap_step
  import teq_pkg::*;
#(
  parameter int MOVE_WIDTH = 21,
  parameter int TAP_WIDTH = 12
) (
  input  logic [MOVE_WIDTH-1:0] coarse,
  input  logic [STEP_WIDTH-1:0] step,
  input  logic [TAP_WIDTH-1:0] tap,
  output logic [TAP_WIDTH-1:0] stepped
);

  localparam logic [TAP_WIDTH-1:0] TAP_MAX = {1'b0, {(TAP_WIDTH - 1){1'b1}}};
  localparam logic [TAP_WIDTH-1:0] TAP_MIN = {1'b1, {(TAP_WIDTH - 1){1'b0}}};

  logic [MOVE_WIDTH-1:0] move;
  logic move_fits;
  logic [TAP_WIDTH+1:0] sum;
  logic sum_fits;

  // The block sum arrives already shifted by the fixed part of the step and holding its
  // rounding constant, so this shift rounds the stepped tap half-up.
  assign move = MOVE_WIDTH'($signed(coarse) >>> step);

  // a move beyond 13 bits saturates whatever the tap
  assign move_fits = (&move[MOVE_WIDTH-1:TAP_WIDTH]) | ~(|move[MOVE_WIDTH-1:TAP_WIDTH]);
  assign sum = {{2{tap[TAP_WIDTH-1]}}, tap} + {move[TAP_WIDTH], move[TAP_WIDTH:0]};
  assign sum_fits = (&sum[TAP_WIDTH+1:TAP_WIDTH-1]) | ~(|sum[TAP_WIDTH+1:TAP_WIDTH-1]);

  always_comb begin
    if (!move_fits) begin
      stepped = move[MOVE_WIDTH-1] ? TAP_MIN : TAP_MAX;
    end else if (!sum_fits) begin
      stepped = sum[TAP_WIDTH+1] ? TAP_MIN : TAP_MAX;
    end else begin
      stepped = sum[TAP_WIDTH-1:0];
    end
  end

endmodule
