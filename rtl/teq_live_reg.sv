module teq_live_reg #(
  parameter int WIDTH = 8,
  parameter logic [WIDTH-1:0] LIVE = '1,
  parameter logic [WIDTH-1:0] ONES = '0
) (
  input  logic clk,
  // bits that can never change are not read
  // verilator lint_off UNUSEDSIGNAL
  input  logic [WIDTH-1:0] d,
  // verilator lint_on UNUSEDSIGNAL
  output logic [WIDTH-1:0] q
);

  // a bit that can never change gets its fixed value instead of a flip-flop
  for (genvar i = 0; i < WIDTH; i++) begin : gen_bit
    if (LIVE[i]) begin : gen_flop
      always_ff @(posedge clk) begin
        q[i] <= d[i];
      end
    end else begin : gen_fixed
      assign q[i] = ONES[i];
    end
  end

endmodule
