module teq_link (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        link_req,
  input  logic        link_write,
  input  logic [7:0]  link_addr,
  input  logic [2:0]  link_size,
  input  logic [31:0] link_wdata,
  output logic        link_ack,
  output logic        link_error,
  output logic [31:0] link_rdata,
  output logic        acc_valid,
  output logic        acc_write,
  output logic [7:0]  acc_addr,
  output logic [2:0]  acc_size,
  output logic [31:0] acc_wdata,
  input  logic        acc_error,
  input  logic [31:0] acc_rdata
);

  logic req_seen;
  logic start;

  teq_sync #(
    .RESET_VALUE(1'b0)
  ) u_req_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (link_req),
    .q    (req_seen)
  );

  // handshake
  assign start = req_seen & ~acc_valid & ~link_ack;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      acc_valid <= 1'b0;
      link_ack <= 1'b0;
    end else begin
      acc_valid <= start;
      if (acc_valid) begin
        link_ack <= 1'b1;
      end else if (!req_seen) begin
        link_ack <= 1'b0;
      end
    end
  end

  // request words, copied once in the first cycle the request is seen
  always_ff @(posedge clk) begin
    if (start) begin
      acc_write <= link_write;
      acc_addr <= link_addr;
      acc_size <= link_size;
      acc_wdata <= link_wdata;
    end
  end

  // response words, held with ack
  always_ff @(posedge clk) begin
    if (acc_valid) begin
      link_error <= acc_error;
      link_rdata <= acc_rdata;
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n)
    !$past(acc_valid) || (link_ack && !acc_valid));

  assert property (@(posedge clk) disable iff (!rst_n)
    !$past(link_ack) || ({link_error, link_rdata} === $past({link_error, link_rdata})));

endmodule
