diff -ruN a/tb/dispatcher_tb.sv b/tb/dispatcher_tb.sv
--- a/tb/dispatcher_tb.sv	2026-12-25 12:33:26.547454927 +0000
+++ b/tb/dispatcher_tb.sv	2026-12-25 12:33:28.518222001 +0000
@@ -2832,6 +2832,224 @@
   endtask
 
   // ---------------------------------------------------------------------------
+  // saturate: one flow drives its four sketch counters to 0xFFFFFFFF
+
+  task automatic expect_saturated(int port, bit quiet, bit expected, string when);
+    logic [31:0] value;
+    read_reg(slice_reg(port, SLICE_STATE), quiet, value);
+    if (value[STATE_SATURATED] !== expected) begin
+      tb_error($sformatf("saturate: slice %0d meter bit reads %0d %s, expected %0d", port, value[STATE_SATURATED],
+                         when, expected));
+    end
+  endtask
+
+  task automatic expect_others_clear(int port, string when);
+    for (int p = 0; p < port_count; p++) if (p != port) expect_saturated(p, 0, 0, when);
+  endtask
+
+  // A counter reaches 0xFFFFFFF0 after 262,160 descriptors of 16,383 bytes. One
+  // row, chosen by the seed, gets 15 bytes more from a flow that shares only that
+  // row, so it holds exactly 0xFFFFFFFF, which is no saturation. The next byte
+  // carries out in that row alone, and 14 bytes more bring the other three rows
+  // to exactly 0xFFFFFFFF.
+  task automatic test_saturate();
+    int port;
+    int climb;
+    int lead_row;
+    int clears;
+    int first_clear;
+    int coincident;
+    int exact_dispatch;
+    int first_dispatch;
+    int record;
+    int sent;
+    int promoted_at;
+    bit promoted;
+    bit clean;
+    logic [23:0] flow;
+    logic [23:0] lead;
+    logic [23:0] probe;
+    logic [23:0] fresh;
+    logic [19:0] handle;
+    logic [19:0] sweep [$];
+
+    port = 2;
+    climb = 262160;
+    flow = flow_hash_for(port, 7000, 4'd5);
+
+    // Inverting both upper bytes leaves every row index as it was, so these
+    // flows share all four counters of the flow.
+    probe = flow ^ 24'hFFFF00;
+    fresh = flow ^ 24'h00FFFF;
+    for (int row = 0; row < 4; row++) begin
+      if (sketch_index(probe, row) != sketch_index(flow, row) || sketch_index(fresh, row) != sketch_index(flow, row)) begin
+        tb_error($sformatf("saturate: probe flows miss the counter of row %0d", row));
+      end
+    end
+    lead_row = seed % 4;
+    clean = 0;
+    for (int attempt = 0; attempt < 1000 && !clean; attempt++) begin
+      lead = scramble(port, 7100 + attempt, salt);
+      lead[7:0] = lead[7:0] ^ sketch_index(lead, lead_row) ^ sketch_index(flow, lead_row);
+      clean = 1;
+      for (int row = 0; row < 4; row++) begin
+        if (row != lead_row && sketch_index(lead, row) == sketch_index(flow, row)) clean = 0;
+      end
+    end
+    if (!clean) tb_error($sformatf("saturate: no flow shares row %0d alone", lead_row));
+
+    start_up();
+    write_reg(REG_THRESHOLD, COUNTER_FULL);
+    set_engines_normal();
+    u_engines.set_latency(1, 8);
+    u_sink.set_all(READY_HIGH, 100);
+    enable_ports(8'hFF, 100);
+    watchdog_cycles = tb_cycle + climb + 60000;
+    for (int p = 0; p < port_count; p++) expect_saturated(p, 1, 0, "after reset");
+
+    // climb to 0xFFFFFFF0, light traffic on the other ports
+    void'(offer(port, lead, 15, 0));
+    for (int i = 0; i < climb; i++) void'(offer(port, flow, 16383, i % 64));
+    for (int p = 0; p < port_count; p++) if (p != port) push_traffic(p, 400, 16'hFFFF, 64, 1500, 50);
+    while (u_source.backlog(port) > 50000) begin
+      wait_cycles(40000);
+      expect_saturated(port, 0, 0, $sformatf("after %0d descriptors of the flow", u_source.accepted[port]));
+    end
+    wait_drained(climb + 20000);
+    expect_saturated(port, 1, 0, $sformatf("with row %0d at exactly 0xFFFFFFFF", lead_row));
+
+    // first saturating add
+    wait_cycles(100);
+    handle = offer(port, flow, 1, 1);
+    wait_drained(1000);
+    record = u_sb.record_of(port, handle);
+    first_dispatch = -1;
+    if (record < 0 || !u_sb.rec_seen[record]) begin
+      tb_error("saturate: the first saturating descriptor never reached an engine");
+    end else begin
+      first_dispatch = u_sb.rec_dispatch[record];
+    end
+    expect_saturated(port, 1, 1, $sformatf("after a carry in row %0d alone", lead_row));
+    expect_others_clear(port, "while one slice is saturated");
+
+    $display("saturate: carry in row %0d from the word that reached its engine at %0d", lead_row, first_dispatch);
+
+    // the other rows reach exactly 0xFFFFFFFF, and so does the estimate
+    handle = offer(port, flow, 14, 2);
+    wait_drained(1000);
+    record = u_sb.record_of(port, handle);
+    exact_dispatch = (record >= 0 && u_sb.rec_seen[record]) ? u_sb.rec_dispatch[record] : int'(tb_cycle);
+    if (record >= 0 && u_sb.rec_estimate[record] != COUNTER_FULL) begin
+      tb_error($sformatf("saturate: bench sketch gives 0x%h at a sum of 0xFFFFFFFF", u_sb.rec_estimate[record]));
+    end
+
+    // the counters hold at 0xFFFFFFFF
+    handle = offer(port, flow, 16383, 0);
+    for (int i = 1; i < 2000; i++) void'(offer(port, flow, 16383, i % 64));
+    wait_drained(6000);
+    record = u_sb.record_of(port, handle);
+    if (record >= 0 && u_sb.rec_estimate[record] != COUNTER_FULL) begin
+      tb_error($sformatf("saturate: bench sketch gives 0x%h after a carry", u_sb.rec_estimate[record]));
+    end
+    expect_saturated(port, 1, 1, "after 2000 more descriptors");
+    offer_until_promoted(port, probe, 1, 400, promoted, sent);
+    if (!promoted) begin
+      tb_error($sformatf("saturate: a 1-byte flow on the saturated counters was not promoted at THRESHOLD 0x%h",
+                         COUNTER_FULL));
+    end
+
+    // The 14-byte descriptor is the first to reach THRESHOLD, so it still goes to
+    // the default engine and the flow leaves it only afterwards.
+    promoted_at = u_sb.first_nondefault(port, flow);
+    if (promoted_at < 0) begin
+      tb_error($sformatf("saturate: flow %h never left its default engine", flow));
+    end else if (promoted_at <= exact_dispatch) begin
+      tb_error($sformatf("saturate: flow %h left its default engine at %0d, the word that made 0xFFFFFFFF was at %0d",
+                         flow, promoted_at, exact_dispatch));
+    end
+
+    // only bit 5 of its own SLICE_CLEAR clears the bit
+    write_reg(slice_reg(port, SLICE_CLEAR), 32'h0000_001F);
+    expect_saturated(port, 1, 1, "after a write of 0x1F to SLICE_CLEAR");
+    write_reg(slice_reg((port + 1) % port_count, SLICE_CLEAR), CLEAR_SATURATED);
+    expect_saturated(port, 1, 1, "after a clear of another slice");
+    write_reg(slice_reg(port, SLICE_CLEAR), CLEAR_SATURATED);
+    expect_saturated(port, 1, 0, "after a clear with no traffic");
+
+    // every later add to a saturated counter saturates again
+    void'(offer(port, flow, 1, 3));
+    wait_drained(1000);
+    expect_saturated(port, 1, 1, "after one more add to a saturated counter");
+
+    // Clears under one saturating add a cycle. While the port takes a word every
+    // cycle, every clock edge ends S3 of a saturating add, so each clear meets
+    // one at its edge and the bit must stay set.
+    clears = 6;
+    for (int i = 0; i < 6000; i++) sweep.push_back(offer(port, flow, 16383, i % 64));
+    wait_cycles(100);
+    first_clear = tb_cycle;
+    for (int k = 0; k < clears; k++) begin
+      wait_cycles(draw_range(100, 300));
+      write_reg(slice_reg(port, SLICE_CLEAR), CLEAR_SATURATED);
+      expect_saturated(port, 0, 1, "after a clear under saturating traffic");
+    end
+    coincident = tb_cycle;
+    if (u_source.backlog(port) == 0) tb_error("saturate: traffic ended before the last clear");
+    wait_drained(10000);
+
+    // the port took a word in every cycle from before the first clear to after the last
+    exact_dispatch = -1;
+    foreach (sweep[i]) begin
+      record = u_sb.record_of(port, sweep[i]);
+      if (record < 0 || !u_sb.rec_seen[record]) continue;
+      if (u_sb.rec_accept[record] < first_clear - 50 || u_sb.rec_accept[record] > coincident) continue;
+      if (exact_dispatch >= 0 && u_sb.rec_accept[record] != exact_dispatch + 1) begin
+        tb_error($sformatf("saturate: no word accepted between cycles %0d and %0d while clears were written",
+                           exact_dispatch, u_sb.rec_accept[record]));
+      end
+      exact_dispatch = u_sb.rec_accept[record];
+    end
+    if (exact_dispatch < coincident - 50) tb_error("saturate: the sweep ended before the clears");
+    $display("saturate: %0d clears under a saturating add every cycle", clears);
+
+    // epoch pulse while saturated
+    expect_saturated(port, 1, 1, "before the epoch pulse");
+    write_reg(REG_CTRL, 32'h1);
+    expect_saturated(port, 1, 1, "after the epoch pulse");
+
+    // A flow on the same counters stays light until its own bytes reach the
+    // threshold. A counter that kept its old bytes would make it heavy at once.
+    write_reg(REG_THRESHOLD, 32'd40000);
+    void'(offer(port, fresh, 16383, 0));
+    void'(offer(port, fresh, 16383, 1));
+    wait_cycles(150);
+    for (int k = 0; k < 8; k++) begin
+      void'(offer(port, fresh, 1, k));
+      wait_cycles(20);
+    end
+    wait_drained(1000);
+    if (u_sb.first_nondefault(port, fresh) >= 0) tb_error("saturate: counters kept their bytes across the epoch pulse");
+    void'(offer(port, fresh, 40000 - 2 * 16383 - 8, 2));
+    offer_until_promoted(port, fresh, 1, 400, promoted, sent);
+    if (!promoted) tb_error("saturate: flow that reached the threshold in the new epoch was not promoted");
+    for (int i = 0; i < 1000; i++) void'(offer(port, flow, 16383, i % 64));
+    wait_drained(4000);
+    expect_saturated(port, 1, 1, "with 16 MB more in the new epoch");
+
+    // the core reset clears it
+    core_reset_pulse();
+    wait_pclk(4);
+    enable_ports(8'hFF, 100);
+    wait_ready_all();
+    expect_saturated(port, 1, 0, "after a core reset");
+    for (int i = 0; i < 1000; i++) void'(offer(port, flow, 16383, i % 64));
+    wait_drained(4000);
+    expect_saturated(port, 1, 0, "with 16 MB after the reset");
+    expect_others_clear(port, "at the end");
+    check_status(1);
+  endtask
+
+  // ---------------------------------------------------------------------------
   // main
 
   initial begin
@@ -2857,6 +3075,7 @@
       "elephants": test_elephants();
       "burst": test_burst();
       "model_cex": test_model_cex();
+      "saturate": test_saturate();
       default: tb_error($sformatf("unknown test %s", test_name));
     endcase
     finish_run();
diff -ruN a/tb/dispatcher_tb_pkg.sv b/tb/dispatcher_tb_pkg.sv
--- a/tb/dispatcher_tb_pkg.sv	2026-12-25 12:33:26.547638901 +0000
+++ b/tb/dispatcher_tb_pkg.sv	2026-12-25 12:33:26.553388242 +0000
@@ -35,6 +35,12 @@
 
   localparam logic [3:0] VERDICT_TIMEOUT = 4'd15;
 
+  // late-change revision: sketch counters saturate, SLICE_STATE[24] is the meter-saturated bit
+  localparam bit METER_SATURATES = 1'b1;
+  localparam logic [31:0] COUNTER_FULL = 32'hFFFF_FFFF;
+  localparam int STATE_SATURATED = 24;
+  localparam logic [31:0] CLEAR_SATURATED = 32'h0000_0020;
+
   // Loop bounds are variables so that the simulator compiles loops instead of unrolling them.
   int port_count = PORTS;
   int engine_count = ENGINES;
diff -ruN a/tb/tb_scoreboard.sv b/tb/tb_scoreboard.sv
--- a/tb/tb_scoreboard.sv	2026-12-25 12:33:26.547875855 +0000
+++ b/tb/tb_scoreboard.sv	2026-12-25 12:33:26.553558541 +0000
@@ -21,7 +21,7 @@
   timeunit 1ns;
   timeprecision 1ps;
 
-  localparam int RECORDS = 1 << 17;
+  localparam int RECORDS = 1 << 19;
   localparam int FOREVER = 32'h3FFF_FFFF;
   localparam int HISTORY = 4096;
 
@@ -156,6 +156,7 @@
 
   // flows
   logic [31:0] sketch [PORTS][4][256];
+  bit meter_saturation [PORTS];
   logic [31:0] flow_peak [longint];
   logic [20:0] flow_map [longint];
   int flow_first_nondefault [longint];
@@ -238,6 +239,7 @@
       for (int r = 0; r < 4; r++) begin
         for (int i = 0; i < 256; i++) sketch[p][r][i] = '0;
       end
+      meter_saturation[p] = 0;
     end
     for (int e = 0; e < engine_count; e++) begin
       outstanding[e] = 0;
@@ -719,13 +721,19 @@
   // ---------------------------------------------------------------------------
   // ingress
 
+  // A sum that carries out marks the port, because only then may the design's
+  // meter-saturated bit be set. The design clears its counters at each epoch, so
+  // it can saturate only later than our sketch, never earlier.
   function automatic logic [31:0] update_sketch(int port, logic [23:0] flow_hash, logic [13:0] length);
     logic [31:0] estimate;
     estimate = '1;
     for (int row = 0; row < 4; row++) begin
       int index;
+      logic [32:0] sum;
       index = sketch_index(flow_hash, row);
-      sketch[port][row][index] = sketch[port][row][index] + 32'(length);
+      sum = {1'b0, sketch[port][row][index]} + 33'(length);
+      if (sum[32]) meter_saturation[port] = 1;
+      sketch[port][row][index] = (METER_SATURATES && sum[32]) ? COUNTER_FULL : sum[31:0];
       if (sketch[port][row][index] < estimate) estimate = sketch[port][row][index];
     end
     return estimate;
@@ -1419,7 +1427,11 @@
           end
         end
         SLICE_STATE: begin
-          if (value[31:24] != 0) tb_error($sformatf("slice %0d SLICE_STATE reads 0x%h, bits 31:24 set", port, value));
+          if (value[31:25] != 0) tb_error($sformatf("slice %0d SLICE_STATE reads 0x%h, bits 31:25 set", port, value));
+          if (value[STATE_SATURATED] && !(METER_SATURATES && meter_saturation[port])) begin
+            tb_error($sformatf("slice %0d SLICE_STATE reads 0x%h, meter saturated though no counter of the port can have carried out",
+                               port, value));
+          end
           if (quiet) begin
             if (value[17:9] > quarantined[port] || value[17:9] < quarantined[port] - quarantined_unsure[port]) begin
               tb_error($sformatf("slice %0d quarantined count reads %0d, expected %0d to %0d", port, value[17:9],
