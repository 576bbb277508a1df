module teq_sum
  import teq_pkg::*;
(
  input  logic clk,
  input  logic gated_clk,

  // products in carry-save form
  input  logic [TAPS-1:0][1:0][FIR_PRODUCT_WIDTH-1:0] fir_sum,
  input  logic [TAPS-1:0][1:0][FIR_PRODUCT_WIDTH-1:0] fir_carry,
  input  logic [TGT_TAPS:1][1:0][TGT_PRODUCT_WIDTH-1:0] tgt_sum,
  input  logic [TGT_TAPS:1][1:0][TGT_PRODUCT_WIDTH-1:0] tgt_carry,
  input  logic [1:0][REF_WIDTH-1:0] cursor,

  // sums and error
  input  logic sum_valid,
  output logic [1:0][Y_WIDTH-1:1] y,
  output logic [1:0][ERROR_WIDTH-1:0] error,
  output logic [GROUPS-1:0][1:0][ERROR_WIDTH-1:0] error_copy
);

  // Each product's sum vector is signed. Its sign bit is inverted to make it
  // unsigned, and the offsets this adds are taken back by one bias per lane.
  // The target sum is kept on the 2^-20 grid of its products, because its bit
  // of weight 2^-21 is always zero. The same bit of y changes only the error's
  // bit of that weight, so y is kept from 2^-20 up as well.
  localparam int SPLIT = 13;
  localparam int FIR_MSB = FIR_PRODUCT_WIDTH - 1;
  localparam logic [Y_WIDTH-1:0] FIR_BIAS = Y_WIDTH'(-(longint'(TAPS) << FIR_MSB));
  localparam bit FIR_BIAS_ROW = FIR_BIAS[FIR_MSB];
  localparam int FIR_ROWS = 2 * TAPS + (FIR_BIAS_ROW ? 1 : 0);
  localparam int T_GRID_WIDTH = T_WIDTH - 1;
  localparam int TGT_MSB = TGT_PRODUCT_WIDTH - 1;
  localparam int CURSOR_SHIFT = FRACTION - 1 - (REF_WIDTH - 1);
  localparam int CURSOR_MSB = CURSOR_SHIFT + REF_WIDTH - 1;
  localparam logic [T_GRID_WIDTH-1:0] TGT_BIAS =
      T_GRID_WIDTH'(-((longint'(TGT_TAPS) << TGT_MSB) + (longint'(1) << CURSOR_MSB)));
  localparam int TGT_ROWS = 2 * TGT_TAPS + 2;
  localparam int E_GRID_WIDTH = E_WIDTH - 1;
  localparam int E_SHIFT = ERROR_SHIFT - 1;
  localparam int ERROR_WIDE = E_GRID_WIDTH - E_SHIFT;

  // which bits of the compressed vectors can change
  function automatic csa_pair_t y_tree_bits();
    csa_pair_t product;
    csa_rows_t rows;
    product = csa_mult_bits(SAMPLE_WIDTH, EQ_TAP_WIDTH);
    product.sum.ones[FIR_MSB] = product.sum.ones[FIR_MSB] ^ ~product.sum.live[FIR_MSB];
    rows = '0;
    for (int k = 0; k < TAPS; k++) begin
      rows[2 * k] = product.sum;
      rows[2 * k + 1] = product.carry;
    end
    rows[1].ones = rows[1].ones | CSA_WIDTH_MAX'({FIR_BIAS[Y_WIDTH-1:FIR_MSB+1], {(FIR_MSB + 1){1'b0}}});
    if (FIR_BIAS_ROW) begin
      rows[FIR_ROWS-1].ones = CSA_WIDTH_MAX'(1) << FIR_MSB;
    end
    return csa_tree_bits(rows, FIR_ROWS, Y_WIDTH);
  endfunction

  function automatic csa_pair_t t_tree_bits();
    csa_pair_t product;
    csa_rows_t rows;
    product = csa_mult_bits(TGT_TAP_WIDTH, REF_WIDTH);
    product.sum.ones[TGT_MSB] = product.sum.ones[TGT_MSB] ^ ~product.sum.live[TGT_MSB];
    rows = '0;
    for (int k = 0; k < TGT_TAPS; k++) begin
      rows[2 * k] = product.sum;
      rows[2 * k + 1] = product.carry;
    end
    rows[TGT_ROWS-2].live = ((CSA_WIDTH_MAX'(1) << REF_WIDTH) - 1) << CURSOR_SHIFT;
    rows[TGT_ROWS-1].ones = CSA_WIDTH_MAX'(TGT_BIAS);
    return csa_tree_bits(rows, TGT_ROWS, T_GRID_WIDTH);
  endfunction

  localparam csa_pair_t Y_BITS = y_tree_bits();
  localparam csa_pair_t T_BITS = t_tree_bits();

  logic [1:0][SPLIT-1:1] y_low;
  logic [1:0] y_low_carry;
  logic [1:0][Y_WIDTH-1:SPLIT] y_high_sum;
  logic [1:0][Y_WIDTH-1:SPLIT] y_high_carry;
  logic [1:0][SPLIT-1:0] t_low;
  logic [1:0] t_low_carry;
  logic [1:0][T_GRID_WIDTH-1:SPLIT] t_high_sum;
  logic [1:0][T_GRID_WIDTH-1:SPLIT] t_high_carry;
  logic [1:0][T_GRID_WIDTH-1:0] t;

  for (genvar lane = 0; lane < 2; lane++) begin : gen_lane
    logic [FIR_ROWS-1:0][Y_WIDTH-1:0] y_rows;
    logic [Y_WIDTH-1:0] y_tree_sum;
    logic [Y_WIDTH-1:0] y_tree_carry;
    logic [TGT_ROWS-1:0][T_GRID_WIDTH-1:0] t_rows;
    logic [T_GRID_WIDTH-1:0] t_tree_sum;
    logic [T_GRID_WIDTH-1:0] t_tree_carry;
    logic [ERROR_WIDE-1:0] error_wide;
    logic [ERROR_WIDTH-1:0] error_sat;

    // equalizer rows, the bias above the carry vectors' top bit
    for (genvar k = 0; k < TAPS; k++) begin : gen_fir
      assign y_rows[2 * k] = Y_WIDTH'({~fir_sum[k][lane][FIR_MSB], fir_sum[k][lane][FIR_MSB-1:0]});
      if (k == 0) begin : gen_bias
        assign y_rows[1] = Y_WIDTH'(fir_carry[0][lane]) | {FIR_BIAS[Y_WIDTH-1:FIR_MSB+1], {(FIR_MSB + 1){1'b0}}};
      end else begin : gen_plain
        assign y_rows[2 * k + 1] = Y_WIDTH'(fir_carry[k][lane]);
      end
    end

    if (FIR_BIAS_ROW) begin : gen_bias_row
      assign y_rows[FIR_ROWS-1] = Y_WIDTH'(1) << FIR_MSB;
    end

    // target rows, the cursor at 1.0
    for (genvar k = 1; k <= TGT_TAPS; k++) begin : gen_tgt
      assign t_rows[2 * k - 2] = T_GRID_WIDTH'({~tgt_sum[k][lane][TGT_MSB], tgt_sum[k][lane][TGT_MSB-1:0]});
      assign t_rows[2 * k - 1] = T_GRID_WIDTH'(tgt_carry[k][lane]);
    end

    assign t_rows[TGT_ROWS-2] = T_GRID_WIDTH'({~cursor[lane][REF_WIDTH-1], cursor[lane][REF_WIDTH-2:0], {CURSOR_SHIFT{1'b0}}});
    assign t_rows[TGT_ROWS-1] = TGT_BIAS;

    // SUM1: compression and the low part of the adders
    teq_csa_tree #(
      .WIDTH(Y_WIDTH),
      .ROWS(FIR_ROWS)
    ) u_y_tree (
      .rows(y_rows),
      .sum(y_tree_sum),
      .carry(y_tree_carry)
    );

    teq_csa_tree #(
      .WIDTH(T_GRID_WIDTH),
      .ROWS(TGT_ROWS)
    ) u_t_tree (
      .rows(t_rows),
      .sum(t_tree_sum),
      .carry(t_tree_carry)
    );

    always_ff @(posedge clk) begin
      {y_low_carry[lane], y_low[lane]} <= SPLIT'(({1'b0, y_tree_sum[SPLIT-1:0]} + {1'b0, y_tree_carry[SPLIT-1:0]}) >> 1);
    end

    teq_live_reg #(
      .WIDTH(Y_WIDTH - SPLIT),
      .LIVE(Y_BITS.sum.live[Y_WIDTH-1:SPLIT]),
      .ONES(Y_BITS.sum.ones[Y_WIDTH-1:SPLIT])
    ) u_y_sum_reg (
      .clk(clk),
      .d(y_tree_sum[Y_WIDTH-1:SPLIT]),
      .q(y_high_sum[lane])
    );

    teq_live_reg #(
      .WIDTH(Y_WIDTH - SPLIT),
      .LIVE(Y_BITS.carry.live[Y_WIDTH-1:SPLIT]),
      .ONES(Y_BITS.carry.ones[Y_WIDTH-1:SPLIT])
    ) u_y_carry_reg (
      .clk(clk),
      .d(y_tree_carry[Y_WIDTH-1:SPLIT]),
      .q(y_high_carry[lane])
    );

    always_ff @(posedge gated_clk) begin
      {t_low_carry[lane], t_low[lane]} <= {1'b0, t_tree_sum[SPLIT-1:0]} + {1'b0, t_tree_carry[SPLIT-1:0]};
    end

    teq_live_reg #(
      .WIDTH(T_GRID_WIDTH - SPLIT),
      .LIVE(T_BITS.sum.live[T_GRID_WIDTH-1:SPLIT]),
      .ONES(T_BITS.sum.ones[T_GRID_WIDTH-1:SPLIT])
    ) u_t_sum_reg (
      .clk(gated_clk),
      .d(t_tree_sum[T_GRID_WIDTH-1:SPLIT]),
      .q(t_high_sum[lane])
    );

    teq_live_reg #(
      .WIDTH(T_GRID_WIDTH - SPLIT),
      .LIVE(T_BITS.carry.live[T_GRID_WIDTH-1:SPLIT]),
      .ONES(T_BITS.carry.ones[T_GRID_WIDTH-1:SPLIT])
    ) u_t_carry_reg (
      .clk(gated_clk),
      .d(t_tree_carry[T_GRID_WIDTH-1:SPLIT]),
      .q(t_high_carry[lane])
    );

    // SUM2: the high part gives y and t
    always_ff @(posedge clk) begin
      y[lane] <= {y_high_sum[lane] + y_high_carry[lane] + (Y_WIDTH - SPLIT)'(y_low_carry[lane]), y_low[lane]};
    end

    always_ff @(posedge gated_clk) begin
      t[lane] <= {t_high_sum[lane] + t_high_carry[lane] + (T_GRID_WIDTH - SPLIT)'(t_low_carry[lane]), t_low[lane]};
    end

    // ERR: e = y - t rounded half-up to Q1.7 and saturated, zero for an empty cycle
    assign error_wide = ERROR_WIDE'((E_GRID_WIDTH'($signed(y[lane])) - E_GRID_WIDTH'($signed(t[lane]))
                                     + E_GRID_WIDTH'(1 << (E_SHIFT - 1))) >> E_SHIFT);

    always_comb begin
      if (&error_wide[ERROR_WIDE-1:ERROR_WIDTH-1] || ~|error_wide[ERROR_WIDE-1:ERROR_WIDTH-1]) begin
        error_sat = error_wide[ERROR_WIDTH-1:0];
      end else begin
        error_sat = {error_wide[ERROR_WIDE-1], {(ERROR_WIDTH - 1){~error_wide[ERROR_WIDE-1]}}};
      end
    end

    always_ff @(posedge gated_clk) begin
      error[lane] <= sum_valid ? error_sat : '0;
    end
  end

  // EFAN: one copy of the error for each slice group
  always_ff @(posedge gated_clk) begin
    for (int group = 0; group < GROUPS; group++) begin
      error_copy[group] <= error;
    end
  end

endmodule
