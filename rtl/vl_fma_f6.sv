module vl_fma_f6 (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         enable,
  input  logic [77:51] window,
  input  logic         sticky,
  input  logic [8:0]   exponent_top,
  input  logic         limit_hit,
  input  logic         exact_zero,
  input  logic         special_nan,
  input  logic         special_inf,
  input  logic         result_sign,
  output logic [31:0]  result
);

  // the leading one is at 77, 76 or 75, and one at 77 comes only with all lower bits clear
  logic        upper;
  logic [22:0] fraction;
  logic        last_bit;
  logic        guard_bit;
  logic        sticky_bit;
  logic        round_up;

  assign upper = window[77] | window[76] | limit_hit;
  assign fraction = upper ? window[75:53] : window[74:52];
  assign last_bit = upper ? window[53] : window[52];
  assign guard_bit = upper ? window[52] : window[51];
  assign sticky_bit = upper ? (window[51] | sticky) : sticky;
  assign round_up = guard_bit & (sticky_bit | last_bit);

  // result exponent, zero for a subnormal
  logic [8:0]  exponent;
  logic        overflow;
  logic [30:0] rounded;

  assign exponent = window[77] ? exponent_top + 9'd1 : (window[76] ? exponent_top : exponent_top - 9'd1);
  assign overflow = exponent[8] | &exponent[7:0];
  assign rounded = {exponent[7:0], fraction} + 31'(round_up);

  // special results
  logic [31:0] result_next;

  always_comb begin
    if (special_nan) begin
      result_next = 32'h7fc00000;
    end else if (special_inf) begin
      result_next = {result_sign, 31'h7f800000};
    end else if (exact_zero) begin
      result_next = {result_sign, 31'h0};
    end else if (overflow) begin
      result_next = {result_sign, 31'h7f800000};
    end else begin
      result_next = {result_sign, rounded};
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
    result <= result_next;
  end

endmodule
