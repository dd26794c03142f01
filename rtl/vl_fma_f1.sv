module vl_fma_f1 (
  input  logic             clk,
  input  logic             scan_en,
  input  logic             enable,
  input  logic [31:0]      a,
  input  logic [31:0]      b,
  input  logic             neg_product,
  output logic [5:0][48:0] product_rows,
  output logic [9:0]       exponent_sum,
  output logic             product_sign,
  output logic             product_zero,
  output logic             product_nan,
  output logic             product_inf
);

  // operand fields
  logic        a_exponent_zero;
  logic        b_exponent_zero;
  logic        a_exponent_max;
  logic        b_exponent_max;
  logic        a_fraction_zero;
  logic        b_fraction_zero;
  logic [23:0] multiplicand;
  logic [23:0] multiplier;
  logic [7:0]  a_exponent;
  logic [7:0]  b_exponent;

  assign a_exponent_zero = ~|a[30:23];
  assign b_exponent_zero = ~|b[30:23];
  assign a_exponent_max = &a[30:23];
  assign b_exponent_max = &b[30:23];
  assign a_fraction_zero = ~|a[22:0];
  assign b_fraction_zero = ~|b[22:0];
  assign multiplicand = {~a_exponent_zero, a[22:0]};
  assign multiplier = {~b_exponent_zero, b[22:0]};
  assign a_exponent = {a[30:24], a[23] | a_exponent_zero};
  assign b_exponent = {b[30:24], b[23] | b_exponent_zero};

  // booth radix-4 digits
  logic [24:0] booth_window;
  logic [11:0] digit_one;
  logic [11:0] digit_two;
  logic [11:0] digit_neg;
  logic [24:0] partial [12];

  assign booth_window = {multiplier, 1'b0};

  for (genvar i = 0; i < 12; i++) begin : g_booth
    logic [24:0] select_one;
    logic [24:0] select_two;
    assign digit_one[i] = booth_window[2*i+1] ^ booth_window[2*i];
    assign digit_two[i] = (booth_window[2*i+2] & ~booth_window[2*i+1] & ~booth_window[2*i]) | (~booth_window[2*i+2] & booth_window[2*i+1] & booth_window[2*i]);
    assign digit_neg[i] = booth_window[2*i+2];
    assign select_one = {25{digit_one[i]}} & {1'b0, multiplicand};
    assign select_two = {25{digit_two[i]}} & {multiplicand, 1'b0};
    assign partial[i] = (select_one | select_two) ^ {25{digit_neg[i]}};
  end

  // partial product rows with the sign extension folded into constant ones, so that they sum to the product plus 2^48
  logic [48:0] row [13];

  assign row[0] = {21'b0, ~digit_neg[0], digit_neg[0], digit_neg[0], partial[0]};

  for (genvar i = 1; i < 11; i++) begin : g_row
    assign row[i] = (49'(partial[i]) << (2*i)) | ({48'b0, ~digit_neg[i]} << (2*i+25)) | (49'(1) << (2*i+26)) | (49'(digit_neg[i-1]) << (2*i-2));
  end

  assign row[11] = {1'b0, ~digit_neg[11], partial[11], 1'b0, digit_neg[10], 20'b0};
  assign row[12] = {1'b0, {24{multiplier[23]}} & multiplicand, 1'b0, digit_neg[11], 22'b0};

  // first compressor level, and the last row added to the upper pair
  logic [1:0][48:0] low_pair;
  logic [1:0][48:0] middle_pair;
  logic [1:0][48:0] high_pair;
  logic [1:0][48:0] top_pair;

  assign low_pair = compress_4to2(row[0], row[1], row[2], row[3]);
  assign middle_pair = compress_4to2(row[4], row[5], row[6], row[7]);
  assign high_pair = compress_4to2(row[8], row[9], row[10], row[11]);
  assign top_pair[0] = high_pair[0] ^ high_pair[1] ^ row[12];
  assign top_pair[1] = {(high_pair[0][47:0] & high_pair[1][47:0]) | (high_pair[0][47:0] & row[12][47:0]) | (high_pair[1][47:0] & row[12][47:0]), 1'b0};

  // exponents and special operands
  logic [9:0] exponent_sum_next;
  logic       product_nan_next;

  assign exponent_sum_next = 10'(a_exponent) + 10'(b_exponent) - 10'd100;
  assign product_nan_next = (a_exponent_max & ~a_fraction_zero) | (b_exponent_max & ~b_fraction_zero) | (a_exponent_max & b_exponent_zero & b_fraction_zero) | (b_exponent_max & a_exponent_zero & a_fraction_zero);

  // stage register, constant bits are not stored
  logic        stage_clk;
  logic [31:0] low_sum_q;
  logic [29:0] low_carry_q;
  logic [32:0] middle_sum_q;
  logic [29:0] middle_carry_q;
  logic [33:0] top_sum_q;
  logic [28:0] top_carry_q;

  vl_clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (enable),
    .scan_en   (scan_en),
    .gated_clk (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    low_sum_q <= low_pair[0][31:0];
    low_carry_q <= {low_pair[1][32:4], low_pair[1][2]};
    middle_sum_q <= {middle_pair[0][39:8], middle_pair[0][6]};
    middle_carry_q <= {middle_pair[1][40:12], middle_pair[1][10]};
    top_sum_q <= {top_pair[0][48:16], top_pair[0][14]};
    top_carry_q <= {top_pair[1][48:21], top_pair[1][19]};
    exponent_sum <= exponent_sum_next;
    product_sign <= a[31] ^ b[31] ^ neg_product;
    product_zero <= (a_exponent_zero & a_fraction_zero) | (b_exponent_zero & b_fraction_zero);
    product_nan <= product_nan_next;
    product_inf <= (a_exponent_max & a_fraction_zero) | (b_exponent_max & b_fraction_zero);
  end

  assign product_rows[0] = {16'b0, 1'b1, low_sum_q};
  assign product_rows[1] = {16'b0, low_carry_q[29:1], 1'b0, low_carry_q[0], 2'b00};
  assign product_rows[2] = {8'b0, 1'b1, middle_sum_q[32:1], 1'b0, middle_sum_q[0], 6'b0};
  assign product_rows[3] = {8'b0, middle_carry_q[29:1], 1'b0, middle_carry_q[0], 10'b0};
  assign product_rows[4] = {top_sum_q[33:1], 1'b0, top_sum_q[0], 14'b0};
  assign product_rows[5] = {top_carry_q[28:1], 1'b0, top_carry_q[0], 19'b0};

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
