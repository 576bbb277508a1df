module teq_output
  import teq_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic sum_valid,
  input  logic [1:0][Y_WIDTH-1:OUT_SHIFT-1] y,
  output logic fft_valid,
  output logic [2*OUT_WIDTH-1:0] fft_data
);

  localparam int WIDE = Y_WIDTH - OUT_SHIFT;

  logic [1:0][OUT_WIDTH-1:0] z;

  // round half-up to Q3.13 and saturate
  for (genvar lane = 0; lane < 2; lane++) begin : gen_lane
    logic [WIDE-1:0] z_wide;

    assign z_wide = y[lane][Y_WIDTH-1:OUT_SHIFT] + WIDE'(y[lane][OUT_SHIFT-1]);

    always_comb begin
      if (&z_wide[WIDE-1:OUT_WIDTH-1] || ~|z_wide[WIDE-1:OUT_WIDTH-1]) begin
        z[lane] = z_wide[OUT_WIDTH-1:0];
      end else begin
        z[lane] = {z_wide[WIDE-1], {(OUT_WIDTH - 1){~z_wide[WIDE-1]}}};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fft_valid <= 1'b0;
      fft_data <= '0;
    end else begin
      fft_valid <= sum_valid;
      if (sum_valid) begin
        fft_data <= z;
      end
    end
  end

endmodule
