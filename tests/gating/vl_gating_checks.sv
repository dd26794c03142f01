// Gated registers against the loads of release 1.2. A register whose clock gate opens at a wrong edge, or never,
// changes at another edge than release 1.2's, even where no output shows it in a short run.

// the first-group registers load the mask one edge after it, and the mask loads at every edge
module vl_gating_select_check (
  input logic             clk,
  input logic             rst,
  input logic [7:0][31:0] top_next,
  input logic [7:0][31:0] ten_next,
  input logic [7:0][31:0] warp_amask,
  input logic             fresh,
  input logic [31:0]      sel_amask,
  input logic [31:0]      amask
);

  logic [7:0][31:0] mask_every_edge;
  logic             started = 1'b0;

  always_ff @(posedge clk) begin
    mask_every_edge <= top_next & ten_next;
    started <= 1'b1;
  end

  for (genvar w = 0; w < 8; w++) begin : g_warp
    group_follows_mask: assert property (@(posedge clk) started |->
                                         (warp_amask[w] == ($past(rst) ? '1 : $past(mask_every_edge[w]))));
  end

  // the instruction's mask is taken at its first decision alone
  amask_on_fresh: assert property (@(posedge clk) started |->
                                   (amask == ($past(fresh) ? $past(sel_amask) : $past(amask))));

endmodule

// the request registers load at a take alone
module vl_gating_csr_check (
  input logic        clk,
  input logic        take,
  input logic        req_write,
  input logic [9:0]  req_addr,
  input logic [31:0] req_wdata,
  input logic [3:0]  req_wstrb,
  input logic        op_write,
  input logic [9:0]  op_word,
  input logic [31:0] op_wdata,
  input logic [3:0]  op_wstrb
);

  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  request_on_take: assert property (@(posedge clk) started |->
                                    ({op_write, op_word, op_wdata, op_wstrb} ==
                                     ($past(take) ? $past({req_write, req_addr, req_wdata, req_wstrb})
                                                  : $past({op_write, op_word, op_wdata, op_wstrb}))));

endmodule

// the read data loads its next value at every edge of axi_clk, and zero in reset
module vl_gating_axi_check (
  input logic        axi_clk,
  input logic        axi_rst,
  input logic [31:0] next_rdata,
  input logic [31:0] s_axi_rdata
);

  logic started = 1'b0;

  always_ff @(posedge axi_clk) begin
    started <= 1'b1;
  end

  rdata_every_edge: assert property (@(posedge axi_clk) started |->
                                     (s_axi_rdata == ($past(axi_rst) ? 32'd0 : $past(next_rdata))));

endmodule

bind vl_select vl_gating_select_check u_gating_check (.*);
bind vl_csr vl_gating_csr_check u_gating_check (.*);
bind vl_axi vl_gating_axi_check u_gating_check (.*);
