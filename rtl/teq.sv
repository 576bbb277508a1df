module teq (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rx_valid,
  input  logic [23:0] rx_data,
  input  logic [19:0] ref_in_data,
  input  logic        ref_in_start,
  output logic [19:0] ref_out_data,
  output logic        ref_out_start,
  output logic        fft_valid,
  output logic [31:0] fft_data,
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        ahb_sel,
  input  logic [7:0]  ahb_addr,
  input  logic [1:0]  ahb_trans,
  input  logic        ahb_write,
  input  logic [2:0]  ahb_size,
  input  logic [31:0] ahb_wdata,
  input  logic        ahb_ready,
  output logic [31:0] ahb_rdata,
  output logic        ahb_readyout,
  output logic        ahb_resp,
  input  logic        scan_en,
  input  logic        scan_mode,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [7:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [7:0]  scan_out
);

  logic        core_rst_n;
  logic        link_req;
  logic        link_write;
  logic [7:0]  link_addr;
  logic [2:0]  link_size;
  logic [31:0] link_wdata;
  logic        link_ack;
  logic        link_error;
  logic [31:0] link_rdata;
  logic        acc_valid;
  logic        acc_write;
  logic [7:0]  acc_addr;
  logic [2:0]  acc_size;
  logic [31:0] acc_wdata;
  logic        acc_error;
  logic [31:0] acc_rdata;

  // chains are stitched after placement
  assign scan_out = 8'h00;

  teq_reset_sync u_rst_sync (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_mode (scan_mode),
    .sync_rst_n(core_rst_n)
  );

  teq_ahb u_ahb (
    .hclk        (hclk),
    .hresetn     (hresetn),
    .ahb_sel     (ahb_sel),
    .ahb_addr    (ahb_addr),
    .ahb_trans   (ahb_trans),
    .ahb_write   (ahb_write),
    .ahb_size    (ahb_size),
    .ahb_wdata   (ahb_wdata),
    .ahb_ready   (ahb_ready),
    .ahb_rdata   (ahb_rdata),
    .ahb_readyout(ahb_readyout),
    .ahb_resp    (ahb_resp),
    .core_rst_n  (core_rst_n),
    .link_req    (link_req),
    .link_write  (link_write),
    .link_addr   (link_addr),
    .link_size   (link_size),
    .link_wdata  (link_wdata),
    .link_ack    (link_ack),
    .link_error  (link_error),
    .link_rdata  (link_rdata)
  );

  teq_link u_link (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .link_req  (link_req),
    .link_write(link_write),
    .link_addr (link_addr),
    .link_size (link_size),
    .link_wdata(link_wdata),
    .link_ack  (link_ack),
    .link_error(link_error),
    .link_rdata(link_rdata),
    .acc_valid (acc_valid),
    .acc_write (acc_write),
    .acc_addr  (acc_addr),
    .acc_size  (acc_size),
    .acc_wdata (acc_wdata),
    .acc_error (acc_error),
    .acc_rdata (acc_rdata)
  );

  teq_core u_core (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .rx_valid     (rx_valid),
    .rx_data      (rx_data),
    .ref_in_data  (ref_in_data),
    .ref_in_start (ref_in_start),
    .ref_out_data (ref_out_data),
    .ref_out_start(ref_out_start),
    .fft_valid    (fft_valid),
    .fft_data     (fft_data),
    .acc_valid    (acc_valid),
    .acc_write    (acc_write),
    .acc_addr     (acc_addr),
    .acc_size     (acc_size),
    .acc_wdata    (acc_wdata),
    .acc_error    (acc_error),
    .acc_rdata    (acc_rdata)
  );

endmodule
