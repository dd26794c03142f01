module vl_fma_f3 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        enable,
  input  logic [48:0] tree_sum,
  input  logic [48:0] tree_carry,
  input  logic [75:0] addend_shifted,
  input  logic        align_last,
  input  logic        align_fill,
  input  logic        subtract,
  input  logic        addend_sticky,
  input  logic [8:0]  exponent_base,
  input  logic        product_sign,
  input  logic        both_zero,
  input  logic        special_nan,
  input  logic        special_inf,
  input  logic        special_sign,
  output logic [76:0] sum_zero,
  output logic [76:0] sum_one,
  output logic [8:0]  block_generate,
  output logic [8:0]  block_propagate,
  output logic [4:0]  lead_found,
  output logic [19:0] lead_group_count,
  output logic [8:0]  exponent_base_out,
  output logic        carry_in,
  output logic        addend_sticky_out,
  output logic        product_sign_out,
  output logic        exact_zero,
  output logic        zero_sign,
  output logic        special_nan_out,
  output logic        special_inf_out,
  output logic        special_sign_out
);

  // last alignment level and the fill for a far addend
  logic [75:0] addend_aligned;

  assign addend_aligned = align_fill ? {76{subtract}} : (align_last ? {{64{subtract}}, addend_shifted[75:64]} : addend_shifted);

  // merge with the addend
  logic [77:0] merge_u;
  logic [77:0] merge_v;
  logic [77:0] merge_w;
  logic [77:0] merge_x;
  logic [77:0] merge_y;

  assign merge_u = {27'b0, tree_sum, 2'b00};
  // the tree rows sum to the product plus 2^50, so the carry row is taken as signed without that weight
  assign merge_v = {{28{~tree_carry[48]}}, tree_carry[47:0], 2'b00};
  assign merge_w = {subtract, subtract, addend_aligned};
  assign merge_x = merge_u ^ merge_v ^ merge_w;
  assign merge_y = {(merge_u[76:0] & merge_v[76:0]) | (merge_u[76:0] & merge_w[76:0]) | (merge_v[76:0] & merge_w[76:0]), 1'b0};

  // leading digit anticipation on the signed sum
  logic [77:0] digit_transfer;
  logic [76:0] digit_generate;
  logic [76:0] digit_zero;
  logic [76:1] generate_below;
  logic [76:1] zero_below;
  logic [76:1] transfer_above;
  logic [76:1] lead_indicator;

  assign digit_transfer = merge_x ^ merge_y;
  assign digit_generate = merge_x[76:0] & merge_y[76:0];
  assign digit_zero = ~(merge_x[76:0] | merge_y[76:0]);
  assign generate_below = digit_generate[75:0];
  assign zero_below = digit_zero[75:0];
  assign transfer_above = digit_transfer[77:2];
  assign lead_indicator = (transfer_above & ((digit_generate[76:1] & ~zero_below) | (digit_zero[76:1] & ~generate_below))) | (~transfer_above & ((digit_zero[76:1] & ~zero_below) | (digit_generate[76:1] & ~generate_below)));

  // leading zero count in groups of sixteen, positions 76 to 1 padded below to 80
  logic [79:0] count_input;
  logic [4:0]  group_found;
  logic [3:0]  group_count [5];

  assign count_input = {lead_indicator, 4'b0};

  for (genvar level = 0; level < 5; level++) begin : g_count
    logic [(80>>level)-1:0] valid;
    logic [3:0]             value [80>>level];
    if (level == 0) begin : g_leaf
      assign valid = count_input;
      for (genvar node = 0; node < 80; node++) begin : g_node
        assign value[node] = 4'b0;
      end
    end else begin : g_tree
      for (genvar node = 0; node < (80 >> level); node++) begin : g_node
        assign valid[node] = g_count[level-1].valid[2*node+1] | g_count[level-1].valid[2*node];
        assign value[node] = g_count[level-1].valid[2*node+1] ? g_count[level-1].value[2*node+1] : (g_count[level-1].value[2*node] | 4'(1 << (level - 1)));
      end
    end
  end

  for (genvar group = 0; group < 5; group++) begin : g_group
    assign group_found[group] = g_count[4].valid[group];
    assign group_count[group] = g_count[4].value[group];
  end

  // conditional sums in blocks of eight
  logic [76:0] add_propagate;
  logic [76:0] add_generate;
  logic [76:0] local_generate [4];
  logic [76:0] local_propagate [4];
  logic [76:0] sum_zero_next;
  logic [76:0] sum_one_next;

  assign add_propagate = digit_transfer[76:0];
  assign add_generate = digit_generate[76:0];
  assign local_generate[0] = add_generate;
  assign local_propagate[0] = add_propagate;

  for (genvar level = 0; level < 3; level++) begin : g_local
    for (genvar i = 0; i < 77; i++) begin : g_bit
      if ((i % 8) >= (1 << level)) begin : g_combine
        assign local_generate[level+1][i] = local_generate[level][i] | (local_propagate[level][i] & local_generate[level][i-(1<<level)]);
        assign local_propagate[level+1][i] = local_propagate[level][i] & local_propagate[level][i-(1<<level)];
      end else begin : g_pass
        assign local_generate[level+1][i] = local_generate[level][i];
        assign local_propagate[level+1][i] = local_propagate[level][i];
      end
    end
  end

  for (genvar i = 0; i < 77; i++) begin : g_sum
    if ((i % 8) == 0) begin : g_first
      assign sum_zero_next[i] = add_propagate[i];
      assign sum_one_next[i] = ~add_propagate[i];
    end else begin : g_rest
      assign sum_zero_next[i] = add_propagate[i] ^ local_generate[3][i-1];
      assign sum_one_next[i] = add_propagate[i] ^ (local_generate[3][i-1] | local_propagate[3][i-1]);
    end
  end

  // stage register
  logic stage_clk;

  vl_clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (enable),
    .scan_en   (scan_en),
    .gated_clk (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    sum_zero <= sum_zero_next;
    sum_one <= sum_one_next;
    for (int j = 0; j < 9; j++) begin
      block_generate[j] <= local_generate[3][8*j+7];
      block_propagate[j] <= local_propagate[3][8*j+7];
    end
    lead_found <= group_found;
    for (int group = 0; group < 5; group++) begin
      lead_group_count[4*group+:4] <= group_count[group];
    end
    exponent_base_out <= exponent_base;
    carry_in <= subtract & ~addend_sticky;
    addend_sticky_out <= addend_sticky;
    product_sign_out <= product_sign;
    exact_zero <= both_zero | &digit_transfer;
    zero_sign <= product_sign & ~subtract;
    special_nan_out <= special_nan;
    special_inf_out <= special_inf;
    special_sign_out <= special_sign;
  end

endmodule
