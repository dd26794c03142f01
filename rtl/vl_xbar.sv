module vl_xbar (
  input  logic [31:0][31:0] operand,
  input  logic [31:0]       select_a,
  input  logic [31:0]       select_b,
  input  logic [31:0]       select_c,
  output logic [31:0]       word_a,
  output logic [31:0]       word_b,
  output logic [31:0]       word_c
);

  // one-hot selects, so that each select bit drives one term per word bit
  always_comb begin
    word_a = 32'd0;
    word_b = 32'd0;
    word_c = 32'd0;
    for (int t = 0; t < 32; t++) begin
      word_a = word_a | ({32{select_a[t]}} & operand[t]);
      word_b = word_b | ({32{select_b[t]}} & operand[t]);
      word_c = word_c | ({32{select_c[t]}} & operand[t]);
    end
  end

endmodule
