--- a/rtl/vl_axi.sv
+++ b/rtl/vl_axi.sv
@@ -4,6 +4,7 @@
   input  logic        axi_rst_n,
   input  logic        core_up,
   input  logic        core_start,
+  input  logic        scan_en,
 
   input  logic        s_axi_awvalid,
   output logic        s_axi_awready,
@@ -146,6 +147,24 @@
     open_ports = axi_rst_n & ~axi_rst & core_up;
   end
 
+  // read data changes only in a reset, with a request pending or with a held read failing
+  logic response_clk;
+
+  vl_clock_gate u_response_gate (
+    .clk       (axi_clk),
+    .enable    (axi_rst | req | ar_held),
+    .scan_en   (scan_en),
+    .gated_clk (response_clk)
+  );
+
+  always_ff @(posedge response_clk) begin
+    if (axi_rst) begin
+      s_axi_rdata <= '0;
+    end else begin
+      s_axi_rdata <= next_rdata;
+    end
+  end
+
   always_ff @(posedge axi_clk) begin
     if (axi_rst) begin
       aw_held      <= 1'b0;
@@ -158,7 +177,6 @@
       s_axi_rvalid <= 1'b0;
       s_axi_bresp  <= OKAY;
       s_axi_rresp  <= OKAY;
-      s_axi_rdata  <= '0;
     end else begin
       aw_held      <= next_aw;
       w_held       <= next_w;
@@ -170,17 +188,25 @@
       s_axi_rvalid <= next_rvalid;
       s_axi_bresp  <= next_bresp;
       s_axi_rresp  <= next_rresp;
-      s_axi_rdata  <= next_rdata;
     end
   end
 
-  always_ff @(posedge axi_clk) begin
+  logic request_clk;
+
+  vl_clock_gate u_request_gate (
+    .clk       (axi_clk),
+    .enable    (send_write | send_read),
+    .scan_en   (scan_en),
+    .gated_clk (request_clk)
+  );
+
+  always_ff @(posedge request_clk) begin
     if (send_write) begin
       req_write <= 1'b1;
       req_addr  <= word_of(aw_addr);
       req_wdata <= w_data;
       req_wstrb <= w_strb;
-    end else if (send_read) begin
+    end else begin
       req_write <= 1'b0;
       req_addr  <= word_of(ar_addr);
     end
--- a/rtl/vl_csr.sv
+++ b/rtl/vl_csr.sv
@@ -4,6 +4,7 @@
   input  logic             clk,
   input  logic             rst,
   input  logic             core_up,
+  input  logic             scan_en,
 
   input  logic             req,
   input  logic             req_write,
@@ -14,6 +15,7 @@
   output logic [31:0]      ack_rdata,
 
   output logic [7:0][31:0] ten_next,
+  output logic [7:0]       ten_load,
   input  logic [7:0]       ten_block,
   input  logic [7:0][3:0]  depth,
   input  logic [7:0]       ovf_set,
@@ -35,7 +37,7 @@
   input  logic             ev_beat
 );
 
-  // bits 15:8 give the revision (1 in release 1.1, 2 in release 1.2), bits 7:0 the number of pipes
+  // bits 15:8 give the revision (1 in release 1.1, 2 in releases 1.2 and 2.0), bits 7:0 the number of pipes
   localparam logic [7:0]  REVISION = 8'd2;
   localparam logic [31:0] ID = {16'h564c, REVISION, 8'(PIPES)};
 
@@ -73,13 +75,20 @@
     end
   end
 
-  always_ff @(posedge clk) begin
-    if (take) begin
-      op_write <= req_write;
-      op_word  <= req_addr;
-      op_wdata <= req_wdata;
-      op_wstrb <= req_wstrb;
-    end
+  logic request_clk;
+
+  vl_clock_gate u_request_gate (
+    .clk       (clk),
+    .enable    (take),
+    .scan_en   (scan_en),
+    .gated_clk (request_clk)
+  );
+
+  always_ff @(posedge request_clk) begin
+    op_write <= req_write;
+    op_word  <= req_addr;
+    op_wdata <= req_wdata;
+    op_wstrb <= req_wstrb;
   end
 
   logic [31:0] byte_mask;
