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

endpackage
