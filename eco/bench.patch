diff -ruN a/model/vl_model_pkg.sv b/model/vl_model_pkg.sv
--- a/model/vl_model_pkg.sv
+++ b/model/vl_model_pkg.sv
@@ -15,7 +15,8 @@
   localparam int FORCE_WAIT = 16;
   localparam int RETURN_START = 3;
   localparam bit [31:0] QNAN = 32'h7FC00000;
-  localparam bit [31:0] ID_VALUE = 32'h564C0000 + PIPES;
+  localparam bit [7:0] REVISION = 8'd1;
+  localparam bit [31:0] ID_VALUE = {16'h564C, REVISION, 8'(PIPES)};
 
   localparam bit [5:0] OP_ADD = 6'h00;
   localparam bit [5:0] OP_SUB = 6'h01;
@@ -466,6 +467,7 @@
     bit [7:0] underflow = 0;
     bit [7:0] mismatch = 0;
     bit [31:0] counter[8];
+    bit [7:0] counted = 0;
     bit [WARPS-1:0] ten_unsure = 0;
 
     // dispatch state
@@ -546,6 +548,12 @@
       errors.push_back($sformatf("cycle %0d: %s", cycle, text));
     endfunction
 
+    // an event counter stops at all ones
+    function void count(int i);
+      counted[i] = 1'b1;
+      if (counter[i] != '1) counter[i]++;
+    endfunction
+
     // core reset sampled low at edge e0, which starts cycle e0
     function void reset_enter(longint e0);
       foreach (pipe[i]) begin
@@ -793,22 +801,23 @@
       bit [31:0] write_mask;
       bit [31:0] write_pairs;
 
-      if (!in_reset) counter[CNT_CYCLE]++;
+      counted = '0;
+      if (!in_reset) count(CNT_CYCLE);
 
       // decision
       if (decision == DEC_FORCED) begin
-        counter[CNT_EMPTY]++;
+        count(CNT_EMPTY);
         forced_slots++;
         returns[0].forced = 1'b1;
       end else if (decision == DEC_EXTRA) begin
-        counter[CNT_EMPTY]++;
+        count(CNT_EMPTY);
       end else if (decision == DEC_SLOT) begin
         apply_slot();
       end else if (hold != null) begin
         case (waiting)
-          WAIT_HOLD: counter[CNT_HOLD]++;
-          WAIT_BUSY: if (hold.started) counter[CNT_BUSY]++;
-          WAIT_CREDIT: counter[CNT_CREDIT]++;
+          WAIT_HOLD: count(CNT_HOLD);
+          WAIT_BUSY: if (hold.started) count(CNT_BUSY);
+          WAIT_CREDIT: count(CNT_CREDIT);
           default: ;
         endcase
       end
@@ -818,7 +827,7 @@
         if (!ready) error("instruction accepted while iss_ready is low in the model");
         if (hold != null) error("holding register overwritten");
         hold = new(next_id++, word, cycle);
-        counter[CNT_INSTR]++;
+        count(CNT_INSTR);
       end
 
       // operand reads at the edge that ends this cycle
@@ -847,7 +856,7 @@
               rf_known[l.warp][l.rd][r.thread[k]] = 1'b1;
             end
           if (write_mask != 0) begin
-            counter[CNT_BEAT]++;
+            count(CNT_BEAT);
             l.outstanding &= ~write_mask;
             if (l.outstanding == 0) l.clear_at = cycle + 2;
           end
@@ -908,7 +917,7 @@
       if (kind == SLOT_GROUP) begin
         vl_group g = new;
         int n;
-        counter[CNT_GROUP]++;
+        count(CNT_GROUP);
         g.instr = h;
         g.decided_at = cycle;
         g.mask = h.masks[slot];
@@ -943,7 +952,7 @@
         end
         h.last_at = cycle;
       end else begin
-        counter[CNT_EMPTY]++;
+        count(CNT_EMPTY);
       end
       if (slot == h.mask_slot) begin
         vl_mask_event e = new;
diff -ruN a/tb/scan/vlane_xprop_tb.sv b/tb/scan/vlane_xprop_tb.sv
--- a/tb/scan/vlane_xprop_tb.sv
+++ b/tb/scan/vlane_xprop_tb.sv
@@ -6,6 +6,7 @@
   localparam int PERIOD = 678;
   localparam int CORE_RESET_CYCLES = 4;
   localparam int TIMEOUT = 64;
+  localparam logic [31:0] ID = 32'h564C0104;
 
   vlane dut (.*);
 
@@ -93,6 +94,10 @@
     s_axi_arvalid = 1'b0;
     wait_for(9);
     $display("ID read as %h", s_axi_rdata);
+    if (s_axi_rdata !== ID) begin
+      $display("FAIL: ID read as %h, not %h", s_axi_rdata, ID);
+      failures++;
+    end
 
     // LI r1 = 1 in warp 0, then a VOTE on r1 once it is written
     issue({32'd1, 7'd0, 4'd0, 4'd0, 4'd0, 4'd1, 3'd0, 6'h1C});
diff -ruN a/tb/vlane_tb.sv b/tb/vlane_tb.sv
--- a/tb/vlane_tb.sv
+++ b/tb/vlane_tb.sv
@@ -1159,8 +1159,8 @@
     while (i1.first_at < 0) tick();
     beat_at = -1;
     while (now() < i1.first_at + 40 && beat_at < 0) begin
-      @(posedge vif.clk);
-      #(period_ns / 4.0);
+      // sampled at the falling edge, since a quarter-period delay here ran as no delay in four-state runs
+      tick();
       if (vif.mem_a_valid === 1'b1 && vif.mem_a_store === 1'b0) beat_at = edge_no;
     end
     drain();
diff -ruN a/tb/vlane_tb_tests.svh b/tb/vlane_tb_tests.svh
--- a/tb/vlane_tb_tests.svh
+++ b/tb/vlane_tb_tests.svh
@@ -1058,6 +1058,291 @@
     probe(OP_FMA, "FMA");
   endtask
 
+  // event counters at the top of their range, and the identification register
+
+  bit [5:0] undefined_ops[4] = '{6'h0B, 6'h1E, 6'h2F, 6'h3F};
+  string counter_names[8] = '{"CNT_INSTR", "CNT_GROUP", "CNT_EMPTY", "CNT_BUSY", "CNT_CREDIT", "CNT_HOLD", "CNT_BEAT",
+                              "CNT_CYCLE"};
+
+  // stimulus from a quiet lane under which counter i counts, a short one with at least two events
+  task count_events(int i, bit short = 1'b0);
+    case (i)
+      CNT_INSTR, CNT_EMPTY: for (int k = 0; k < (short ? 2 : 10); k++) void'(issue(op2(undefined_ops[k % 4], 0, 0, 0)));
+      CNT_GROUP: for (int k = 0; k < (short ? 1 : 3); k++) void'(issue(op2(OP_LI, 0, 4 + k, 0, 0, 0, 32'(k))));
+      CNT_BUSY: begin
+        // the second group of each sparse FMA waits for the macro of pair 15 behind the full FMA's last group
+        set_ten(1, 32'h8080_0303);
+        for (int k = 0; k < (short ? 2 : 4); k++) begin
+          void'(issue(op2(OP_FMA, 0, 4 + k, 1, 2, 3)));
+          void'(issue(op2(OP_FMA, 1, 4 + k, 1, 2, 3)));
+        end
+        drain();
+        set_ten(1, '1);
+      end
+      CNT_CREDIT: begin
+        a_hold_percent = 100;
+        for (int k = 0; k < 3; k++) store(0, 1, 32'h0E00_0000 + 32'(k * 256));
+        tick(short ? 30 : 60);
+        memory_normal();
+      end
+      CNT_HOLD: begin
+        returns_held = 1'b1;
+        load(0, 9, 32'h0E10_0000);
+        void'(issue(op2(OP_ADD, 0, 10, 9, 9)));
+        tick(short ? 20 : 60);
+        returns_held = 1'b0;
+      end
+      CNT_BEAT: begin
+        load(0, 11, 32'h0E20_0000);
+        if (!short) load(0, 12, 32'h0E20_0100);
+      end
+      default: fail($sformatf("no stimulus for %s", counter_names[i]));
+    endcase
+    drain();
+  endtask
+
+  // reads a register that must hold the given value, in the lane and in the model
+  task expect_value(bit [11:0] address, bit [31:0] value);
+    bit [31:0] got;
+    axi_read(address, got);
+    if (got !== value) fail($sformatf("register %h reads %h, not %h", address, got, value));
+    if (model.csr_read(address) != value)
+      fail($sformatf("model: register %h holds %h, not %h", address, model.csr_read(address), value));
+  endtask
+
+  // counter i loaded just below all ones, counted past them, and written there
+  task counter_top(int i);
+    bit [11:0] address = A_CNT + 12'(4 * i);
+    bit [31:0] n = 0;
+    phase = $sformatf("%s counted from zero", counter_names[i]);
+    axi_write(address, 32'h0);
+    count_events(i);
+    n = model.counter[i];
+    axi_expect(address);
+    $display("%s counts %0d events under its stimulus", counter_names[i], n);
+    if (n < 2) begin
+      fail($sformatf("the stimulus of %s counts %0d events", counter_names[i], n));
+      return;
+    end
+
+    phase = $sformatf("%s loaded %0d below all ones and counted %0d times", counter_names[i], n - 1, n);
+    axi_write(address, 32'hFFFF_FFFF - (n - 1));
+    count_events(i);
+    expect_value(address, 32'hFFFF_FFFF);
+
+    phase = $sformatf("%s counted at all ones", counter_names[i]);
+    count_events(i);
+    expect_value(address, 32'hFFFF_FFFF);
+
+    phase = $sformatf("%s written at all ones with byte strobes", counter_names[i]);
+    axi_write(address, 32'h1234_5678, 4'b0101);
+    expect_value(address, 32'hFF34_FF78);
+    axi_write(address, 32'h0000_0000, 4'b1010);
+    expect_value(address, 32'h0034_0078);
+    count_events(i);
+    axi_expect(address);
+    if (model.counter[i] <= 32'h0034_0078) fail($sformatf("%s did not count after the write", counter_names[i]));
+  endtask
+
+  // a count must carry past each value with a single zero bit, so that no bit but all of them stops the counter
+  task counter_carries(int i);
+    bit [11:0] address = A_CNT + 12'(4 * i);
+    for (int k = 0; k < 32; k++) begin
+      bit [31:0] stop = ~(32'h1 << k);
+      phase = $sformatf("%s counted past %h", counter_names[i], stop);
+      axi_write(address, stop - 32'd1);
+      count_events(i, 1'b1);
+      axi_expect(address);
+      if (model.counter[i] <= stop) fail($sformatf("the short stimulus of %s did not count past %h", counter_names[i], stop));
+    end
+  endtask
+
+  // the cycle counter counts in every cycle, so each of its writes meets an increment
+  task cycle_counter_top();
+    bit [11:0] address = A_CNT + 12'(4 * CNT_CYCLE);
+    phase = "cycle counter loaded near all ones";
+    axi_write(address, 32'hFFFF_FF00);
+    axi_expect(address, '1, 40);
+    tick(300);
+    expect_value(address, 32'hFFFF_FFFF);
+    tick(40);
+    expect_value(address, 32'hFFFF_FFFF);
+
+    phase = "cycle counter written at all ones with a byte strobe";
+    axi_write(address, 32'h1234_5678, 4'b0001);
+    axi_expect(address, '1, 40);
+    tick(300);
+    expect_value(address, 32'hFFFF_FFFF);
+
+    phase = "cycle counter written to all ones while it counts";
+    axi_write(address, 32'h0000_0100);
+    axi_expect(address, '1, 40);
+    axi_write(address, 32'hFFFF_FFFF);
+    expect_value(address, 32'hFFFF_FFFF);
+
+    for (int k = 0; k < 32; k++) begin
+      bit [31:0] stop = ~(32'h1 << k);
+      bit [31:0] got;
+      phase = $sformatf("cycle counter counted past %h", stop);
+      axi_write(address, stop - 32'd1);
+      axi_read(address, got);
+      if (got <= stop) fail($sformatf("cycle counter reads %h after a write of %h", got, stop - 32'd1));
+      axi_expect(address, '1, 40);
+    end
+  endtask
+
+  // continuous stimulus: counter i counts in every cycle (every other one for CNT_INSTR and CNT_EMPTY) until stopped
+  task stimulus_start(int i);
+    longint start = 0;
+    case (i)
+      CNT_INSTR, CNT_EMPTY: for (int k = 0; k < 48; k++) void'(issue(op2(undefined_ops[k % 4], 0, 0, 0)));
+      CNT_GROUP: for (int k = 0; k < 20; k++) void'(issue(op2(OP_LI, 0, 1 + k % 12, 0, 0, 0, 32'(k))));
+      CNT_CREDIT: begin
+        a_hold_percent = 100;
+        for (int k = 0; k < 3; k++) store(0, 1, 32'h0E30_0000 + 32'(k * 256));
+      end
+      CNT_HOLD: begin
+        returns_held = 1'b1;
+        load(0, 13, 32'h0E40_0000);
+        void'(issue(op2(OP_ADD, 0, 14, 13, 13)));
+      end
+      CNT_BEAT: begin
+        // eight loads held back, then returned while eight more follow
+        returns_held = 1'b1;
+        for (int k = 0; k < 8; k++) load(0, 1 + k, 32'h0E50_0000 + 32'(k * 256));
+        start = now();
+        while (return_pool.size() < 8 * THREADS && now() - start < 2000) tick();
+        if (return_pool.size() < 8 * THREADS) fail("eight held loads did not send their address beats");
+        returns_held = 1'b0;
+        for (int k = 0; k < 8; k++) load(1, 1 + k, 32'h0E60_0000 + 32'(k * 256));
+      end
+      default: fail($sformatf("no continuous stimulus for %s", counter_names[i]));
+    endcase
+  endtask
+
+  task stimulus_stop(int i);
+    if (i == CNT_CREDIT) memory_normal();
+    if (i == CNT_HOLD) returns_held = 1'b0;
+  endtask
+
+  // the model's count of one counter in every cycle
+  bit sampling = 0;
+  int sampled_counter = 0;
+  bit counted_in[longint];
+
+  task start_sampling(int i);
+    sampled_counter = i;
+    counted_in.delete();
+    sampling = 1'b1;
+    fork
+      while (sampling) begin
+        tick();
+        counted_in[now() - 1] = model.counted[sampled_counter];
+      end
+    join_none
+  endtask
+
+  // the sampled counter counts in every cycle, or in one of every two, from before a write's acceptance to after
+  // its response, so the write meets an increment
+  task check_window(int id, int every);
+    int gap = 0;
+    for (longint c = axi_accept_edge[id] - 2; c <= axi_response_edge[id] + 1; c++) begin
+      if (!counted_in.exists(c)) begin
+        fail($sformatf("%s not sampled in cycle %0d", counter_names[sampled_counter], c));
+        return;
+      end
+      gap = counted_in[c] ? 0 : gap + 1;
+      if (gap >= every) begin
+        fail($sformatf("%s does not count in cycle %0d, inside the window of its write", counter_names[sampled_counter], c));
+        return;
+      end
+    end
+  endtask
+
+  // after a write in counting cycles the lane is ahead of the model by the counts between the write and its
+  // response, which the model takes as the write's cycle
+  task expect_written(bit [11:0] address, int id);
+    bit [31:0] got;
+    bit [31:0] want;
+    longint ahead = 0;
+    longint window = 0;
+    axi_read(address, got);
+    want = model.csr_read(address);
+    ahead = longint'(got) - longint'(want);
+    window = axi_response_edge[id] - axi_accept_edge[id];
+    $display("register %h written while counting reads %h, model %h, %0d cycles from acceptance to response", address,
+             got, want, window);
+    if (ahead < -2 || ahead > window + 2)
+      fail($sformatf("register %h reads %h, model %h with the write at its response, %0d cycles after its acceptance",
+                     address, got, want, window));
+  endtask
+
+  // writes in cycles in which counter i counts: all ones, which must stand whichever cycle takes the write, then
+  // two bytes onto all ones, which must load and count on
+  task counter_collision(int i, int every, int parity = 0);
+    bit [11:0] address = A_CNT + 12'(4 * i);
+    int id = 0;
+    longint start = 0;
+    phase = $sformatf("%s written in cycles in which it counts, stimulus on %s edges", counter_names[i],
+                      parity == 0 ? "even" : "odd");
+    axi_write(address, 32'h0000_0100);
+    while (now() % 2 != parity) tick();
+    stimulus_start(i);
+    start = now();
+    while (!model.counted[i] && now() - start < 2000) tick();
+    if (!model.counted[i]) fail($sformatf("%s does not count under its continuous stimulus", counter_names[i]));
+    start_sampling(i);
+    tick(2);
+    id = axi_post(1'b1, address, 32'hFFFF_FFFF);
+    axi_wait(id);
+    tick(3);
+    check_window(id, every);
+    expect_value(address, 32'hFFFF_FFFF);
+    id = axi_post(1'b1, address, 32'h0000_0000, 4'b0011);
+    axi_wait(id);
+    tick(3);
+    check_window(id, every);
+    sampling = 1'b0;
+    tick(8);
+    stimulus_stop(i);
+    drain();
+    expect_written(address, id);
+  endtask
+
+  task test_saturation();
+    bit [31:0] id_value;
+    memory_normal();
+    phase = "identification";
+    axi_read(A_ID, id_value);
+    $display("ID reads %h", id_value);
+    if (id_value !== 32'h564C_0104) fail($sformatf("ID reads %h, not 564c0104", id_value));
+    axi_expect(A_ID);
+    for (int w = 0; w < 2; w++) begin
+      setup_warp(w);
+      for (int r = 1; r <= 3; r++) void'(issue(op2(OP_LI, w, r, 0, 0, 0, 32'h3F80_0000 + 32'(r))));
+    end
+    drain();
+
+    for (int i = 0; i < 7; i++) counter_top(i);
+    for (int i = 0; i < 7; i++) counter_carries(i);
+    cycle_counter_top();
+
+    counter_collision(CNT_GROUP, 1);
+    counter_collision(CNT_CREDIT, 1);
+    counter_collision(CNT_HOLD, 1);
+    counter_collision(CNT_BEAT, 1);
+    for (int parity = 0; parity < 2; parity++) begin
+      counter_collision(CNT_INSTR, 2, parity);
+      counter_collision(CNT_EMPTY, 2, parity);
+    end
+
+    phase = "counters cleared";
+    for (int i = 0; i < 8; i++) axi_write(A_CNT + 12'(4 * i), 32'h0);
+    check_counters();
+    axi_expect(A_ID);
+    probe(OP_FMA, "FMA");
+  endtask
+
   task run_test();
     $display("test %s", test_name);
     phase = test_name;
@@ -1073,6 +1358,7 @@
       "axi": test_axi();
       "reset": test_reset();
       "random": test_random();
+      "saturation": test_saturation();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     finish_run();