@@ -94,7 +103,16 @@
   assign sticky_set = {tok_set, unf_set, ovf_set};
   assign busy       = hold_valid | sel_busy | (|lt_valid) | rs_busy | dp_busy;
 
-  always_ff @(posedge clk) begin
+  logic sticky_clk;
+
+  vl_clock_gate u_sticky_gate (
+    .clk       (clk),
+    .enable    (rst | (write & (op_word == 10'h001)) | (|sticky_set)),
+    .scan_en   (scan_en),
+    .gated_clk (sticky_clk)
+  );
+
+  always_ff @(posedge sticky_clk) begin
     if (rst) begin
       sticky <= '0;
     end else if (write & (op_word == 10'h001)) begin
@@ -105,7 +123,20 @@
   end
 
   // thread enables
+  // A write waits while the selector holds the warp's enables, which follows the issue handshake. The gate opens
+  // on every write to the register, and the hold still selects the data.
   for (genvar w = 0; w < 8; w++) begin : g_ten
+    logic ten_clk;
+
+    assign ten_load[w] = rst | (write & (op_word == 10'(4 + w)));
+
+    vl_clock_gate u_gate (
+      .clk       (clk),
+      .enable    (ten_load[w]),
+      .scan_en   (scan_en),
+      .gated_clk (ten_clk)
+    );
+
     always_comb begin
       if (rst) begin
         ten_next[w] = '1;
@@ -116,7 +147,7 @@
       end
     end
 
-    always_ff @(posedge clk) begin
+    always_ff @(posedge ten_clk) begin
       ten[w] <= ten_next[w];
     end
   end
@@ -128,12 +159,26 @@
   assign events = {1'b1, ev_beat, ev_hold, ev_credit, ev_busy, ev_empty, ev_group, ev_instr};
 
   for (genvar i = 0; i < 8; i++) begin : g_counter
-    always_ff @(posedge clk) begin
+    logic counter_clk;
+
+    // the cycle counter counts at every edge and keeps the core clock
+    if (i < 7) begin : g_gated
+      vl_clock_gate u_gate (
+        .clk       (clk),
+        .enable    (rst | (write & (op_word == 10'(32 + i))) | events[i]),
+        .scan_en   (scan_en),
+        .gated_clk (counter_clk)
+      );
+    end else begin : g_free
+      assign counter_clk = clk;
+    end
+
+    always_ff @(posedge counter_clk) begin
       if (rst) begin
         counter[i] <= '0;
       end else if (write & (op_word == 10'(32 + i))) begin
         counter[i] <= (counter[i] & ~byte_mask) | (op_wdata & byte_mask);
-      end else if (events[i]) begin
+      end else begin
         counter[i] <= counter[i] + {31'd0, ~&counter[i]};
       end
     end
@@ -182,7 +227,17 @@
     endcase
   end
 
-  always_ff @(posedge clk) begin
+  // gated by the pending request, which covers perform without its wait on the selector
+  logic read_clk;
+
+  vl_clock_gate u_read_gate (
+    .clk       (clk),
+    .enable    (op_valid & core_up),
+    .scan_en   (scan_en),
+    .gated_clk (read_clk)
+  );
+
+  always_ff @(posedge read_clk) begin
     if (perform) begin
       ack_rdata <= op_write ? 32'd0 : read_value;
     end
--- a/rtl/vl_issue.sv
+++ b/rtl/vl_issue.sv
@@ -1,6 +1,7 @@
 module vl_issue (
   input  logic             clk,
   input  logic             rst,
+  input  logic             scan_en,
 
   input  logic             iss_valid,
   input  logic             iss_ready,
@@ -58,7 +59,17 @@
     end
   end
 
-  always_ff @(posedge clk) begin
+  // the gate opens on iss_ready alone, because iss_valid is a port, and the handshake still selects the data
+  logic hold_clk;
+
+  vl_clock_gate u_hold_gate (
+    .clk       (clk),
+    .enable    (iss_ready),
+    .scan_en   (scan_en),
+    .gated_clk (hold_clk)
+  );
+
+  always_ff @(posedge hold_clk) begin
     if (accept) begin
       hold_op   <= iss_data[5:0];
       hold_warp <= iss_data[8:6];
@@ -76,7 +87,7 @@
   // one-hot copies of the warp field for the selector's per-warp selects, to keep their fan-out and
   // decoding off the decision
   for (genvar i = 0; i < 4; i++) begin : g_warp_copy
-    always_ff @(posedge clk) begin
+    always_ff @(posedge hold_clk) begin
       if (accept) begin
         hold_warp_copy[i] <= 8'd1 << iss_data[8:6];
       end
@@ -141,10 +152,20 @@
   for (genvar e = 0; e < 8; e++) begin : g_entry
     logic [31:0] remaining;
     logic        written;
+    logic        entry_clk;
 
     assign written   = lr_wr_valid & (lr_wr_entry == 3'(e));
     assign remaining = lt_out[e] & ~lr_wr_threads;
 
+    // The gate opens on a held load that would take this entry, because an allocation waits on the selector's
+    // decision. The allocation still selects the data.
+    vl_clock_gate u_gate (
+      .clk       (clk),
+      .enable    ((hold_valid & dec_ld & (alloc_entry == 3'(e))) | written),
+      .scan_en   (scan_en),
+      .gated_clk (entry_clk)
+    );
+
     always_ff @(posedge clk) begin
       if (rst) begin
         lt_valid[e] <= 1'b0;
@@ -155,7 +176,7 @@
       end
     end
 
-    always_ff @(posedge clk) begin
+    always_ff @(posedge entry_clk) begin
       if (alloc & (alloc_entry == 3'(e))) begin
         lt_warp[e] <= hold_warp;
         lt_rd[e]   <= hold_rd;
--- a/rtl/vl_mem.sv
+++ b/rtl/vl_mem.sv
@@ -3,6 +3,7 @@
   input  logic              rst,
   input  logic              rst_n,
   input  logic              core_run,
+  input  logic              scan_en,
 
   input  logic              beat_valid,
   input  logic [3:0][31:0]  beat_addr,
@@ -97,10 +98,17 @@
   assign address_write = beat_valid & ~address_bypass;
 
   for (genvar i = 0; i < DEPTH; i++) begin : g_address_row
-    always_ff @(posedge clk) begin
-      if (address_write & (address_tail == 4'(i))) begin
-        address_array[i] <= address_incoming;
-      end
+    logic row_clk;
+
+    vl_clock_gate u_gate (
+      .clk       (clk),
+      .enable    (address_write & (address_tail == 4'(i))),
+      .scan_en   (scan_en),
+      .gated_clk (row_clk)
+    );
+
+    always_ff @(posedge row_clk) begin
+      address_array[i] <= address_incoming;
     end
   end
 
@@ -129,7 +137,18 @@
   end
 
   // mem_a_ready only enables the output register
-  always_ff @(posedge clk) begin
+  // Its gate opens on a queued entry or an incoming beat, which covers both loads, because mem_a_ready arrives
+  // too late for a gate enable. The exact load stays on the register's data input.
+  logic address_out_clk;
+
+  vl_clock_gate u_address_out_gate (
+    .clk       (clk),
+    .enable    ((address_count != 4'd0) | beat_valid),
+    .scan_en   (scan_en),
+    .gated_clk (address_out_clk)
+  );
+
+  always_ff @(posedge address_out_clk) begin
     if (address_from_array | address_bypass) begin
       {mem_a_addr, mem_a_thread, mem_a_slot_valid, mem_a_warp, mem_a_reg, mem_a_store, mem_a_entry} <= (address_count != 4'd0) ? address_oldest : address_incoming;
     end
@@ -154,10 +173,17 @@
   assign data_write = data_incoming & ~data_bypass;
 
   for (genvar i = 0; i < DEPTH; i++) begin : g_data_row
-    always_ff @(posedge clk) begin
-      if (data_write & (data_tail == 4'(i))) begin
-        data_array[i] <= beat_data;
-      end
+    logic row_clk;
+
+    vl_clock_gate u_gate (
+      .clk       (clk),
+      .enable    (data_write & (data_tail == 4'(i))),
+      .scan_en   (scan_en),
+      .gated_clk (row_clk)
+    );
+
+    always_ff @(posedge row_clk) begin
+      data_array[i] <= beat_data;
     end
   end
 
@@ -192,7 +218,17 @@
     end
   end
 
-  always_ff @(posedge clk) begin
+  // gated like the address output register, since mem_w_ready arrives late as well
+  logic data_out_clk;
+
+  vl_clock_gate u_data_out_gate (
+    .clk       (clk),
+    .enable    ((data_count != 4'd0) | data_incoming),
+    .scan_en   (scan_en),
+    .gated_clk (data_out_clk)
+  );
+
+  always_ff @(posedge data_out_clk) begin
     if (data_from_array | data_bypass) begin
       mem_w_data <= (data_count != 4'd0) ? data_oldest : beat_data;
     end
@@ -234,14 +270,24 @@
   // While mem_r_ready is high the slot at the tail and the tag after the last one are free, so they take the
   // bus whether or not a beat comes, and only a handshake moves the tail and the count. This keeps
   // mem_r_valid off the enables of the buffer.
-  always_ff @(posedge clk) begin
-    if (mem_r_ready) begin
-      return_data[return_tail] <= mem_r_data;
+  for (genvar i = 0; i < 4; i++) begin : g_return_slot
+    logic slot_clk;
+
+    vl_clock_gate u_gate (
+      .clk       (clk),
+      .enable    (mem_r_ready & (return_tail == 2'(i))),
+      .scan_en   (scan_en),
+      .gated_clk (slot_clk)
+    );
+
+    always_ff @(posedge slot_clk) begin
+      return_data[i] <= mem_r_data;
     end
   end
 
   for (genvar i = 0; i < 4; i++) begin : g_return_tag
     logic [26:0] behind;
+    logic        tag_clk;
 
     if (i < 3) begin : g_inner
       assign behind = return_tag[i + 1];
@@ -249,10 +295,17 @@
       assign behind = return_tag[i];
     end
 
-    always_ff @(posedge clk) begin
+    vl_clock_gate u_gate (
+      .clk       (clk),
+      .enable    ((mem_r_ready & (return_position == 3'(i))) | lr_pop),
+      .scan_en   (scan_en),
+      .gated_clk (tag_clk)
+    );
+
+    always_ff @(posedge tag_clk) begin
       if (mem_r_ready & (return_position == 3'(i))) begin
         return_tag[i] <= {mem_r_entry, mem_r_thread, mem_r_slot_valid};
-      end else if (lr_pop) begin
+      end else begin
         return_tag[i] <= behind;
       end
     end
--- a/rtl/vl_rstack.sv
+++ b/rtl/vl_rstack.sv
@@ -21,6 +21,7 @@
   output logic            msk_vote,
 
   output logic [7:0][31:0] top_next,
+  output logic [7:0]       top_load,
   output logic [7:0][3:0]  depth,
   output logic [7:0]       ovf_set,
   output logic [7:0]       unf_set,
@@ -102,7 +103,18 @@
     end
   end
 
-  always_ff @(posedge clk) begin
+  // The gate opens on every branch result, because a push needs the divergence test of the whole mask. The push
+  // still selects the data.
+  logic else_clk;
+
+  vl_clock_gate u_else_gate (
+    .clk       (clk),
+    .enable    (is_bra),
+    .scan_en   (scan_en),
+    .gated_clk (else_clk)
+  );
+
+  always_ff @(posedge else_clk) begin
     if (push) begin
       else_row  <= {mk_warp, 3'(level + 4'd1)};
       else_data <= {mk_imm, mk_amask & ~mk_taken};
@@ -135,9 +147,20 @@
   // top entries and depths; the top token is never read, since a push stores the branch's own token
   for (genvar w = 0; w < 8; w++) begin : g_warp
     logic here;
+    logic top_clk;
 
     assign here = (mk_warp == 3'(w));
 
+    // the gate opens on every branch or join result of the warp, and push and pop still select the data
+    assign top_load[w] = rst | (here & (is_bra | is_join));
+
+    vl_clock_gate u_top_gate (
+      .clk       (clk),
+      .enable    (top_load[w]),
+      .scan_en   (scan_en),
+      .gated_clk (top_clk)
+    );
+
     always_comb begin
       if (rst) begin
         top_next[w] = '1;
@@ -150,11 +173,11 @@
       end
     end
 
-    always_ff @(posedge clk) begin
+    always_ff @(posedge top_clk) begin
       top_mask[w] <= top_next[w];
     end
 
-    always_ff @(posedge clk) begin
+    always_ff @(posedge top_clk) begin
       if (rst) begin
         depth[w] <= '0;
       end else if (here & push) begin
--- a/rtl/vl_select.sv
+++ b/rtl/vl_select.sv
@@ -6,6 +6,7 @@
   input  logic                               rst,
   input  logic                               rst_n,
   input  logic                               core_run,
+  input  logic                               scan_en,
 
   input  logic                               iss_valid,
   output logic                               iss_ready,
@@ -36,6 +37,8 @@
 
   input  logic [7:0][31:0]                   top_next,
   input  logic [7:0][31:0]                   ten_next,
+  input  logic [7:0]                         top_load,
+  input  logic [7:0]                         ten_load,
 
   input  logic                               force_req,
   output logic                               force_ack,
@@ -207,12 +210,34 @@
     logic [15:0]             first;
     total_t                  total;
     logic                    full;
+    logic                    mask_clk;
+    logic                    mask_loaded;
+    logic                    group_clk;
 
     // the active mask in a copy of its own, loaded at the edges that load the stack top and thread enables
-    always_ff @(posedge clk) begin
+    vl_clock_gate u_mask_gate (
+      .clk       (clk),
+      .enable    (top_load[w] | ten_load[w]),
+      .scan_en   (scan_en),
+      .gated_clk (mask_clk)
+    );
+
+    always_ff @(posedge mask_clk) begin
       mask <= top_next[w] & ten_next[w];
     end
 
+    // the first group follows the mask one edge later
+    always_ff @(posedge clk) begin
+      mask_loaded <= top_load[w] | ten_load[w] | rst;
+    end
+
+    vl_clock_gate u_group_gate (
+      .clk       (clk),
+      .enable    (mask_loaded | rst),
+      .scan_en   (scan_en),
+      .gated_clk (group_clk)
+    );
+
     assign pend  = pair_any(mask);
     assign dbl   = pair_both(mask);
     assign prior = pair_prefix(pend, dbl);
@@ -227,7 +252,7 @@
       end
     end
 
-    always_ff @(posedge clk) begin
+    always_ff @(posedge group_clk) begin
       if (rst) begin
         warp_amask[w]     <= '1;
         warp_first[w]     <= 16'h0003 >> (4 - PIPES) / 2;
@@ -416,11 +441,18 @@
     end
   end
 
-  always_ff @(posedge clk) begin
-    if (fresh) begin
-      amask <= sel_amask;
-      none  <= sel_none;
-    end
+  logic fresh_clk;
+
+  vl_clock_gate u_fresh_gate (
+    .clk       (clk),
+    .enable    (fresh),
+    .scan_en   (scan_en),
+    .gated_clk (fresh_clk)
+  );
+
+  always_ff @(posedge fresh_clk) begin
+    amask <= sel_amask;
+    none  <= sel_none;
   end
 
   always_ff @(posedge clk) begin
@@ -534,7 +566,25 @@
   end
 
   // data of the slot, qualified by grp_slot and grp_group
+  // The holding register changes only at a handshake. Its copies here and in the broadcast clones are clocked
+  // in the cycle after one, and in reset.
+  logic hold_loaded;
+  logic group_loaded;
+  logic hold_copy_clk;
+
   always_ff @(posedge clk) begin
+    hold_loaded <= accept;
+    group_loaded <= hold_loaded | rst;
+  end
+
+  vl_clock_gate u_hold_copy_gate (
+    .clk       (clk),
+    .enable    (hold_loaded | rst),
+    .scan_en   (scan_en),
+    .gated_clk (hold_copy_clk)
+  );
+
+  always_ff @(posedge hold_copy_clk) begin
     grp_op    <= hold_op;
     grp_warp  <= hold_warp;
     grp_rd    <= hold_rd;
@@ -543,6 +593,9 @@
     grp_rc    <= hold_rc;
     grp_nsrc  <= dec_nsrc;
     grp_imm   <= hold_imm;
+  end
+
+  always_ff @(posedge clk) begin
     grp_amask <= slot_amask;
     grp_entry <= dec_ld ? (first ? alloc_entry : entry) : 3'd0;
     for (int p = 0; p < 16; p++) begin
@@ -593,6 +646,7 @@
 
   for (genvar k = 0; k < PIPES; k++) begin : g_slice
     logic [SLICE_PAIRS-1:0] slice_read;
+    logic                   clone_clk;
 
     for (genvar j = 0; j < SLICE_PAIRS; j++) begin : g_pair
       assign slice_read[j] = grp_pairs[8 * (j / COLUMNS) + COLUMNS * k + (j % COLUMNS)] & (grp_nsrc != 2'd0);
@@ -608,16 +662,26 @@
       end
     end
 
-    always_ff @(posedge clk) begin
+    vl_clock_gate u_clone_gate (
+      .clk       (clk),
+      .enable    (group_loaded | rst),
+      .scan_en   (scan_en),
+      .gated_clk (clone_clk)
+    );
+
+    always_ff @(posedge clone_clk) begin
       cl_row_a[k] <= {grp_warp, grp_ra};
       cl_row_b[k] <= {grp_warp, grp_rb};
       cl_row_c[k] <= {grp_warp, grp_rc};
       cl_nsrc[k]  <= grp_nsrc;
-      cl_tid[k]   <= pipe_tid[k];
       cl_op[k]    <= grp_op;
       cl_warp[k]  <= grp_warp;
       cl_rd[k]    <= grp_rd;
       cl_imm[k]   <= grp_imm;
+    end
+
+    always_ff @(posedge clk) begin
+      cl_tid[k]   <= pipe_tid[k];
       cl_entry[k] <= grp_entry;
     end
   end
--- a/rtl/vl_vrf_bank.sv
+++ b/rtl/vl_vrf_bank.sv
@@ -40,6 +40,9 @@
     logic [63:0] write_data;
     logic [63:0] write_mask;
 
+    logic        read_done;
+    logic        read_clk;
+
     // read sequence: A from the clone, then B and C
     assign read_enable = read_start[m] | (remaining != 2'd0);
     assign read_row = read_start[m] ? row_a : next_row;
@@ -54,7 +57,20 @@
       end
     end
 
+    // The macro's output holds while it does not read. The operand register and the row registers therefore change
+    // only at a read start, in the cycle after a read and in reset, and the gate stops them at every other edge.
     always_ff @(posedge clk) begin
+      read_done <= read_enable;
+    end
+
+    vl_clock_gate u_read_gate (
+      .clk       (clk),
+      .enable    (read_start[m] | read_done | rst),
+      .scan_en   (scan_en),
+      .gated_clk (read_clk)
+    );
+
+    always_ff @(posedge read_clk) begin
       if (read_start[m]) begin
         next_row <= row_b;
         last_row <= row_c;
@@ -63,7 +79,7 @@
       end
     end
 
-    always_ff @(posedge clk) begin
+    always_ff @(posedge read_clk) begin
       operand[m] <= read_data;
     end
 
--- a/rtl/vl_wb.sv
+++ b/rtl/vl_wb.sv
@@ -3,6 +3,7 @@
 ) (
   input  logic                              clk,
   input  logic                              rst,
+  input  logic                              scan_en,
 
   input  logic                              grp_slot,
   input  logic [5:0]                        grp_op,
@@ -312,11 +313,20 @@
 
   assign branch_group = slot[10] & ((op[10] == BRA) | (op[10] == VOTE));
 
-  always_ff @(posedge clk) begin
+  logic sum_clk;
+
+  vl_clock_gate u_sum_gate (
+    .clk       (clk),
+    .enable    (rst | mk_valid | branch_group),
+    .scan_en   (scan_en),
+    .gated_clk (sum_clk)
+  );
+
+  always_ff @(posedge sum_clk) begin
     if (rst | mk_valid) begin
       active_sum <= 32'd0;
       taken_sum <= 32'd0;
-    end else if (branch_group) begin
+    end else begin
       active_sum <= active_sum | group_active;
       taken_sum <= taken_sum | group_taken;
     end
--- a/rtl/vlane.sv
+++ b/rtl/vlane.sv
@@ -128,6 +128,7 @@
   vl_issue u_issue (
     .clk            (clk),
     .rst            (core_rst[0]),
+    .scan_en        (scan_en),
     .iss_valid      (iss_valid),
     .iss_ready      (iss_ready),
     .iss_data       (iss_data),
@@ -165,6 +166,8 @@
   // slot decision and broadcast
   logic [7:0][31:0]                  top_next;
   logic [7:0][31:0]                  ten_next;
+  logic [7:0]                        top_load;
+  logic [7:0]                        ten_load;
   logic [7:0]                        ten_block;
   logic                              force_req;
   logic                              force_ack;
@@ -207,6 +210,7 @@
     .rst            (core_rst[1]),
     .rst_n          (rst_n),
     .core_run       (core_run),
+    .scan_en        (scan_en),
     .iss_valid      (iss_valid),
     .iss_ready      (iss_ready),
     .hold_valid     (hold_valid),
@@ -233,6 +237,8 @@
     .alloc_mask     (alloc_mask),
     .top_next       (top_next),
     .ten_next       (ten_next),
+    .top_load       (top_load),
+    .ten_load       (ten_load),
     .ten_block      (ten_block),
     .force_req      (force_req),
     .force_ack      (force_ack),
@@ -359,6 +365,7 @@
   ) u_wb (
     .clk                     (clk),
     .rst                     (dp_rst[WB_RESET]),
+    .scan_en                 (scan_en),
     .grp_slot                (grp_slot),
     .grp_op                  (grp_op),
     .grp_warp                (grp_warp),
@@ -421,6 +428,7 @@
     .rst                     (dp_rst[MEM_RESET]),
     .rst_n                   (rst_n),
     .core_run                (core_run),
+    .scan_en                 (scan_en),
     .beat_valid              (beat_valid),
     .beat_addr               (beat_addr),
     .beat_data               (beat_data),
@@ -490,6 +498,7 @@
     .msk_mask  (msk_mask),
     .msk_vote  (msk_vote),
     .top_next  (top_next),
+    .top_load  (top_load),
     .depth     (depth),
     .ovf_set   (ovf_set),
     .unf_set   (unf_set),
@@ -512,6 +521,7 @@
     .clk        (clk),
     .rst        (core_rst[3]),
     .core_up    (core_up),
+    .scan_en    (scan_en),
     .req        (req),
     .req_write  (req_write),
     .req_addr   (req_addr),
@@ -520,6 +530,7 @@
     .ack        (ack),
     .ack_rdata  (ack_rdata),
     .ten_next   (ten_next),
+    .ten_load   (ten_load),
     .ten_block  (ten_block),
     .depth      (depth),
     .ovf_set    (ovf_set),
@@ -545,6 +556,7 @@
     .axi_rst_n     (axi_rst_n),
     .core_up       (core_up),
     .core_start    (core_start),
+    .scan_en       (scan_en),
     .s_axi_awvalid (s_axi_awvalid),
     .s_axi_awready (s_axi_awready),
     .s_axi_awaddr  (s_axi_awaddr),
