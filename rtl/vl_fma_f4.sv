module vl_fma_f4 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        enable,
  input  logic [76:0] sum_zero,
  input  logic [76:0] sum_one,
  input  logic [8:0]  block_generate,
  input  logic [8:0]  block_propagate,
  input  logic [4:0]  lead_found,
  input  logic [19:0] lead_group_count,
  input  logic [8:0]  exponent_base,
  input  logic        carry_in,
  input  logic        addend_sticky,
  input  logic        product_sign,
  input  logic        exact_zero,
  input  logic        zero_sign,
  input  logic        special_nan,
  input  logic        special_inf,
  input  logic        special_sign,
  output logic [75:0] total,
  output logic        negate,
  output logic [6:0]  lead_count_out,
  output logic [8:0]  exponent_top,
  output logic        limit_hit,
  output logic        addend_sticky_out,
  output logic        exact_zero_out,
  output logic        special_nan_out,
  output logic        special_inf_out,
  output logic        result_sign
);

  // carries into the blocks of eight
  logic [8:0]  prefix_generate [5];
  logic [8:0]  prefix_propagate [5];
  logic [9:0]  block_carry_zero;
  logic [9:0]  block_chain;
  logic        negative;
  logic        increment;
  logic [9:0]  block_carry;
  logic [75:0] total_next;

  assign prefix_generate[0] = block_generate;
  assign prefix_propagate[0] = block_propagate;

  for (genvar level = 0; level < 4; level++) begin : g_prefix
    for (genvar j = 0; j < 9; j++) begin : g_block
      if (j >= (1 << level)) begin : g_combine
        assign prefix_generate[level+1][j] = prefix_generate[level][j] | (prefix_propagate[level][j] & prefix_generate[level][j-(1<<level)]);
        assign prefix_propagate[level+1][j] = prefix_propagate[level][j] & prefix_propagate[level][j-(1<<level)];
      end else begin : g_pass
        assign prefix_generate[level+1][j] = prefix_generate[level][j];
        assign prefix_propagate[level+1][j] = prefix_propagate[level][j];
      end
    end
  end

  assign block_carry_zero = {prefix_generate[4], 1'b0};
  assign block_chain = {prefix_propagate[4], 1'b1};

  // a negative sum is complemented, a positive one takes the carry-in
  assign negative = block_carry_zero[9] ? sum_one[76] : sum_zero[76];
  assign increment = carry_in & ~negative;
  assign block_carry = block_carry_zero | ({10{increment}} & block_chain);

  for (genvar i = 0; i < 76; i++) begin : g_select
    assign total_next[i] = block_carry[i/8] ? sum_one[i] : sum_zero[i];
  end

  // leading zero count from the groups of sixteen, 76 when none is set
  logic [6:0] lead_free;

  always_comb begin
    lead_free = 7'd76;
    for (int group = 0; group < 5; group++) begin
      if (lead_found[group]) begin
        lead_free = {3'(4 - group), lead_group_count[4*group+:4]};
      end
    end
  end

  // the shift stops where the top position reaches the lowest normal exponent
  logic [8:0] exponent_free;
  logic       limit_hit_next;
  logic [6:0] lead_count;
  logic [8:0] exponent_top_next;

  assign exponent_free = exponent_base + 9'd1 - 9'(lead_free);
  assign limit_hit_next = exponent_base <= 9'(lead_free);
  assign lead_count = limit_hit_next ? exponent_base[6:0] : lead_free;
  assign exponent_top_next = limit_hit_next ? 9'd1 : exponent_free;

  // stage register
  logic stage_clk;

  vl_clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (enable),
    .scan_en   (scan_en),
    .gated_clk (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    total <= total_next;
    negate <= negative;
    lead_count_out <= lead_count;
    exponent_top <= exponent_top_next;
    limit_hit <= limit_hit_next;
    addend_sticky_out <= addend_sticky;
    exact_zero_out <= exact_zero;
    special_nan_out <= special_nan;
    special_inf_out <= special_inf;
    result_sign <= special_inf ? special_sign : (exact_zero ? zero_sign : product_sign ^ negative);
  end

endmodule
