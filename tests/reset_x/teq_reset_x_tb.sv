`timescale 1ps / 1ps

module teq_reset_x_tb;

  // run settings
  string scenario = "both";
  longint clk_ps = 1000;
  longint hclk_ps = 2000;
  longint reset_ps;
  longint reset_hclk_edges;

  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b1;
  logic hresetn = 1'b1;
  logic rx_valid = 1'b0;
  logic [23:0] rx_data = '0;
  logic [19:0] ref_in_data = '0;
  logic ref_in_start = 1'b0;
  logic ahb_sel = 1'b0;
  logic [7:0] ahb_addr = '0;
  logic [1:0] ahb_trans = 2'b00;
  logic ahb_write = 1'b0;
  logic [2:0] ahb_size = 3'd2;
  logic [31:0] ahb_wdata = '0;
  logic ahb_ready = 1'b1;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [7:0] scan_in = '0;

  wire [19:0] ref_out_data;
  wire ref_out_start;
  wire fft_valid;
  wire [31:0] fft_data;
  wire [31:0] ahb_rdata;
  wire ahb_readyout;
  wire ahb_resp;
  wire [7:0] scan_out;

  teq dut (.*);

  // clocks
  bit clocks_on = 1'b0;

  initial begin
    wait (clocks_on);
    forever begin
      #(clk_ps / 2) clk = 1'b1;
      #(clk_ps - clk_ps / 2) clk = 1'b0;
    end
  end

  // hclk starts out of phase with clk, since the two are asynchronous
  initial begin
    wait (clocks_on);
    #(clk_ps * 3 / 7);
    forever begin
      #(hclk_ps / 2) hclk = 1'b1;
      #(hclk_ps - hclk_ps / 2) hclk = 1'b0;
    end
  end

  // sample stream, known in every cycle
  int unsigned sample_count = 0;

  always @(posedge clk) begin
    #(clk_ps / 4);
    sample_count <= sample_count + 1;
    rx_valid <= sample_count[1:0] != 2'd3;
    rx_data <= {sample_count[11:0] ^ 12'h5A3, sample_count[11:0]};
    ref_in_data <= {sample_count[9:0], ~sample_count[9:0]};
    ref_in_start <= sample_count[3:0] == 4'd0;
  end

  // Each output is checked from the first edge of its own clock at which its
  // reset acts. rst_n clears the synchronizer at once, so the compute
  // registers see it at the next clk edge. ref_out_start has no reset and
  // must be known from the first clk edge.
  bit compute_armed = 1'b0;
  bit fabric_armed = 1'b0;
  bit forward_armed = 1'b0;
  bit finished = 1'b0;
  int unsigned samples = 0;
  int unsigned failures = 0;

  always @(posedge clk) begin
    forward_armed <= 1'b1;
    if (rst_n === 1'b0) begin
      compute_armed <= 1'b1;
    end
  end

  always @(posedge hclk) begin
    if (hresetn === 1'b0) begin
      fabric_armed <= 1'b1;
    end
  end

  function automatic string unknown_outputs(bit all_outputs);
    string names = "";
    if ((all_outputs || compute_armed) && $isunknown(fft_valid)) names = {names, " fft_valid"};
    if ((all_outputs || fabric_armed) && $isunknown(ahb_readyout)) names = {names, " ahb_readyout"};
    if ((all_outputs || fabric_armed) && $isunknown(ahb_resp)) names = {names, " ahb_resp"};
    if ((all_outputs || forward_armed) && $isunknown(ref_out_start)) names = {names, " ref_out_start"};
    return names;
  endfunction

  task automatic sample_outputs(string clock_name);
    string names;
    if (finished || !(compute_armed || fabric_armed || forward_armed)) begin
      return;
    end
    samples++;
    names = unknown_outputs(1'b0);
    if (names != "") begin
      failures++;
      if (failures <= 10) begin
        $display("reset_x: %s: at %0t ps (%s falling) unknown:%s", scenario, $time, clock_name, names);
      end
    end
  endtask

  always @(negedge clk) sample_outputs("clk");
  always @(negedge hclk) sample_outputs("hclk");

  // resets at the minimum length
  task automatic compute_reset();
    rst_n = 1'b0;
    #(reset_ps);
    rst_n = 1'b1;
  endtask

  // hresetn is asserted and released a quarter period after an hclk edge
  task automatic fabric_reset(bit from_start);
    if (!from_start) begin
      @(posedge hclk);
      #(hclk_ps / 4);
    end
    hresetn = 1'b0;
    repeat (reset_hclk_edges) @(posedge hclk);
    #(hclk_ps / 4);
    hresetn = 1'b1;
  endtask

  // accesses, the first in the first hclk cycle after the last release
  int unsigned accesses = 0;
  int unsigned completed = 0;

  task automatic access(bit write, bit [7:0] address, bit [31:0] data);
    int unsigned waited;
    string response;
    accesses++;
    @(posedge hclk);
    #(hclk_ps / 4);
    ahb_sel = 1'b1;
    ahb_trans = 2'b10;
    ahb_addr = address;
    ahb_write = write;
    ahb_size = 3'd2;
    @(posedge hclk);
    #(hclk_ps / 4);
    ahb_sel = 1'b0;
    ahb_trans = 2'b00;
    ahb_wdata = data;
    waited = 0;
    do begin
      @(posedge hclk);
      waited++;
    end while (ahb_readyout !== 1'b1 && waited < 200);
    if (ahb_readyout !== 1'b1) begin
      response = "no completion";
    end else begin
      completed++;
      response = ahb_resp === 1'b1 ? "ERROR" : ahb_resp === 1'b0 ? "OKAY" : "unknown";
    end
    $display("reset_x: %s: %s 0x%02h: %s after %0d hclk cycles%s", scenario, write ? "write" : "read",
             address, response, waited, write ? "" : $sformatf(", ahb_rdata %h", ahb_rdata));
    #(hclk_ps / 4);
    ahb_wdata = '0;
  endtask

  string unknown_at_start;

  initial begin
    void'($value$plusargs("reset=%s", scenario));
    void'($value$plusargs("clk_ps=%d", clk_ps));
    void'($value$plusargs("hclk_ps=%d", hclk_ps));
    reset_ps = 8 * (clk_ps > hclk_ps ? clk_ps : hclk_ps);
    reset_hclk_edges = (reset_ps + hclk_ps - 1) / hclk_ps;
    if (scenario != "both" && scenario != "compute" && scenario != "fabric") begin
      $fatal(1, "reset_x: unknown scenario %s", scenario);
    end

    // Assertions stay off until both domains have been reset, because they
    // cannot hold on the unknown state that the run starts from.
    $assertoff(0, dut);

    // every register starts unknown
    #1;
    unknown_at_start = unknown_outputs(1'b1);
    clocks_on = 1'b1;

    // The reset under test comes first, so that it starts from the unknown
    // state. In a run of one reset alone the other follows it.
    case (scenario)
      "compute": begin
        compute_reset();
        #(2 * reset_ps / 8);
        fabric_reset(1'b0);
      end
      "fabric": begin
        fabric_reset(1'b1);
        #(2 * reset_ps / 8);
        #(clk_ps * 3 / 11);
        compute_reset();
      end
      default: begin
        fork
          compute_reset();
          fabric_reset(1'b1);
        join
      end
    endcase

    $asserton(0, dut);
    access(1'b0, 8'h00, '0);
    #(16 * reset_ps / 8);
    access(1'b1, 8'h0C, 32'd5);
    access(1'b0, 8'h0C, '0);
    access(1'b0, 8'h08, '0);
    #(4 * reset_ps / 8);
    finished = 1'b1;

    if (unknown_at_start == "") begin
      $error("reset_x: %s: no control output was unknown at the start, so the run shows nothing", scenario);
    end
    if (!(compute_armed && fabric_armed && forward_armed) || samples == 0) begin
      $error("reset_x: %s: the check never covered every output", scenario);
    end
    if (completed != accesses) begin
      $error("reset_x: %s: %0d of %0d accesses did not complete", scenario, accesses - completed, accesses);
    end
    $display("reset_x: %s: unknown at the start:%s", scenario, unknown_at_start);
    if (failures != 0) begin
      $error("reset_x: %s: FAIL, %0d of %0d samples had an unknown control output", scenario, failures, samples);
    end else if (unknown_at_start != "" && samples != 0 && completed == accesses) begin
      $display("reset_x: %s: PASS, %0d samples, every control output known once its reset acted", scenario, samples);
    end
    $finish;
  end

endmodule
