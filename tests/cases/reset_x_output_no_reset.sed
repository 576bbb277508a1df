# fft_valid loses its reset, so it keeps the unknown start state through the reset
/if (!rst_n) begin/,/end else begin/{
  /fft_valid <= 1'b0;/d
}
