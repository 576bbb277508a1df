--- a/rtl/teq_core.sv
+++ b/rtl/teq_core.sv
@@ -29,6 +29,7 @@
 
   // settings and status
   logic train;
+  logic hold_target;
   logic [DELAY_WIDTH-1:0] delay;
   logic [BLOCK_LEN_WIDTH-1:0] block_len;
   logic [STEP_WIDTH-1:0] step;
@@ -92,6 +93,7 @@
     .acc_error(acc_error),
     .acc_rdata(acc_rdata),
     .train(train),
+    .hold_target(hold_target),
     .delay(delay),
     .block_len(block_len),
     .step(step),
@@ -120,6 +122,7 @@
     .sum_valid(sum_valid),
     .grad_shift(grad_shift),
     .train(train),
+    .hold_target(hold_target),
     .ctrl_write(ctrl_write),
     .train_start(train_start),
     .block_len(block_len),
--- a/rtl/teq_pkg.sv
+++ b/rtl/teq_pkg.sv
@@ -61,7 +61,7 @@
   localparam logic [7:0] ADDR_EQ_TAP = 8'h40;
   // TGT_TAP[k] is at ADDR_TGT_TAP + 4k for k = 1 .. 3, so the base itself is unmapped
   localparam logic [7:0] ADDR_TGT_TAP = 8'h80;
