module teq_refpath
  import teq_pkg::*;
(
  input  logic clk,
  input  logic gated_clk,
  input  logic rst_n,

  // reference pass-through
  input  logic [2*REF_WIDTH-1:0] ref_in_data,
  input  logic ref_in_start,
  output logic [2*REF_WIDTH-1:0] ref_out_data,
  output logic ref_out_start,

  // delay line
  input  logic in_valid,
  input  logic [DELAY_WIDTH-1:0] delay,
  output logic strobe,
  output logic [1:0][REF_WIDTH-1:0] head,
  output logic [1:0][REF_WIDTH-1:0] cursor,

  // stream delay into the gradient history
  input  logic grad_shift,
  output logic [1:0][REF_WIDTH-1:0] grad_head
);

  localparam int LINE = 15;
  localparam int STARTS = 8;

  logic [LINE-1:0][REF_WIDTH-1:0] line;
  logic [LINE+1:0][REF_WIDTH-1:0] window;
  logic [STARTS-1:1] start_history;
  logic [STARTS-1:0] starts;
  logic [2:0][1:0][REF_WIDTH-1:0] stream;

  // The reference register has no reset, so a reset of this instance never cuts
  // the reference to the instances downstream.
  always_ff @(posedge clk) begin
    ref_out_data <= ref_in_data;
    ref_out_start <= ref_in_start;
  end

  // delay line, newest sample first
  always_ff @(posedge gated_clk) begin
    if (in_valid) begin
      line[0] <= ref_out_data[2*REF_WIDTH-1:REF_WIDTH];
      line[1] <= ref_out_data[REF_WIDTH-1:0];
      line[LINE-1:2] <= line[LINE-3:0];
    end
  end

  assign window = {line, ref_out_data[REF_WIDTH-1:0], ref_out_data[2*REF_WIDTH-1:REF_WIDTH]};

  // delayed reference d[2m+1] in head[0] and d[2m] in head[1]
  always_ff @(posedge gated_clk) begin
    if (in_valid) begin
      head[0] <= window[delay];
      head[1] <= window[delay + 1];
    end
  end

  // cursor term, and the first stage of the stream delay
  always_ff @(posedge gated_clk) begin
    cursor[0] <= head[1];
    cursor[1] <= head[0];
    stream[0] <= cursor;
    stream[2:1] <= stream[1:0];
  end

  always_ff @(posedge gated_clk) begin
    if (grad_shift) begin
      grad_head[0] <= stream[2][1];
      grad_head[1] <= stream[2][0];
    end
  end

  // The strobe marks lane-0 samples only, so one flag per pair is kept. An odd
  // delay moves it into lane 1, and a block starts on a strobe in either lane,
  // so the pair's flag is the start of pair m - delay / 2.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_history <= '0;
    end else if (in_valid) begin
      start_history <= {start_history[STARTS-2:1], ref_out_start};
    end
  end

  assign starts = {start_history, ref_out_start};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      strobe <= 1'b0;
    end else begin
      strobe <= starts[delay[DELAY_WIDTH-1:1]];
    end
  end

endmodule
