module teq_ahb (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        ahb_sel,
  input  logic [7:0]  ahb_addr,
  // SEQ and NONSEQ are taken alike
  // verilator lint_off UNUSEDSIGNAL
  input  logic [1:0]  ahb_trans,
  // verilator lint_on UNUSEDSIGNAL
  input  logic        ahb_write,
  input  logic [2:0]  ahb_size,
  input  logic [31:0] ahb_wdata,
  input  logic        ahb_ready,
  output logic [31:0] ahb_rdata,
  output logic        ahb_readyout,
  output logic        ahb_resp,
  input  logic        core_rst_n,
  output logic        link_req,
  output logic        link_write,
  output logic [7:0]  link_addr,
  output logic [2:0]  link_size,
  output logic [31:0] link_wdata,
  input  logic        link_ack,
  input  logic        link_error,
  input  logic [31:0] link_rdata
);

  typedef enum logic [2:0] {
    IDLE,
    DATA,
    HOLD,
    REQUEST,
    REFUSE
  } state_t;

  state_t     state;
  state_t     state_next;
  logic       readyout_next;
  logic       resp_next;
  logic       req_next;
  logic       accept;
  logic       ack_seen;
  logic       core_up;
  logic [1:0] settle;
  logic       settled;

  // synchronizers
  teq_sync #(
    .RESET_VALUE(1'b0)
  ) u_ack_sync (
    .clk  (hclk),
    .rst_n(hresetn),
    .d    (link_ack),
    .q    (ack_seen)
  );

  // resets to "in reset", so that nothing is forwarded before a real sample
  teq_sync #(
    .RESET_VALUE(1'b0)
  ) u_core_rst_sync (
    .clk  (hclk),
    .rst_n(hresetn),
    .d    (core_rst_n),
    .q    (core_up)
  );

  // both synchronizers hold real samples from the second edge after hresetn
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      settle <= 2'b00;
    end else begin
      settle <= {settle[0], 1'b1};
    end
  end

  assign settled = settle[1];

  // bus transfer state
  assign accept = ahb_sel & ahb_trans[1] & ahb_ready & ahb_readyout;

  always_comb begin
    state_next = state;
    readyout_next = 1'b0;
    resp_next = 1'b0;
    req_next = link_req;
    case (state)
      DATA,
      HOLD: begin
        state_next = HOLD;
        if (settled && !core_up) begin
          state_next = REFUSE;
          resp_next = 1'b1;
        end else if (settled && !ack_seen) begin
          state_next = REQUEST;
          req_next = 1'b1;
        end
      end
      REQUEST: begin
        // an acknowledge seen together with the compute reset still completes,
        // because its response words were held before the reset
        if (ack_seen) begin
          req_next = 1'b0;
          state_next = link_error ? REFUSE : IDLE;
          readyout_next = !link_error;
          resp_next = link_error;
        end else if (!core_up) begin
          req_next = 1'b0;
          state_next = REFUSE;
          resp_next = 1'b1;
        end
      end
      REFUSE: begin
        state_next = IDLE;
        readyout_next = 1'b1;
        resp_next = 1'b1;
      end
      default: begin
        state_next = accept ? DATA : IDLE;
        readyout_next = !accept;
        req_next = 1'b0;
      end
    endcase
  end

  // registered outputs; req crosses to clk, so it must come straight from a flop
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      state <= IDLE;
      ahb_readyout <= 1'b1;
      ahb_resp <= 1'b0;
      link_req <= 1'b0;
    end else begin
      state <= state_next;
      ahb_readyout <= readyout_next;
      ahb_resp <= resp_next;
      link_req <= req_next;
    end
  end

  // held words, never reset
  always_ff @(posedge hclk) begin
    if (accept) begin
      link_write <= ahb_write;
      link_addr <= ahb_addr;
      link_size <= ahb_size;
    end
  end

  always_ff @(posedge hclk) begin
    if (state == DATA) begin
      link_wdata <= ahb_wdata;
    end
  end

  always_ff @(posedge hclk) begin
    if (state == REQUEST && ack_seen) begin
      ahb_rdata <= link_rdata;
    end
  end

  // protocol checks, written as plain expressions of $past because synthesis front ends reject sequences
  assert property (@(posedge hclk) disable iff (!hresetn)
    !($past(ahb_resp) && !$past(ahb_readyout)) || (ahb_resp && ahb_readyout));

  assert property (@(posedge hclk) disable iff (!hresetn)
    !(ahb_resp && ahb_readyout) || ($past(ahb_resp) && !$past(ahb_readyout)));

  assert property (@(posedge hclk) disable iff (!hresetn)
    !$past(link_req) || ({link_write, link_addr, link_size, link_wdata}
                         === $past({link_write, link_addr, link_size, link_wdata})));

  assert property (@(posedge hclk) disable iff (!hresetn)
    !($past(ack_seen) && !$past(link_req)) || !link_req);

endmodule
