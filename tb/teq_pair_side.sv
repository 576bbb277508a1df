module teq_pair_side (
  input  logic        clk,
  input  logic        hclk,
  input  logic        fft_valid,
  input  logic [31:0] fft_data,
  output logic        ahb_sel,
  output logic [7:0]  ahb_addr,
  output logic [1:0]  ahb_trans,
  output logic        ahb_write,
  output logic [2:0]  ahb_size,
  output logic [31:0] ahb_wdata,
  output logic        ahb_ready,
  input  logic [31:0] ahb_rdata,
  input  logic        ahb_readyout,
  input  logic        ahb_resp
);

  timeunit 1ps;
  timeprecision 1ps;

  import teq_model_pkg::*;
  import teq_pair_tb_pkg::*;

  localparam int MAX_HYPOTHESES = 256;
  localparam int ACCESS_TIMEOUT_HCLK = 400;

  // run settings, given by the row bench
  string name = "west";
  string test_name = "workload";
  int hold_target = 0;
  longint clk_ps = 1000;
  longint hclk_ps = 2000;
  longint hclk_phase = 1;
  longint slow_ps = 2000;
  longint gap_hclk = 8;
  longint unsigned random_bus = 2;
  longint unsigned random_scenario = 3;
  bit background_stop = 0;

  // stream settings, read by the row bench from the side that leads the run
  valid_mode_e valid_mode = VALID_NONE;
  int valid_percent = 100;
  int gap_at_end_percent = 0;
  data_mode_e data_mode = DATA_RANDOM;
  int strobe_every = 0;
  int strobe_percent = 0;
  drive_t pair_q[$];
  bit scan_mode_level = 0;

  // reset requests, taken by the row bench for both sides
  int compute_reset_request = 0;
  int fabric_reset_request = 0;

  // clock edge times in ps; edge 1 is the first rising edge
  function automatic longint clk_edge_time(longint edge_index);
    return clk_ps / 2 + (edge_index - 1) * clk_ps;
  endfunction

  function automatic longint hclk_edge_time(longint edge_index);
    return hclk_phase + hclk_ps / 2 + (edge_index - 1) * hclk_ps;
  endfunction

  function automatic longint first_clk_edge_after(longint t);
    if (t < clk_ps / 2) return 1;
    return (t - clk_ps / 2) / clk_ps + 2;
  endfunction

  function automatic longint last_clk_edge_before(longint t);
    if (t <= clk_ps / 2) return 0;
    return (t - clk_ps / 2 - 1) / clk_ps + 1;
  endfunction

  function automatic longint first_hclk_edge_after(longint t);
    if (t < hclk_phase + hclk_ps / 2) return 1;
    return (t - hclk_phase - hclk_ps / 2) / hclk_ps + 2;
  endfunction

  // results
  teq_model hypotheses[$];
  int errors = 0;
  longint clk_cycle = 0;
  longint hclk_cycle = 0;

  function automatic void fail(string message);
    $display("BENCH FAIL %s, %s instance: %s (clk cycle %0d, hclk cycle %0d, time %0d ps)",
             test_name, name, message, clk_cycle, hclk_cycle, $time);
    errors++;
    $fatal(1, "stopping after the first mismatch");
  endfunction

  function automatic void configure(string side_name, string test, int hold, longint clk_period, longint hclk_period,
                                    longint phase, longint unsigned seed_bus, longint unsigned seed_scenario);
    name = side_name;
    test_name = test;
    hold_target = hold;
    clk_ps = clk_period;
    hclk_ps = hclk_period;
    hclk_phase = phase;
    slow_ps = (clk_ps > hclk_ps) ? clk_ps : hclk_ps;
    gap_hclk = (4 * clk_ps + 4 * hclk_ps + hclk_ps - 1) / hclk_ps - 1;
    random_bus = seed_bus;
    random_scenario = seed_scenario;
    hypotheses.push_back(teq_model::new_at(1));
  endfunction

  initial begin
    ahb_sel = 0;
    ahb_addr = 0;
    ahb_trans = 0;
    ahb_write = 0;
    ahb_size = 0;
    ahb_wdata = 0;
  end

  initial forever begin
    @(posedge clk);
    clk_cycle++;
  end

  initial forever begin
    @(posedge hclk);
    hclk_cycle++;
  end

  // model hypotheses

  bit access_open = 0;
  bus_request access_request;
  longint access_first_edge;
  longint access_lo;
  longint access_hi;
  bit access_lost;
  longint accesses_checked = 0;
  int hypotheses_peak = 1;

  // compute reset history for the refusal window
  longint compute_reset_start[$];
  longint compute_reset_end[$];
  bit compute_reset_active = 0;
  longint compute_release_time = 0;
  longint fabric_release_time = -1;
  longint last_disturb_time = 0;
  longint last_done_hcyc = 0;
  longint last_response_edge = 0;
  bit channel_clean = 1;

  function automatic bit compute_reset_seen(longint from_time, longint to_time);
    foreach (compute_reset_start[i]) begin
      if (compute_reset_start[i] <= to_time && compute_reset_end[i] + 3 * hclk_ps >= from_time) return 1;
    end
    return 0;
  endfunction

  // hypotheses that differ only in when the access was taken keep the earliest take
  function automatic void dedupe();
    teq_model kept[$];
    foreach (hypotheses[i]) begin
      bit found = 0;
      foreach (kept[j]) begin
        longint cycle = hypotheses[i].now.access_cycle;
        hypotheses[i].now.access_cycle = kept[j].now.access_cycle;
        if (kept[j].same(hypotheses[i])) begin
          found = 1;
          if (cycle < kept[j].now.access_cycle) kept[j].now.access_cycle = cycle;
        end
        hypotheses[i].now.access_cycle = cycle;
      end
      if (!found) kept.push_back(hypotheses[i]);
    end
    hypotheses = kept;
    if (hypotheses.size() > hypotheses_peak) hypotheses_peak = hypotheses.size();
    if (hypotheses.size() > MAX_HYPOTHESES) fail("too many open hypotheses about access timing");
  endfunction

  function automatic int pairs_left();
    return hypotheses[0].pairs_left();
  endfunction

  function automatic bit pop_directed(output drive_t d);
    if (pair_q.size() == 0) return 0;
    d = pair_q.pop_front();
    return 1;
  endfunction

  // compute side: what this instance is given, and what it must show

  drive_t current_pair;
  bit rst_n_level = 0;
  bit scan_mode_now = 0;

  longint latency_q[$];
  int latency_max = 0;
  int update_max = 0;
  longint update_resolved = -1;
  int updates_measured = 0;
  bit window_on = 0;
  bit measure_update = 0;
  longint window_cycles = 0;
  longint window_samples = 0;

  function automatic void compute_drive(bit rst_level, bit scan_level, drive_t pair);
    rst_n_level = rst_level;
    scan_mode_now = scan_level;
    current_pair = pair;
  endfunction

  function automatic void compute_reset_begins(longint release_time);
    compute_release_time = release_time;
    if (!compute_reset_active) begin
      compute_reset_start.push_back($time);
      compute_reset_end.push_back(NEVER);
      compute_reset_active = 1;
    end
    if (access_open && !access_lost) access_hi = NEVER;
  endfunction

  function automatic void take_window(longint n);
    teq_model kept[$];
    bit allowed;
    bit err;
    bit [31:0] rdata;
    if (!access_open) return;
    allowed = !hypotheses[0].reset_at_next_edge(rst_n_level, scan_mode_now) && hypotheses[0].now.last_reset_edge < access_first_edge;
    foreach (hypotheses[i]) begin
      teq_model h = hypotheses[i];
      if (h.now.access != ACCESS_OPEN || n < access_lo) begin
        kept.push_back(h);
      end else if (n <= access_hi) begin
        if (allowed) begin
          teq_model taken = h.copy();
          taken.take(access_request.addr, access_request.write, access_request.size, access_request.wdata, err, rdata);
          taken.now.access = ACCESS_TAKEN;
          taken.now.access_cycle = n;
          taken.now.access_err = err;
          taken.now.access_rdata = rdata;
          kept.push_back(taken);
        end
        if (n < access_hi || access_lost || !allowed) kept.push_back(h);
      end else if (access_lost) begin
        kept.push_back(h);
      end
    end
    if (kept.size() == 0)
      fail($sformatf("access 0x%02h %s was not taken in clk cycles %0d..%0d", access_request.addr,
                     access_request.write ? "write" : "read", access_lo, access_hi));
    hypotheses = kept;
    if (access_lost && n >= access_hi) begin
      foreach (hypotheses[i]) hypotheses[i].now.access = ACCESS_NONE;
      access_open = 0;
    end
  endfunction

  function automatic void compute_cycle(bit check_clk);
    logic valid_out;
    logic [31:0] data_out;
    teq_model kept[$];
    bit reset_edge;

    valid_out = fft_valid;
    data_out = fft_data;
    if (check_clk) begin
      foreach (hypotheses[i]) begin
        if (hypotheses[i].now.fft_valid === valid_out && hypotheses[i].now.fft_data === data_out) kept.push_back(hypotheses[i]);
      end
      if (kept.size() == 0)
        fail($sformatf("fft_valid %b fft_data %h, expected %b %h (pair of clk cycle %0d)",
                       valid_out, data_out, hypotheses[0].now.fft_valid, hypotheses[0].now.fft_data, hypotheses[0].now.fft_info.arrival));
      hypotheses = kept;
      if (valid_out === 1'b1) begin
        out_t info = hypotheses[0].now.fft_info;
        if (latency_q.size() == 0) fail("fft_valid with no pair in flight");
        else begin
          int latency = int'(clk_cycle - latency_q.pop_front());
          if (latency > latency_max) latency_max = latency;
        end
        if (measure_update && info.update_c0 > update_resolved && info.data != info.data_old && data_out === info.data) begin
          int cycles = int'(info.arrival + 2 - info.update_c0);
          if (cycles > update_max) update_max = cycles;
          update_resolved = info.update_c0;
          updates_measured++;
        end
        if (window_on) window_samples += 2;
      end
      if (window_on) window_cycles++;
    end

    take_window(clk_cycle);

    reset_edge = hypotheses[0].reset_at_next_edge(rst_n_level, scan_mode_now);
    foreach (hypotheses[i]) hypotheses[i].step(rst_n_level, scan_mode_now, current_pair.valid, current_pair.data, current_pair.ref_data, current_pair.start);
    dedupe();
    if (reset_edge) begin
      latency_q.delete();
      if (!compute_reset_active) begin
        compute_reset_start.push_back(clk_edge_time(clk_cycle));
        compute_reset_end.push_back(NEVER);
        compute_reset_active = 1;
      end
      compute_reset_end[compute_reset_end.size() - 1] = NEVER;
      if (access_open) access_hi = access_lost ? access_hi : NEVER;
    end else begin
      if (compute_reset_active) begin
        compute_reset_end[compute_reset_end.size() - 1] = clk_edge_time(clk_cycle);
        compute_reset_active = 0;
        last_disturb_time = clk_edge_time(clk_cycle + 1) + 3 * hclk_ps;
      end
      if (current_pair.valid) latency_q.push_back(clk_cycle);
    end
  endfunction

  // AHB-Lite manager and monitor

  bus_request bus_q[$];
  bus_state_e bus_state = BUS_NONE;
  bus_state_e bus_state_next = BUS_NONE;
  bus_request bus_cur;
  bus_request bus_address;
  bus_request bus_address_next;
  bit other_ready = 1;
  bit other_ready_next = 1;
  bit current_hresetn = 0;
  bit fabric_in_reset = 1;
  int wait_cycles = 0;
  logic [31:0] rdata_last;
  bit rdata_sampled = 0;
  bit transfer_cut = 0;
  int first_after_fabric_reset = 0;
  int first_after_compute_reset = 0;

  struct packed {
    bit sel;
    bit [7:0] addr;
    bit [1:0] trans;
    bit write;
    bit [2:0] size;
    bit [31:0] wdata;
  } bus_drive = '0;

  assign ahb_ready = (bus_state != BUS_NONE) ? ahb_readyout : other_ready;

  function automatic longint predicted_take(longint address_cycle);
    return first_clk_edge_after(hclk_edge_time(address_cycle + 2)) + 2;
  endfunction

  // The request rises at the edge that captures the write data, or later when the previous
  // handshake is still closing: the compute side lowers ack two edges after it sees req fall at
  // the previous response edge, and the fabric raises the next req at the end of the cycle in
  // which its synchronizer first shows ack low.
  function automatic void open_access(bus_request r, longint accept_edge);
    longint req_edge = accept_edge + 1;
    bit tight;
    if (access_open) fail("bench: an access opened while the previous one is unresolved");
    if (last_response_edge > 0) begin
      longint ack_fall = first_clk_edge_after(hclk_edge_time(last_response_edge)) + 2;
      longint ack_low_seen = first_hclk_edge_after(clk_edge_time(ack_fall)) + 1;
      if (ack_low_seen + 1 > req_edge) req_edge = ack_low_seen + 1;
    end
    access_open = 1;
    access_request = r;
    access_lost = 0;
    access_first_edge = first_clk_edge_after(hclk_edge_time(req_edge));
    access_lo = access_first_edge + 2;
    tight = !compute_reset_active && rst_n_level && channel_clean
            && hclk_edge_time(accept_edge) >= last_disturb_time + 4 * clk_ps + 8 * hclk_ps;
    // a synchronizer may resolve one cycle late, so a quiet channel allows two take cycles;
    // after a reset the request waits on synchronizers that are not modelled here
    if (!tight) access_lo = first_clk_edge_after(hclk_edge_time(accept_edge + 1)) + 2;
    access_hi = tight ? access_lo + 1 : NEVER;
    foreach (hypotheses[i]) hypotheses[i].now.access = ACCESS_OPEN;
  endfunction

  function automatic void resolve_access(bit err, logic [31:0] rdata, longint response_edge);
    teq_model kept[$];
    longint bound = hclk_edge_time(response_edge - 1);
    bit reset_err = compute_reset_seen(hclk_edge_time(access_request.accept_edge) - hclk_ps,
                                       hclk_edge_time(response_edge));
    last_response_edge = response_edge;
    channel_clean = !reset_err;
    foreach (hypotheses[i]) begin
      teq_model h = hypotheses[i];
      bit ok = 0;
      if (h.now.access == ACCESS_TAKEN && clk_edge_time(h.now.access_cycle + 1) < bound) begin
        if (err) ok = h.now.access_err || reset_err;
        else ok = !h.now.access_err && (access_request.write || rdata === h.now.access_rdata);
      end else if (h.now.access == ACCESS_OPEN) begin
        ok = err && reset_err;
      end
      if (ok) begin
        h.now.access = ACCESS_NONE;
        kept.push_back(h);
      end
    end
    if (kept.size() == 0) begin
      teq_model h = hypotheses[0];
      fail($sformatf("%s 0x%02h (size %0d, wdata %h) ended %s rdata %h; expected %s rdata %h%s",
                     access_request.write ? "write" : "read", access_request.addr, access_request.size, access_request.wdata,
                     err ? "ERROR" : "OKAY", rdata,
                     h.now.access == ACCESS_TAKEN ? (h.now.access_err ? "ERROR" : "OKAY") : "not taken",
                     h.now.access_rdata,
                     h.now.access == ACCESS_TAKEN ? $sformatf(" (taken in clk cycle %0d)", h.now.access_cycle) : ""));
    end
    hypotheses = kept;
    dedupe();
    access_open = 0;
    accesses_checked++;
  endfunction

  function automatic void lose_access(longint reset_edge);
    channel_clean = 0;
    if (!access_open || access_lost) return;
    if (access_request.accept_edge + 1 >= reset_edge) begin
      foreach (hypotheses[i]) hypotheses[i].now.access = ACCESS_NONE;
      access_open = 0;
      return;
    end
    access_lost = 1;
    access_hi = last_clk_edge_before(hclk_edge_time(reset_edge)) + 2;
    if (access_hi < access_lo) begin
      foreach (hypotheses[i]) hypotheses[i].now.access = ACCESS_NONE;
      access_open = 0;
    end
  endfunction

  function automatic void drive_filler(bit allow_stall);
    int choice = pick(random_bus, 0, allow_stall ? 3 : 2);
    bus_drive.addr = 8'(next_random(random_bus));
    bus_drive.write = next_random(random_bus) & 1;
    bus_drive.size = 3'(next_random(random_bus));
    case (choice)
      0: begin
        bus_drive.sel = 0;
        bus_drive.trans = 2'(next_random(random_bus));
      end
      1, 2: begin
        bus_drive.sel = 1;
        bus_drive.trans = {1'b0, 1'(next_random(random_bus))};
      end
      default: begin
        bus_drive.sel = 1;
        bus_drive.trans = 2'b10;
        other_ready_next = 0;
      end
    endcase
  endfunction

  // the row bench drives the shared hresetn a quarter cycle after each hclk edge, then the bus
  function automatic void fabric_drive(bit was_in_reset, bit hresetn_level);
    fabric_in_reset = was_in_reset;
    current_hresetn = hresetn_level;
    if (current_hresetn && fabric_in_reset) begin
      fabric_release_time = hclk_edge_time(hclk_cycle + 1);
      if (fabric_release_time + 3 * hclk_ps > last_disturb_time) last_disturb_time = fabric_release_time + 3 * hclk_ps;
    end
    bus_state = bus_state_next;
    bus_address = bus_address_next;
    other_ready = other_ready_next;
    ahb_sel = bus_drive.sel;
    ahb_addr = bus_drive.addr;
    ahb_trans = bus_drive.trans;
    ahb_write = bus_drive.write;
    ahb_size = bus_drive.size;
    ahb_wdata = bus_drive.wdata;
  endfunction

  function automatic void bus_cycle(bit hresetn_next, bit check_ahb);
    logic readyout;
    logic response;
    logic [31:0] read_data;
    logic ready_now;

    readyout = ahb_readyout;
    response = ahb_resp;
    read_data = ahb_rdata;
    ready_now = (bus_state != BUS_NONE) ? readyout : other_ready;
    bus_state_next = bus_state;

    // The read word is copied from the channel as a response begins and held otherwise. Its
    // register has no reset, so a fabric reset that cuts a transfer may still take the copy.
    if (check_ahb && rdata_sampled && read_data !== rdata_last
        && !(bus_state == BUS_WAIT && !fabric_in_reset && readyout !== response)
        && !(fabric_in_reset && transfer_cut))
      fail($sformatf("ahb_rdata changed from %h to %h outside the first cycle of a response", rdata_last, read_data));
    rdata_last = read_data;
    rdata_sampled = 1;

    if (fabric_in_reset) begin
      if (check_ahb && (readyout !== 1'b1 || response !== 1'b0))
        fail($sformatf("readyout %b resp %b in fabric reset", readyout, response));
    end else begin
      case (bus_state)
        BUS_NONE:
          if (check_ahb && (readyout !== 1'b1 || response !== 1'b0))
            fail($sformatf("readyout %b resp %b with no transfer", readyout, response));
        BUS_WAIT: begin
          wait_cycles++;
          if (readyout === 1'b0 && response === 1'b0) begin
            if (wait_cycles > ACCESS_TIMEOUT_HCLK) fail("access never completes");
          end else if (readyout === 1'b1 && response === 1'b0) begin
            bus_cur.err = 0;
            bus_cur.rdata = read_data;
            resolve_access(0, read_data, hclk_cycle);
            bus_cur.done = 1;
            last_done_hcyc = hclk_cycle + 1;
            bus_state_next = BUS_NONE;
          end else if (readyout === 1'b0 && response === 1'b1) begin
            resolve_access(1, read_data, hclk_cycle);
            bus_state_next = BUS_ERR2;
          end else begin
            fail($sformatf("readyout %b resp %b in a data phase", readyout, response));
          end
        end
        BUS_ERR2: begin
          if (readyout !== 1'b1 || response !== 1'b1) fail($sformatf("readyout %b resp %b in the second ERROR cycle", readyout, response));
          bus_cur.err = 1;
          bus_cur.done = 1;
          last_done_hcyc = hclk_cycle + 1;
          bus_state_next = BUS_NONE;
        end
      endcase
    end

    // fabric reset and acceptance at the coming edge
    transfer_cut = !current_hresetn && bus_state != BUS_NONE;
    if (!current_hresetn) begin
      if (bus_state != BUS_NONE) begin
        if (!bus_cur.done) begin
          bus_cur.lost = 1;
          lose_access(hclk_cycle + 1);
        end
      end
      bus_state_next = BUS_NONE;
    end else if (bus_address != null && ready_now === 1'b1) begin
      bus_request r = bus_address;
      if (fabric_in_reset) first_after_fabric_reset++;
      if (hclk_edge_time(hclk_cycle) > compute_release_time && hclk_edge_time(hclk_cycle - 1) <= compute_release_time)
        first_after_compute_reset++;
      r.accepted = 1;
      r.accept_edge = hclk_cycle + 1;
      void'(bus_q.pop_front());
      open_access(r, hclk_cycle + 1);
      bus_cur = r;
      wait_cycles = 0;
      bus_state_next = BUS_WAIT;
    end

    // next cycle's drive
    bus_address_next = null;
    other_ready_next = 1;
    if (hresetn_next && bus_q.size() > 0) begin
      bus_request r = bus_q[0];
      bit present;
      present = (bus_state_next == BUS_NONE) ? (r.no_gap || hclk_cycle + 1 >= last_done_hcyc + gap_hclk) : r.overlap;
      if (r.target > 0 && predicted_take(hclk_cycle + 1) < r.target) present = 0;
      if (hclk_edge_time(hclk_cycle + 1) < r.not_before) present = 0;
      if (present) begin
        bus_address_next = r;
        bus_drive.sel = 1;
        bus_drive.addr = r.addr;
        bus_drive.trans = r.trans;
        bus_drive.write = r.write;
        bus_drive.size = r.size;
        if (bus_state_next == BUS_NONE && r.stall > 0) begin
          other_ready_next = 0;
          r.stall--;
        end
      end
    end
    if (bus_address_next == null) drive_filler(bus_state_next == BUS_NONE);
    if (bus_state_next == BUS_WAIT && bus_cur.write) bus_drive.wdata = bus_cur.wdata;
    else bus_drive.wdata = 32'(next_random(random_bus));
  endfunction

  // scenario helpers

  task automatic bus_do(bus_request r);
    bus_q.push_back(r);
    while (!r.done && !r.lost) @(posedge hclk);
  endtask

  task automatic reg_write(bit [7:0] addr, bit [31:0] data, output bit err);
    bus_request r = new;
    r.addr = addr;
    r.write = 1;
    r.wdata = data;
    bus_do(r);
    err = r.err;
  endtask

  task automatic reg_read(bit [7:0] addr, output bit [31:0] data, output bit err);
    bus_request r = new;
    r.addr = addr;
    r.write = 0;
    r.wdata = 0;
    bus_do(r);
    data = r.rdata;
    err = r.err;
  endtask

  task automatic write_ok(bit [7:0] addr, bit [31:0] data);
    bit err;
    reg_write(addr, data, err);
    if (err) fail($sformatf("scenario: write of %h to 0x%02h refused", data, addr));
  endtask

  task automatic read_any(bit [7:0] addr);
    bit [31:0] data;
    bit err;
    reg_read(addr, data, err);
  endtask

  task automatic wait_clk(int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  task automatic wait_idle();
    bit [31:0] data;
    bit err;
    int polls = 0;
    do begin
      reg_read(ADDR_STATUS, data, err);
      polls++;
      if (polls > 200) fail("RUNNING never falls");
    end while (err || data[0]);
  endtask

  task automatic wait_updates(int count);
    int start = hypotheses[0].updates;
    longint limit = clk_cycle + 400 * count * 300;
    while (hypotheses[0].updates < start + count) begin
      @(posedge clk);
      if (clk_cycle > limit) fail("training produces no updates");
    end
  endtask

  task automatic stop_training();
    write_ok(ADDR_CTRL, 0);
    wait_idle();
  endtask

  task automatic start_training(int delay, int block_len, int step);
    write_ok(ADDR_DELAY, delay);
    write_ok(ADDR_BLOCK_LEN, block_len);
    write_ok(ADDR_STEP, step);
    write_ok(ADDR_CTRL, 1);
  endtask

  task automatic load_passthrough();
    for (int k = 0; k < TAPS; k++) write_ok(ADDR_EQ_TAP + 8'(4 * k), k == 0 ? 32'h400 : 32'h0);
    for (int k = 0; k < 3; k++) write_ok(ADDR_TGT_TAP1 + 8'(4 * k), 0);
  endtask

  task automatic compute_reset_pulse(int clk_cycles);
    compute_reset_request = clk_cycles;
    while (compute_reset_request != 0) @(posedge clk);
  endtask

  task automatic fabric_reset_pulse(int hclk_cycles);
    fabric_reset_request = hclk_cycles;
    while (fabric_reset_request != 0) @(posedge hclk);
  endtask

  function automatic int min_reset_clk();
    return int'((8 * slow_ps + clk_ps - 1) / clk_ps);
  endfunction

  function automatic int min_reset_hclk();
    return int'((8 * slow_ps + hclk_ps - 1) / hclk_ps);
  endfunction

  // cycle in which the current block's last pair arrives, with a pair in every cycle
  function automatic longint block_end_cycle();
    int left = hypotheses[0].pairs_left();
    if (left < 0) return -1;
    return clk_cycle - 3 + left;
  endfunction

  task automatic wait_block_end_known(output longint c0);
    longint limit = clk_cycle + 2000;
    c0 = block_end_cycle();
    while (c0 < 0 || c0 < clk_cycle + 6) begin
      @(posedge clk);
      #(clk_ps / 2 + clk_ps / 8);
      c0 = block_end_cycle();
      if (clk_cycle > limit) fail("scenario: no block starts");
    end
  endtask

  task automatic expect_count(string what, int unsigned value, int unsigned least);
    $display("COVER %s %s %0d", name, what, value);
    if (value < least) fail($sformatf("scenario reached %s only %0d times, at least %0d needed", what, value, least));
  endtask

  // runs

  task automatic run_workload();
    longint c0;
    longint stop_at;
    bit [31:0] data;
    bit err;
    int step_writes = 0;
    data_mode = DATA_CHANNEL;
    valid_mode = VALID_ALWAYS;
    strobe_every = 32;
    write_ok(ADDR_CONV_THRESH, 0);
    start_training(3, 64, 11);
    wait_updates(2);
    window_on = 1;
    measure_update = 1;
    update_resolved = hypotheses[0].now.last_update_c0;
    stop_at = clk_cycle + 64 * 24;
    while (clk_cycle < stop_at) begin
      case (pick(random_scenario, 0, 5))
        0: read_any(ADDR_STATUS);
        1: read_any(ADDR_ERR_ENERGY);
        2: read_any(ADDR_BLOCK_COUNT);
        3: read_any(ADDR_EQ_TAP + 8'(4 * pick(random_scenario, 0, TAPS - 1)));
        default: begin
          bus_request r = new;
          wait_block_end_known(c0);
          r.addr = ADDR_STEP;
          r.write = 1;
          r.wdata = 32'(pick(random_scenario, 10, 12));
          r.target = c0 + pick(random_scenario, 6, 10);
          bus_do(r);
          step_writes++;
        end
      endcase
    end
    window_on = 0;
    measure_update = 0;
    reg_read(ADDR_CTRL, data, err);
    stop_training();
    for (int k = 0; k < TAPS; k++) read_any(ADDR_EQ_TAP + 8'(4 * k));
    for (int k = 0; k < 3; k++) read_any(ADDR_TGT_TAP1 + 8'(4 * k));
    expect_count("updates", hypotheses[0].updates, 20);
    expect_count("step writes near a block end", step_writes, 3);
  endtask

  task automatic run_datapath();
    valid_mode = VALID_RANDOM;
    data_mode = DATA_RANDOM;

    // DELAY 0, shortest blocks, smallest step
    valid_percent = 70;
    strobe_every = 13;
    start_training(0, 16, 15);
    wait_updates(6);
    stop_training();

    // DELAY 1, longest blocks, largest step: taps and errors saturate, gaps at block ends
    valid_percent = 90;
    gap_at_end_percent = 60;
    strobe_every = 7;
    start_training(1, 256, 0);
    wait_updates(3);
    stop_training();

    // DELAY 14 and 15, and block lengths that are not multiples of 8
    gap_at_end_percent = 50;
    valid_percent = 80;
    strobe_every = 11;
    start_training(14, 17, 6);
    wait_updates(4);
    stop_training();
    start_training(15, 100, 3);
    wait_updates(3);
    stop_training();
    start_training(15, 255, 12);
    wait_updates(2);
    stop_training();

    // every tap clipped at both ends by short blocks at the largest step
    gap_at_end_percent = 0;
    valid_percent = 95;
    strobe_every = 5;
    start_training(0, 16, 0);
    wait_updates(16);
    stop_training();

    // saturating outputs of both signs with large taps
    data_mode = DATA_LARGE;
    for (int k = 0; k < TAPS; k++) write_ok(ADDR_EQ_TAP + 8'(4 * k), (k % 2) ? 32'hFFFF_F800 : 32'h7FF);
    wait_clk(200);
    for (int k = 0; k < TAPS; k++) write_ok(ADDR_EQ_TAP + 8'(4 * k), 32'h7FF);
    wait_clk(200);
    data_mode = DATA_RANDOM;
    load_passthrough();
    for (int k = 0; k < TAPS; k++) read_any(ADDR_EQ_TAP + 8'(4 * k));

    // training errors at a rounding edge of both signs
    valid_mode = VALID_ALWAYS;
    data_mode = DATA_ZERO;
    strobe_every = 0;
    error_edge_case(17, 241, 31);
    error_edge_case(-45, 91, 0);

    // saturating steps that differ from an in-range step in one bit above the tap's width, for
    // every bit that a block can reach, both ways and on both kinds of tap
    write_ok(ADDR_DELAY, 0);
    write_ok(ADDR_STEP, 0);
    for (int target_taps = 0; target_taps < 2; target_taps++)
      for (int down = 0; down < 2; down++)
        for (int b = 12; b <= 20; b++) begin
          int block_len;
          int value;
          if (step_plan(target_taps, down, b, block_len, value)) saturated_case(target_taps, down, block_len, value);
        end
    data_mode = DATA_RANDOM;

    expect_count("output saturations", hypotheses[0].output_saturations, 10);
    expect_count("error saturations", hypotheses[0].error_saturations, 10);
    for (int k = 0; k < TAPS + 3; k++)
      for (int high = 0; high < 2; high++)
        expect_count($sformatf("%s tap %0d clipped %s", k < TAPS ? "equalizer" : "target", k < TAPS ? k : k - TAPS + 1,
                               high ? "high" : "low"), hypotheses[0].tap_clips[k][high], 1);
    expect_count("block starts in lane 0", hypotheses[0].starts_lane0, 2);
    expect_count("block starts in lane 1", hypotheses[0].starts_lane1, 2);
    expect_count("gaps at a block end", hypotheses[0].gaps_at_block_end, 2);
  endtask

  // A block whose error lies one LSB of the sums' 2^-19 bit from a rounding edge of the
  // training error. With pass-through taps and x = 4r, y equals the reference, so the first
  // target tap alone leaves e = -2 * tap * r in 2^-21 units: -8194 with tap 17 and r 241,
  // +8190 with tap -45 and r 91. The block's first sample follows zeros and has no error.
  task automatic error_edge_case(int tap, int reference, int energy);
    drive_t d;
    load_passthrough();
    write_ok(ADDR_TGT_TAP1, 32'(tap));
    write_ok(ADDR_DELAY, 0);
    write_ok(ADDR_BLOCK_LEN, 16);
    write_ok(ADDR_STEP, 10);
    write_ok(ADDR_CONV_THRESH, 0);
    write_ok(ADDR_CTRL, 1);
    wait_clk(16);
    valid_mode = VALID_NONE;
    pair_q.delete();
    d = '{valid: 1, data: {12'(4 * reference), 12'(4 * reference)}, ref_data: {10'(reference), 10'(reference)}, start: 1};
    pair_q.push_back(d);
    d.start = 0;
    for (int k = 1; k < 16; k++) pair_q.push_back(d);
    d = '{valid: 1, data: 0, ref_data: 0, start: 0};
    for (int k = 0; k < 12; k++) pair_q.push_back(d);
    while (pair_q.size() > 0) @(posedge clk);
    write_ok(ADDR_CTRL, 0);
    wait_idle();
    valid_mode = VALID_ALWAYS;
    if (hypotheses[0].now.err_energy != energy)
      fail($sformatf("scenario: block energy %0d at a rounding edge, %0d intended", hypotheses[0].now.err_energy, energy));
    read_any(ADDR_ERR_ENERGY);
    read_any(ADDR_EQ_TAP);
  endtask

  // A tap's step over a block whose training error saturates, from the specification's update
  // rule: tap 0 at -2.0 (+2.0) holds the error at -128 (+127) over 2L samples of a constant x
  // and reference d, so G = 2L * eps * x and H = 2L * eps * d at STEP 0.
  function automatic longint saturated_step(bit target_taps, bit down, int block_len, int value);
    longint eps = down ? 127 : -128;
    if (target_taps) return (eps * -value * 2 * block_len + 16) >>> 5;
    return (-(eps * value * 2 * block_len) + 128) >>> 8;
  endfunction

  // block length and sample (or reference) for a step whose bits above the tap's width are all
  // clear but bit b (up), or all set but bit b (down)
  function automatic bit step_plan(bit target_taps, bit down, int b, output int block_len, output int value);
    longint goal = (longint'(1) << b) + 2048;
    int most = target_taps ? 512 : 2047;
    for (int length = 16; length <= 256; length++) begin
      int first = int'(goal * (target_taps ? 16 : 128) / ((down ? 127 : 128) * length));
      for (int v = first - 2; v <= first + 2; v++) begin
        longint change;
        if (v < 1 || v > most) continue;
        change = saturated_step(target_taps, down, length, v);
        if (down ? (change >= -goal - 2048 && change < -(longint'(1) << b))
                 : (change >= (longint'(1) << b) && change < goal + 2048)) begin
          block_len = length;
          value = v;
          return 1;
        end
      end
    end
    return 0;
  endfunction

  // One training block of constant samples at STEP 0 whose step for the equalizer taps (x = value,
  // d = -+511) or for the target taps (x = 2047, d = -value) is the one planned. Every tap
  // saturates, which the taps read back show.
  task automatic saturated_case(bit target_taps, bit down, int block_len, int value);
    drive_t d;
    bit [11:0] x = target_taps ? 12'd2047 : 12'(value);
    bit [9:0] r = target_taps ? 10'(-value) : (down ? -10'sd511 : 10'sd511);
    write_ok(ADDR_EQ_TAP, down ? 32'h7FF : 32'hFFFF_F800);
    for (int k = 1; k < TAPS; k++) write_ok(ADDR_EQ_TAP + 8'(4 * k), 0);
    for (int k = 0; k < 3; k++) write_ok(ADDR_TGT_TAP1 + 8'(4 * k), 0);
    write_ok(ADDR_BLOCK_LEN, block_len);
    valid_mode = VALID_NONE;
    write_ok(ADDR_CTRL, 1);
    pair_q.delete();
    d = '{valid: 1, data: {x, x}, ref_data: {r, r}, start: 0};
    for (int k = 0; k < 12 + block_len; k++) begin
      d.start = k == 12;
      pair_q.push_back(d);
    end
    while (pair_q.size() > 0) @(posedge clk);
    wait_updates(1);
    write_ok(ADDR_CTRL, 0);
    wait_idle();
    if ((target_taps ? (hypotheses[0].now.due_h[3] + 16) >>> 5 : (-hypotheses[0].now.due_g[TAPS - 1] + 128) >>> 8)
        != saturated_step(target_taps, down, block_len, value))
      fail($sformatf("scenario: %s step of a saturated block is not the planned %0d", target_taps ? "target" : "equalizer",
                     saturated_step(target_taps, down, block_len, value)));
    for (int k = 0; k < TAPS; k++) read_any(ADDR_EQ_TAP + 8'(4 * k));
    for (int k = 0; k < 3; k++) read_any(ADDR_TGT_TAP1 + 8'(4 * k));
    valid_mode = VALID_ALWAYS;
  endtask

  // One training block of zeros with isolated sample events that put a chosen block gradient
  // on every equalizer tap, or on every free target tap. An event for equalizer tap k is a
  // sample x = V whose reference makes epsilon 0, followed k samples later by a sample with
  // epsilon = 1, so G[k] = V. Each event also adds 16 to G[0], which tap 0's own event absorbs.
  task automatic gradient_block(int step, bit target_taps, int rotation, bit odd_lane);
    longint xs[];
    longint ds[];
    int values[TAPS];
    int half_lsb = 1 << ((target_taps ? 4 : 7) + step);
    int pattern[4];
    int position = 4 + odd_lane;
    int events = 0;
    drive_t d;
    pattern = '{half_lsb - 1, half_lsb, -half_lsb, -half_lsb - 1};
    xs = new[128];
    ds = new[128];
    foreach (xs[i]) begin
      xs[i] = 0;
      ds[i] = 0;
    end
    load_passthrough();
    write_ok(ADDR_STEP, step);
    write_ok(ADDR_CTRL, 1);
    wait_clk(16);
    for (int k = 1; k < (target_taps ? 4 : TAPS); k++) begin
      int value = pattern[(k + rotation) % 4];
      values[k] = value;
      if (target_taps) begin
        xs[position] = 4 * (value < 0 ? -value : value);
        ds[position] = value < 0 ? -value : value;
        xs[position + k] = (value < 0) ? -16 : 16;
      end else begin
        xs[position] = value;
        ds[position] = (value + 2) >>> 2;
        xs[position + k] = 16;
      end
      position += k + TAPS + 1;
      events++;
    end
    if (!target_taps) begin
      // tap 0: one sample with epsilon = a and x = X, where a * X is the remainder
      int goal = pattern[rotation % 4];
      int rest = goal - 16 * events;
      int a = 1;
      values[0] = goal;
      while (a < 127 && (rest % a != 0 || rest / a > 2047 || rest / a < -2048
                         || ((rest / a - 16 * a + 2) >>> 2) > 511 || ((rest / a - 16 * a + 2) >>> 2) < -512))
        a++;
      xs[position] = rest / a;
      ds[position] = (rest / a - 16 * a + 2) >>> 2;
    end
    pair_q.delete();
    d = '{valid: 1, data: 0, ref_data: 0, start: 1};
    pair_q.push_back(d);
    for (int i = 2; i < 128; i += 2) begin
      d.start = 0;
      d.data = {12'(xs[i + 1]), 12'(xs[i])};
      d.ref_data = {10'(ds[i + 1]), 10'(ds[i])};
      pair_q.push_back(d);
    end
    d = '{valid: 1, data: 0, ref_data: 0, start: 0};
    for (int k = 0; k < 40; k++) pair_q.push_back(d);
    while (pair_q.size() > 0) @(posedge clk);
    write_ok(ADDR_CTRL, 0);
    wait_idle();
    for (int k = 0; k < (target_taps ? 3 : TAPS); k++) begin
      longint got = target_taps ? hypotheses[0].now.due_h[k + 1] : hypotheses[0].now.due_g[k];
      if (got != values[target_taps ? k + 1 : k])
        fail($sformatf("scenario: block gradient %0d on %s tap %0d, %0d intended", got,
                       target_taps ? "target" : "equalizer", target_taps ? k + 1 : k, values[target_taps ? k + 1 : k]));
      read_any(target_taps ? ADDR_TGT_TAP1 + 8'(4 * k) : ADDR_EQ_TAP + 8'(4 * k));
    end
  endtask

  // a block of zeros with one sample chosen so that G[0] sits exactly on a half LSB
  task automatic tie_case(int step, int sign);
    drive_t d;
    int gradient = sign * (1 << (7 + step));
    int x = sign * ((step >= 3) ? 1024 : 128);
    int a = gradient / x;
    int r = (x - 16 * a) / 4;
    load_passthrough();
    write_ok(ADDR_STEP, step);
    write_ok(ADDR_CTRL, 1);
    wait_clk(16);
    pair_q.delete();
    d = '{valid: 1, data: 0, ref_data: 0, start: 1};
    pair_q.push_back(d);
    d.start = 0;
    pair_q.push_back(d);
    d.data = {12'd0, 12'(x)};
    d.ref_data = {10'd0, 10'(r)};
    pair_q.push_back(d);
    d = '{valid: 1, data: 0, ref_data: 0, start: 0};
    for (int k = 0; k < 80; k++) pair_q.push_back(d);
    while (pair_q.size() > 0) @(posedge clk);
    write_ok(ADDR_CTRL, 0);
    wait_idle();
    read_any(ADDR_EQ_TAP);
  endtask

  task automatic run_ties();
    valid_mode = VALID_ALWAYS;
    data_mode = DATA_ZERO;
    strobe_every = 0;
    write_ok(ADDR_BLOCK_LEN, 64);
    write_ok(ADDR_DELAY, 0);
    for (int step = 0; step <= 3; step += 3)
      for (int rotation = 0; rotation < 4; rotation++) begin
        gradient_block(step, 0, rotation, rotation % 2);
        gradient_block(step, 1, rotation, (rotation + 1) % 2);
      end
    tie_case(5, 1);
    tie_case(5, -1);
    tie_case(9, 1);
    tie_case(9, -1);
    expect_count("equalizer ties with G > 0", hypotheses[0].eq_ties_up, 2 * TAPS + 2);
    expect_count("equalizer ties with G < 0", hypotheses[0].eq_ties_down, 2 * TAPS + 2);
    expect_count("target ties", hypotheses[0].tgt_ties, 12);
  endtask

  // TRAIN = 1 with the strobe placed so that the first delayed strobe falls on the ninth, tenth
  // or eleventh pair counted from the write, optionally after a compute reset in mid-block
  task automatic fill_case(int delay, int pair_index, bit reset_first);
    drive_t d;
    bit [31:0] data;
    bit err;
    int strobe_pair = pair_index - delay / 2;
    if (reset_first) begin
      valid_mode = VALID_ALWAYS;
      strobe_every = 5;
      start_training(0, 16, 10);
      wait_updates(1);
      wait_clk(pick(random_scenario, 0, 10));
      compute_reset_pulse(min_reset_clk());
      wait_clk(min_reset_clk() + 4);
      do reg_read(ADDR_STATUS, data, err); while (err);
    end
    valid_mode = VALID_NONE;
    strobe_every = 0;
    write_ok(ADDR_DELAY, delay);
    write_ok(ADDR_BLOCK_LEN, 16);
    write_ok(ADDR_STEP, 10);
    write_ok(ADDR_CTRL, 1);
    wait_clk(4);
    for (int i = 1; i <= strobe_pair + 13; i++) begin
      d.valid = 1;
      d.data = 24'(next_random(random_scenario));
      d.ref_data = 20'(next_random(random_scenario));
      d.start = (i == strobe_pair || i == strobe_pair + 13);
      pair_q.push_back(d);
    end
    valid_mode = VALID_ALWAYS;
    while (pair_q.size() > 0) @(posedge clk);
    wait_updates(1);
    stop_training();
    read_any(ADDR_ERR_ENERGY);
    read_any(ADDR_BLOCK_COUNT);
  endtask

  task automatic run_control();
    longint c0;
    bit err;
    bus_request r;
    valid_mode = VALID_ALWAYS;
    data_mode = DATA_RANDOM;

    // no strobe: TRAIN set and cleared, taps refused only while RUNNING
    strobe_every = 0;
    start_training(2, 16, 10);
    wait_clk(60);
    reg_write(ADDR_EQ_TAP + 8, 32'h123, err);
    reg_write(ADDR_DELAY, 5, err);
    reg_write(ADDR_BLOCK_LEN, 32, err);
    write_ok(ADDR_CTRL, 0);
    reg_write(ADDR_EQ_TAP + 8, 32'h123, err);
    read_any(ADDR_STATUS);

    // TRAIN cleared in mid-block and in each cycle after the block's last pair, then tap and
    // DELAY writes until RUNNING falls
    strobe_every = 9;
    for (int offset = -20; offset <= 8; offset++) begin
      int earlier = (offset == 1) ? hypotheses[0].abandoned_on_last_pair
                                  : hypotheses[0].ctrl_writes_near_end[offset < 0 ? 0 : offset][0];
      if (offset < 0 && offset != -20) continue;
      for (int attempt = 0; attempt < 6; attempt++) begin
        start_training(4, offset < 0 ? 256 : 32, 9);
        if (pick(random_scenario, 0, 1)) pair_q.push_back('{valid: 0, data: 0, ref_data: 0, start: 0});
        wait_block_end_known(c0);
        if (offset < 0) begin
          reg_write(ADDR_EQ_TAP + 8, 32'h0AA, err);
          reg_write(ADDR_DELAY, 7, err);
        end
        r = new;
        r.addr = ADDR_CTRL;
        r.write = 1;
        r.wdata = 0;
        r.target = c0 + offset;
        bus_do(r);
        for (int k = 0; k < 4; k++) begin
          bus_request t = new;
          t.addr = (k % 2) ? ADDR_DELAY : ADDR_EQ_TAP + 8;
          t.write = 1;
          t.wdata = 32'(pick(random_scenario, 0, 15));
          t.no_gap = 1;
          t.overlap = 1;
          bus_q.push_back(t);
        end
        while (bus_q.size() > 0 || bus_state != BUS_NONE) @(posedge clk);
        wait_idle();
        if (offset < 0) break;
        if (offset == 1 && hypotheses[0].abandoned_on_last_pair != earlier) break;
        if (offset != 1 && hypotheses[0].ctrl_writes_near_end[offset][0] != earlier) break;
      end
    end

    // convergence, and CTRL written in each cycle around the hardware's clear; a one-cycle
    // gap before the block moves its end against the fabric clock until the take lands
    write_ok(ADDR_CONV_THRESH, 24'hFF_FFFF);
    strobe_every = 8;
    for (int offset = 5; offset <= 11; offset++) begin
      for (int value = 0; value < 2; value++) begin
        int earlier = hypotheses[0].ctrl_writes_near_end[offset][value];
        for (int attempt = 0; attempt < 6 && hypotheses[0].ctrl_writes_near_end[offset][value] == earlier; attempt++) begin
          start_training(0, 16, 10);
          if (pick(random_scenario, 0, 1)) pair_q.push_back('{valid: 0, data: 0, ref_data: 0, start: 0});
          wait_block_end_known(c0);
          r = new;
          r.addr = ADDR_CTRL;
          r.write = 1;
          r.wdata = value;
          r.target = c0 + offset;
          bus_do(r);
          read_any(ADDR_STATUS);
          read_any(ADDR_BLOCK_COUNT);
          read_any(ADDR_CTRL);
          write_ok(ADDR_CTRL, 0);
          wait_idle();
          read_any(ADDR_STATUS);
          reg_write(ADDR_EQ_TAP + 4, 32'h010, err);
        end
      end
    end
    write_ok(ADDR_CONV_THRESH, 0);

    // TRAIN = 1 written while the last update drains
    for (int offset = 3; offset <= 6; offset++) begin
      start_training(0, 16, 10);
      wait_block_end_known(c0);
      r = new;
      r.addr = ADDR_CTRL;
      r.write = 1;
      r.wdata = 0;
      r.target = c0 + offset;
      bus_q.push_back(r);
      r = new;
      r.addr = ADDR_CTRL;
      r.write = 1;
      r.wdata = 1;
      r.no_gap = 1;
      r.overlap = 1;
      bus_do(r);
      read_any(ADDR_STATUS);
      wait_updates(1);
      stop_training();
    end

    // samples stop in mid-block, then TRAIN is cleared
    for (int variant = 0; variant < 2; variant++) begin
      start_training(0, 32, 10);
      wait_block_end_known(c0);
      if (variant == 1) while (clk_cycle < c0 + 1) @(posedge clk);
      else wait_clk(10);
      valid_mode = VALID_NONE;
      wait_clk(30);
      write_ok(ADDR_CTRL, 0);
      read_any(ADDR_STATUS);
      reg_write(ADDR_EQ_TAP, 32'h3F0, err);
      valid_mode = VALID_ALWAYS;
    end

    expect_count("TRAIN cleared as the block's last pair is at HIST", hypotheses[0].abandoned_on_last_pair, 1);
    expect_count("tap and DELAY writes refused while RUNNING", hypotheses[0].refusals[REFUSED_RUNNING], 5);
    // the channel's round trip is at least seven compute cycles, so only a fast fabric clock
    // lands a write between TRAIN falling and RUNNING falling
    if (hclk_ps * 10 <= clk_ps * 3)
      expect_count("tap and DELAY writes refused after TRAIN fell, before RUNNING fell",
                   hypotheses[0].refusals_while_draining, 1);
    expect_count("tap and DELAY writes taken once RUNNING fell", hypotheses[0].idle_tap_writes, 20);
    for (int k = 2; k <= 10; k++)
      for (int value = 0; value < 2; value++)
        if (k >= 6 || value == 0)
          expect_count($sformatf("CTRL writes of TRAIN = %0d taken in cycle c0+%0d", value, k), hypotheses[0].ctrl_writes_near_end[k][value], 1);

    // first block at the edge of the fill count
    data_mode = DATA_RANDOM;
    for (int reset_first = 0; reset_first < 2; reset_first++)
      for (int delay = 0; delay < 4; delay++)
        for (int index = 9; index <= 11; index++) fill_case(delay, index, reset_first);
    expect_count("blocks started by the tenth counted pair", hypotheses[0].starts_at_fill_edge, 8);
    expect_count("convergences", hypotheses[0].convergences, 4);
    expect_count("restarts while draining", hypotheses[0].restarts_in_stop, 1);
    expect_count("abandoned blocks", hypotheses[0].abandoned, 10);
  endtask

  task automatic run_resets();
    int span_clk = int'((6 * hclk_ps + 5 * clk_ps) / clk_ps) + 4;
    int span_hclk = int'((6 * hclk_ps + 5 * clk_ps) / hclk_ps) + 3;
    int resets = 0;
    valid_mode = VALID_RANDOM;
    valid_percent = 85;
    data_mode = DATA_RANDOM;
    strobe_every = 6;
    start_training(2, 16, 9);
    for (int kind = 0; kind < 3; kind++) begin
      for (int write = 0; write < 3; write++) begin
        int span = (kind == 0) ? span_clk : span_hclk;
        for (int offset = -1; offset <= span; offset++) begin
          bus_request r = new;
          bus_request follow = new;
          longint release_time;
          // the third access is refused, so resets also meet the ERROR response
          r.addr = (write == 2) ? ADDR_ID : write ? ADDR_CONV_THRESH : (offset % 2 ? ADDR_BLOCK_COUNT : ADDR_STATUS);
          r.write = write != 0;
          r.wdata = 32'(pick(random_scenario, 1, 4000));
          bus_q.push_back(r);
          while (!r.accepted) @(posedge hclk);
          if (kind == 0) begin
            repeat (offset + 1) @(posedge clk);
            compute_reset_pulse(min_reset_clk());
            release_time = compute_release_time;
          end else if (kind == 1) begin
            repeat (offset + 1) @(posedge hclk);
            fabric_reset_pulse(min_reset_hclk());
            release_time = 0;
          end else begin
            repeat (offset + 1) @(posedge hclk);
            compute_reset_request = min_reset_clk();
            fabric_reset_pulse(min_reset_hclk());
            while (compute_reset_request != 0) @(posedge clk);
            release_time = compute_release_time;
          end
          follow.addr = ADDR_CONV_THRESH;
          follow.write = 0;
          follow.no_gap = 1;
          follow.not_before = release_time;
          bus_q.push_back(follow);
          while (!follow.done) @(posedge hclk);
          while (!r.done && !r.lost) @(posedge hclk);
          resets++;
          if (kind != 1 && pick(random_scenario, 0, 1)) begin
            bit err;
            wait_clk(8 * int'(slow_ps / clk_ps));
            reg_write(ADDR_BLOCK_LEN, 16, err);
            reg_write(ADDR_CTRL, 1, err);
          end
        end
      end
    end
    expect_count("resets during accesses", resets, 20);
    expect_count("accesses in the first cycle after hresetn rises", first_after_fabric_reset, 10);
    expect_count("accesses in the first hclk cycle after rst_n rises", first_after_compute_reset, 10);

    // static test mode bypasses the compute reset synchronizer; the clock gate still follows scan_en
    scan_mode_level = 1;
    for (int pulse = 0; pulse < 4; pulse++) begin
      bus_request r = new;
      r.addr = ADDR_CONV_THRESH;
      r.write = 1;
      r.wdata = 32'(pick(random_scenario, 1, 4000));
      bus_q.push_back(r);
      wait_clk(pick(random_scenario, 0, 12));
      compute_reset_pulse(min_reset_clk() + pulse);
      wait_clk(min_reset_clk() + pulse + 1);
      read_any(ADDR_CONV_THRESH);
      while (!r.done) @(posedge hclk);
      write_ok(ADDR_BLOCK_LEN, 16);
      write_ok(ADDR_CTRL, 1);
      wait_updates(1);
    end
    stop_training();
    scan_mode_level = 0;
  endtask

  task automatic run_bus();
    int lengths[7] = '{0, 15, 16, 256, 257, 511, 100};
    bit [7:0] odd[5] = '{8'h01, 8'h06, 8'h0F, 8'h41, 8'h86};
    bit [2:0] sizes[4] = '{3'd0, 3'd1, 3'd3, 3'd5};
    bit [7:0] ro_addr[4] = '{ADDR_ID, ADDR_STATUS, ADDR_ERR_ENERGY, ADDR_BLOCK_COUNT};
    bit [31:0] data;
    bit err;
    bus_request r;
    int refused = 0;
    bit [7:0] unmapped[$];
    valid_mode = VALID_RANDOM;
    valid_percent = 60;
    data_mode = DATA_RANDOM;
    strobe_every = 0;

    // every register, reset values and read-back
    for (int a = 0; a <= 8'h8C; a += 4) read_any(8'(a));
    write_ok(ADDR_DELAY, 32'hFFFF_FFF9);
    write_ok(ADDR_STEP, 32'h1234_5675);
    write_ok(ADDR_CONV_THRESH, 32'hA5C3_1E2D);
    write_ok(ADDR_CTRL, 32'hFFFF_FFFE);
    write_ok(ADDR_BLOCK_LEN, 32'h0001_0080);
    for (int k = 0; k < TAPS; k++) write_ok(ADDR_EQ_TAP + 8'(4 * k), 32'(next_random(random_scenario)));
    for (int k = 0; k < 3; k++) write_ok(ADDR_TGT_TAP1 + 8'(4 * k), 32'(next_random(random_scenario)));
    for (int a = 0; a <= 8'h8C; a += 4) read_any(8'(a));

    // BLOCK_LEN range
    foreach (lengths[i]) begin
      reg_write(ADDR_BLOCK_LEN, lengths[i], err);
      refused += err;
      read_any(ADDR_BLOCK_LEN);
    end

    // unmapped, unaligned, sizes and read-only writes
    for (int a = 8'h24; a < 8'h40; a += 4) unmapped.push_back(8'(a));
    for (int a = 8'h40 + 4 * TAPS; a <= 8'h80; a += 4) unmapped.push_back(8'(a));
    for (int a = 8'h90; a <= 8'hFC; a += 4 * 9) unmapped.push_back(8'(a));
    unmapped.push_back(8'hFC);
    foreach (unmapped[i]) begin
      reg_read(unmapped[i], data, err);
      refused += err;
      reg_write(unmapped[i], 32'hFFFF_FFFF, err);
      refused += err;
    end
    foreach (odd[i]) begin
      reg_read(odd[i], data, err);
      refused += err;
      reg_write(odd[i], 32'h5, err);
      refused += err;
    end
    foreach (sizes[i]) begin
      r = new;
      r.addr = ADDR_STEP;
      r.write = 1;
      r.wdata = 3;
      r.size = sizes[i];
      bus_do(r);
      refused += r.err;
      r = new;
      r.addr = ADDR_ID;
      r.size = sizes[i];
      bus_do(r);
      refused += r.err;
    end
    foreach (ro_addr[i]) begin
      reg_write(ro_addr[i], 32'h0000_0003, err);
      refused += err;
    end
    read_any(ADDR_STEP);

    // writes refused while RUNNING, no strobe so training stays armed
    write_ok(ADDR_CTRL, 1);
    for (int k = 0; k < TAPS; k++) begin
      reg_write(ADDR_EQ_TAP + 8'(4 * k), 32'h55, err);
      refused += err;
    end
    for (int k = 0; k < 3; k++) begin
      reg_write(ADDR_TGT_TAP1 + 8'(4 * k), 32'h55, err);
      refused += err;
    end
    reg_write(ADDR_DELAY, 2, err);
    refused += err;
    reg_write(ADDR_BLOCK_LEN, 64, err);
    refused += err;
    write_ok(ADDR_STEP, 9);
    write_ok(ADDR_CONV_THRESH, 77);
    write_ok(ADDR_CTRL, 1);
    read_any(ADDR_STATUS);
    write_ok(ADDR_CTRL, 0);
    read_any(ADDR_STATUS);

    // back-to-back and stalled transfers, SEQ
    for (int k = 0; k < 24; k++) begin
      r = new;
      r.addr = (k % 3 == 0) ? ADDR_STEP : (k % 3 == 1 ? ADDR_CONV_THRESH : 8'(4 * pick(random_scenario, 0, 40)));
      r.write = pick(random_scenario, 0, 1);
      r.wdata = 32'(next_random(random_scenario));
      r.trans = pick(random_scenario, 0, 1) ? 2'b11 : 2'b10;
      r.overlap = 1;
      r.no_gap = 1;
      r.stall = pick(random_scenario, 0, 1) ? pick(random_scenario, 1, 3) : 0;
      bus_q.push_back(r);
    end
    while (bus_q.size() > 0 || bus_state != BUS_NONE) @(posedge hclk);

    // compute domain held in reset: refused and never executed later
    fork
      compute_reset_pulse(min_reset_clk() * 5);
    join_none
    wait_clk(4);
    reg_write(ADDR_STEP, 1, err);
    refused += err;
    reg_write(ADDR_CONV_THRESH, 99, err);
    refused += err;
    reg_read(ADDR_ID, data, err);
    refused += err;
    wait_clk(min_reset_clk() * 5 + 40);
    read_any(ADDR_STEP);
    read_any(ADDR_CONV_THRESH);
    expect_count("refused accesses", refused, 60);
    expect_count("unmapped accesses", hypotheses[0].refusals[REFUSED_UNMAPPED], 20);
    expect_count("unaligned accesses", hypotheses[0].refusals[REFUSED_UNALIGNED], 8);
    expect_count("accesses of other sizes", hypotheses[0].refusals[REFUSED_SIZE], 8);
    expect_count("writes of read-only registers", hypotheses[0].refusals[REFUSED_READ_ONLY], 4);
    expect_count("tap, DELAY and BLOCK_LEN writes while RUNNING", hypotheses[0].refusals[REFUSED_RUNNING], TAPS + 5);
    expect_count("BLOCK_LEN writes out of range", hypotheses[0].refusals[REFUSED_RANGE], 4);
  endtask

  task automatic read_targets(output bit [31:0] taps[3]);
    bit err;
    for (int k = 0; k < 3; k++) begin
      reg_read(ADDR_TGT_TAP1 + 8'(4 * k), taps[k], err);
      if (err) fail($sformatf("read of target tap %0d refused", k + 1));
    end
  endtask

  task automatic expect_targets_held(bit [31:0] held[3], string when);
    bit [31:0] taps[3];
    read_targets(taps);
    for (int k = 0; k < 3; k++)
      if (taps[k] !== held[k]) fail($sformatf("target tap %0d reads %h %s, held at %h", k + 1, taps[k], when, held[k]));
  endtask

  // the stimulus must move the target, or a held update cannot be told from a stepped one
  task automatic expect_targets_moved(bit [31:0] earlier_taps[3], string when);
    bit [31:0] taps[3];
    read_targets(taps);
    if (taps == earlier_taps) fail($sformatf("scenario: target taps did not move %s", when));
  endtask

  // CTRL = value taken in cycle c0+offset of the first block, after a start with HOLD_TARGET = prior
  task automatic hold_case(bit conv, int offset, bit prior, bit [1:0] value);
    longint c0;
    bus_request r;
    bit [31:0] held[3];
    bit [31:0] first[3];
    bit [31:0] data;
    bit err;
    int taken;
    int earlier[13];
    for (int attempt = 0; attempt < 8; attempt++) begin
      foreach (earlier[k]) earlier[k] = hypotheses[0].hold_writes_near_end[k][conv][prior][value];
      read_targets(held);
      write_ok(ADDR_CTRL, {30'd0, prior, 1'b1});
      if (pick(random_scenario, 0, 1)) pair_q.push_back('{valid: 0, data: 0, ref_data: 0, start: 0});
      wait_block_end_known(c0);
      r = new;
      r.addr = ADDR_CTRL;
      r.write = 1;
      r.wdata = {30'd0, value};
      r.target = c0 + offset;
      bus_do(r);
      read_any(ADDR_STATUS);
      read_any(ADDR_BLOCK_COUNT);
      if (value[0] && !conv) begin
        wait_updates(2);
        read_targets(first);
        if (value[1]) begin
          wait_updates(1);
          expect_targets_held(first, "after HOLD_TARGET was set near a block end");
        end
        write_ok(ADDR_CTRL, {30'd0, value[1], 1'b0});
      end
      wait_idle();
      read_any(ADDR_STATUS);
      reg_read(ADDR_CTRL, data, err);
      if (data[1:0] !== {value[1], 1'b0}) fail($sformatf("CTRL reads %h after training stopped, HOLD_TARGET %0d written", data, value[1]));

      // every update held: set throughout, or cleared after the cycle that decides the last one
      taken = -1;
      foreach (earlier[k]) if (hypotheses[0].hold_writes_near_end[k][conv][prior][value] != earlier[k]) taken = k;
      if (taken >= 0 && prior && (value[1] || (!value[0] && taken >= 8))) expect_targets_held(held, "after held updates");
      else read_any(ADDR_TGT_TAP1 + 8'(4 * pick(random_scenario, 0, 2)));
      if (taken == offset) break;
    end
  endtask

  task automatic run_hold();
    bit [31:0] held[3];
    bit [31:0] data;
    bit err;
    valid_mode = VALID_ALWAYS;
    data_mode = DATA_RANDOM;
    gap_at_end_percent = 0;
    strobe_every = 8;
    write_ok(ADDR_CONV_THRESH, 0);
    write_ok(ADDR_DELAY, 2);
    write_ok(ADDR_BLOCK_LEN, 16);
    write_ok(ADDR_STEP, 10);

    // set before training, kept through a stop
    for (int k = 0; k < 3; k++) write_ok(ADDR_TGT_TAP1 + 8'(4 * k), 32'(pick(random_scenario, -600, 600)));
    read_targets(held);
    write_ok(ADDR_CTRL, 2);
    reg_read(ADDR_CTRL, data, err);
    if (data !== 32'h2) fail($sformatf("CTRL reads %h, 2 written", data));
    wait_clk(40);
    read_any(ADDR_STATUS);
    write_ok(ADDR_CTRL, 3);
    for (int round = 0; round < 3; round++) begin
      wait_updates(2);
      expect_targets_held(held, "in training with HOLD_TARGET set");
      read_any(ADDR_EQ_TAP + 8'(4 * pick(random_scenario, 0, TAPS - 1)));
    end
    write_ok(ADDR_CTRL, 2);
    wait_idle();
    expect_targets_held(held, "after training with HOLD_TARGET set");

    // cleared by a compute reset in held training
    write_ok(ADDR_CTRL, 3);
    wait_updates(1);
    wait_clk(pick(random_scenario, 0, 15));
    compute_reset_pulse(min_reset_clk());
    wait_clk(min_reset_clk() + 4);
    do reg_read(ADDR_STATUS, data, err); while (err);
    reg_read(ADDR_CTRL, data, err);
    if (data !== 32'h0) fail($sformatf("CTRL reads %h after a compute reset", data));
    write_ok(ADDR_DELAY, 2);
    write_ok(ADDR_BLOCK_LEN, 16);
    write_ok(ADDR_STEP, 10);
    for (int k = 0; k < 3; k++) write_ok(ADDR_TGT_TAP1 + 8'(4 * k), 32'(pick(random_scenario, -600, 600)));
    read_targets(held);
    write_ok(ADDR_CTRL, 1);
    wait_updates(3);
    expect_targets_moved(held, "in joint training after a compute reset");

    // set and cleared in mid-training
    for (int round = 0; round < 3; round++) begin
      wait_clk(pick(random_scenario, 0, 15));
      write_ok(ADDR_CTRL, 3);
      read_targets(held);
      wait_updates(3);
      expect_targets_held(held, "after HOLD_TARGET was set in mid-training");
      wait_clk(pick(random_scenario, 0, 15));
      write_ok(ADDR_CTRL, 1);
      wait_updates(3);
      expect_targets_moved(held, "after HOLD_TARGET was cleared in mid-training");
    end
    stop_training();

    // CTRL written around the cycle that decides the update, with and without convergence
    for (int conv = 0; conv < 2; conv++) begin
      write_ok(ADDR_CONV_THRESH, conv ? 24'hFF_FFFF : 0);
      for (int offset = 7; offset <= 9; offset++)
        for (int prior = 0; prior < 2; prior++)
          for (int value = 0; value < 4; value++) hold_case(conv, offset, prior, 2'(value));
    end
    write_ok(ADDR_CONV_THRESH, 0);

    for (int conv = 0; conv < 2; conv++)
      for (int offset = 7; offset <= 9; offset++)
        for (int prior = 0; prior < 2; prior++)
          for (int value = 0; value < 4; value++)
            if (value / 2 != prior)
              expect_count($sformatf("CTRL = %0d written in cycle c0+%0d with HOLD_TARGET = %0d%s", value, offset, prior,
                                     conv ? " and the block converging" : ""),
                           hypotheses[0].hold_writes_near_end[offset][conv][prior][value], 1);
    for (int prior = 0; prior < 2; prior++)
      for (int value = 0; value < 4; value++)
        if (value / 2 != prior) begin
          expect_count($sformatf("CTRL = %0d with HOLD_TARGET = %0d winning over the convergence clear", value, prior),
                       hypotheses[0].hold_wins_over_convergence[prior][value], 1);
          expect_count($sformatf("CTRL = %0d with HOLD_TARGET = %0d written while training drains", value, prior),
                       hypotheses[0].hold_writes_draining[prior][value], 1);
        end
    expect_count("held updates", hypotheses[0].held_updates, 30);
    expect_count("held updates in STOP", hypotheses[0].held_updates_in_stop, 4);
    expect_count("held updates that set CONVERGED", hypotheses[0].held_convergences, 4);
  endtask

  // The other instance's traffic while one instance runs a test: training starts and stops,
  // settings, taps and reads, each answer checked against the model. No outcome is required,
  // because the leading instance's resets and stream settings may refuse or stall any of it.
  task automatic run_background();
    bit [31:0] data;
    bit err;
    while (!background_stop) begin
      case (pick(random_scenario, 0, 10))
        0, 1: begin
          reg_write(ADDR_DELAY, pick(random_scenario, 0, 15), err);
          reg_write(ADDR_BLOCK_LEN, pick(random_scenario, 16, 48), err);
          reg_write(ADDR_STEP, pick(random_scenario, 4, 12), err);
          reg_write(ADDR_CTRL, pick(random_scenario, 0, 1) ? 32'h3 : 32'h1, err);
        end
        2: reg_write(ADDR_CTRL, 0, err);
        3: reg_write(ADDR_CONV_THRESH, pick(random_scenario, 0, 1) ? 0 : pick(random_scenario, 1, 5000), err);
        4: reg_write(ADDR_EQ_TAP + 8'(4 * pick(random_scenario, 0, TAPS - 1)), 32'(pick(random_scenario, -2048, 2047)), err);
        5: reg_write(ADDR_TGT_TAP1 + 8'(4 * pick(random_scenario, 0, 2)), 32'(pick(random_scenario, -2048, 2047)), err);
        6: reg_read(8'(4 * pick(random_scenario, 0, 8)), data, err);
        7: reg_read(ADDR_EQ_TAP + 8'(4 * pick(random_scenario, 0, TAPS - 1)), data, err);
        8: begin
          // back-to-back, stalled and SEQ transfers, some unmapped, unaligned or of another size
          repeat (pick(random_scenario, 2, 6)) begin
            bus_request r = new;
            r.addr = pick(random_scenario, 0, 3) ? 8'(4 * pick(random_scenario, 0, 35)) : 8'(next_random(random_scenario));
            r.write = pick(random_scenario, 0, 1);
            r.wdata = 32'(next_random(random_scenario));
            r.size = pick(random_scenario, 0, 5) ? 3'd2 : 3'(next_random(random_scenario));
            r.trans = pick(random_scenario, 0, 1) ? 2'b11 : 2'b10;
            r.overlap = pick(random_scenario, 0, 1);
            r.no_gap = 1;
            r.stall = pick(random_scenario, 0, 2) ? 0 : pick(random_scenario, 1, 3);
            bus_q.push_back(r);
          end
          while (bus_q.size() > 0 || bus_state != BUS_NONE) @(posedge hclk);
        end
        default: wait_clk(pick(random_scenario, 1, 60));
      endcase
    end
    $display("COVER %s background updates %0d, accesses %0d", name, hypotheses[0].updates, accesses_checked);
  endtask

  task automatic run_test();
    case (test_name)
      "workload": run_workload();
      "datapath": run_datapath();
      "ties": run_ties();
      "control": begin
        run_control();
        if (hold_target) run_hold();
      end
      "hold": run_hold();
      "resets": run_resets();
      "bus": run_bus();
      default: fail("unknown test");
    endcase
  endtask

endmodule
