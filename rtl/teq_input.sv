module teq_input
  import teq_pkg::*;
(
  input  logic clk,
  input  logic gated_clk,
  input  logic rst_n,

  // converter samples
  input  logic rx_valid,
  input  logic [2*SAMPLE_WIDTH-1:0] rx_data,

  // input register and history head
  output logic in_valid,
  output logic [SAMPLE_WIDTH-1:0] in_lane0,
  output logic [SAMPLE_WIDTH-1:0] head,
  input  logic [SAMPLE_WIDTH-1:0] head_lane0,

  // stream delay into the gradient history
  input  logic grad_shift,
  output logic [SAMPLE_WIDTH-1:0] grad_in_lane0,
  output logic [SAMPLE_WIDTH-1:0] grad_head
);

  logic [2*SAMPLE_WIDTH-1:0] in_data;
  logic [3:0][2*SAMPLE_WIDTH-1:0] stream;

  // input register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= rx_valid;
    end
  end

  always_ff @(posedge clk) begin
    in_data <= rx_data;
  end

  assign in_lane0 = in_data[SAMPLE_WIDTH-1:0];

  // history head, the newest sample x[2m+1]
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= '0;
    end else if (in_valid) begin
      head <= in_data[2*SAMPLE_WIDTH-1:SAMPLE_WIDTH];
    end
  end

  // The gradient history sees each pair five cycles after the FIR history,
  // when its error is ready.
  always_ff @(posedge gated_clk) begin
    stream[0] <= {head, head_lane0};
    stream[3:1] <= stream[2:0];
  end

  assign grad_in_lane0 = stream[3][SAMPLE_WIDTH-1:0];

  always_ff @(posedge gated_clk) begin
    if (grad_shift) begin
      grad_head <= stream[3][2*SAMPLE_WIDTH-1:SAMPLE_WIDTH];
    end
  end

endmodule
