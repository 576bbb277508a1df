module teq_pair_tb;

  timeunit 1ps;
  timeprecision 1ps;

  import teq_model_pkg::*;
  import teq_pair_tb_pkg::*;

  // ports
  logic clk = 0;
  logic rst_n = 0;
  logic hclk = 0;
  logic hresetn = 0;
  logic scan_en = 0;
  logic scan_mode = 0;
  logic [19:0] ref_in_data = 0;
  logic ref_in_start = 0;
  wire [19:0] ref_out_data;
  wire ref_out_start;

  logic rx_west_valid = 0;
  logic [23:0] rx_west_data = 0;
  wire fft_west_valid;
  wire [31:0] fft_west_data;
  wire ahb_west_sel;
  wire [7:0] ahb_west_addr;
  wire [1:0] ahb_west_trans;
  wire ahb_west_write;
  wire [2:0] ahb_west_size;
  wire [31:0] ahb_west_wdata;
  wire ahb_west_ready;
  wire [31:0] ahb_west_rdata;
  wire ahb_west_readyout;
  wire ahb_west_resp;
  logic [7:0] scan_west_in = 0;
  wire [7:0] scan_west_out;

  logic rx_east_valid = 0;
  logic [23:0] rx_east_data = 0;
  wire fft_east_valid;
  wire [31:0] fft_east_data;
  wire ahb_east_sel;
  wire [7:0] ahb_east_addr;
  wire [1:0] ahb_east_trans;
  wire ahb_east_write;
  wire [2:0] ahb_east_size;
  wire [31:0] ahb_east_wdata;
  wire ahb_east_ready;
  wire [31:0] ahb_east_rdata;
  wire ahb_east_readyout;
  wire ahb_east_resp;
  logic [7:0] scan_east_in = 0;
  wire [7:0] scan_east_out;

  teq_pair dut (.*);

  teq_pair_side west (
    .clk         (clk),
    .hclk        (hclk),
    .fft_valid   (fft_west_valid),
    .fft_data    (fft_west_data),
    .ahb_sel     (ahb_west_sel),
    .ahb_addr    (ahb_west_addr),
    .ahb_trans   (ahb_west_trans),
    .ahb_write   (ahb_west_write),
    .ahb_size    (ahb_west_size),
    .ahb_wdata   (ahb_west_wdata),
    .ahb_ready   (ahb_west_ready),
    .ahb_rdata   (ahb_west_rdata),
    .ahb_readyout(ahb_west_readyout),
    .ahb_resp    (ahb_west_resp)
  );

  teq_pair_side east (
    .clk         (clk),
    .hclk        (hclk),
    .fft_valid   (fft_east_valid),
    .fft_data    (fft_east_data),
    .ahb_sel     (ahb_east_sel),
    .ahb_addr    (ahb_east_addr),
    .ahb_trans   (ahb_east_trans),
    .ahb_write   (ahb_east_write),
    .ahb_size    (ahb_east_size),
    .ahb_wdata   (ahb_east_wdata),
    .ahb_ready   (ahb_east_ready),
    .ahb_rdata   (ahb_east_rdata),
    .ahb_readyout(ahb_east_readyout),
    .ahb_resp    (ahb_east_resp)
  );

  // run settings
  string test_name = "workload";
  string lead_name = "west";
  bit lead_east = 0;
  int seed = 1;
  int hold_target = 0;
  longint clk_ps = 1000;
  longint hclk_ps = 2000;
  longint hclk_phase = 1;
  longint slow_ps = 2000;
  bit clocks_ready = 0;
  longint unsigned random_rx = 1;
  longint unsigned random_phase = 3;

  longint clk_cycle = 0;
  longint hclk_cycle = 0;
  bit check_clk = 0;
  bit check_ahb = 0;

  function automatic void fail(string message);
    $display("BENCH FAIL %s, row: %s (clk cycle %0d, hclk cycle %0d, time %0d ps)",
             test_name, message, clk_cycle, hclk_cycle, $time);
    $fatal(1, "stopping after the first mismatch");
  endfunction

  function automatic longint clk_edge_time(longint edge_index);
    return clk_ps / 2 + (edge_index - 1) * clk_ps;
  endfunction

  function automatic int min_reset_clk();
    return int'((8 * slow_ps + clk_ps - 1) / clk_ps);
  endfunction

  function automatic int min_reset_hclk();
    return int'((8 * slow_ps + hclk_ps - 1) / hclk_ps);
  endfunction

  // row stream: one valid pattern and one reference, set by the instance that leads the run

  valid_mode_e valid_mode;
  int valid_percent;
  int gap_at_end_percent;
  data_mode_e data_mode;
  int strobe_every;
  int strobe_percent;
  longint strobe_count = 0;
  bit [19:0] ref_hold = 0;
  bit start_hold = 0;
  longint channel_refs[$];

  typedef struct {
    drive_t west;
    bit [23:0] east_data;
  } row_t;

  row_t current_row;
  row_t next_row;
  drive_t current_east;
  drive_t next_east;

  function automatic void take_lead_settings();
    if (lead_east) begin
      valid_mode = east.valid_mode;
      valid_percent = east.valid_percent;
      gap_at_end_percent = east.gap_at_end_percent;
      data_mode = east.data_mode;
      strobe_every = east.strobe_every;
      strobe_percent = east.strobe_percent;
    end else begin
      valid_mode = west.valid_mode;
      valid_percent = west.valid_percent;
      gap_at_end_percent = west.gap_at_end_percent;
      data_mode = west.data_mode;
      strobe_every = west.strobe_every;
      strobe_percent = west.strobe_percent;
    end
  endfunction

  function automatic bit lead_directed(output drive_t d);
    return lead_east ? east.pop_directed(d) : west.pop_directed(d);
  endfunction

  function automatic int lead_pairs_left();
    return lead_east ? east.pairs_left() : west.pairs_left();
  endfunction

  function automatic bit [11:0] sample12(longint value);
    return 12'(sat(value, 12));
  endfunction

  function automatic bit [9:0] reference_symbol();
    int level;
    case (data_mode)
      DATA_CHANNEL: begin
        level = pick(random_rx, 0, 3);
        return 10'((2 * level - 3) * 96);
      end
      DATA_ZERO: return 10'd0;
      default: return 10'(next_random(random_rx));
    endcase
  endfunction

  // each port has a line of its own to the shared reference
  function automatic longint channel_sample(bit east_side, int back);
    longint r0;
    longint r1;
    longint r2;
    int n = channel_refs.size();
    r0 = (n > back) ? channel_refs[n - 1 - back] : 0;
    r1 = (n > back + 1) ? channel_refs[n - 2 - back] : 0;
    r2 = (n > back + 2) ? channel_refs[n - 3 - back] : 0;
    if (east_side) return (4 * (190 * r0 + 100 * r1 - 34 * r2)) / 256 + pick(random_rx, -6, 6);
    return (4 * (205 * r0 + 77 * r1 - 26 * r2)) / 256 + pick(random_rx, -6, 6);
  endfunction

  function automatic bit [23:0] port_samples(bit east_side);
    longint x0;
    longint x1;
    case (data_mode)
      DATA_CHANNEL: begin
        x0 = channel_sample(east_side, 3);
        x1 = channel_sample(east_side, 2);
      end
      DATA_ZERO: begin
        x0 = 0;
        x1 = 0;
      end
      DATA_LARGE: begin
        x0 = (next_random(random_rx) & 1) ? pick(random_rx, 1700, 2047) : -pick(random_rx, 1700, 2048);
        x1 = (next_random(random_rx) & 1) ? pick(random_rx, 1700, 2047) : -pick(random_rx, 1700, 2048);
      end
      default: begin
        x0 = pick(random_rx, -2048, 2047);
        x1 = pick(random_rx, -2048, 2047);
      end
    endcase
    return {sample12(x1), sample12(x0)};
  endfunction

  // The reference advances only in valid cycles of the row's pattern and is held in between,
  // so the east instance, which sees it one cycle late through the west one, finds it in the
  // same valid cycles as its own samples.
  function automatic row_t generate_row();
    row_t row;
    drive_t d;
    bit [23:0] lead_data;
    bit [23:0] other_data;
    int left;
    take_lead_settings();
    if (lead_directed(d)) begin
      lead_data = d.data;
      other_data = port_samples(!lead_east);
    end else begin
      bit [9:0] r0;
      bit [9:0] r1;
      case (valid_mode)
        VALID_ALWAYS: d.valid = 1;
        VALID_NONE: d.valid = 0;
        default: d.valid = pick(random_rx, 1, 100) <= valid_percent;
      endcase
      left = lead_pairs_left();
      if (gap_at_end_percent > 0 && left >= 0 && left <= 3 && pick(random_rx, 1, 100) <= gap_at_end_percent)
        d.valid = 0;
      r0 = reference_symbol();
      r1 = reference_symbol();
      d.ref_data = {r1, r0};
      d.start = 0;
      if (d.valid) begin
        if (strobe_every > 0 && strobe_count % strobe_every == 0) d.start = 1;
        if (strobe_percent > 0 && pick(random_rx, 1, 100) <= strobe_percent) d.start = 1;
        strobe_count++;
        if (data_mode == DATA_CHANNEL) begin
          channel_refs.push_back(longint'($signed(r0)));
          channel_refs.push_back(longint'($signed(r1)));
          while (channel_refs.size() > 8) void'(channel_refs.pop_front());
        end
      end
      lead_data = port_samples(lead_east);
      other_data = port_samples(!lead_east);
    end
    if (d.valid) begin
      ref_hold = d.ref_data;
      start_hold = d.start;
    end else begin
      d.ref_data = ref_hold;
      d.start = start_hold;
    end
    row.west = d;
    row.west.data = lead_east ? other_data : lead_data;
    row.east_data = lead_east ? lead_data : other_data;
    return row;
  endfunction

  // what the east instance sees one cycle after the west one: the same valid pattern and the
  // reference from the west instance's ref_out_*
  function automatic drive_t east_view(row_t row);
    drive_t d = row.west;
    d.data = row.east_data;
    return d;
  endfunction

  // compute side

  int compute_reset_request = 0;
  int compute_reset_left = 0;
  bit rst_n_level = 0;
  bit scan_mode_level = 0;
  bit [20:0] ref_in_seen[2];
  int ref_in_known = 0;

  function automatic void take_compute_reset();
    int request = compute_reset_request;
    longint release_time;
    if (west.compute_reset_request > request) request = west.compute_reset_request;
    if (east.compute_reset_request > request) request = east.compute_reset_request;
    compute_reset_request = 0;
    west.compute_reset_request = 0;
    east.compute_reset_request = 0;
    if (request == 0) return;
    compute_reset_left = request;
    release_time = clk_edge_time(clk_cycle + compute_reset_left) + clk_ps / 4;
    west.compute_reset_begins(release_time);
    east.compute_reset_begins(release_time);
  endfunction

  initial begin : compute_side
    wait (clocks_ready);
    current_row = '{west: '{valid: 0, data: 0, ref_data: 0, start: 0}, east_data: 0};
    next_row = current_row;
    current_east = current_row.west;
    next_east = current_east;
    forever begin
      @(posedge clk);
      clk_cycle++;
      #(clk_ps / 4);
      take_compute_reset();
      if (compute_reset_left > 0) begin
        rst_n_level = 0;
        compute_reset_left--;
      end else begin
        rst_n_level = 1;
      end
      scan_mode_level = west.scan_mode_level | east.scan_mode_level;
      rst_n = rst_n_level;
      scan_mode = scan_mode_level;
      current_row = next_row;
      current_east = next_east;
      rx_west_valid = current_row.west.valid;
      rx_west_data = current_row.west.data;
      ref_in_data = current_row.west.ref_data;
      ref_in_start = current_row.west.start;
      rx_east_valid = current_east.valid;
      rx_east_data = current_east.data;
      west.compute_drive(rst_n_level, scan_mode_level, current_row.west);
      east.compute_drive(rst_n_level, scan_mode_level, current_east);
      #(clk_ps / 2);

      // the row's reference output is its input two cycles before, in reset too
      if (check_clk && ref_in_known >= 2 && {ref_out_start, ref_out_data} !== ref_in_seen[1])
        fail($sformatf("ref_out %h/%b, expected %h/%b", ref_out_data, ref_out_start, ref_in_seen[1][19:0], ref_in_seen[1][20]));
      west.compute_cycle(check_clk);
      east.compute_cycle(check_clk);
      ref_in_seen[1] = ref_in_seen[0];
      ref_in_seen[0] = {current_row.west.start, current_row.west.ref_data};
      if (ref_in_known < 2) ref_in_known++;

      next_east = east_view(current_row);
      next_row = generate_row();
    end
  end

  // fabric side: the shared hresetn, then each instance's bus

  int fabric_reset_request = 0;
  int fabric_reset_left = 0;
  bit current_hresetn = 0;
  bit hresetn_next = 0;
  bit fabric_in_reset = 1;

  function automatic void take_fabric_reset();
    int request = fabric_reset_request;
    if (west.fabric_reset_request > request) request = west.fabric_reset_request;
    if (east.fabric_reset_request > request) request = east.fabric_reset_request;
    fabric_reset_request = 0;
    west.fabric_reset_request = 0;
    east.fabric_reset_request = 0;
    if (request > 0) fabric_reset_left = request;
  endfunction

  initial begin : fabric_side
    wait (clocks_ready);
    forever begin
      @(posedge hclk);
      hclk_cycle++;
      #(hclk_ps / 4);
      fabric_in_reset = !current_hresetn;
      current_hresetn = hresetn_next;
      hresetn = hresetn_next;
      west.fabric_drive(fabric_in_reset, current_hresetn);
      east.fabric_drive(fabric_in_reset, current_hresetn);
      #(hclk_ps / 2);
      take_fabric_reset();
      if (fabric_reset_left > 0) begin
        hresetn_next = 0;
        fabric_reset_left--;
      end else begin
        hresetn_next = 1;
      end
      west.bus_cycle(hresetn_next, check_ahb);
      east.bus_cycle(hresetn_next, check_ahb);
    end
  end

  // top level

  initial begin : watchdog
    wait (clocks_ready);
    #(longint'(300000) * clk_ps);
    fail("run exceeded its cycle limit");
  end

  function automatic longint output_msps(longint samples, longint cycles);
    return longint'(real'(samples) * 1.0e6 / (real'(cycles) * real'(clk_ps)));
  endfunction

  task automatic run_led();
    if (lead_east) begin
      fork
        begin
          east.run_test();
          west.background_stop = 1;
        end
        west.run_background();
      join
    end else begin
      fork
        begin
          west.run_test();
          east.background_stop = 1;
        end
        east.run_background();
      join
    end
  endtask

  initial begin : main
    real period_ns;
    real hclk_ns;
    real hclk_ratio;
    bit [31:0] west_id;
    bit [31:0] east_id;
    bit west_err;
    bit east_err;
    int latency;
    int update;
    longint msps;

    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("lead=%s", lead_name));
    void'($value$plusargs("hold_target=%d", hold_target));
    void'($value$plusargs("seed=%d", seed));
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.0;
    clk_ps = longint'(period_ns * 250.0) * 4;
    if ($value$plusargs("hclk_ns=%f", hclk_ns)) hclk_ps = longint'(hclk_ns * 250.0) * 4;
    else if ($value$plusargs("hclk_ratio=%f", hclk_ratio)) hclk_ps = longint'(hclk_ratio * real'(clk_ps) / 4.0) * 4;
    else hclk_ps = 2 * clk_ps;
    if (clk_ps < 8 || hclk_ps < 8) fail("clock periods too short");
    if (lead_name != "west" && lead_name != "east") fail($sformatf("unknown instance %s", lead_name));
    lead_east = lead_name == "east";
    slow_ps = (clk_ps > hclk_ps) ? clk_ps : hclk_ps;
    random_rx = 64'h9E37_79B9_7F4A_7C15 ^ longint'(seed);
    random_phase = 64'h1656_67B1_9E37_79F9 ^ (longint'(seed) << 16);
    // odd phase, so no fabric edge meets a compute edge or sample point
    hclk_phase = 2 * longint'(next_random(random_phase) % (hclk_ps / 2)) + 1;
    west.configure("west", test_name, hold_target, clk_ps, hclk_ps, hclk_phase,
                   64'hC2B2_AE3D_27D4_EB4F ^ (longint'(seed) << 8), 64'h27D4_EB2F_1656_67C5 ^ (longint'(seed) << 16));
    east.configure("east", test_name, hold_target, clk_ps, hclk_ps, hclk_phase,
                   64'h85EB_CA77_C2B2_AE63 ^ (longint'(seed) << 8), 64'h94D0_49BB_1331_11EB ^ (longint'(seed) << 16));
    $display("RUN %s led by %s, seed %0d clk %0d ps hclk %0d ps phase %0d ps TAPS %0d", test_name, lead_name, seed,
             clk_ps, hclk_ps, hclk_phase, TAPS);

    clocks_ready = 1;
    fork
      forever begin
        #(clk_ps / 2);
        clk = ~clk;
      end
      begin
        #(hclk_phase);
        forever begin
          #(hclk_ps / 2);
          hclk = ~hclk;
        end
      end
    join_none

    // both resets at the minimum length, the compute domain released first
    compute_reset_request = min_reset_clk() + 2;
    fabric_reset_request = min_reset_hclk() + 4;
    wait (clk_cycle > min_reset_clk() + 3);
    check_clk = 1;
    wait (hclk_cycle > min_reset_hclk() + 6);
    check_ahb = 1;
    #(4 * slow_ps);

    fork
      west.reg_read(ADDR_ID, west_id, west_err);
      east.reg_read(ADDR_ID, east_id, east_err);
    join
    if (west_err || west_id !== ID_VALUE) fail($sformatf("west ID read %h", west_id));
    if (east_err || east_id !== ID_VALUE) fail($sformatf("east ID read %h", east_id));

    // the workload trains both instances alike; every other test is led by one instance while
    // the other one keeps its own traffic going
    if (test_name == "workload") begin
      fork
        west.run_workload();
        east.run_workload();
      join
    end else begin
      run_led();
    end

    repeat (20) @(posedge clk);

    // figures of the slower instance
    update = 0;
    msps = -1;
    latency = (west.latency_max > east.latency_max) ? west.latency_max : east.latency_max;
    if (west.updates_measured > 0) update = west.update_max;
    if (east.updates_measured > 0 && east.update_max > update) update = east.update_max;
    if (west.window_cycles > 0) msps = output_msps(west.window_samples, west.window_cycles);
    if (east.window_cycles > 0 && (msps < 0 || output_msps(east.window_samples, east.window_cycles) < msps))
      msps = output_msps(east.window_samples, east.window_cycles);
    if (latency > 0) $display("FIGURE latency_cycles %0d", latency);
    if (update > 0) $display("FIGURE update_cycles %0d", update);
    if (msps >= 0) $display("FIGURE output_msps %0d", msps);
    $display("SUMMARY clk cycles %0d; west: accesses %0d, updates %0d, latency %0d, update %0d; east: accesses %0d, updates %0d, latency %0d, update %0d",
             clk_cycle, west.accesses_checked, west.hypotheses[0].updates, west.latency_max, west.update_max,
             east.accesses_checked, east.hypotheses[0].updates, east.latency_max, east.update_max);
    $display("BENCH PASS");
    $finish;
  end

endmodule
