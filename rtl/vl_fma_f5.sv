module vl_fma_f5 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        enable,
  input  logic [75:0] total,
  input  logic        negate,
  input  logic [6:0]  lead_count,
  input  logic [8:0]  exponent_top,
  input  logic        limit_hit,
  input  logic        addend_sticky,
  input  logic        exact_zero,
  input  logic        special_nan,
  input  logic        special_inf,
  input  logic        result_sign,
  output logic [77:51] window,
  output logic        sticky,
  output logic [8:0]  exponent_top_out,
  output logic        limit_hit_out,
  output logic        exact_zero_out,
  output logic        special_nan_out,
  output logic        special_inf_out,
  output logic        result_sign_out
);

  // magnitude
  logic [75:0] magnitude;

  assign magnitude = total ^ {76{negate}};

  // normalization shift, largest step first
  logic [77:0] shift_stage [8];

  assign shift_stage[0] = {2'b00, magnitude};

  for (genvar level = 0; level < 7; level++) begin : g_shift
    assign shift_stage[level+1] = lead_count[6-level] ? (shift_stage[level] << (64 >> level)) : shift_stage[level];
  end

  // sticky of the bits that stay below the window
  logic [50:0] below_window;
  logic        sticky_next;

  for (genvar i = 0; i < 51; i++) begin : g_below
    assign below_window[i] = magnitude[i] & (lead_count <= 7'(50 - i));
  end

  assign sticky_next = |below_window | addend_sticky;

  // stage register
  logic stage_clk;

  vl_clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (enable),
    .scan_en   (scan_en),
    .gated_clk (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    window <= shift_stage[7][77:51];
    sticky <= sticky_next;
    exponent_top_out <= exponent_top;
    limit_hit_out <= limit_hit;
    exact_zero_out <= exact_zero;
    special_nan_out <= special_nan;
    special_inf_out <= special_inf;
    result_sign_out <= result_sign;
  end

endmodule