-  localparam logic [31:0] ID_VALUE = {16'h7E01, 8'h00, 8'(TAPS)};
+  localparam logic [31:0] ID_VALUE = {16'h7E01, 8'h01, 8'(TAPS)};
 
   // slice groups, each with its own error copy and block-end enables
   localparam int EQ_GROUPS = 3;
--- a/rtl/teq_regs.sv
+++ b/rtl/teq_regs.sv
@@ -18,6 +18,7 @@
 
   // settings
   output logic train,
+  output logic hold_target,
   output logic [DELAY_WIDTH-1:0] delay,
   output logic [BLOCK_LEN_WIDTH-1:0] block_len,
   output logic [STEP_WIDTH-1:0] step,
@@ -114,6 +115,15 @@
     end
   end
 
+  // only CTRL writes HOLD_TARGET
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      hold_target <= 1'b0;
+    end else if (ctrl_write) begin
+      hold_target <= acc_wdata[1];
+    end
+  end
+
   // settings
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -151,7 +161,7 @@
       acc_rdata = ID_VALUE;
     end
     if (is_ctrl) begin
-      acc_rdata[0] = train;
+      acc_rdata[1:0] = {hold_target, train};
     end
     if (is_status) begin
       acc_rdata[1:0] = {converged, running};
--- a/rtl/teq_train.sv
+++ b/rtl/teq_train.sv
@@ -13,6 +13,7 @@
 
   // settings and control
   input  logic train,
+  input  logic hold_target,
   input  logic ctrl_write,
   input  logic train_start,
   input  logic [BLOCK_LEN_WIDTH-1:0] block_len,
@@ -152,7 +153,7 @@
   assign grad_shift = valid_at[6];
 
   // Copies for each slice group, because these enables reach every accumulator
-  // and tap register.
+  // and tap register. HOLD_TARGET holds back the target group's copy alone.
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       acc_first <= '0;
@@ -162,6 +163,7 @@
       acc_first <= {GROUPS{first_at[7]}};
       acc_last <= {GROUPS{last_at[7]}};
       update <= {GROUPS{last_at[8]}};
+      update[TGT_GROUP] <= last_at[8] && !hold_target;
     end
   end
 
--- a/tb/teq_model.sv
+++ b/tb/teq_model.sv
@@ -19,7 +19,7 @@
   localparam bit [7:0] ADDR_EQ_TAP = 8'h40;
   localparam bit [7:0] ADDR_TGT_TAP1 = 8'h84;
 
-  localparam bit [31:0] ID_VALUE = {16'h7E01, 8'h00, 8'(TAPS)};
+  localparam bit [31:0] ID_VALUE = {16'h7E01, 8'h01, 8'(TAPS)};
 
   typedef enum int {IDLE, ARMED, BLOCK, STOP} train_state_e;
 
@@ -52,6 +52,7 @@
     longint last_reset_edge;
 
     bit train;
+    bit hold_target;
     bit converged;
     int delay;
     int block_len;
@@ -89,6 +90,7 @@
     longint due_h[4];
     longint due_e;
     int due_step;
+    bit due_hold;
     bit convergence_pending;
 
     bit write_pending;
@@ -154,6 +156,12 @@
     int unsigned idle_tap_writes;
     int unsigned refusals_while_draining;
     int unsigned ctrl_writes_near_end[13][2];
+    int unsigned held_updates;
+    int unsigned held_updates_in_stop;
+    int unsigned held_convergences;
+    int unsigned hold_writes_near_end[13][2][2][4];
+    int unsigned hold_wins_over_convergence[2][4];
+    int unsigned hold_writes_draining[2][4];
 
     function new(longint first_cycle = 1);
       now.cycle = first_cycle;
@@ -183,6 +191,7 @@
 
     function void clear_domain();
       now.train = 0;
+      now.hold_target = 0;
       now.converged = 0;
       now.delay = 0;
       now.block_len = 64;
@@ -217,6 +226,7 @@
       foreach (now.due_h[k]) now.due_h[k] = 0;
       now.due_e = 0;
       now.due_step = 0;
+      now.due_hold = 0;
       now.convergence_pending = 0;
       now.write_pending = 0;
       now.write_addr = 0;
@@ -236,7 +246,7 @@
     function bit [31:0] read_value(bit [7:0] addr);
       int index = reg_index(addr);
       if (index == 0) return ID_VALUE;
-      if (index == 1) return {31'd0, now.train};
+      if (index == 1) return {30'd0, now.hold_target, now.train};
       if (index == 2) return {30'd0, now.converged, running()};
       if (index == 3) return 32'(now.delay);
       if (index == 4) return 32'(now.block_len);
@@ -421,6 +431,7 @@
       // convergence only ends training that is still running, never one already draining in STOP
       if (check_cycle) begin
         next.due_step = now.step;
+        next.due_hold = now.hold_target;
         if (now.train && now.state == BLOCK && now.conv_thresh != 0 && now.err_energy <= now.conv_thresh) begin
           next.train = 0;
           next.convergence_pending = 1;
@@ -434,8 +445,15 @@
         longint end_c0 = next.due ? next.due_c0 : next.last_update_c0;
         if (index == 1 && end_c0 >= 0 && now.cycle >= end_c0 && now.cycle <= end_c0 + 12)
           ctrl_writes_near_end[now.cycle - end_c0][now.write_data[0]]++;
+        if (index == 1 && end_c0 >= 0 && now.cycle >= end_c0 && now.cycle <= end_c0 + 12)
+          hold_writes_near_end[now.cycle - end_c0][now.conv_thresh != 0][now.hold_target][now.write_data[1:0]]++;
+        if (index == 1 && check_cycle && next.convergence_pending)
+          hold_wins_over_convergence[now.hold_target][now.write_data[1:0]]++;
+        if (index == 1 && running() && !now.train)
+          hold_writes_draining[now.hold_target][now.write_data[1:0]]++;
         if (index == 1) begin
           next.train = now.write_data[0];
+          next.hold_target = now.write_data[1];
           if (check_cycle) next.convergence_pending = 0;
           if (now.write_data[0]) begin
             next.converged = 0;
@@ -503,9 +521,15 @@
           tap_clips[k][next.w[k] > 0]++;
         end
       end
+      // a held update discards the target sums
       shift = 5 + now.due_step;
       half = longint'(1) << (shift - 1);
-      for (int k = 1; k <= 3; k++) begin
+      if (now.due_hold) begin
+        held_updates++;
+        if (now.state == STOP) held_updates_in_stop++;
+        if (now.convergence_pending) held_convergences++;
+      end
+      for (int k = 1; k <= 3 && !now.due_hold; k++) begin
         change = (now.due_h[k] + half) >>> shift;
         if (now.due_h[k] % (2 * half) == half || now.due_h[k] % (2 * half) == -half) tgt_ties++;
         next.g[k] = sat(now.g[k] + change, 12);
--- a/tb/teq_tb.sv
+++ b/tb/teq_tb.sv
@@ -73,6 +73,7 @@
   string test_name = "workload";
   int seed = 1;
   int row_instance = 0;
+  int hold_target = 0;
   longint trace_from = 0;
   longint clk_ps = 1000;
   longint hclk_ps = 2000;
@@ -1507,6 +1508,168 @@
     expect_count("BLOCK_LEN writes out of range", hypotheses[0].refusals[REFUSED_RANGE], 4);
   endtask
 
+  task automatic read_targets(output bit [31:0] taps[3]);
+    bit err;
+    for (int k = 0; k < 3; k++) begin
+      reg_read(ADDR_TGT_TAP1 + 8'(4 * k), taps[k], err);
+      if (err) fail($sformatf("read of target tap %0d refused", k + 1));
+    end
+  endtask
+
+  task automatic expect_targets_held(bit [31:0] held[3], string when);
+    bit [31:0] taps[3];
+    read_targets(taps);
+    for (int k = 0; k < 3; k++)
+      if (taps[k] !== held[k]) fail($sformatf("target tap %0d reads %h %s, held at %h", k + 1, taps[k], when, held[k]));
+  endtask
+
+  // the stimulus must move the target, or a held update cannot be told from a stepped one
+  task automatic expect_targets_moved(bit [31:0] earlier_taps[3], string when);
+    bit [31:0] taps[3];
+    read_targets(taps);
+    if (taps == earlier_taps) fail($sformatf("scenario: target taps did not move %s", when));
+  endtask
+
+  // CTRL = value taken in cycle c0+offset of the first block, after a start with HOLD_TARGET = prior
+  task automatic hold_case(bit conv, int offset, bit prior, bit [1:0] value);
+    longint c0;
+    bus_request r;
+    bit [31:0] held[3];
+    bit [31:0] first[3];
+    bit [31:0] data;
+    bit err;
+    int taken;
+    int earlier[13];
+    for (int attempt = 0; attempt < 8; attempt++) begin
+      foreach (earlier[k]) earlier[k] = hypotheses[0].hold_writes_near_end[k][conv][prior][value];
+      read_targets(held);
+      write_ok(ADDR_CTRL, {30'd0, prior, 1'b1});
+      if (pick(random_scenario, 0, 1)) pair_q.push_back('{valid: 0, data: 0, ref_data: 0, start: 0});
+      wait_block_end_known(c0);
+      r = new;
+      r.addr = ADDR_CTRL;
+      r.write = 1;
+      r.wdata = {30'd0, value};
+      r.target = c0 + offset;
+      bus_do(r);
+      read_any(ADDR_STATUS);
+      read_any(ADDR_BLOCK_COUNT);
+      if (value[0] && !conv) begin
+        wait_updates(2);
+        read_targets(first);
+        if (value[1]) begin
+          wait_updates(1);
+          expect_targets_held(first, "after HOLD_TARGET was set near a block end");
+        end
+        write_ok(ADDR_CTRL, {30'd0, value[1], 1'b0});
+      end
+      wait_idle();
+      read_any(ADDR_STATUS);
+      reg_read(ADDR_CTRL, data, err);
+      if (data[1:0] !== {value[1], 1'b0}) fail($sformatf("CTRL reads %h after training stopped, HOLD_TARGET %0d written", data, value[1]));
+
+      // every update held: set throughout, or cleared after the cycle that decides the last one
+      taken = -1;
+      foreach (earlier[k]) if (hypotheses[0].hold_writes_near_end[k][conv][prior][value] != earlier[k]) taken = k;
+      if (taken >= 0 && prior && (value[1] || (!value[0] && taken >= 8))) expect_targets_held(held, "after held updates");
+      else read_any(ADDR_TGT_TAP1 + 8'(4 * pick(random_scenario, 0, 2)));
+      if (taken == offset) break;
+    end
+  endtask
+
+  task automatic run_hold();
+    bit [31:0] held[3];
+    bit [31:0] data;
+    bit err;
+    valid_mode = VALID_ALWAYS;
+    data_mode = DATA_RANDOM;
+    gap_at_end_percent = 0;
+    strobe_every = 8;
+    write_ok(ADDR_CONV_THRESH, 0);
+    write_ok(ADDR_DELAY, 2);
+    write_ok(ADDR_BLOCK_LEN, 16);
+    write_ok(ADDR_STEP, 10);
+
+    // set before training, kept through a stop
+    for (int k = 0; k < 3; k++) write_ok(ADDR_TGT_TAP1 + 8'(4 * k), 32'(pick(random_scenario, -600, 600)));
+    read_targets(held);
+    write_ok(ADDR_CTRL, 2);
+    reg_read(ADDR_CTRL, data, err);
+    if (data !== 32'h2) fail($sformatf("CTRL reads %h, 2 written", data));
+    wait_clk(40);
+    read_any(ADDR_STATUS);
+    write_ok(ADDR_CTRL, 3);
+    for (int round = 0; round < 3; round++) begin
+      wait_updates(2);
+      expect_targets_held(held, "in training with HOLD_TARGET set");
+      read_any(ADDR_EQ_TAP + 8'(4 * pick(random_scenario, 0, TAPS - 1)));
+    end
+    write_ok(ADDR_CTRL, 2);
+    wait_idle();
+    expect_targets_held(held, "after training with HOLD_TARGET set");
+
+    // cleared by a compute reset in held training
+    write_ok(ADDR_CTRL, 3);
+    wait_updates(1);
+    wait_clk(pick(random_scenario, 0, 15));
+    compute_reset_pulse(min_reset_clk());
+    wait_clk(min_reset_clk() + 4);
+    do reg_read(ADDR_STATUS, data, err); while (err);
+    reg_read(ADDR_CTRL, data, err);
+    if (data !== 32'h0) fail($sformatf("CTRL reads %h after a compute reset", data));
+    write_ok(ADDR_DELAY, 2);
+    write_ok(ADDR_BLOCK_LEN, 16);
+    write_ok(ADDR_STEP, 10);
+    for (int k = 0; k < 3; k++) write_ok(ADDR_TGT_TAP1 + 8'(4 * k), 32'(pick(random_scenario, -600, 600)));
+    read_targets(held);
+    write_ok(ADDR_CTRL, 1);
+    wait_updates(3);
+    expect_targets_moved(held, "in joint training after a compute reset");
+
+    // set and cleared in mid-training
+    for (int round = 0; round < 3; round++) begin
+      wait_clk(pick(random_scenario, 0, 15));
+      write_ok(ADDR_CTRL, 3);
+      read_targets(held);
+      wait_updates(3);
+      expect_targets_held(held, "after HOLD_TARGET was set in mid-training");
+      wait_clk(pick(random_scenario, 0, 15));
+      write_ok(ADDR_CTRL, 1);
+      wait_updates(3);
+      expect_targets_moved(held, "after HOLD_TARGET was cleared in mid-training");
+    end
+    stop_training();
+
+    // CTRL written around the cycle that decides the update, with and without convergence
+    for (int conv = 0; conv < 2; conv++) begin
+      write_ok(ADDR_CONV_THRESH, conv ? 24'hFF_FFFF : 0);
+      for (int offset = 7; offset <= 9; offset++)
+        for (int prior = 0; prior < 2; prior++)
+          for (int value = 0; value < 4; value++) hold_case(conv, offset, prior, 2'(value));
+    end
+    write_ok(ADDR_CONV_THRESH, 0);
+
+    for (int conv = 0; conv < 2; conv++)
+      for (int offset = 7; offset <= 9; offset++)
+        for (int prior = 0; prior < 2; prior++)
+          for (int value = 0; value < 4; value++)
+            if (value / 2 != prior)
+              expect_count($sformatf("CTRL = %0d written in cycle c0+%0d with HOLD_TARGET = %0d%s", value, offset, prior,
+                                     conv ? " and the block converging" : ""),
+                           hypotheses[0].hold_writes_near_end[offset][conv][prior][value], 1);
+    for (int prior = 0; prior < 2; prior++)
+      for (int value = 0; value < 4; value++)
+        if (value / 2 != prior) begin
+          expect_count($sformatf("CTRL = %0d with HOLD_TARGET = %0d winning over the convergence clear", value, prior),
+                       hypotheses[0].hold_wins_over_convergence[prior][value], 1);
+          expect_count($sformatf("CTRL = %0d with HOLD_TARGET = %0d written while training drains", value, prior),
+                       hypotheses[0].hold_writes_draining[prior][value], 1);
+        end
+    expect_count("held updates", hypotheses[0].held_updates, 30);
+    expect_count("held updates in STOP", hypotheses[0].held_updates_in_stop, 4);
+    expect_count("held updates that set CONVERGED", hypotheses[0].held_convergences, 4);
+  endtask
+
   // top level
 
   initial begin : watchdog
@@ -1525,6 +1688,7 @@
     bit err;
 
     void'($value$plusargs("test=%s", test_name));
+    void'($value$plusargs("hold_target=%d", hold_target));
     void'($value$plusargs("seed=%d", seed));
     void'($value$plusargs("instance=%d", row_instance));
     void'($value$plusargs("trace=%d", trace_from));
@@ -1576,7 +1740,11 @@
       "workload": run_workload();
       "datapath": run_datapath();
       "ties": run_ties();
-      "control": run_control();
+      "control": begin
+        run_control();
+        if (hold_target) run_hold();
+      end
+      "hold": run_hold();
       "resets": run_resets();
       "row": run_row();
       "bus": run_bus();
