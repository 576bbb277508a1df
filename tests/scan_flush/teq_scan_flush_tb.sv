`timescale 1ps / 1ps

module teq_scan_flush_tb;

  localparam int CHAINS = 8;

  // run settings
  longint shift_ps = 10000;
  int cycles = 0;
  int length [CHAINS];
  bit invert [CHAINS];

  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;

  wire [19:0] ref_out_data;
  wire ref_out_start;
  wire fft_valid;
  wire [31:0] fft_data;
  wire [31:0] ahb_rdata;
  wire ahb_readyout;
  wire ahb_resp;
  wire [CHAINS-1:0] scan_out;

  // shift mode: both scan inputs high, resets released, other inputs low
  teq dut (
    .clk(clk),
    .rst_n(1'b1),
    .rx_valid(1'b0),
    .rx_data(24'd0),
    .ref_in_data(20'd0),
    .ref_in_start(1'b0),
    .ref_out_data(ref_out_data),
    .ref_out_start(ref_out_start),
    .fft_valid(fft_valid),
    .fft_data(fft_data),
    .hclk(hclk),
    .hresetn(1'b1),
    .ahb_sel(1'b0),
    .ahb_addr(8'd0),
    .ahb_trans(2'b00),
    .ahb_write(1'b0),
    .ahb_size(3'd2),
    .ahb_wdata(32'd0),
    .ahb_ready(1'b1),
    .ahb_rdata(ahb_rdata),
    .ahb_readyout(ahb_readyout),
    .ahb_resp(ahb_resp),
    .scan_en(1'b1),
    .scan_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // pattern and what each chain gave back
  bit pattern [CHAINS][];
  logic observed [CHAINS][];
  longint unsigned state [CHAINS];

  function automatic bit next_bit(int chain);
    state[chain] ^= state[chain] << 13;
    state[chain] ^= state[chain] >> 7;
    state[chain] ^= state[chain] << 17;
    return state[chain][0];
  endfunction

  // the delay and polarity from which every later sample follows the pattern
  function automatic int measured_delay(int chain, output bit complement);
    for (int delay = 1; delay + 64 <= cycles; delay++) begin
      for (int polarity = 0; polarity < 2; polarity++) begin
        bit match = 1'b1;
        for (int t = delay; t < cycles && match; t++) begin
          match = observed[chain][t] === (pattern[chain][t - delay] ^ polarity[0]);
        end
        if (match) begin
          complement = polarity[0];
          return delay;
        end
      end
    end
    complement = 1'b0;
    return 0;
  endfunction

  int failures = 0;

  initial begin
    int longest;
    longest = 0;
    void'($value$plusargs("shift_ps=%d", shift_ps));
    for (int chain = 0; chain < CHAINS; chain++) begin
      int value;
      value = 0;
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain])) begin
        $fatal(1, "scan_flush: no length given for chain %0d", chain);
      end
      void'($value$plusargs($sformatf("invert%0d=%%d", chain), value));
      invert[chain] = value != 0;
      if (length[chain] > longest) longest = length[chain];
      state[chain] = 64'h9E37_79B9_7F4A_7C15 * (chain + 1);
    end
    if (!$value$plusargs("cycles=%d", cycles)) begin
      cycles = longest + 128;
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      pattern[chain] = new[cycles];
      observed[chain] = new[cycles];
    end

    // Both clocks share one waveform in shift. Each cycle the outputs are
    // sampled and the next bits applied while the clocks are low.
    #(shift_ps / 2);
    for (int t = 0; t < cycles; t++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        observed[chain][t] = scan_out[chain];
        pattern[chain][t] = next_bit(chain);
        scan_in[chain] = pattern[chain][t];
      end
      #(shift_ps / 2);
      clk = 1'b1;
      hclk = 1'b1;
      #(shift_ps - shift_ps / 2);
      clk = 1'b0;
      hclk = 1'b0;
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      bit complement;
      int delay;
      delay = measured_delay(chain, complement);
      if (delay == 0) begin
        failures++;
        $display("scan_flush: chain %0d: FAIL, the pattern never appears at scan_out[%0d] (netlist length %0d)",
                 chain, chain, length[chain]);
      end else if (delay != length[chain] || complement != invert[chain]) begin
        failures++;
        $display("scan_flush: chain %0d: FAIL, the pattern appears after %0d shifts%s, the netlist has %0d flops%s",
                 chain, delay, complement ? " inverted" : "", length[chain], invert[chain] ? " and inverts" : "");
      end else begin
        $display("scan_flush: chain %0d: %0d flops, pattern seen after %0d shifts, %s", chain, length[chain], delay,
                 complement ? "inverted" : "not inverted");
      end
    end
    if (failures != 0) begin
      $error("scan_flush: FAIL, %0d of %0d chains", failures, CHAINS);
    end else begin
      $display("scan_flush: PASS, %0d chains over %0d shift cycles", CHAINS, cycles);
    end
    $finish;
  end

endmodule
