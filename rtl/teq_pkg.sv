package teq_pkg;

  // sizing
  localparam int TAPS = 8;
  localparam int TGT_TAPS = 3;

  // sample and tap formats
  localparam int SAMPLE_WIDTH = 12;
  localparam int REF_WIDTH = 10;
  localparam int EQ_TAP_WIDTH = 12;
  localparam int TGT_TAP_WIDTH = 12;
  localparam int ERROR_WIDTH = 8;
  localparam int OUT_WIDTH = 16;

  // sums on the 2^-21 grid
  localparam int FRACTION = 21;
  localparam int FIR_PRODUCT_WIDTH = SAMPLE_WIDTH + EQ_TAP_WIDTH;
  localparam int TGT_PRODUCT_WIDTH = REF_WIDTH + TGT_TAP_WIDTH;
  localparam int Y_WIDTH = FIR_PRODUCT_WIDTH + $clog2(TAPS);
  localparam int T_WIDTH = 25;
  localparam int E_WIDTH = Y_WIDTH + 1;

  // rounding positions of the output (Q3.13) and the training error (Q1.7)
  localparam int OUT_SHIFT = FRACTION - 13;
  localparam int ERROR_SHIFT = FRACTION - 7;

  // gradients and block sums
  localparam int EQ_GRAD_WIDTH = ERROR_WIDTH + SAMPLE_WIDTH;
  localparam int TGT_GRAD_WIDTH = ERROR_WIDTH + REF_WIDTH;
  localparam int EQ_ACC_WIDTH = 29;
  localparam int TGT_ACC_WIDTH = 27;
  localparam int ENERGY_WIDTH = 24;
  localparam int EQ_STEP_BASE = 8;
  localparam int TGT_STEP_BASE = 5;

  // settings
  localparam int DELAY_WIDTH = 4;
  localparam int BLOCK_LEN_WIDTH = 9;
  localparam int STEP_WIDTH = 4;
  localparam int STEPS = 1 << STEP_WIDTH;
  localparam int COUNT_WIDTH = 16;
  localparam int BLOCK_LEN_MIN = 16;
  localparam int BLOCK_LEN_MAX = 256;
  localparam int FILL_PAIRS = 10;

  // reset values
  localparam logic [BLOCK_LEN_WIDTH-1:0] BLOCK_LEN_RESET = 9'd64;
  localparam logic [STEP_WIDTH-1:0] STEP_RESET = 4'd12;
  localparam logic [EQ_TAP_WIDTH-1:0] EQ_TAP0_RESET = 12'h400;

  // register map, byte addresses
  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_CTRL = 8'h04;
  localparam logic [7:0] ADDR_STATUS = 8'h08;
  localparam logic [7:0] ADDR_DELAY = 8'h0C;
  localparam logic [7:0] ADDR_BLOCK_LEN = 8'h10;
  localparam logic [7:0] ADDR_STEP = 8'h14;
  localparam logic [7:0] ADDR_CONV_THRESH = 8'h18;
  localparam logic [7:0] ADDR_ERR_ENERGY = 8'h1C;
  localparam logic [7:0] ADDR_BLOCK_COUNT = 8'h20;
  localparam logic [7:0] ADDR_EQ_TAP = 8'h40;
  // TGT_TAP[k] is at ADDR_TGT_TAP + 4k for k = 1 .. 3, so the base itself is unmapped
  localparam logic [7:0] ADDR_TGT_TAP = 8'h80;
  localparam logic [31:0] ID_VALUE = {16'h7E01, 8'h00, 8'(TAPS)};

  // slice groups, each with its own error copy and block-end enables
  localparam int EQ_GROUPS = 3;
  localparam int TGT_GROUP = EQ_GROUPS;
  localparam int GROUPS = EQ_GROUPS + 1;

  function automatic int eq_group(int tap);
    return tap * EQ_GROUPS / TAPS;
  endfunction

  // Carry-save trees followed on ternary bits: for every bit, whether it can change
  // and, where it cannot, its value. Registers are built only for bits that change.
  localparam int CSA_ROWS_MAX = 32;
  localparam int CSA_WIDTH_MAX = 64;

  typedef struct packed {
    logic [CSA_WIDTH_MAX-1:0] live;
    logic [CSA_WIDTH_MAX-1:0] ones;
  } csa_bits_t;

  typedef struct packed {
    csa_bits_t sum;
    csa_bits_t carry;
  } csa_pair_t;

  typedef csa_bits_t [CSA_ROWS_MAX-1:0] csa_rows_t;

  // rows left after one level of 4:2 compressors, with a 3:2 on a remainder of three
  function automatic int csa_rows_after(int count);
    return 2 * (count / 4) + ((count % 4 == 3) ? 2 : count % 4);
  endfunction

  function automatic csa_bits_t csa_xor(csa_bits_t a, csa_bits_t b, csa_bits_t c);
    csa_bits_t result;
    result.live = a.live | b.live | c.live;
    result.ones = (a.ones ^ b.ones ^ c.ones) & ~result.live;
    return result;
  endfunction

  // majority, moved one column up and cut at the tree's width
  function automatic csa_bits_t csa_carry(csa_bits_t a, csa_bits_t b, csa_bits_t c, int width);
    logic [CSA_WIDTH_MAX-1:0] a_one;
    logic [CSA_WIDTH_MAX-1:0] b_one;
    logic [CSA_WIDTH_MAX-1:0] c_one;
    logic [CSA_WIDTH_MAX-1:0] a_zero;
    logic [CSA_WIDTH_MAX-1:0] b_zero;
    logic [CSA_WIDTH_MAX-1:0] c_zero;
    logic [CSA_WIDTH_MAX-1:0] ones;
    logic [CSA_WIDTH_MAX-1:0] zeros;
    logic [CSA_WIDTH_MAX-1:0] width_mask;
    csa_bits_t result;
    a_one = a.ones & ~a.live;
    b_one = b.ones & ~b.live;
    c_one = c.ones & ~c.live;
    a_zero = ~a.ones & ~a.live;
    b_zero = ~b.ones & ~b.live;
    c_zero = ~c.ones & ~c.live;
    ones = (a_one & b_one) | (a_one & c_one) | (b_one & c_one);
    zeros = (a_zero & b_zero) | (a_zero & c_zero) | (b_zero & c_zero);
    width_mask = (CSA_WIDTH_MAX'(1) << width) - 1;
    result.live = ((~ones & ~zeros) << 1) & width_mask;
    result.ones = (ones << 1) & width_mask;
    return result;
  endfunction

  // the same levels as teq_csa_tree builds
  function automatic csa_pair_t csa_tree_bits(csa_rows_t rows, int count, int width);
    csa_rows_t next;
    csa_bits_t partial;
    csa_bits_t carry_in;
    csa_pair_t result;
    int groups;
    while (count > 2) begin
      groups = count / 4;
      for (int group = 0; group < groups; group++) begin
        partial = csa_xor(rows[4 * group], rows[4 * group + 1], rows[4 * group + 2]);
        carry_in = csa_carry(rows[4 * group], rows[4 * group + 1], rows[4 * group + 2], width);
        next[2 * group] = csa_xor(partial, rows[4 * group + 3], carry_in);
        next[2 * group + 1] = csa_carry(partial, rows[4 * group + 3], carry_in, width);
      end
      if (count % 4 == 3) begin
        next[2 * groups] = csa_xor(rows[count - 3], rows[count - 2], rows[count - 1]);
        next[2 * groups + 1] = csa_carry(rows[count - 3], rows[count - 2], rows[count - 1], width);
      end else begin
        for (int row = 0; row < count % 4; row++) begin
          next[2 * groups + row] = rows[4 * groups + row];
        end
      end
      count = csa_rows_after(count);
      rows = next;
    end
    result.sum = rows[0];
    result.carry = rows[1];
    return result;
  endfunction

  // the registered outputs of teq_csa_mult, with the sum's sign bit inverted
  function automatic csa_pair_t csa_mult_bits(int a_width, int b_width);
    csa_rows_t rows;
    csa_pair_t result;
    int width;
    width = a_width + b_width;
    rows = '0;
    for (int j = 0; j < b_width; j++) begin
      rows[j].live = ((CSA_WIDTH_MAX'(1) << a_width) - 1) << j;
    end
    if (a_width == b_width) begin
      rows[0].ones = CSA_WIDTH_MAX'(1) << a_width;
    end else begin
      rows[b_width].ones = (CSA_WIDTH_MAX'(1) << (a_width - 1)) | (CSA_WIDTH_MAX'(1) << (b_width - 1));
    end
    result = csa_tree_bits(rows, a_width == b_width ? b_width : b_width + 1, width);
    result.sum.ones[width-1] = result.sum.ones[width-1] ^ ~result.sum.live[width-1];
    return result;
  endfunction

endpackage
