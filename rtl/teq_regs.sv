module teq_regs
  import teq_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // register access
  input  logic acc_valid,
  input  logic acc_write,
  input  logic [7:0] acc_addr,
  input  logic [2:0] acc_size,
  // no register has a field above bit 23
  // verilator lint_off UNUSEDSIGNAL
  input  logic [31:0] acc_wdata,
  // verilator lint_on UNUSEDSIGNAL
  output logic acc_error,
  output logic [31:0] acc_rdata,

  // settings
  output logic train,
  output logic [DELAY_WIDTH-1:0] delay,
  output logic [BLOCK_LEN_WIDTH-1:0] block_len,
  output logic [STEP_WIDTH-1:0] step,
  output logic [STEPS-1:0] step_onehot,
  output logic [ENERGY_WIDTH-1:0] conv_thresh,

  // training control
  output logic ctrl_write,
  output logic train_start,
  input  logic train_clear,

  // status
  input  logic running,
  input  logic converged,
  input  logic [ENERGY_WIDTH-1:0] err_energy,
  input  logic [COUNT_WIDTH-1:0] block_count,

  // taps
  output logic [TAPS-1:0] eq_tap_write,
  output logic [TGT_TAPS:1] tgt_tap_write,
  output logic [EQ_TAP_WIDTH-1:0] tap_wdata,
  input  logic [TAPS-1:0][EQ_TAP_WIDTH-1:0] eq_tap,
  input  logic [TGT_TAPS:1][TGT_TAP_WIDTH-1:0] tgt_tap
);

  localparam int EQ_WORD = int'(ADDR_EQ_TAP[7:2]);
  localparam int TGT_WORD = int'(ADDR_TGT_TAP[7:2]);

  logic [5:0] word;
  logic aligned;
  logic is_id;
  logic is_ctrl;
  logic is_status;
  logic is_delay;
  logic is_block_len;
  logic is_step;
  logic is_conv_thresh;
  logic is_err_energy;
  logic is_block_count;
  logic [TAPS-1:0] is_eq_tap;
  logic [TGT_TAPS:1] is_tgt_tap;
  logic mapped;
  logic read_only;
  logic held_while_running;
  logic block_len_bad;
  logic refused;
  logic write_taken;

  // address decode
  assign word = acc_addr[7:2];
  assign aligned = acc_addr[1:0] == 2'b00;
  assign is_id = aligned && word == ADDR_ID[7:2];
  assign is_ctrl = aligned && word == ADDR_CTRL[7:2];
  assign is_status = aligned && word == ADDR_STATUS[7:2];
  assign is_delay = aligned && word == ADDR_DELAY[7:2];
  assign is_block_len = aligned && word == ADDR_BLOCK_LEN[7:2];
  assign is_step = aligned && word == ADDR_STEP[7:2];
  assign is_conv_thresh = aligned && word == ADDR_CONV_THRESH[7:2];
  assign is_err_energy = aligned && word == ADDR_ERR_ENERGY[7:2];
  assign is_block_count = aligned && word == ADDR_BLOCK_COUNT[7:2];

  for (genvar k = 0; k < TAPS; k++) begin : gen_eq_decode
    assign is_eq_tap[k] = aligned && word == 6'(EQ_WORD + k);
  end

  for (genvar k = 1; k <= TGT_TAPS; k++) begin : gen_tgt_decode
    assign is_tgt_tap[k] = aligned && word == 6'(TGT_WORD + k);
  end

  // refusals
  assign mapped = is_id || is_ctrl || is_status || is_delay || is_block_len || is_step
                  || is_conv_thresh || is_err_energy || is_block_count || |is_eq_tap || |is_tgt_tap;
  assign read_only = is_id || is_status || is_err_energy || is_block_count;
  assign held_while_running = is_delay || is_block_len || |is_eq_tap || |is_tgt_tap;
  assign block_len_bad = is_block_len && (acc_wdata[BLOCK_LEN_WIDTH-1:0] < BLOCK_LEN_WIDTH'(BLOCK_LEN_MIN)
                                          || acc_wdata[BLOCK_LEN_WIDTH-1:0] > BLOCK_LEN_WIDTH'(BLOCK_LEN_MAX));
  assign refused = !mapped || acc_size != 3'd2
                   || (acc_write && (read_only || (held_while_running && running) || block_len_bad));
  assign acc_error = acc_valid && refused;
  assign write_taken = acc_valid && acc_write && !refused;

  // training control
  assign ctrl_write = write_taken && is_ctrl;
  assign train_start = ctrl_write && acc_wdata[0];

  // A write of CTRL wins over the hardware's clear in the same cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      train <= 1'b0;
    end else if (ctrl_write) begin
      train <= acc_wdata[0];
    end else if (train_clear) begin
      train <= 1'b0;
    end
  end

  // settings
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      delay <= '0;
      block_len <= BLOCK_LEN_RESET;
      step <= STEP_RESET;
      step_onehot <= STEPS'(1) << STEP_RESET;
      conv_thresh <= '0;
    end else if (write_taken) begin
      if (is_delay) begin
        delay <= acc_wdata[DELAY_WIDTH-1:0];
      end
      if (is_block_len) begin
        block_len <= acc_wdata[BLOCK_LEN_WIDTH-1:0];
      end
      if (is_step) begin
        step <= acc_wdata[STEP_WIDTH-1:0];
        step_onehot <= STEPS'(1) << acc_wdata[STEP_WIDTH-1:0];
      end
      if (is_conv_thresh) begin
        conv_thresh <= acc_wdata[ENERGY_WIDTH-1:0];
      end
    end
  end

  // taps are held in their slices
  assign eq_tap_write = is_eq_tap & {TAPS{write_taken}};
  assign tgt_tap_write = is_tgt_tap & {TGT_TAPS{write_taken}};
  assign tap_wdata = acc_wdata[EQ_TAP_WIDTH-1:0];

  // read data
  always_comb begin
    acc_rdata = '0;
    if (is_id) begin
      acc_rdata = ID_VALUE;
    end
    if (is_ctrl) begin
      acc_rdata[0] = train;
    end
    if (is_status) begin
      acc_rdata[1:0] = {converged, running};
    end
    if (is_delay) begin
      acc_rdata[DELAY_WIDTH-1:0] = delay;
    end
    if (is_block_len) begin
      acc_rdata[BLOCK_LEN_WIDTH-1:0] = block_len;
    end
    if (is_step) begin
      acc_rdata[STEP_WIDTH-1:0] = step;
    end
    if (is_conv_thresh) begin
      acc_rdata[ENERGY_WIDTH-1:0] = conv_thresh;
    end
    if (is_err_energy) begin
      acc_rdata[ENERGY_WIDTH-1:0] = err_energy;
    end
    if (is_block_count) begin
      acc_rdata[COUNT_WIDTH-1:0] = block_count;
    end
    for (int k = 0; k < TAPS; k++) begin
      if (is_eq_tap[k]) begin
        acc_rdata = 32'($signed(eq_tap[k]));
      end
    end
    for (int k = 1; k <= TGT_TAPS; k++) begin
      if (is_tgt_tap[k]) begin
        acc_rdata = 32'($signed(tgt_tap[k]));
      end
    end
  end

endmodule
