module teq_core
  import teq_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // samples
  input  logic rx_valid,
  input  logic [2*SAMPLE_WIDTH-1:0] rx_data,
  input  logic [2*REF_WIDTH-1:0] ref_in_data,
  input  logic ref_in_start,
  output logic [2*REF_WIDTH-1:0] ref_out_data,
  output logic ref_out_start,
  output logic fft_valid,
  output logic [2*OUT_WIDTH-1:0] fft_data,

  // register access
  input  logic acc_valid,
  input  logic acc_write,
  input  logic [7:0] acc_addr,
  input  logic [2:0] acc_size,
  input  logic [31:0] acc_wdata,
  output logic acc_error,
  output logic [31:0] acc_rdata
);

  logic gated_clk;

  // settings and status
  logic train;
  logic [DELAY_WIDTH-1:0] delay;
  logic [BLOCK_LEN_WIDTH-1:0] block_len;
  logic [STEP_WIDTH-1:0] step;
  logic [STEPS-1:0] step_onehot;
  logic [ENERGY_WIDTH-1:0] conv_thresh;
  logic ctrl_write;
  logic train_start;
  logic train_clear;
  logic running;
  logic converged;
  logic [ENERGY_WIDTH-1:0] err_energy;
  logic [COUNT_WIDTH-1:0] block_count;

  // taps
  logic [TAPS-1:0] eq_tap_write;
  logic [TGT_TAPS:1] tgt_tap_write;
  logic [EQ_TAP_WIDTH-1:0] tap_wdata;
  logic [TAPS-1:0][EQ_TAP_WIDTH-1:0] eq_tap;
  logic [TGT_TAPS:1][TGT_TAP_WIDTH-1:0] tgt_tap;

  // histories, element j holding the sample j places before the newest
  logic in_valid;
  logic [SAMPLE_WIDTH-1:0] in_lane0;
  logic [SAMPLE_WIDTH-1:0] grad_in_lane0;
  logic strobe;
  logic [1:0][REF_WIDTH-1:0] cursor;

  // the oldest sample of each history is read only inside its own slice
  // verilator lint_off UNUSEDSIGNAL
  logic [TAPS:0][SAMPLE_WIDTH-1:0] x_history;
  logic [TAPS:0][SAMPLE_WIDTH-1:0] grad_x_history;
  logic [TGT_TAPS+1:0][REF_WIDTH-1:0] d_history;
  logic [TGT_TAPS+1:0][REF_WIDTH-1:0] grad_d_history;
  // verilator lint_on UNUSEDSIGNAL

  // products, sums and error
  logic [TAPS-1:0][1:0][FIR_PRODUCT_WIDTH-1:0] fir_sum;
  logic [TAPS-1:0][1:0][FIR_PRODUCT_WIDTH-1:0] fir_carry;
  logic [TGT_TAPS:1][1:0][TGT_PRODUCT_WIDTH-1:0] tgt_sum;
  logic [TGT_TAPS:1][1:0][TGT_PRODUCT_WIDTH-1:0] tgt_carry;
  logic sum_valid;
  logic [1:0][Y_WIDTH-1:1] y;
  logic [1:0][ERROR_WIDTH-1:0] error;
  logic [GROUPS-1:0][1:0][ERROR_WIDTH-1:0] error_copy;

  // gradient control
  logic grad_shift;
  logic [GROUPS-1:0] acc_first;
  logic [GROUPS-1:0] acc_last;
  logic [GROUPS-1:0] update;
  logic [GROUPS-1:0][STEP_WIDTH-1:0] update_step;

  teq_regs u_regs (
    .clk(clk),
    .rst_n(rst_n),
    .acc_valid(acc_valid),
    .acc_write(acc_write),
    .acc_addr(acc_addr),
    .acc_size(acc_size),
    .acc_wdata(acc_wdata),
    .acc_error(acc_error),
    .acc_rdata(acc_rdata),
    .train(train),
    .delay(delay),
    .block_len(block_len),
    .step(step),
    .step_onehot(step_onehot),
    .conv_thresh(conv_thresh),
    .ctrl_write(ctrl_write),
    .train_start(train_start),
    .train_clear(train_clear),
    .running(running),
    .converged(converged),
    .err_energy(err_energy),
    .block_count(block_count),
    .eq_tap_write(eq_tap_write),
    .tgt_tap_write(tgt_tap_write),
    .tap_wdata(tap_wdata),
    .eq_tap(eq_tap),
    .tgt_tap(tgt_tap)
  );

  teq_train u_train (
    .clk(clk),
    .gated_clk(gated_clk),
    .rst_n(rst_n),
    .in_valid(in_valid),
    .strobe(strobe),
    .sum_valid(sum_valid),
    .grad_shift(grad_shift),
    .train(train),
    .ctrl_write(ctrl_write),
    .train_start(train_start),
    .block_len(block_len),
    .step(step),
    .conv_thresh(conv_thresh),
    .train_clear(train_clear),
    .running(running),
    .converged(converged),
    .err_energy(err_energy),
    .block_count(block_count),
    .error(error),
    .acc_first(acc_first),
    .acc_last(acc_last),
    .update(update),
    .update_step(update_step)
  );

  // training clock, enabled straight from the RUNNING register
  teq_clock_gate u_cg (
    .clk(clk),
    .enable(running),
    .test_enable(scan_en),
    .gated_clk(gated_clk)
  );

  teq_input u_input (
    .clk(clk),
    .gated_clk(gated_clk),
    .rst_n(rst_n),
    .rx_valid(rx_valid),
    .rx_data(rx_data),
    .in_valid(in_valid),
    .in_lane0(in_lane0),
    .head(x_history[0]),
    .head_lane0(x_history[1]),
    .grad_shift(grad_shift),
    .grad_in_lane0(grad_in_lane0),
    .grad_head(grad_x_history[0])
  );

  teq_refpath u_ref (
    .clk(clk),
    .gated_clk(gated_clk),
    .rst_n(rst_n),
    .ref_in_data(ref_in_data),
    .ref_in_start(ref_in_start),
    .ref_out_data(ref_out_data),
    .ref_out_start(ref_out_start),
    .in_valid(in_valid),
    .delay(delay),
    .strobe(strobe),
    .head(d_history[1:0]),
    .cursor(cursor),
    .grad_shift(grad_shift),
    .grad_head(grad_d_history[1:0])
  );

  // equalizer taps, slice k holding x[n-k] of lane 0
  for (genvar k = 0; k < TAPS; k++) begin : gen_tap
    localparam int GROUP = eq_group(k);

    teq_tap_slice #(
      .TAP_RESET(k == 0 ? EQ_TAP0_RESET : '0)
    ) u_tap (
      .clk(clk),
      .gated_clk(gated_clk),
      .rst_n(rst_n),
      .tap_write(eq_tap_write[k]),
      .tap_wdata(tap_wdata),
      .tap(eq_tap[k]),
      .sample_shift(in_valid),
      .sample_in(k == 0 ? in_lane0 : x_history[k == 0 ? 0 : k - 1]),
      .sample_lane1(x_history[k]),
      .sample_lane0(x_history[k+1]),
      .product_sum(fir_sum[k]),
      .product_carry(fir_carry[k]),
      .grad_shift(grad_shift),
      .grad_sample_in(k == 0 ? grad_in_lane0 : grad_x_history[k == 0 ? 0 : k - 1]),
      .grad_sample_lane1(grad_x_history[k]),
      .grad_sample_lane0(grad_x_history[k+1]),
      .error(error_copy[GROUP]),
      .acc_first(acc_first[GROUP]),
      .acc_last(acc_last[GROUP]),
      .step_onehot(step_onehot),
      .update_step(update_step[GROUP]),
      .update(update[GROUP])
    );
  end

  // free target taps, slice k holding d[n-k] of lane 0
  for (genvar k = 1; k <= TGT_TAPS; k++) begin : gen_tgt
    teq_tgt_slice u_tgt (
      .clk(clk),
      .gated_clk(gated_clk),
      .rst_n(rst_n),
      .tap_write(tgt_tap_write[k]),
      .tap_wdata(tap_wdata),
      .tap(tgt_tap[k]),
      .ref_shift(in_valid),
      .ref_in(d_history[k-1]),
      .ref_lane1(d_history[k]),
      .ref_lane0(d_history[k+1]),
      .product_sum(tgt_sum[k]),
      .product_carry(tgt_carry[k]),
      .grad_shift(grad_shift),
      .grad_ref_in(grad_d_history[k-1]),
      .grad_ref_lane1(grad_d_history[k]),
      .grad_ref_lane0(grad_d_history[k+1]),
      .error(error_copy[TGT_GROUP]),
      .acc_first(acc_first[TGT_GROUP]),
      .acc_last(acc_last[TGT_GROUP]),
      .step_onehot(step_onehot),
      .update_step(update_step[TGT_GROUP]),
      .update(update[TGT_GROUP])
    );
  end

  teq_sum u_sum (
    .clk(clk),
    .gated_clk(gated_clk),
    .fir_sum(fir_sum),
    .fir_carry(fir_carry),
    .tgt_sum(tgt_sum),
    .tgt_carry(tgt_carry),
    .cursor(cursor),
    .sum_valid(sum_valid),
    .y(y),
    .error(error),
    .error_copy(error_copy)
  );

  teq_output u_out (
    .clk(clk),
    .rst_n(rst_n),
    .sum_valid(sum_valid),
    .y({y[1][Y_WIDTH-1:OUT_SHIFT-1], y[0][Y_WIDTH-1:OUT_SHIFT-1]}),
    .fft_valid(fft_valid),
    .fft_data(fft_data)
  );

  // checks
  tap_write_never_meets_update: assert property (@(posedge clk) disable iff (!rst_n) !((|eq_tap_write || |tgt_tap_write) && |update));

endmodule
