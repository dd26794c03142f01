diff -ruN a/rtl/vl_csr.sv b/rtl/vl_csr.sv
--- a/rtl/vl_csr.sv
+++ b/rtl/vl_csr.sv
@@ -35,7 +35,9 @@
   input  logic             ev_beat
 );
 
-  localparam logic [31:0] ID = 32'h564c0000 + 32'(PIPES);
+  // bits 15:8 give the revision (1 in release 1.1), bits 7:0 the number of pipes
+  localparam logic [7:0]  REVISION = 8'd1;
+  localparam logic [31:0] ID = {16'h564c, REVISION, 8'(PIPES)};
 
   logic [7:0][31:0] ten;
 
@@ -119,7 +121,7 @@
     end
   end
 
-  // event counters: a write wins over the increment of the same cycle
+  // event counters: a write wins over the increment of the same cycle, and a count stops at all ones
   logic [7:0]       events;
   logic [7:0][31:0] counter;
 
@@ -132,7 +134,7 @@
       end else if (write & (op_word == 10'(32 + i))) begin
         counter[i] <= (counter[i] & ~byte_mask) | (op_wdata & byte_mask);
       end else if (events[i]) begin
-        counter[i] <= counter[i] + 32'd1;
+        counter[i] <= counter[i] + {31'd0, ~&counter[i]};
       end
     end
   end
diff -ruN a/rtl/vl_rstack.sv b/rtl/vl_rstack.sv
--- a/rtl/vl_rstack.sv
+++ b/rtl/vl_rstack.sv
@@ -181,6 +181,7 @@
   end
 
   no_double_push: assert property (@(posedge clk) disable iff (rst) push |-> ~else_valid);
-  depth_bound: assert property (@(posedge clk) disable iff (rst) (depth[0] <= 4'd8) && (depth[7] <= 4'd8));
+  // held off until the reset is known, since the depths are unknown before it
+  depth_bound: assert property (@(posedge clk) disable iff (rst !== 1'b0) (depth[0] <= 4'd8) && (depth[7] <= 4'd8));
 
 endmodule
diff -ruN a/rtl/vl_select.sv b/rtl/vl_select.sv
--- a/rtl/vl_select.sv
+++ b/rtl/vl_select.sv
@@ -654,8 +654,9 @@
   // rules of the dispatch
   never_busy: assert property (@(posedge clk) disable iff (rst) own_group |-> ~|(slot_pairs & busy));
   credit_free: assert property (@(posedge clk) disable iff (rst) credit_take |-> (credits != 5'd0));
-  credit_bound: assert property (@(posedge clk) disable iff (rst) credits <= 5'd16);
-  credit_flags: assert property (@(posedge clk) disable iff (rst)
+  // the two state checks are held off until the reset is known, since the credits are unknown before it
+  credit_bound: assert property (@(posedge clk) disable iff (rst !== 1'b0) credits <= 5'd16);
+  credit_flags: assert property (@(posedge clk) disable iff (rst !== 1'b0)
                                 (credit_one == (credits >= 5'd1)) && (credit_two == (credits >= 5'd2)));
   ready_exact: assert property (@(posedge clk) disable iff (rst)
                                 (rst_n & core_run & ~accept) |=> (iss_ready == (~hold_valid | last_decided)));
