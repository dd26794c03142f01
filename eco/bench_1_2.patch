diff -ruN a/model/vl_model_pkg.sv b/model/vl_model_pkg.sv
--- a/model/vl_model_pkg.sv
+++ b/model/vl_model_pkg.sv
@@ -15,7 +15,7 @@
   localparam int FORCE_WAIT = 16;
   localparam int RETURN_START = 3;
   localparam bit [31:0] QNAN = 32'h7FC00000;
-  localparam bit [7:0] REVISION = 8'd1;
+  localparam bit [7:0] REVISION = 8'd2;
   localparam bit [31:0] ID_VALUE = {16'h564C, REVISION, 8'(PIPES)};
 
   localparam bit [5:0] OP_ADD = 6'h00;
@@ -55,6 +55,7 @@
   localparam bit [11:0] A_TEN = 12'h010;
   localparam bit [11:0] A_DEPTH = 12'h040;
   localparam bit [11:0] A_CNT = 12'h080;
+  localparam int SAT_BIT = 25;
 
   localparam int CNT_INSTR = 0;
   localparam int CNT_GROUP = 1;
@@ -466,6 +467,7 @@
     bit [7:0] overflow = 0;
     bit [7:0] underflow = 0;
     bit [7:0] mismatch = 0;
+    bit saturated = 0;
     bit [31:0] counter[8];
     bit [7:0] counted = 0;
     bit [WARPS-1:0] ten_unsure = 0;
@@ -540,6 +542,7 @@
       overflow = '0;
       underflow = '0;
       mismatch = '0;
+      saturated = 1'b0;
       foreach (counter[i]) counter[i] = '0;
       ten_unsure = '0;
     endfunction
@@ -548,6 +551,12 @@
       errors.push_back($sformatf("cycle %0d: %s", cycle, text));
     endfunction
 
