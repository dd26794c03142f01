module vl_fma (
  input  logic        clk,
  input  logic        scan_en,
  input  logic [6:1]  stage_enable,
  input  logic [31:0] a,
  input  logic [31:0] b,
  input  logic        neg_product,
  input  logic [31:0] c,
  input  logic        neg_addend,
  output logic [31:0] result
);

  // f1: booth recoding, partial products, first compressor level, exponent sum
  logic [5:0][48:0] f1_product_rows;
  logic [9:0]       f1_exponent_sum;
  logic             f1_product_sign;
  logic             f1_product_zero;
  logic             f1_product_nan;
  logic             f1_product_inf;

  vl_fma_f1 u_f1 (
    .clk               (clk),
    .scan_en           (scan_en),
    .enable            (stage_enable[1]),
    .a                 (a),
    .b                 (b),
    .neg_product       (neg_product),
    .product_rows      (f1_product_rows),
    .exponent_sum      (f1_exponent_sum),
    .product_sign      (f1_product_sign),
    .product_zero      (f1_product_zero),
    .product_nan       (f1_product_nan),
    .product_inf       (f1_product_inf)
  );

  // f2: compressor tree, addend alignment
  logic [48:0] f2_tree_sum;
  logic [48:0] f2_tree_carry;
  logic [75:0] f2_addend_shifted;
  logic        f2_align_last;
  logic        f2_align_fill;
  logic        f2_subtract;
  logic        f2_addend_sticky;
  logic [8:0]  f2_exponent_base;
  logic        f2_product_sign;
  logic        f2_both_zero;
  logic        f2_special_nan;
  logic        f2_special_inf;
  logic        f2_special_sign;

  vl_fma_f2 u_f2 (
    .clk               (clk),
    .scan_en           (scan_en),
    .enable            (stage_enable[2]),
    .product_rows      (f1_product_rows),
    .exponent_sum      (f1_exponent_sum),
    .product_sign      (f1_product_sign),
    .product_zero      (f1_product_zero),
    .product_nan       (f1_product_nan),
    .product_inf       (f1_product_inf),
    .c                 (c),
    .neg_addend        (neg_addend),
    .tree_sum          (f2_tree_sum),
    .tree_carry        (f2_tree_carry),
    .addend_shifted    (f2_addend_shifted),
    .align_last        (f2_align_last),
    .align_fill        (f2_align_fill),
    .subtract          (f2_subtract),
    .addend_sticky     (f2_addend_sticky),
    .exponent_base     (f2_exponent_base),
    .product_sign_out  (f2_product_sign),
    .both_zero         (f2_both_zero),
    .special_nan       (f2_special_nan),
    .special_inf       (f2_special_inf),
    .special_sign      (f2_special_sign)
  );

  // f3: merge with the aligned addend, leading digit groups, block sums
  logic [76:0] f3_sum_zero;
  logic [76:0] f3_sum_one;
  logic [8:0]  f3_block_generate;
  logic [8:0]  f3_block_propagate;
  logic [4:0]  f3_lead_found;
  logic [19:0] f3_lead_group_count;
  logic [8:0]  f3_exponent_base;
  logic        f3_carry_in;
  logic        f3_addend_sticky;
  logic        f3_product_sign;
  logic        f3_exact_zero;
  logic        f3_zero_sign;
  logic        f3_special_nan;
  logic        f3_special_inf;
  logic        f3_special_sign;

  vl_fma_f3 u_f3 (
    .clk               (clk),
    .scan_en           (scan_en),
    .enable            (stage_enable[3]),
    .tree_sum          (f2_tree_sum),
    .tree_carry        (f2_tree_carry),
    .addend_shifted    (f2_addend_shifted),
    .align_last        (f2_align_last),
    .align_fill        (f2_align_fill),
    .subtract          (f2_subtract),
    .addend_sticky     (f2_addend_sticky),
    .exponent_base     (f2_exponent_base),
    .product_sign      (f2_product_sign),
    .both_zero         (f2_both_zero),
    .special_nan       (f2_special_nan),
    .special_inf       (f2_special_inf),
    .special_sign      (f2_special_sign),
    .sum_zero          (f3_sum_zero),
    .sum_one           (f3_sum_one),
    .block_generate    (f3_block_generate),
    .block_propagate   (f3_block_propagate),
    .lead_found        (f3_lead_found),
    .lead_group_count  (f3_lead_group_count),
    .exponent_base_out (f3_exponent_base),
    .carry_in          (f3_carry_in),
    .addend_sticky_out (f3_addend_sticky),
    .product_sign_out  (f3_product_sign),
    .exact_zero        (f3_exact_zero),
    .zero_sign         (f3_zero_sign),
    .special_nan_out   (f3_special_nan),
    .special_inf_out   (f3_special_inf),
    .special_sign_out  (f3_special_sign)
  );

  // f4: carry-propagate add, complement, leading zero count
  logic [75:0] f4_total;
  logic        f4_negate;
  logic [6:0]  f4_lead_count;
  logic [8:0]  f4_exponent_top;
  logic        f4_limit_hit;
  logic        f4_addend_sticky;
  logic        f4_exact_zero;
  logic        f4_special_nan;
  logic        f4_special_inf;
  logic        f4_result_sign;

  vl_fma_f4 u_f4 (
    .clk               (clk),
    .scan_en           (scan_en),
    .enable            (stage_enable[4]),
    .sum_zero          (f3_sum_zero),
    .sum_one           (f3_sum_one),
    .block_generate    (f3_block_generate),
    .block_propagate   (f3_block_propagate),
    .lead_found        (f3_lead_found),
    .lead_group_count  (f3_lead_group_count),
    .exponent_base     (f3_exponent_base),
    .carry_in          (f3_carry_in),
    .addend_sticky     (f3_addend_sticky),
    .product_sign      (f3_product_sign),
    .exact_zero        (f3_exact_zero),
    .zero_sign         (f3_zero_sign),
    .special_nan       (f3_special_nan),
    .special_inf       (f3_special_inf),
    .special_sign      (f3_special_sign),
    .total             (f4_total),
    .negate            (f4_negate),
    .lead_count_out    (f4_lead_count),
    .exponent_top      (f4_exponent_top),
    .limit_hit         (f4_limit_hit),
    .addend_sticky_out (f4_addend_sticky),
    .exact_zero_out    (f4_exact_zero),
    .special_nan_out   (f4_special_nan),
    .special_inf_out   (f4_special_inf),
    .result_sign       (f4_result_sign)
  );

  // f5: normalization shift
  logic [77:51] f5_window;
  logic         f5_sticky;
  logic [8:0]   f5_exponent_top;
  logic         f5_limit_hit;
  logic         f5_exact_zero;
  logic         f5_special_nan;
  logic         f5_special_inf;
  logic         f5_result_sign;

  vl_fma_f5 u_f5 (
    .clk              (clk),
    .scan_en          (scan_en),
    .enable           (stage_enable[5]),
    .total            (f4_total),
    .negate           (f4_negate),
    .lead_count       (f4_lead_count),
    .exponent_top     (f4_exponent_top),
    .limit_hit        (f4_limit_hit),
    .addend_sticky    (f4_addend_sticky),
    .exact_zero       (f4_exact_zero),
    .special_nan      (f4_special_nan),
    .special_inf      (f4_special_inf),
    .result_sign      (f4_result_sign),
    .window           (f5_window),
    .sticky           (f5_sticky),
    .exponent_top_out (f5_exponent_top),
    .limit_hit_out    (f5_limit_hit),
    .exact_zero_out   (f5_exact_zero),
    .special_nan_out  (f5_special_nan),
    .special_inf_out  (f5_special_inf),
    .result_sign_out  (f5_result_sign)
  );

  // f6: rounding, special cases
  vl_fma_f6 u_f6 (
    .clk          (clk),
    .scan_en      (scan_en),
    .enable       (stage_enable[6]),
    .window       (f5_window),
    .sticky       (f5_sticky),
    .exponent_top (f5_exponent_top),
    .limit_hit    (f5_limit_hit),
    .exact_zero   (f5_exact_zero),
    .special_nan  (f5_special_nan),
    .special_inf  (f5_special_inf),
    .result_sign  (f5_result_sign),
    .result       (result)
  );

endmodule
