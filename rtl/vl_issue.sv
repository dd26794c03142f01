module vl_issue (
  input  logic             clk,
  input  logic             rst,

  input  logic             iss_valid,
  input  logic             iss_ready,
  input  logic [63:0]      iss_data,

  output logic             hold_valid,
  output logic [5:0]       hold_op,
  output logic [2:0]       hold_warp,
  output logic [3:0][7:0]  hold_warp_copy,
  output logic [3:0]       hold_rd,
  output logic [3:0]       hold_ra,
  output logic [3:0]       hold_rb,
  output logic [3:0]       hold_rc,
  output logic [31:0]      hold_imm,
  output logic [1:0]       dec_nsrc,
  output logic             dec_mem,
  output logic             dec_ld,
  output logic             dec_bra,
  output logic             dec_empty,

  input  logic             hold_done,
  input  logic             alloc,
  input  logic [31:0]      alloc_mask,
  output logic [2:0]       alloc_entry,
  output logic             ilk_dep,
  output logic             ilk_dep_next,
  output logic             lt_full,
  output logic             lt_full_next,

  input  logic             lr_wr_valid,
  input  logic [2:0]       lr_wr_entry,
  input  logic [31:0]      lr_wr_threads,
  output logic [7:0]       lt_valid,
  output logic [7:0][2:0]  lt_warp,
  output logic [7:0][3:0]  lt_rd,
  output logic [7:0][31:0] lt_out
);

  logic       accept;
  logic       dec_writes;
  logic       dec_defined;
  logic [7:0] lt_valid_delayed;
  logic [7:0] lt_seen;
  logic [7:0] lt_match;
  logic       unused_reserved;

  assign accept = iss_valid & iss_ready;

  // holding register
  always_ff @(posedge clk) begin
    if (rst) begin
      hold_valid <= 1'b0;
    end else begin
      hold_valid <= accept | (hold_valid & ~hold_done);
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      hold_op   <= iss_data[5:0];
      hold_warp <= iss_data[8:6];
      hold_rd   <= iss_data[12:9];
      hold_ra   <= iss_data[16:13];
      hold_rb   <= iss_data[20:17];
      hold_rc   <= iss_data[24:21];
      hold_imm  <= iss_data[63:32];
    end
  end

  // bits 31:25 are reserved and ignored
  assign unused_reserved = ^iss_data[31:25];

  // one-hot copies of the warp field for the selector's per-warp selects, to keep their fan-out and
  // decoding off the decision
  for (genvar i = 0; i < 4; i++) begin : g_warp_copy
    always_ff @(posedge clk) begin
      if (accept) begin
        hold_warp_copy[i] <= 8'd1 << iss_data[8:6];
      end
    end
  end

  // decode
  always_comb begin
    dec_nsrc    = 2'd0;
    dec_writes  = 1'b0;
    dec_defined = 1'b1;
    dec_mem     = 1'b0;
    dec_ld      = 1'b0;
    dec_bra     = 1'b0;
    case (hold_op) inside
      [6'h00:6'h0a]: begin
        dec_nsrc   = 2'd2;
        dec_writes = 1'b1;
      end
      [6'h10:6'h1a]: begin
        dec_nsrc   = 2'd1;
        dec_writes = 1'b1;
      end
      6'h1c, 6'h1d: begin
        dec_writes = 1'b1;
      end
      [6'h20:6'h23]: begin
        dec_nsrc   = 2'd3;
        dec_writes = 1'b1;
      end
      [6'h24:6'h26]: begin
        dec_nsrc   = 2'd2;
        dec_writes = 1'b1;
      end
      6'h30: begin
        dec_nsrc   = 2'd1;
        dec_writes = 1'b1;
        dec_mem    = 1'b1;
        dec_ld     = 1'b1;
      end
      6'h31: begin
        dec_nsrc = 2'd2;
        dec_mem  = 1'b1;
      end
      6'h38: begin
        dec_nsrc = 2'd1;
        dec_bra  = 1'b1;
      end
      6'h3a: begin
        dec_nsrc = 2'd1;
      end
      default: begin
        dec_defined = 1'b0;
      end
    endcase
  end

  // JOIN and undefined operations take one empty slot whatever the mask
  assign dec_empty = ~dec_defined | (hold_op == 6'h39);

  // load table
  for (genvar e = 0; e < 8; e++) begin : g_entry
    logic [31:0] remaining;
    logic        written;

    assign written   = lr_wr_valid & (lr_wr_entry == 3'(e));
    assign remaining = lt_out[e] & ~lr_wr_threads;

    always_ff @(posedge clk) begin
      if (rst) begin
        lt_valid[e] <= 1'b0;
      end else if (alloc & (alloc_entry == 3'(e))) begin
        lt_valid[e] <= 1'b1;
      end else if (written & (remaining == 32'd0)) begin
        lt_valid[e] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (alloc & (alloc_entry == 3'(e))) begin
        lt_warp[e] <= hold_warp;
        lt_rd[e]   <= hold_rd;
        lt_out[e]  <= alloc_mask;
      end else if (written) begin
        lt_out[e] <= remaining;
      end
    end

    // held instruction reads or writes this entry's register
    assign lt_match[e] = (lt_warp[e] == hold_warp)
                       & (((dec_nsrc != 2'd0) & (lt_rd[e] == hold_ra))
                       | (dec_nsrc[1] & (lt_rd[e] == hold_rb))
                       | ((dec_nsrc == 2'd3) & (lt_rd[e] == hold_rc))
                       | (dec_writes & (lt_rd[e] == hold_rd)));
  end

  // interlock view: an allocation is seen from the next cycle, a release one cycle late
  always_ff @(posedge clk) begin
    if (rst) begin
      lt_valid_delayed <= 8'd0;
    end else begin
      lt_valid_delayed <= lt_valid;
    end
  end

  assign lt_seen = lt_valid | lt_valid_delayed;

  assign ilk_dep      = |(lt_match & lt_seen);
  assign ilk_dep_next = |(lt_match & lt_valid);
  assign lt_full      = &lt_seen;
  assign lt_full_next = &lt_valid;

  always_comb begin
    alloc_entry = 3'd0;
    for (int e = 7; e >= 0; e--) begin
      if (!lt_seen[e]) begin
        alloc_entry = 3'(e);
      end
    end
  end

endmodule
