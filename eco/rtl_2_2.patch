--- a/rtl/vl_axi.sv
+++ b/rtl/vl_axi.sv
@@ -173,8 +173,6 @@
       req          <= 1'b0;
       write_doomed <= 1'b0;
       read_doomed  <= 1'b0;
-      s_axi_bvalid <= 1'b0;
-      s_axi_rvalid <= 1'b0;
       s_axi_bresp  <= OKAY;
       s_axi_rresp  <= OKAY;
     end else begin
@@ -184,13 +182,22 @@
       req          <= next_req;
       write_doomed <= (next_aw | next_w) & (write_doomed | (core_start & next_aw & next_w));
       read_doomed  <= next_ar & (read_doomed | (core_start & next_ar));
-      s_axi_bvalid <= next_bvalid;
-      s_axi_rvalid <= next_rvalid;
       s_axi_bresp  <= next_bresp;
       s_axi_rresp  <= next_rresp;
     end
   end
 
+  // the response valids are low from the first edge that samples axi_rst_n low, as the ready registers
+  always_ff @(posedge axi_clk) begin
+    if (~axi_rst_n | axi_rst) begin
+      s_axi_bvalid <= 1'b0;
+      s_axi_rvalid <= 1'b0;
+    end else begin
+      s_axi_bvalid <= next_bvalid;
+      s_axi_rvalid <= next_rvalid;
+    end
+  end
+
   logic request_clk;
 
   vl_clock_gate u_request_gate (
--- a/rtl/vl_mem.sv
+++ b/rtl/vl_mem.sv
@@ -363,14 +363,17 @@
 
   assign {lr_candidate_entry, lr_candidate_thread, lr_candidate_slot_valid} = candidate_tag;
 
-  // wait of the oldest beat; one forced slot per beat
+  // wait of the oldest beat; one forced slot per beat. The count stops at 16 and stands from the request
+  // until the beat's pop, so it marks the beat that raised the request: an acknowledgement is taken only
+  // while that mark stands, and one that comes after the pop of its beat is ignored, so that the next beat
+  // keeps its own request.
   logic [4:0] wait_count;
   logic [4:0] wait_count_next;
   logic       granted;
   logic       granted_next;
 
   assign wait_count_next = (lr_pop | ~return_present) ? 5'd0 : (wait_count + {4'd0, ~wait_count[4]});
-  assign granted_next = ~lr_pop & (granted | force_ack);
+  assign granted_next = ~lr_pop & (granted | (force_ack & wait_count[4]));
 
   always_ff @(posedge clk) begin
     if (rst) begin
