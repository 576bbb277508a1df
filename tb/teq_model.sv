package teq_model_pkg;

  timeunit 1ps;
  timeprecision 1ps;

  localparam int TAPS = teq_pkg::TAPS;
  localparam int FILL_PAIRS = 10;
  localparam int REF_DEPTH = 20;

  localparam bit [7:0] ADDR_ID = 8'h00;
  localparam bit [7:0] ADDR_CTRL = 8'h04;
  localparam bit [7:0] ADDR_STATUS = 8'h08;
  localparam bit [7:0] ADDR_DELAY = 8'h0C;
  localparam bit [7:0] ADDR_BLOCK_LEN = 8'h10;
  localparam bit [7:0] ADDR_STEP = 8'h14;
  localparam bit [7:0] ADDR_CONV_THRESH = 8'h18;
  localparam bit [7:0] ADDR_ERR_ENERGY = 8'h1C;
  localparam bit [7:0] ADDR_BLOCK_COUNT = 8'h20;
  localparam bit [7:0] ADDR_EQ_TAP = 8'h40;
  localparam bit [7:0] ADDR_TGT_TAP1 = 8'h84;

  localparam bit [31:0] ID_VALUE = {16'h7E01, 8'h00, 8'(TAPS)};

  typedef enum int {IDLE, ARMED, BLOCK, STOP} train_state_e;

  typedef enum int {REFUSED_UNMAPPED, REFUSED_UNALIGNED, REFUSED_SIZE, REFUSED_READ_ONLY, REFUSED_RUNNING,
                    REFUSED_RANGE} refusal_e;

  // state of the bench's open bus access within one hypothesis
  typedef enum int {ACCESS_NONE, ACCESS_OPEN, ACCESS_TAKEN} access_state_e;

  typedef struct {
    bit valid;
    longint x[2];
    longint r[2];
    bit strobe;
    longint arrival;
  } pair_t;

  typedef struct {
    bit valid;
    bit [31:0] data;
    bit [31:0] data_old;
    longint arrival;
    longint update_c0;
  } out_t;

  typedef struct {
    longint cycle;
    bit sync1;
    bit sync2;
    longint last_reset_edge;

    bit train;
    bit converged;
    int delay;
    int block_len;
    int step;
    longint conv_thresh;
    longint err_energy;
    int block_count;
    longint w[TAPS];
    longint g[4];
    longint w_old[TAPS];
    longint last_update_c0;

    longint x_history[TAPS];
    longint ref_history[REF_DEPTH];
    bit strobe_history[REF_DEPTH];

    pair_t in_stage;
    pair_t hist_stage;
    out_t out_pipe[3];
    bit fft_valid;
    bit [31:0] fft_data;
    out_t fft_info;

    train_state_e state;
    int fill;
    longint start_cycle;
    int block_pairs;
    int current_block_len;
    longint block_g[TAPS];
    longint block_h[4];
    longint block_e;
    bit due;
    longint due_c0;
    longint due_g[TAPS];
    longint due_h[4];
    longint due_e;
    int due_step;
    bit convergence_pending;

    bit write_pending;
    bit [7:0] write_addr;
    bit [31:0] write_data;

    access_state_e access;
    longint access_cycle;
    bit access_err;
    bit [31:0] access_rdata;
  } state_t;

  function automatic longint sext(longint value, int bits);
    longint sign = longint'(1) << (bits - 1);
    value = value & ((longint'(1) << bits) - 1);
    return (value ^ sign) - sign;
  endfunction

  function automatic longint sat(longint value, int bits);
    longint high = (longint'(1) << (bits - 1)) - 1;
    longint low = -(longint'(1) << (bits - 1));
    if (value > high) return high;
    if (value < low) return low;
    return value;
  endfunction

  // floor(value / 2^shift + 1/2)
  function automatic longint round_shift(longint value, int shift);
    return (value + (longint'(1) << (shift - 1))) >>> shift;
  endfunction

  // register index of an address, -1 when unmapped
  function automatic int reg_index(bit [7:0] addr);
    if (addr[1:0] != 0) return -1;
    if (addr <= ADDR_BLOCK_COUNT) return addr >> 2;
    if (addr >= ADDR_EQ_TAP && addr < ADDR_EQ_TAP + 4 * TAPS) return 16 + ((addr - ADDR_EQ_TAP) >> 2);
    if (addr >= ADDR_TGT_TAP1 && addr <= ADDR_TGT_TAP1 + 8) return 32 + 1 + ((addr - ADDR_TGT_TAP1) >> 2);
    return -1;
  endfunction

  class teq_model;

    state_t now;

    // event counts for the bench's coverage checks, not part of the state
    int unsigned updates;
    int unsigned eq_ties_up;
    int unsigned eq_ties_down;
    int unsigned tgt_ties;
    int unsigned tap_saturations;
    int unsigned tap_clips[TAPS + 3][2];
    int unsigned output_saturations;
    int unsigned error_saturations;
    int unsigned starts_lane0;
    int unsigned starts_lane1;
    int unsigned starts_at_fill_edge;
    int unsigned abandoned;
    int unsigned abandoned_on_last_pair;
    int unsigned convergences;
    int unsigned restarts_in_stop;
    int unsigned gaps_at_block_end;
    int unsigned refusals[6];
    int unsigned idle_tap_writes;
    int unsigned refusals_while_draining;
    int unsigned ctrl_writes_near_end[13][2];

    function new(longint first_cycle = 1);
      now.cycle = first_cycle;
      now.sync1 = 0;
      now.sync2 = 0;
      now.last_reset_edge = 0;
      now.access = ACCESS_NONE;
      now.access_cycle = 0;
      now.access_err = 0;
      now.access_rdata = 0;
      clear_domain();
    endfunction

    static function teq_model new_at(longint first_cycle);
      teq_model model = new(first_cycle);
      return model;
    endfunction

    function teq_model copy();
      teq_model other = new this;
      return other;
    endfunction

    function bit same(teq_model other);
      return now == other.now;
    endfunction

    function void clear_domain();
      now.train = 0;
      now.converged = 0;
      now.delay = 0;
      now.block_len = 64;
      now.step = 12;
      now.conv_thresh = 0;
      now.err_energy = 0;
      now.block_count = 0;
      foreach (now.w[k]) now.w[k] = (k == 0) ? 1024 : 0;
      foreach (now.g[k]) now.g[k] = 0;
      now.w_old = now.w;
      now.last_update_c0 = -1;
      foreach (now.x_history[k]) now.x_history[k] = 0;
      foreach (now.ref_history[k]) now.ref_history[k] = 0;
      foreach (now.strobe_history[k]) now.strobe_history[k] = 0;
      now.in_stage = '{default: 0};
      now.hist_stage = '{default: 0};
      foreach (now.out_pipe[k]) now.out_pipe[k] = '{default: 0};
      now.fft_valid = 0;
      now.fft_data = 0;
      now.fft_info = '{default: 0};
      now.state = IDLE;
      now.fill = 0;
      now.start_cycle = 0;
      now.block_pairs = 0;
      now.current_block_len = 0;
      foreach (now.block_g[k]) now.block_g[k] = 0;
      foreach (now.block_h[k]) now.block_h[k] = 0;
      now.block_e = 0;
      now.due = 0;
      now.due_c0 = 0;
      foreach (now.due_g[k]) now.due_g[k] = 0;
      foreach (now.due_h[k]) now.due_h[k] = 0;
      now.due_e = 0;
      now.due_step = 0;
      now.convergence_pending = 0;
      now.write_pending = 0;
      now.write_addr = 0;
      now.write_data = 0;
    endfunction

    function bit running();
      return now.state != IDLE;
    endfunction

    // edge cycle+1 applies the compute reset when rst_n is low now or the synchronizer still
    // holds it; scan_mode bypasses the synchronizer
    function bit reset_at_next_edge(bit rst_n, bit scan_mode);
      return scan_mode ? !rst_n : !(rst_n && now.sync2);
    endfunction

    function bit [31:0] read_value(bit [7:0] addr);
      int index = reg_index(addr);
      if (index == 0) return ID_VALUE;
      if (index == 1) return {31'd0, now.train};
      if (index == 2) return {30'd0, now.converged, running()};
      if (index == 3) return 32'(now.delay);
      if (index == 4) return 32'(now.block_len);
      if (index == 5) return 32'(now.step);
      if (index == 6) return 32'(now.conv_thresh);
      if (index == 7) return 32'(now.err_energy);
      if (index == 8) return 32'(now.block_count);
      if (index >= 16 && index < 16 + TAPS) return 32'(now.w[index - 16]);
      if (index >= 33 && index <= 35) return 32'(now.g[index - 32]);
      return 0;
    endfunction

    // an access taken in this cycle: the refusal and the read value come from this cycle's state
    function void take(bit [7:0] addr, bit write, bit [2:0] size, bit [31:0] wdata,
                       output bit err, output bit [31:0] rdata);
      int index = reg_index(addr);
      err = 0;
      rdata = 0;
      if (index < 0) begin
        err = 1;
        refusals[addr[1:0] != 0 ? REFUSED_UNALIGNED : REFUSED_UNMAPPED]++;
      end else if (size != 3'd2) begin
        err = 1;
        refusals[REFUSED_SIZE]++;
      end else if (write) begin
        if (index == 0 || index == 2 || index == 7 || index == 8) begin
          err = 1;
          refusals[REFUSED_READ_ONLY]++;
        end else if ((index == 3 || index == 4 || index >= 16) && running()) begin
          err = 1;
          refusals[REFUSED_RUNNING]++;
          if (!now.train) refusals_while_draining++;
        end else if (index == 4 && (wdata[8:0] < 16 || wdata[8:0] > 256)) begin
          err = 1;
          refusals[REFUSED_RANGE]++;
        end else if (index == 3 || index >= 16) begin
          idle_tap_writes++;
        end
        if (!err) begin
          now.write_pending = 1;
          now.write_addr = addr;
          now.write_data = wdata;
        end
      end else begin
        rdata = read_value(addr);
      end
    endfunction

    function void step(bit rst_n, bit scan_mode, bit rx_valid, bit [23:0] rx_data, bit [19:0] ref_data, bit ref_start);
      state_t next;
      pair_t pair;
      out_t result;
      longint history[TAPS + 1];
      longint refs[REF_DEPTH];
      bit strobes[REF_DEPTH];
      longint epsilon[2];
      bit strobe_seen;
      bit reset_edge;
      bit update_now;
      bit check_cycle;
      longint y;
      longint y_old;
      longint target;
      longint z;
      longint z_old;
      longint e;
      int offset;

      reset_edge = reset_at_next_edge(rst_n, scan_mode);
      now.sync2 = rst_n ? now.sync1 : 1'b0;
      now.sync1 = rst_n;
      if (reset_edge) begin
        clear_domain();
        now.cycle++;
        now.last_reset_edge = now.cycle;
        return;
      end

      next = now;
      pair = now.hist_stage;
      result = '{default: 0};
      strobe_seen = 0;
      epsilon[0] = 0;
      epsilon[1] = 0;

      // sample history, reference delay line and filters at HIST
      if (pair.valid) begin
        history[0] = pair.x[1];
        history[1] = pair.x[0];
        for (int k = 2; k <= TAPS; k++) history[k] = now.x_history[k - 2];
        refs[0] = pair.r[1];
        refs[1] = pair.r[0];
        strobes[0] = 0;
        strobes[1] = pair.strobe;
        for (int k = 2; k < REF_DEPTH; k++) begin
          refs[k] = now.ref_history[k - 2];
          strobes[k] = now.strobe_history[k - 2];
        end
        for (int lane = 0; lane < 2; lane++) begin
          offset = (lane == 0) ? 1 : 0;
          y = 0;
          y_old = 0;
          for (int k = 0; k < TAPS; k++) begin
            y += now.w[k] * history[k + offset];
            y_old += now.w_old[k] * history[k + offset];
          end
          target = refs[now.delay + offset] <<< 12;
          for (int k = 1; k <= 3; k++) target += 2 * now.g[k] * refs[now.delay + offset + k];
          e = y - target;
          epsilon[lane] = sat(round_shift(e, 14), 8);
          if (epsilon[lane] != round_shift(e, 14)) error_saturations++;
          z = sat(round_shift(y, 8), 16);
          z_old = sat(round_shift(y_old, 8), 16);
          if (z != round_shift(y, 8)) output_saturations++;
          result.data[16 * lane +: 16] = 16'(z);
          result.data_old[16 * lane +: 16] = 16'(z_old);
        end
        result.valid = 1;
        result.arrival = pair.arrival;
        result.update_c0 = now.last_update_c0;
        for (int k = 0; k < TAPS; k++) next.x_history[k] = history[k];
        next.ref_history = refs;
        next.strobe_history = strobes;
        strobe_seen = strobes[now.delay] || strobes[now.delay + 1];
      end

      // training controller
      update_now = now.due && (now.cycle + 1 == now.due_c0 + 10);
      check_cycle = now.due && (now.cycle == now.due_c0 + 8);
      case (now.state)
        ARMED, BLOCK: begin
          if (!now.train) begin
            if (now.state == BLOCK && pair.valid && now.block_pairs + 1 == now.current_block_len) abandoned_on_last_pair++;
            next.block_pairs = 0;
            next.state = (now.due && !update_now) ? STOP : IDLE;
            abandoned++;
          end else if (pair.valid) begin
            if (now.state == ARMED) begin
              if (pair.arrival >= now.start_cycle && next.fill < FILL_PAIRS) next.fill++;
              if (next.fill >= FILL_PAIRS && strobe_seen) begin
                if (now.fill == FILL_PAIRS - 1) starts_at_fill_edge++;
                next.state = BLOCK;
                next.block_pairs = 0;
                if (strobes[now.delay + 1]) starts_lane0++;
                else starts_lane1++;
              end
            end
            if (next.state == BLOCK) begin
              if (next.block_pairs == 0) begin
                foreach (next.block_g[k]) next.block_g[k] = 0;
                foreach (next.block_h[k]) next.block_h[k] = 0;
                next.block_e = 0;
                next.current_block_len = now.block_len;
              end
              for (int lane = 0; lane < 2; lane++) begin
                offset = (lane == 0) ? 1 : 0;
                for (int k = 0; k < TAPS; k++) next.block_g[k] += epsilon[lane] * history[k + offset];
                for (int k = 1; k <= 3; k++) next.block_h[k] += epsilon[lane] * refs[now.delay + offset + k];
                next.block_e += epsilon[lane] * epsilon[lane];
              end
              next.block_pairs++;
              if (next.block_pairs == next.current_block_len) begin
                if (!now.in_stage.valid) gaps_at_block_end++;
                next.due = 1;
                next.due_c0 = pair.arrival;
                next.due_g = next.block_g;
                next.due_h = next.block_h;
                next.due_e = next.block_e;
                next.block_pairs = 0;
              end
            end
          end
        end
        STOP: begin
          if (update_now) next.state = now.train ? ARMED : IDLE;
        end
        default: ;
      endcase

      // block-end events
      if (now.due && now.cycle + 1 == now.due_c0 + 8) next.err_energy = now.due_e;
      // convergence only ends training that is still running, never one already draining in STOP
      if (check_cycle) begin
        next.due_step = now.step;
        if (now.train && now.state == BLOCK && now.conv_thresh != 0 && now.err_energy <= now.conv_thresh) begin
          next.train = 0;
          next.convergence_pending = 1;
        end
      end
      if (update_now) apply_update(next);

      // register writes taken in this cycle win over the hardware at the same edge
      if (now.write_pending) begin
        int index = reg_index(now.write_addr);
        longint end_c0 = next.due ? next.due_c0 : next.last_update_c0;
        if (index == 1 && end_c0 >= 0 && now.cycle >= end_c0 && now.cycle <= end_c0 + 12)
          ctrl_writes_near_end[now.cycle - end_c0][now.write_data[0]]++;
        if (index == 1) begin
          next.train = now.write_data[0];
          if (check_cycle) next.convergence_pending = 0;
          if (now.write_data[0]) begin
            next.converged = 0;
            next.block_count = 0;
            next.convergence_pending = 0;
            if (now.state == IDLE) begin
              next.state = ARMED;
              next.fill = 0;
              next.start_cycle = now.cycle;
              next.block_pairs = 0;
            end else if (next.state == IDLE) begin
              next.state = ARMED;
              restarts_in_stop++;
            end else if (next.state == STOP) begin
              restarts_in_stop++;
            end
          end
        end
        else if (index == 3) next.delay = now.write_data[3:0];
        else if (index == 4) next.block_len = now.write_data[8:0];
        else if (index == 5) next.step = now.write_data[3:0];
        else if (index == 6) next.conv_thresh = now.write_data[23:0];
        else if (index >= 16 && index < 16 + TAPS) next.w[index - 16] = sext(now.write_data, 12);
        else if (index >= 33 && index <= 35) next.g[index - 32] = sext(now.write_data, 12);
        next.write_pending = 0;
      end

      // output register and pipeline
      next.fft_valid = now.out_pipe[2].valid;
      if (now.out_pipe[2].valid) begin
        next.fft_data = now.out_pipe[2].data;
        next.fft_info = now.out_pipe[2];
      end
      next.out_pipe[2] = now.out_pipe[1];
      next.out_pipe[1] = now.out_pipe[0];
      next.out_pipe[0] = result;
      next.hist_stage = now.in_stage;
      next.in_stage.valid = rx_valid;
      next.in_stage.x[0] = sext(rx_data[11:0], 12);
      next.in_stage.x[1] = sext(rx_data[23:12], 12);
      next.in_stage.r[0] = sext(ref_data[9:0], 10);
      next.in_stage.r[1] = sext(ref_data[19:10], 10);
      next.in_stage.strobe = ref_start;
      next.in_stage.arrival = now.cycle;
      next.cycle = now.cycle + 1;
      now = next;
    endfunction

    function void apply_update(ref state_t next);
      int shift;
      longint half;
      longint change;
      next.w_old = now.w;
      shift = 8 + now.due_step;
      half = longint'(1) << (shift - 1);
      for (int k = 0; k < TAPS; k++) begin
        change = (-now.due_g[k] + half) >>> shift;
        if (now.due_g[k] % (2 * half) == half || now.due_g[k] % (2 * half) == -half) begin
          if (now.due_g[k] > 0) eq_ties_up++;
          else eq_ties_down++;
        end
        next.w[k] = sat(now.w[k] + change, 12);
        if (next.w[k] != now.w[k] + change) begin
          tap_saturations++;
          tap_clips[k][next.w[k] > 0]++;
        end
      end
      shift = 5 + now.due_step;
      half = longint'(1) << (shift - 1);
      for (int k = 1; k <= 3; k++) begin
        change = (now.due_h[k] + half) >>> shift;
        if (now.due_h[k] % (2 * half) == half || now.due_h[k] % (2 * half) == -half) tgt_ties++;
        next.g[k] = sat(now.g[k] + change, 12);
        if (next.g[k] != now.g[k] + change) begin
          tap_saturations++;
          tap_clips[TAPS + k - 1][next.g[k] > 0]++;
        end
      end
      next.block_count = (now.block_count + 1) & 16'hFFFF;
      next.last_update_c0 = now.due_c0;
      next.due = 0;
      if (now.convergence_pending) begin
        next.converged = 1;
        next.convergence_pending = 0;
        convergences++;
      end
      updates++;
    endfunction

    // valid pairs still to come at HIST before the current block ends, or -1
    function int pairs_left();
      if (now.state != BLOCK || now.block_pairs == 0) return -1;
      return now.current_block_len - now.block_pairs;
    endfunction

  endclass

endpackage