+    function bit counter_at_top();
+      foreach (counter[i])
+        if (counter[i] == '1) return 1'b1;
+      return 1'b0;
+    endfunction
+
     // an event counter stops at all ones
     function void count(int i);
       counted[i] = 1'b1;
@@ -801,6 +810,8 @@
       bit [31:0] write_mask;
       bit [31:0] write_pairs;
 
+      // STATUS.SAT is set at the edge that ends a cycle in which a counter holds all ones
+      if (counter_at_top()) saturated = 1'b1;
       counted = '0;
       if (!in_reset) count(CNT_CYCLE);
 
@@ -1058,7 +1069,7 @@
       bit [31:0] d;
       case (address)
         A_ID: return ID_VALUE;
-        A_STATUS: return {7'b0, busy_flag(), mismatch, underflow, overflow};
+        A_STATUS: return {6'b0, saturated, busy_flag(), mismatch, underflow, overflow};
         A_DEPTH: begin
           d = '0;
           for (int w = 0; w < WARPS; w++) d[4*w +: 4] = 4'(depth[w]);
@@ -1080,6 +1091,7 @@
         overflow &= ~clear[7:0];
         underflow &= ~clear[15:8];
         mismatch &= ~clear[23:16];
+        if (data[SAT_BIT] && strobe[3]) saturated = counter_at_top();
       end
       if (address >= A_TEN && address < A_TEN + 32 && address[1:0] == 0)
         ten[(address - A_TEN) / 4] = (ten[(address - A_TEN) / 4] & ~bytes) | (data & bytes);
diff -ruN a/tb/scan/vlane_xprop_tb.sv b/tb/scan/vlane_xprop_tb.sv
--- a/tb/scan/vlane_xprop_tb.sv
+++ b/tb/scan/vlane_xprop_tb.sv
@@ -6,7 +6,7 @@
   localparam int PERIOD = 678;
   localparam int CORE_RESET_CYCLES = 4;
   localparam int TIMEOUT = 64;
-  localparam logic [31:0] ID = 32'h564C0104;
+  localparam logic [31:0] ID = 32'h564C0204;
 
   vlane dut (.*);
 
diff -ruN a/tb/vlane_tb_tests.svh b/tb/vlane_tb_tests.svh
--- a/tb/vlane_tb_tests.svh
+++ b/tb/vlane_tb_tests.svh
@@ -1315,7 +1315,7 @@
     phase = "identification";
     axi_read(A_ID, id_value);
     $display("ID reads %h", id_value);
-    if (id_value !== 32'h564C_0104) fail($sformatf("ID reads %h, not 564c0104", id_value));
+    if (id_value !== 32'h564C_0204) fail($sformatf("ID reads %h, not 564c0204", id_value));
     axi_expect(A_ID);
     for (int w = 0; w < 2; w++) begin
       setup_warp(w);
@@ -1343,6 +1343,277 @@
     probe(OP_FMA, "FMA");
   endtask
 
+  // saturation flag, STATUS bit 25
+
+  task expect_saturated(bit value);
+    int id = 0;
+    bit [31:0] got = 0;
+    bit [31:0] want = 0;
+    id = axi_post(1'b0, A_STATUS);
+    axi_wait(id);
+    if (axi_dropped.exists(id) || axi_response[id] != 2'b00) begin
+      fail($sformatf("AXI read of STATUS answered %b", axi_response[id]));
+      return;
+    end
+    got = axi_data[id];
+    want = model.csr_read(A_STATUS);
+    if (got[SAT_BIT] !== value) fail($sformatf("STATUS reads %h, SAT is not %b", got, value));
+    else if (((got ^ want) & (got ^ axi_expect_before[id])) != 0) fail($sformatf("STATUS reads %h, model %h", got, want));
+    if (want[SAT_BIT] != value) fail($sformatf("model: STATUS holds %h, SAT is not %b", want, value));
+  endtask
+
+  task clear_saturated();
+    axi_write(A_STATUS, 32'h1 << SAT_BIT, 4'b1000);
+  endtask
+
+  // a counter at the top keeps the flag through a clearing write, and the flag stays after the counter is rewritten
+  task release_top(bit [11:0] address);
+    clear_saturated();
+    expect_saturated(1'b1);
+    axi_write(address, 32'h0);
+    expect_saturated(1'b1);
+    clear_saturated();
+    expect_saturated(1'b0);
+  endtask
+
+  // counter i counted to one below the top, then onto it, with its own event
+  task saturate_by_counting(int i);
+    bit [11:0] address = A_CNT + 12'(4 * i);
+    bit [31:0] n = 0;
+    phase = $sformatf("%s counted to the top", counter_names[i]);
+    axi_write(address, 32'h0);
+    count_events(i);
+    n = model.counter[i];
+    axi_expect(address);
+    if (n < 2) begin
+      fail($sformatf("the stimulus of %s counts %0d events", counter_names[i], n));
+      return;
+    end
+    axi_write(address, 32'hFFFF_FFFE - n);
+    count_events(i);
+    expect_value(address, 32'hFFFF_FFFE);
+    expect_saturated(1'b0);
+    count_events(i);
+    expect_value(address, 32'hFFFF_FFFF);
+    expect_saturated(1'b1);
+    release_top(address);
+  endtask
+
+  // the cycle counter runs into the top 512 cycles after its write
+  task saturate_cycle_counter();
+    bit [11:0] address = A_CNT + 12'(4 * CNT_CYCLE);
+    phase = "CNT_CYCLE counted to the top";
+    axi_write(address, 32'hFFFF_FE00);
+    expect_saturated(1'b0);
+    tick(600);
+    expect_value(address, 32'hFFFF_FFFF);
+    expect_saturated(1'b1);
+    release_top(address);
+  endtask
+
+  // no value with a single zero bit sets the flag, and a write of all ones does; the cycle counter starts at bit 10,
+  // so that it stays more than 1,000 cycles below the top
+  task saturate_by_writing(int i);
+    bit [11:0] address = A_CNT + 12'(4 * i);
+    phase = $sformatf("%s holding each value with a single zero bit", counter_names[i]);
+    for (int k = (i == CNT_CYCLE ? 10 : 0); k < 32; k++) begin
+      axi_write(address, ~(32'h1 << k));
+      expect_saturated(1'b0);
+    end
+    phase = $sformatf("%s written to all ones", counter_names[i]);
+    axi_write(address, 32'hFFFF_FFFF);
+    expect_saturated(1'b1);
+    release_top(address);
+  endtask
+
+  // writes that must leave the flag: bit 25 without its byte strobe, zero under it, every other bit, and bit 25 to
+  // other registers
+  task keep_saturated();
+    bit [11:0] others[6] = '{A_ID, 12'h008, 12'h00C, A_DEPTH, A_CNT + 12'(4 * CNT_GROUP), 12'h104};
+    phase = "SAT left by writes that do not clear it";
+    axi_write(A_CNT + 12'(4 * CNT_EMPTY), 32'hFFFF_FFFF);
+    axi_write(A_CNT + 12'(4 * CNT_EMPTY), 32'h0);
+    expect_saturated(1'b1);
+    axi_write(A_STATUS, 32'hFFFF_FFFF, 4'b0111);
+    expect_saturated(1'b1);
+    axi_write(A_STATUS, 32'h0, 4'b1000);
+    expect_saturated(1'b1);
+    axi_write(A_STATUS, ~(32'h1 << SAT_BIT), 4'b1111);
+    expect_saturated(1'b1);
+    foreach (others[k]) begin
+      axi_write(others[k], 32'h1 << SAT_BIT);
+      expect_saturated(1'b1);
+    end
+    axi_write(A_TEN, 32'hFFFF_FFFF);
+    expect_saturated(1'b1);
+    axi_write(A_CNT + 12'(4 * CNT_GROUP), 32'h0);
+
+    // the underflow bit of warp 2 and SAT cleared apart
+    phase = "SAT and a stack underflow bit cleared apart";
+    join_(2, 32'h0);
+    drain();
+    expect_saturated(1'b1);
+    axi_write(A_STATUS, 32'h0000_0400, 4'b0010);
+    expect_saturated(1'b1);
+    join_(2, 32'h0);
+    drain();
+    clear_saturated();
+    expect_saturated(1'b0);
+    axi_write(A_STATUS, 32'h0000_0400, 4'b0010);
+    expect_saturated(1'b0);
+
+    phase = "SAT cleared with every byte strobe";
+    axi_write(A_CNT + 12'(4 * CNT_HOLD), 32'hFFFF_FFFF);
+    axi_write(A_CNT + 12'(4 * CNT_HOLD), 32'h0);
+    expect_saturated(1'b1);
+    axi_write(A_STATUS, 32'hFFFF_FFFF, 4'b1111);
+    expect_saturated(1'b0);
+  endtask
+
+  // a core reset clears the flag and the counters; an AXI reset leaves both
+  task saturated_resets();
+    bit [11:0] address = A_CNT + 12'(4 * CNT_BEAT);
+    phase = "SAT across a core reset, the counter at the top";
+    axi_write(address, 32'hFFFF_FFFF);
+    expect_saturated(1'b1);
+    quiesce_issue();
+    pulse_core(4);
+    tick(4);
+    expect_value(address, 32'h0);
+    expect_saturated(1'b0);
+
+    phase = "SAT across a core reset, no counter at the top";
+    axi_write(address, 32'hFFFF_FFFF);
+    axi_write(address, 32'h0);
+    expect_saturated(1'b1);
+    quiesce_issue();
+    pulse_core(4);
+    tick(4);
+    expect_saturated(1'b0);
+
+    phase = "SAT across an AXI reset, no counter at the top";
+    axi_write(address, 32'hFFFF_FFFF);
+    axi_write(address, 32'h0);
+    expect_saturated(1'b1);
+    while (now() % 2 != 0) tick();
+    vif.axi_rst_n = 1'b0;
+    tick(4);
+    vif.axi_rst_n = 1'b1;
+    tick(4);
+    expect_saturated(1'b1);
+
+    phase = "SAT across an AXI reset, the counter at the top";
+    axi_write(address, 32'hFFFF_FFFF);
+    while (now() % 2 != 0) tick();
+    vif.axi_rst_n = 1'b0;
+    tick(4);
+    vif.axi_rst_n = 1'b1;
+    tick(4);
+    expect_value(address, 32'hFFFF_FFFF);
+    expect_saturated(1'b1);
+    release_top(address);
+  endtask
+
+  // sparse FMAs of warps 0 and 1 in turn: the second group of each waits one cycle for the macro of pair 15, which
+  // the FMA before it reads, so CNT_BUSY counts in every third cycle
+  task busy_stream(int n);
+    for (int k = 0; k < n; k++) void'(issue(op2(OP_FMA, k % 2, 4 + (k / 2) % 10, 1, 2, 3)));
+  endtask
+
+  // the cycles after a write's acceptance in which the sampled counter counted, as offsets
+  function void note_offsets(int id, ref bit covered[int], ref longint window);
+    if (axi_response_edge[id] - axi_accept_edge[id] < window) window = axi_response_edge[id] - axi_accept_edge[id];
+    for (longint c = axi_accept_edge[id]; c < axi_response_edge[id]; c++)
+      if (counted_in.exists(c) && counted_in[c]) covered[int'(c - axi_accept_edge[id])] = 1'b1;
+  endfunction
+
+  // CNT_BUSY written in cycles in which it counts. The write of all ones must read back exactly, which it does
+  // only if the increment of its own cycle is lost. The interface leaves open the cycle in which a write takes
+  // effect, so the stream starts one cycle later on each of six passes, and every cycle from a write's acceptance
+  // to its response must have counted in one of them.
+  task busy_collision();
+    bit [11:0] address = A_CNT + 12'(4 * CNT_BUSY);
+    bit covered_top[int];
+    bit covered_bytes[int];
+    longint window_top = 1000;
+    longint window_bytes = 1000;
+    set_ten(0, 32'h8080_0303);
+    set_ten(1, 32'h8080_0C0C);
+    for (int offset = 0; offset < 6; offset++) begin
+      int id = 0;
+      longint start = 0;
+      phase = $sformatf("CNT_BUSY written while it counts, %0d cycles into its stream", offset);
+      axi_write(address, 32'h0000_0100);
+      while (now() % 2 != 0) tick();
+      busy_stream(60);
+      start = now();
+      while (!model.counted[CNT_BUSY] && now() - start < 200) tick();
+      if (!model.counted[CNT_BUSY]) fail("CNT_BUSY does not count under its stream");
+      start_sampling(CNT_BUSY);
+      tick(offset);
+      id = axi_post(1'b1, address, 32'hFFFF_FFFF);
+      axi_wait(id);
+      tick(2);
+      note_offsets(id, covered_top, window_top);
+      expect_value(address, 32'hFFFF_FFFF);
+      id = axi_post(1'b1, address, 32'h0000_0000, 4'b0011);
+      axi_wait(id);
+      tick(2);
+      note_offsets(id, covered_bytes, window_bytes);
+      sampling = 1'b0;
+      if (issue_q.size() == 0) fail("the stream of CNT_BUSY ended before its writes");
+      drain();
+      expect_written(address, id);
+      axi_write(address, 32'h0);
+      clear_saturated();
+      expect_saturated(1'b0);
+    end
+    phase = "CNT_BUSY writes against its counting cycles";
+    $display("CNT_BUSY counted at %0d of the first %0d cycles after the acceptance of a write of all ones, and at %0d of %0d after a byte write",
+             covered_top.num(), window_top, covered_bytes.num(), window_bytes);
+    for (int d = 0; d < window_top; d++)
+      if (!covered_top.exists(d)) fail($sformatf("no write of all ones met a count %0d cycles after its acceptance", d));
+    for (int d = 0; d < window_bytes; d++)
+      if (!covered_bytes.exists(d)) fail($sformatf("no byte write met a count %0d cycles after its acceptance", d));
+    set_ten(0, '1);
+    set_ten(1, '1);
+  endtask
+
+  // release 1.1's counter checks first, so that this run alone covers both within the bench's twelve runs
+  task test_sat();
+    bit [31:0] id_value;
+    test_saturation();
+    memory_normal();
+    phase = "identification";
+    axi_read(A_ID, id_value);
+    $display("ID reads %h", id_value);
+    if (id_value !== 32'h564C_0204) fail($sformatf("ID reads %h, not 564c0204", id_value));
+    axi_expect(A_ID);
+
+    phase = "SAT left from the counter checks";
+    expect_saturated(1'b1);
+    clear_saturated();
+    expect_saturated(1'b0);
+    for (int w = 0; w < 2; w++) begin
+      setup_warp(w);
+      for (int r = 1; r <= 3; r++) void'(issue(op2(OP_LI, w, r, 0, 0, 0, 32'h3F80_0000 + 32'(r))));
+    end
+    drain();
+
+    for (int i = 0; i < 7; i++) saturate_by_counting(i);
+    saturate_cycle_counter();
+    for (int i = 0; i < 8; i++) saturate_by_writing(i);
+    keep_saturated();
+    busy_collision();
+    saturated_resets();
+
+    phase = "counters cleared";
+    for (int i = 0; i < 8; i++) axi_write(A_CNT + 12'(4 * i), 32'h0);
+    check_counters();
+    expect_saturated(1'b0);
+    probe(OP_FMA, "FMA");
+  endtask
+
   task run_test();
     $display("test %s", test_name);
     phase = test_name;
@@ -1359,6 +1630,7 @@
       "reset": test_reset();
       "random": test_random();
       "saturation": test_saturation();
+      "sat": test_sat();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     finish_run();
