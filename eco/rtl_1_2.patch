--- a/rtl/vl_csr.sv
+++ b/rtl/vl_csr.sv
@@ -35,8 +35,8 @@
   input  logic             ev_beat
 );
 
-  // bits 15:8 give the revision (1 in release 1.1), bits 7:0 the number of pipes
-  localparam logic [7:0]  REVISION = 8'd1;
+  // bits 15:8 give the revision (1 in release 1.1, 2 in release 1.2), bits 7:0 the number of pipes
+  localparam logic [7:0]  REVISION = 8'd2;
   localparam logic [31:0] ID = {16'h564c, REVISION, 8'(PIPES)};
 
   logic [7:0][31:0] ten;
@@ -137,8 +137,36 @@
         counter[i] <= counter[i] + {31'd0, ~&counter[i]};
       end
     end
+
+    // a write loads exactly the written bytes, whatever the event of its cycle
+    write_exact: assert property (@(posedge clk) disable iff (rst !== 1'b0)
+                                  (write & (op_word == 10'(32 + i))) |=>
+                                  (counter[i] == $past((counter[i] & ~byte_mask) | (op_wdata & byte_mask))));
   end
 
+  // saturation flag, STATUS bit 25 (release 1.2): set at every edge at which a counter holds all ones, cleared
+  // by writing 1 to it with byte strobe 3; a set in the cycle of the clearing write wins, as for bits 23:0
+  logic sat;
+  logic sat_set;
+
+  always_comb begin
+    sat_set = 1'b0;
+    for (int i = 0; i < 8; i++) sat_set = sat_set | (&counter[i]);
+  end
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      sat <= 1'b0;
+    end else if (write & (op_word == 10'h001)) begin
+      sat <= (sat & ~(op_wdata[25] & op_wstrb[3])) | sat_set;
+    end else begin
+      sat <= sat | sat_set;
+    end
+  end
+
+  // a counter at all ones leaves SAT set in the next cycle, whatever the write of its cycle
+  sat_set_wins: assert property (@(posedge clk) disable iff (rst !== 1'b0) sat_set |=> sat);
+
   // read data
   logic [31:0] read_value;
 
@@ -146,7 +174,7 @@
     read_value = '0;
     case (op_word) inside
       10'h000: read_value = ID;
-      10'h001: read_value = {7'd0, busy, sticky};
+      10'h001: read_value = {6'd0, sat, busy, sticky};
       [10'h004:10'h00b]: read_value = ten[op_word[2:0] - 3'd4];
       10'h010: read_value = depth;
       [10'h020:10'h027]: read_value = counter[op_word[2:0]];
