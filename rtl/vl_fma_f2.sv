module vl_fma_f2 (
  input  logic             clk,
  input  logic             scan_en,
  input  logic             enable,
  input  logic [5:0][48:0] product_rows,
  input  logic [9:0]       exponent_sum,
  input  logic             product_sign,
  input  logic             product_zero,
  input  logic             product_nan,
  input  logic             product_inf,
  input  logic [31:0]      c,
  input  logic             neg_addend,
  output logic [48:0]      tree_sum,
  output logic [48:0]      tree_carry,
  output logic [75:0]      addend_shifted,
  output logic             align_last,
  output logic             align_fill,
  output logic             subtract,
  output logic             addend_sticky,
  output logic [8:0]       exponent_base,
  output logic             product_sign_out,
  output logic             both_zero,
  output logic             special_nan,
  output logic             special_inf,
  output logic             special_sign
);

  // remaining compressor levels
  logic [1:0][48:0] low_pair;
  logic [1:0][48:0] final_pair;

  assign low_pair = compress_4to2(product_rows[0], product_rows[1], product_rows[2], product_rows[3]);
  assign final_pair = compress_4to2(low_pair[0], low_pair[1], product_rows[4], product_rows[5]);

  // addend fields
  logic        addend_exponent_zero;
  logic        addend_zero;
  logic        addend_sign;
  logic        subtract_next;
  logic [23:0] addend_mantissa;

  assign addend_exponent_zero = ~|c[30:23];
  assign addend_zero = addend_exponent_zero & ~|c[22:0];
  assign addend_sign = c[31] ^ neg_addend;
  assign subtract_next = product_sign ^ addend_sign;
  // a subnormal mantissa is doubled so that its zero exponent field can be used as it is
  assign addend_mantissa = addend_exponent_zero ? {c[22:0], 1'b0} : {1'b1, c[22:0]};

  // shift distance, exponent sum less addend exponent
  logic [9:0] distance_x;
  logic [9:0] distance_y;
  logic [9:0] distance_half;
  logic [9:0] distance_generate [5];
  logic [9:0] distance_propagate [5];
  logic [9:0] distance;

  assign distance_x = exponent_sum;
  assign distance_y = {2'b11, ~c[30:23]};
  assign distance_half = distance_x ^ distance_y;
  assign distance_generate[0] = (distance_x & distance_y) | {9'b0, distance_half[0]};
  assign distance_propagate[0] = distance_half;

  for (genvar level = 0; level < 4; level++) begin : g_distance
    for (genvar i = 0; i < 10; i++) begin : g_bit
      if (i >= (1 << level)) begin : g_combine
        assign distance_generate[level+1][i] = distance_generate[level][i] | (distance_propagate[level][i] & distance_generate[level][i-(1<<level)]);
        assign distance_propagate[level+1][i] = distance_propagate[level][i] & distance_propagate[level][i-(1<<level)];
      end else begin : g_pass
        assign distance_generate[level+1][i] = distance_generate[level][i];
        assign distance_propagate[level+1][i] = distance_propagate[level][i];
      end
    end
  end

  assign distance = distance_half ^ {distance_generate[4][8:0], 1'b1};

  // addend alignment, complemented for a subtraction
  // The shift by 64 and the fill for a far addend are left to F3, which has room for them.
  logic        align_low;
  logic        align_high;
  logic [75:0] align_start;
  logic [75:0] align_stage [7];
  logic [75:0] shifted;

  assign align_start = {addend_mantissa ^ {24{subtract_next}}, {52{subtract_next}}};
  assign align_stage[0] = align_start;

  // the lowest distance bit settles first, so it drives the first level
  for (genvar level = 0; level < 6; level++) begin : g_align
    assign align_stage[level+1] = distance[level] ? {{(1<<level){subtract_next}}, align_stage[level][75:(1<<level)]} : align_stage[level];
  end

  assign align_low = distance[9] | product_zero;
  assign align_high = ~distance[9] & (distance[8] | distance[7]);
  assign shifted = align_low ? align_start : align_stage[6];

  // sticky of the bits shifted out, from the trailing zero count
  logic [4:0] trailing_zeros;
  logic [6:0] sticky_threshold;
  logic       sticky_next;

  always_comb begin
    trailing_zeros = 5'd24;
    for (int j = 23; j >= 0; j--) begin
      if (addend_mantissa[j]) begin
        trailing_zeros = 5'(j);
      end
    end
  end

  assign sticky_threshold = 7'd53 + 7'(trailing_zeros);
  assign sticky_next = ~align_low & ~addend_zero & (align_high | (distance[6:0] >= sticky_threshold));

  // special results
  logic special_nan_next;

  assign special_nan_next = product_nan | (&c[30:23] & |c[22:0]) | (product_inf & &c[30:23] & ~|c[22:0] & subtract_next);

  // stage register
  logic        stage_clk;
  logic [41:0] tree_carry_q;

  vl_clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (enable),
    .scan_en   (scan_en),
    .gated_clk (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    tree_sum <= final_pair[0];
    tree_carry_q <= {final_pair[1][48:8], final_pair[1][6]};
    addend_shifted <= shifted;
    align_last <= distance[6] & ~align_low;
    align_fill <= align_high & ~align_low;
    subtract <= subtract_next;
    addend_sticky <= sticky_next;
    exponent_base <= align_low ? {1'b0, c[30:23]} : exponent_sum[8:0];
    product_sign_out <= product_sign;
    both_zero <= product_zero & addend_zero;
    special_nan <= special_nan_next;
    special_inf <= product_inf | &c[30:23];
    special_sign <= product_inf ? product_sign : addend_sign;
  end

  assign tree_carry = {tree_carry_q[41:1], 1'b0, tree_carry_q[0], 6'b0};

  // 4:2 compressor on whole rows, [0] sum and [1] carry
  function automatic logic [1:0][48:0] compress_4to2(input logic [48:0] w, input logic [48:0] x, input logic [48:0] y, input logic [48:0] z);
    logic [48:0] parity;
    logic [48:0] majority;
    parity = w ^ x ^ y ^ z;
    majority = {(w[47:0] & x[47:0]) | (w[47:0] & y[47:0]) | (x[47:0] & y[47:0]), 1'b0};
    compress_4to2[0] = parity ^ majority;
    compress_4to2[1] = {(parity[47:0] & majority[47:0]) | (~parity[47:0] & z[47:0]), 1'b0};
  endfunction

endmodule
