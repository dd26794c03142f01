module vl_rstack (
  input  logic            clk,
  input  logic            rst,
  input  logic            scan_en,

  input  logic            st8_valid,
  input  logic [5:0]      st8_op,
  input  logic [2:0]      st8_warp,

  input  logic            mk_valid,
  input  logic [5:0]      mk_op,
  input  logic [2:0]      mk_warp,
  input  logic [31:0]     mk_imm,
  input  logic [31:0]     mk_amask,
  input  logic [31:0]     mk_taken,
  input  logic            mk_trail,

  output logic            msk_valid,
  output logic [2:0]      msk_warp,
  output logic [31:0]     msk_mask,
  output logic            msk_vote,

  output logic [7:0][31:0] top_next,
  output logic [7:0][3:0]  depth,
  output logic [7:0]       ovf_set,
  output logic [7:0]       unf_set,
  output logic [7:0]       tok_set,
  output logic             rs_busy
);

  localparam logic [5:0] OP_BRA  = 6'h38;
  localparam logic [5:0] OP_JOIN = 6'h39;
  localparam logic [5:0] OP_VOTE = 6'h3a;

  logic [7:0][31:0] top_mask;

  // join read in cycle 8
  logic       read_enable;
  logic [5:0] read_row;
  logic [3:0] read_depth;
  logic [63:0] read_data;

  assign read_depth  = depth[st8_warp];
  assign read_enable = st8_valid & (st8_op == OP_JOIN) & (read_depth != 4'd0);
  assign read_row    = {st8_warp, 3'(read_depth - 4'd1)};

  // result in cycle 9
  logic        result;
  logic        is_bra;
  logic        is_join;
  logic        is_vote;
  logic [3:0]  level;
  logic        diverge;
  logic        push;
  logic        pop;
  logic [31:0] result_mask;

  assign result  = mk_valid & ~mk_trail;
  assign is_bra  = result & (mk_op == OP_BRA);
  assign is_join = result & (mk_op == OP_JOIN);
  assign is_vote = result & (mk_op == OP_VOTE);
  assign level   = depth[mk_warp];
  assign diverge = (mk_taken != 32'd0) & (mk_taken != mk_amask);
  assign push    = is_bra & diverge & (level <= 4'd6);
  assign pop     = is_join & (level != 4'd0);

  // status events, registered on their way to the control registers
  always_ff @(posedge clk) begin
    if (rst) begin
      ovf_set <= '0;
      unf_set <= '0;
      tok_set <= '0;
    end else begin
      for (int w = 0; w < 8; w++) begin
        ovf_set[w] <= (mk_warp == 3'(w)) & is_bra & diverge & (level >= 4'd7);
        unf_set[w] <= (mk_warp == 3'(w)) & is_join & (level == 4'd0);
        tok_set[w] <= (mk_warp == 3'(w)) & pop & (read_data[63:32] != mk_imm);
      end
    end
  end

  always_comb begin
    if (is_join) begin
      result_mask = pop ? read_data[31:0] : top_mask[mk_warp];
    end else begin
      result_mask = mk_taken;
    end
  end

  // else entry, written on the trailing slot
  logic        else_valid;
  logic [5:0]  else_row;
  logic [63:0] else_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      else_valid <= 1'b0;
    end else if (push) begin
      else_valid <= 1'b1;
    end else if (mk_valid & mk_trail) begin
      else_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      else_row  <= {mk_warp, 3'(level + 4'd1)};
      else_data <= {mk_imm, mk_amask & ~mk_taken};
    end
  end

  assign rs_busy = else_valid;

  // stack macro
  logic        write_enable;
  logic [5:0]  write_row;
  logic [63:0] write_data;

  assign write_enable = push | (mk_valid & mk_trail & else_valid);
  assign write_row    = mk_trail ? else_row : {mk_warp, level[2:0]};
  assign write_data   = mk_trail ? else_data : {mk_imm, top_mask[mk_warp]};

  vl_sram_64x64 u_sram (
    .clk          (clk),
    .scan_en      (scan_en),
    .read_enable  (read_enable),
    .read_row     (read_row),
    .read_data    (read_data),
    .write_enable (write_enable),
    .write_row    (write_row),
    .write_data   (write_data),
    .write_mask   ({64{1'b1}})
  );

  // top entries and depths; the top token is never read, since a push stores the branch's own token
  for (genvar w = 0; w < 8; w++) begin : g_warp
    logic here;

    assign here = (mk_warp == 3'(w));

    always_comb begin
      if (rst) begin
        top_next[w] = '1;
      end else if (here & push) begin
        top_next[w] = mk_taken;
      end else if (here & pop) begin
        top_next[w] = read_data[31:0];
      end else begin
        top_next[w] = top_mask[w];
      end
    end

    always_ff @(posedge clk) begin
      top_mask[w] <= top_next[w];
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        depth[w] <= '0;
      end else if (here & push) begin
        depth[w] <= depth[w] + 4'd2;
      end else if (here & pop) begin
        depth[w] <= depth[w] - 4'd1;
      end
    end
  end

  // mask return
  always_ff @(posedge clk) begin
    if (rst) begin
      msk_valid <= 1'b0;
    end else begin
      msk_valid <= is_bra | is_join | is_vote;
    end
  end

  always_ff @(posedge clk) begin
    msk_warp <= mk_warp;
    msk_mask <= result_mask;
    msk_vote <= is_vote;
  end

  no_double_push: assert property (@(posedge clk) disable iff (rst) push |-> ~else_valid);
  depth_bound: assert property (@(posedge clk) disable iff (rst) (depth[0] <= 4'd8) && (depth[7] <= 4'd8));

endmodule
