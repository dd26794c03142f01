diff -ruN a/tb/vlane_tb.sv b/tb/vlane_tb.sv
--- a/tb/vlane_tb.sv
+++ b/tb/vlane_tb.sv
@@ -166,6 +166,7 @@
   longint axi_e0 = -1;
   longint axi_r0 = -1;
   bit axi_rst_seen = 1'b1;
+  bit axi_rst_sampled = 1'b0;
   int core_resets = 0;
 
   typedef struct {
@@ -272,6 +273,7 @@
     int load = 0;
   } return_slot_t;
   return_slot_t return_pool[$];
+  longint return_handshakes[$];
   return_slot_t return_sent[$];
   int beat_serial = 0;
 
@@ -498,6 +500,12 @@
       if (vif.s_axi_awready !== 1'b0 || vif.s_axi_wready !== 1'b0 || vif.s_axi_arready !== 1'b0)
         fail($sformatf("AXI ready high in the axi_clk cycle from edge %0d, inside a reset", e - 2));
 
+    // response valids low in every axi_clk cycle that starts at an edge sampling axi_rst_n low
+    if (axi_rst_sampled && (vif.s_axi_bvalid !== 1'b0 || vif.s_axi_rvalid !== 1'b0))
+      fail($sformatf("bvalid %b and rvalid %b in the axi_clk cycle from edge %0d, which sampled axi_rst_n low", vif.s_axi_bvalid,
+                     vif.s_axi_rvalid, e - 2));
+    axi_rst_sampled = vif.axi_rst_n === 1'b0;
+
     if (vif.axi_rst_n === 1'b0 && axi_rst_seen) axi_e0 = e;
     if (vif.axi_rst_n === 1'b1 && !axi_rst_seen && axi_e0 >= 0) axi_r0 = e;
     axi_rst_seen = vif.axi_rst_n;
@@ -765,7 +773,10 @@
       store_data.push_back(vif.mem_w_data);
     end
     memory_pair();
-    if (r_fire && check_ready) model.take_return(int'(vif.mem_r_entry), vif.mem_r_thread, vif.mem_r_slot_valid, vif.mem_r_data);
+    if (r_fire && check_ready) begin
+      model.take_return(int'(vif.mem_r_entry), vif.mem_r_thread, vif.mem_r_slot_valid, vif.mem_r_data);
+      return_handshakes.push_back(c);
+    end
 
     if (trace_from <= c && c <= trace_to)
       $display("trace %0d: iss %b%b %h | model ready %b dec %s last %b wait %s credits %0d buffer %0d | a %b%b st %b e %0d sv %b | w %b%b | r %b%b e %0d sv %b | msk %b",
diff -ruN a/tb/vlane_tb_tests.svh b/tb/vlane_tb_tests.svh
--- a/tb/vlane_tb_tests.svh
+++ b/tb/vlane_tb_tests.svh
@@ -509,10 +509,96 @@
       for (int r = 4; r <= 11; r++) store(w, r, 32'h07E0_0000 + 32'(w * 4096 + r * 128));
     drain();
     check_counters();
+    forced_slot_after_write();
     memory_normal();
     probe(OP_FMA, "FMA");
   endtask
 
+  // Warp 0's ADDs write the macro of warp 1's thread 0 or thread 2 in every cycle, so a beat of those threads
+  // is written only in an empty slot. The first beat is released so that the undefined operation's slot writes it
+  // in the cycle in which its forced slot is decided; the second beat must still force a slot of its own.
+  task forced_slot_after_write();
+    int stream[$];
+    int undefined;
+    int last;
+    int id;
+    int base;
+    longint released;
+    longint first_at;
+    longint second_at;
+    longint gaps[$];
+    string listed;
+    phase = "the beat after one written in the cycle of its forced slot";
+    memory_normal();
+    set_ten(0, 32'h0000_0F0F);
+    set_ten(1, 32'h0000_0005);
+    setup_warp(1);
+    void'(issue(op2(OP_LI, 0, 1, 0, 0, 0, 32'h0001_0000)));
+    void'(issue(op2(OP_LI, 0, 2, 0, 0, 0, 32'h0000_0101)));
+    drain();
+    axi_write(A_CNT + 12'(4 * CNT_EMPTY), 32'h0);
+    axi_write(A_CNT + 12'(4 * CNT_BEAT), 32'h0);
+    base = return_handshakes.size();
+
+    returns_held = 1'b1;
+    load_random(1, 4, 32'h07F0_0000);
+    for (int i = 0; i < 12; i++) stream.push_back(issue(op2(OP_ADD, 0, 8 + i % 8, 1, 2)));
+    undefined = issue(op2(6'h3F, 0, 0, 0));
+    load_random(1, 5, 32'h07F0_0100);
+    for (int i = 0; i < 80; i++) stream.push_back(issue(op2(OP_ADD, 0, 8 + (12 + i) % 8, 1, 2)));
+    last = stream[stream.size() - 1];
+
+    // The beat is handed over in cycle y = x - 5, x being the undefined operation's handshake, so that its slot
+    // writes the beat at the end of cycle y + 18, in which the beat's forced slot is decided.
+    wait_tag(stream[8]);
+    tick();
+    returns_held = 1'b0;
+    released = now();
+    return_min = 23;
+    return_max = 23;
+    while (return_handshakes.size() < base + 2 && now() - released < 100) tick();
+    if (return_handshakes.size() < base + 2) begin
+      fail("the load returns were not handed over");
+      return;
+    end
+    first_at = return_handshakes[base];
+    second_at = return_handshakes[base + 1];
+    if (first_at != tag_cycle[undefined] - 5)
+      fail($sformatf("first beat accepted in cycle %0d, not 5 cycles before the undefined operation (%0d)", first_at,
+                     tag_cycle[undefined]));
+
+    // the second beat, accepted in cycle y2, forces the slot of cycle y2 + 18 and is written at the end of y2 + 30
+    while (now() < second_at + 34) tick();
+    id = axi_post(1'b0, A_CNT + 12'(4 * CNT_BEAT));
+    axi_wait(id);
+    if (tag_cycle.exists(last)) fail("the stream ended before CNT_BEAT was read");
+    if (axi_data[id] != 2)
+      fail($sformatf("CNT_BEAT reads %0d at edge %0d under the stream, not 2, with the second beat accepted in cycle %0d",
+                     axi_data[id], axi_response_edge[id], second_at));
+    drain();
+
+    // between handshakes of two-slot instructions three cycles apart, one slot was left empty
+    listed = "";
+    for (int i = 13; i < stream.size(); i++)
+      if (tag_cycle[stream[i]] - tag_cycle[stream[i - 1]] != 2) begin
+        gaps.push_back(tag_cycle[stream[i - 1]]);
+        listed = {listed, $sformatf(" %0d to %0d", tag_cycle[stream[i - 1]], tag_cycle[stream[i]])};
+      end
+    $display("load beats accepted in cycles %0d and %0d, stream handshakes apart by more than 2 cycles:%s", first_at, second_at,
+             listed);
+    if (gaps.size() != 2 || !(first_at + 18 - gaps[0] inside {1, 2}) || !(second_at + 18 - gaps[1] inside {1, 2}))
+      fail($sformatf("stream handshakes apart by more than 2 cycles:%s; expected one empty slot in cycle %0d and one in cycle %0d",
+                     listed, first_at + 18, second_at + 18));
+    expect_value(A_CNT + 12'(4 * CNT_EMPTY), 32'd3);
+    check_counters();
+    store(1, 4, 32'h07F1_0000);
+    store(1, 5, 32'h07F1_0100);
+    drain();
+    expect_memory(32'h07F1_0000, 1, 4, 32'h5);
+    expect_memory(32'h07F1_0100, 1, 5, 32'h5);
+    for (int w = 0; w < 2; w++) set_ten(w, '1);
+  endtask
+
   // consecutive full loads, stores, and loads returning during FMAs
 
   task test_memrate();
@@ -709,6 +795,9 @@
     bit [11:0] unlisted[16] = '{12'h008, 12'h00C, 12'h030, 12'h03C, 12'h044, 12'h07C, 12'h0A0, 12'h100, 12'h800, 12'hFFC,
                                12'h005, 12'h006, 12'h011, 12'h01E, 12'h083, 12'h09D};
     int ids[$];
+    int write_id;
+    int read_id;
+    longint start;
     axi_expect(A_ID);
     axi_expect(A_STATUS);
     axi_expect(A_DEPTH);
@@ -783,6 +872,24 @@
     for (int w = 0; w < WARPS; w++) set_ten(w, '1);
     for (int i = 0; i < 7; i++) axi_write(A_CNT + 12'(4 * i), 0);
 
+    // responses waiting across an AXI reset
+    phase = "responses waiting across an AXI reset";
+    write_id = axi_post(1'b1, A_STATUS, 32'h0, 4'hF, 0, 0, 60);
+    read_id = axi_post(1'b0, A_ID, 0, 4'hF, 0, 0, 60);
+    start = now();
+    while (!(vif.s_axi_bvalid === 1'b1 && vif.s_axi_rvalid === 1'b1) && now() - start < 60) tick();
+    while (now() % 2 != 0) tick();
+    if (vif.s_axi_bvalid !== 1'b1 || vif.s_axi_rvalid !== 1'b1 || vif.s_axi_bready !== 1'b0 || vif.s_axi_rready !== 1'b0)
+      fail("both responses should wait with bready and rready low before the AXI reset");
+    vif.axi_rst_n = 1'b0;
+    tick(4);
+    vif.axi_rst_n = 1'b1;
+    axi_wait(write_id);
+    axi_wait(read_id);
+    if (!axi_dropped.exists(write_id) || !axi_dropped.exists(read_id)) fail("a response waiting at the AXI reset completed");
+    axi_expect(A_ID);
+    axi_expect(A_STATUS);
+
     // traffic with AXI accesses alongside
     phase = "traffic with AXI accesses alongside";
     memory_normal();
