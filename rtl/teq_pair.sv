// Row of two abutted Arriswise-TEQ instances (specification, Row of two
// abutted instances). The reference enters at u_west, joins u_west's
// ref_out_* to u_east's ref_in_* pin to pin at the seam, and leaves at
// u_east. The clocks, the resets and the scan controls are shared; every
// other port of each instance is a port of the row, named with teq's prefix
// and the instance's side.
module teq_pair (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        scan_en,
  input  logic        scan_mode,

  // reference into the row (u_west) and out of it (u_east)
  input  logic [19:0] ref_in_data,
  input  logic        ref_in_start,
  output logic [19:0] ref_out_data,
  output logic        ref_out_start,

  // west instance
  input  logic        rx_west_valid,
  input  logic [23:0] rx_west_data,
  output logic        fft_west_valid,
  output logic [31:0] fft_west_data,
  input  logic        ahb_west_sel,
  input  logic [7:0]  ahb_west_addr,
  input  logic [1:0]  ahb_west_trans,
  input  logic        ahb_west_write,
  input  logic [2:0]  ahb_west_size,
  input  logic [31:0] ahb_west_wdata,
  input  logic        ahb_west_ready,
  output logic [31:0] ahb_west_rdata,
  output logic        ahb_west_readyout,
  output logic        ahb_west_resp,
  input  logic [7:0]  scan_west_in,
  output logic [7:0]  scan_west_out,

  // east instance
  input  logic        rx_east_valid,
  input  logic [23:0] rx_east_data,
  output logic        fft_east_valid,
  output logic [31:0] fft_east_data,
  input  logic        ahb_east_sel,
  input  logic [7:0]  ahb_east_addr,
  input  logic [1:0]  ahb_east_trans,
  input  logic        ahb_east_write,
  input  logic [2:0]  ahb_east_size,
  input  logic [31:0] ahb_east_wdata,
  input  logic        ahb_east_ready,
  output logic [31:0] ahb_east_rdata,
  output logic        ahb_east_readyout,
  output logic        ahb_east_resp,
  input  logic [7:0]  scan_east_in,
  output logic [7:0]  scan_east_out
);

  // the reference at the seam, from u_west's ref_out_* to u_east's ref_in_*
  logic [19:0] seam_ref_data;
  logic        seam_ref_start;

  teq u_west (
    .clk          (clk),
    .rst_n        (rst_n),
    .rx_valid     (rx_west_valid),
    .rx_data      (rx_west_data),
    .ref_in_data  (ref_in_data),
    .ref_in_start (ref_in_start),
    .ref_out_data (seam_ref_data),
    .ref_out_start(seam_ref_start),
    .fft_valid    (fft_west_valid),
    .fft_data     (fft_west_data),
    .hclk         (hclk),
    .hresetn      (hresetn),
    .ahb_sel      (ahb_west_sel),
    .ahb_addr     (ahb_west_addr),
    .ahb_trans    (ahb_west_trans),
    .ahb_write    (ahb_west_write),
    .ahb_size     (ahb_west_size),
    .ahb_wdata    (ahb_west_wdata),
    .ahb_ready    (ahb_west_ready),
    .ahb_rdata    (ahb_west_rdata),
    .ahb_readyout (ahb_west_readyout),
    .ahb_resp     (ahb_west_resp),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .scan_in      (scan_west_in),
    .scan_out     (scan_west_out)
  );

  teq u_east (
    .clk          (clk),
    .rst_n        (rst_n),
    .rx_valid     (rx_east_valid),
    .rx_data      (rx_east_data),
    .ref_in_data  (seam_ref_data),
    .ref_in_start (seam_ref_start),
    .ref_out_data (ref_out_data),
    .ref_out_start(ref_out_start),
    .fft_valid    (fft_east_valid),
    .fft_data     (fft_east_data),
    .hclk         (hclk),
    .hresetn      (hresetn),
    .ahb_sel      (ahb_east_sel),
    .ahb_addr     (ahb_east_addr),
    .ahb_trans    (ahb_east_trans),
    .ahb_write    (ahb_east_write),
    .ahb_size     (ahb_east_size),
    .ahb_wdata    (ahb_east_wdata),
    .ahb_ready    (ahb_east_ready),
    .ahb_rdata    (ahb_east_rdata),
    .ahb_readyout (ahb_east_readyout),
    .ahb_resp     (ahb_east_resp),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .scan_in      (scan_east_in),
    .scan_out     (scan_east_out)
  );

endmodule
